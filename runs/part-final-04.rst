part-final-04: hold buffers
===========================

The clock tree stage of part-final-03 inserted 3,115 hold buffers, and the
routed partition came to 57% utilization. Tracing each hold buffer to the pins
around it gave:

===========================================  =======
Path                                         Buffers
===========================================  =======
Flop to the scan input of the next flop      1,747
Input port buffer to an input register       542
Other                                        826
===========================================  =======

The chain hops have 10 to 15 ps of hold slack at the fast corner once a hop
crosses from one clock leaf to another, where on-chip variation counts the
untaken branches of the tree. The repair's margin of 15 ps therefore padded
most hops. Sign-off's fast-corner hold matched the flow's within 0.2 ps in
part-final-02, so a 10 ps margin still covers the 4 to 6 ps by which flat
timing at the top reads hold worse.

Each run of direct hops in a chain now takes the flops of one clock leaf in a
row once the tree is built, with its first and last flop in place
(``order_chains_by_leaf``). The chains changed clock leaf 3,362 times before
and 2,055 times after.

==============================  =====  ======  ==========
Hold buffers at the tree        15 ps  10 ps   10 ps, ordered
==============================  =====  ======  ==========
Scan hops                       1,747  544     244
All                             3,115  1,772   1,457
Cell area after the tree, um2   4,412  4,308   4,285
==============================  =====  ======  ==========

The input registers keep their buffers, because the inputs' hold budget is 0 at
the mean clock arrival. Detailed routing then took 4.5 ps of hold from what
the global routes promised (8.4 ps left at the end), which run part-final-06
repairs on extracted wires.
