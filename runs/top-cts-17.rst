top-cts-17: the top's registers after the partitions at SS
===========================================================

The top's first layout at 1,111 ps, on the partition of part-final-17, built
from the content of commit 895d858 with the top's own tree of release 1.0
(LVT buffers) now carrying release 1.1's registers, with no twins.

Cause
-----

The top's tree builder balances the top's registers, and the spine and trims
then bring each partition's clock pin to the top's mean less the insertion
delay that the partition's timing views state. The trims stop when a
partition comes within 18 ps early at FF, since a partition late at FF costs
a hold buffer on each of its DFI inputs. At the spine stage the partitions
were level with the top at SS and 20 ps late at FF, so three delay buffers
went ahead of the top's tree:

.. code-block:: text

   spine: slow corner, top registers at a mean of 543.6 ps, partition clock pins at 275.0, 266.2, ... 257.4 ps, insertion 275.6 ps
   spine: fast corner, top registers at a mean of 311.8 ps, partition clock pins at 174.9, 167.0, ... 159.2 ps, insertion 169.2 ps
   cts: the top's tree waits behind 3 delay buffers
   cts: slow corner, top registers at a mean of 622.5 ps, partition clock pins at 267.4, 284.8, ... 276.1 ps, insertion 275.6 ps
   cts: fast corner, top registers at a mean of 356.6 ps, partition clock pins at 170.3, 177.2, ... 169.7 ps, insertion 169.2 ps

The top's registers then sat 55 to 80 ps after the partitions' at SS. The
top's constraints count the port budgets from the mean of the top's own
registers, so every input into a partition lost that much: after the tree
``rty_ch0_ready`` into ``u_part0`` had +0.8 ps, and after detailed routing
the return outputs carried hold buffers (``hold21217``, ``hold21218`` on
``ret_ch7_data[451]``) and missed setup by up to 21.4 ps, with the repair on
extracted wires stopping at -24.4 ps.

The delays of the two sides grow differently with the corner. Each is a sum
of cell delay, which is about 1.70 times larger at SS than at FF for the
kit's LVT buffers (1.82 for RVT, 1.62 for SLVT, from their Liberty tables at
the middle of the table), and wire delay, which is the same at both. The top's
tree is almost all cells (311.8 ps at FF, 543.6 ps at SS, a ratio of 1.74);
the spine and a partition's own tree carry about 57 ps of wire (332.3 ps
and 537.4 ps, a ratio of 1.62). No amount of LVT delay brings them level at
both corners.

Fix
---

The top's tree and its root delay buffer are built from SLVT buffers, whose
ratio matches the partitions' side. The spine, its trims and the partitions
stay LVT. A trial on the same outline gave the top's tree a ratio of 1.63
(525.8 ps at SS, 321.8 ps at FF before delays) and a setup slack of +14.1 ps
after repair on extracted wires.

Both trials stopped in the reroute stage on 8 markers of V6 cut spacing on
VSS at x = 304.46 um, y = 188.25 um. The partition's outline had grown by one
site and one row (run part-final-17), which moved the partitions' M6 pins
against the top's M7 straps. With the outline frozen again the markers went
(run top-final-18).

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT tree
     - SLVT tree (top-final-18)
   * - Top's mean at SS / FF after the tree (ps)
     - 622.5 / 356.6
     - 542.6 / 346.5
   * - Partitions' insertion at SS (ps)
     - 543 to 568
     - 523 to 550
   * - Delay buffers ahead of the top's tree
     - 3
     - 0
   * - Setup after repair on extracted wires (ps)
     - -24.4
     - +14.7 (final)
