part-final-05: M5 straps and the memories' power
================================================

With the M5 straps every 5.4 um in place of 10.8 um, the drop over the logic
fell to 1.13 mV on VDD and 1.00 mV on VSS, 0.16% and 0.14% of 0.7 V. The M5
straps take 3.6% of the layer's tracks, and global routing still ended with no
overflow (M3 44%, M5 45% of the tracks in use).

Sign-off counts each memory at the power of its Liberty view, 2.29 mW at one
access a cycle, which is above the specification's 1.0 mW for a 64x28 table
and 2.0 mW for the 256x32 map. A sign-off run of power and ir on a scratch
copy of the configuration with ``macro_mw.fakeram7_64x28 = 1.0`` and
``macro_mw.fakeram7_256x32 = 2.0``, which add to Liberty's figure, gave 15.88
mW in all and:

.. code-block:: text

   fail drop/VDD: 0.84943 % (at most 0.4), 5.95 mV at u_inflight.g_table[1].u_table.u_ram (36.911, 174.48)
   fail drop/VSS: 0.84171 % (at most 0.4), 5.89 mV at u_inflight.g_table[1].u_table.u_ram (36.911, 174.096)

The analysis feeds a memory's current in at its middle. Each table is 6 um
tall, so one M6 strap of each rail crosses it, and the current reaches it along
the M4 supply bars and the two M5 stripes next to the middle, which stood
0.675 um to either side. The map, 42 um tall with eight M6 straps across it,
dropped 1.18 mV at twice the power.

Detailed routing in this run took 4.5 ps of hold from the global routes' figure
(10.0 to 5.5 ps).
