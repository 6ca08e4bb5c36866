top-final-05: sign-off timing of the routed top
===============================================

The top was routed again on views of a newer layout of the partition, still
44.226 by 177.660 um, and timed by ``signoff run --only slack,electrical,clocks``. The run took 37
minutes, nearly all of it in the clock check. Slack and clocks passed, electrical
failed.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Setup slack, func, SS                  +83.7 ps
Hold slack, func, FF                   +12.5 ps
Clock latency, SS                      462 ps
Clock skew                             41.8 ps
Port skew                              3.7 ps
Clock slew at register pins, TT        45.4 ps
Setup slack by the flow, SS            +31.1 ps
Hold slack by the flow                 +13.4 ps
=====================================  ===========

The flow reads setup about 50 ps worse than sign-off on the same layout.

Electrical
----------

.. code-block:: text

   fail slew/func/SS: 96 pins over; worst u_part4/ret_data[196] 0.4564 ns (at most 0.32), wire18369/A 0.4564 ns (at most 0.32)
   fail slew/func/FF: 16 pins over; worst u_part4/ret_data[196] 0.415 ns (at most 0.32), wire18369/A 0.415 ns (at most 0.32)

Every pin over the limit is one of six return data outputs of a partition,
``ret_data`` bits 186, 192, 196, 197, 203 and 424, and the input of the top's
buffer beside it, in each of the eight partitions alike. The partition's view
gives these outputs a transition of 0.35 ns at its smallest load, so no change
at the top mends them. Most of the partition's 512 ``ret_data`` outputs carry
about 33 fF of the partition's own wire at the pin, which is the line that runs
the strip's length to the north edge. The same wire sets the top's worst setup
path, ``ret_data[460]`` to its port, with 554 ps from the partition's clock pin
to its output pin.

Not checked: the GDS merge, since the partition's database was replaced by one
of a new outline during the run, and the merge now refuses a block GDS that
exceeds the LEF outline the top was placed with.
