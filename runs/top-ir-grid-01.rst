top-ir-grid-01: grid-only drop of the die before the first full pass
====================================================================

Finding R8 of the design review asks for the top's straps to be sized before
the first full pass. The die's grid was analyzed with OpenROAD's grid analysis
and no placed cells: each partition is a current sink at its M6 pins, each
band's power is spread over load points every 2.16 um, and each bump is a
16 um source. M8 and M9 take 0.01 ohm a square, the value that sign-off uses.

The load is 1.25 times an estimated peak of 176 mW: 20 mW a partition, with
2 x 1.0 mW for its tables and 2.0 mW for its map at one access a cycle, 5 mW in
the south band's DFI buffers and 11 mW in the north band. That is about
20 mA a bump at 1.25 times peak.

===============================  =======  =======
Grid                             VDD      VSS
===============================  =======  =======
M7 at a 5.4 um pitch             1.459%   1.271%
M7 at 10.8 um (chosen)           1.629%   1.389%
M7 at 21.6 um                    2.069%   2.188%
M8 at 20 um                      2.018%   1.805%
M9 at 10.4 um                    2.469%   1.932%
===============================  =======  =======

The chosen grid leaves 0.87 points of the top's 2.5% at 1.25 times peak. M7 at
10.8 um was kept over 5.4 um because M7 also carries the top's signals in the
north band. The worst node is at the south band's corners, and the worst drop
at a partition's pins is 1.400% (VDD, u_part7, 22.3 um from its bump column).

A grid with its straps thinned (the case in ``tests/cases/ir_grid_thinned``)
reads 21.3% and 23.0%, and the analysis fails it.

Not checked: the partitions' own drop (0.4% of the budget) on top of this, and
the real power of a workload, which sign-off's ir check and the flat IR script
will give.
