part-route-01: first detailed route
===================================

The first run from the placed partition through the clock tree and global
routing stopped in the route stage. Global routing ended with no overflow, and
detailed routing left two markers after six rounds.

.. code-block:: text

   violation type: Outside Die
       srcs: net:dfi_rddata_a[0]
       bbox = (-0.0110, 0.1920) - (0.0000, 0.2160) on Layer M4
   violation type: Outside Die
       srcs: net:rdi_bank[0]
       bbox = (-0.0110, 177.6000) - (0.0000, 177.6240) on Layer M4

Both nets end on the first pin of an edge, which the floorplan had placed on
the first free track next to the die's west corner. The router reaches such a
pin with an M4 jog whose end runs 11 nm out of the die. The floorplan now keeps
every pin 1 um from the die's corners (``pin_corner_clearance``).

The fill step then stopped with ``DPL-0050 No fillers found for LVTN``,
because only RVT fillers were given and repair had placed LVT cells. Fillers of
all three threshold flavours are now listed.

=========================  ======  ======
Figure                     Before  After
=========================  ======  ======
Router markers             2       0
Rows filled                no      yes
=========================  ======  ======
