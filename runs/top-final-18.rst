top-final-18: the top's tree in SLVT, the partitions level with it at SS
========================================================================

Built from the content of commit 89e82df: the partition of part-final-18 on
its frozen outline, its views made again, the top synthesized at 1,111 ps
with release 1.1's registers, and the top's own tree and root delay built
from SLVT buffers (run record top-cts-17). The flow still held the core scan
outputs 120 ps tighter than sign-off.

Clock
-----

The tree builder needed no delay buffer ahead of the top's tree, and the
trims put one to three buffers ahead of each partition. On extracted wires:

.. code-block:: text

   final: slow corner, top registers at a mean of 523.3 ps, partition clock pins at 276.2, 273.1, 271.4, 275.6, 270.1, 265.4, 266.5, 270.9 ps, insertion 251.4 ps
   final: fast corner, top registers at a mean of 330.2 ps, partition clock pins at 161.1, 157.8, 156.8, 160.2, 154.4, 150.3, 151.7, 155.9 ps, insertion 151.1 ps

Each partition's insertion, 516.8 to 527.6 ps at SS, is within 7 ps of the
top's mean. At FF the partitions stay 18 to 29 ps early, as the trims intend
for hold on the DFI inputs.

The project's port-clock check on the final netlists and parasitics:

.. code-block:: text

   pass: flat slow clk_core port registers: 11776, arrival 514.4 to 550.3 ps, spread 35.9 ps, at most 18.8 ps from their mean 533.2 ps (limit 55.6)
   pass: flat slow clk_core port registers at most 18.8 ps from their mean (the tree's aim 40.0)
   port_clocks: flat slow clk_core the top's own 4042 registers at a mean of 523.3 ps, the die's port registers at 533.2 ps, offset -9.9 ps
   pass: flat fast clk_core port registers: 11776, arrival 298.6 to 341.0 ps, spread 42.4 ps, at most 30.0 ps from their mean 311.1 ps (limit 55.6)
   port_clocks: flat fast clk_core the top's own 4042 registers at a mean of 330.2 ps, the die's port registers at 311.1 ps, offset 19.1 ps

Each placement's port registers against the die's mean (S1 of the review
table; the partition budgets allow 25 ps):

.. list-table::
   :header-rows: 1

   * - Placement
     - SS (ps)
     - FF (ps)
   * - u_part0
     - +5.1
     - +5.0
   * - u_part1
     - +1.9
     - +1.8
   * - u_part2
     - +0.3
     - +0.7
   * - u_part3
     - +4.3
     - +4.1
   * - u_part4
     - -1.0
     - -1.6
   * - u_part5
     - -5.7
     - -5.7
   * - u_part6
     - -4.7
     - -4.4
   * - u_part7
     - -0.1
     - -0.2

The 30.0 ps at FF is the top's own scan-output registers, 19 ps after the
partitions there. The offset of the top's mean from the die's is -9.9 ps at
SS, so the flow's scan output constraint needs no more than its 20 ps
(commit 0564662).

Timing
------

.. code-block:: text

   final (flow, both corners): worst slack max 14.7, min 10.2; Design area 71535 um^2 84% utilization
   pass: func setup slack 32.7 ps, tns 0.0 ps, across partitions 34.2 ps
   pass: func hold slack 10.2 ps, tns 0.0 ps, across partitions 14.5 ps
   pass: shift setup slack 853.7 ps, tns 0.0 ps, across partitions 4615.0 ps
   pass: shift hold slack 10.2 ps, tns 0.0 ps, across partitions 14.5 ps

The router left no marker. No sign-off run was made on this layout.
