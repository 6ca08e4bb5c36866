part-final-17: the partition at 1.111 ns
========================================

The partition's first layout at 900 MHz, built from the content of commit
895d858 (release 1.1's function, clk_core at 1,111 ps, and partition budgets
that give up 25 ps each for the placement's clock offset: DFI 505 ps, read
issue and retry 645 ps, return 775 ps, inner ports 555 ps). Nothing else in
the flow changed from release 1.0.

Result
------

Synthesis estimated the clock missed by 17 ps at the return port
(``u_return.ret_cor_data[57]`` to ``ret_cor_data[57]``), which placement
repair took back. The layout met timing at every stage.

.. code-block:: text

   place: worst slack max 71.1, min 5.7
   cts:   Latency 301.4 - 319.5 ps, skew 18.1 ps, largest slew at a register 59.5 ps
   route: Routed: setup slack 52.929, total 0.000, hold slack 8.886, pins at or over limits 0
   final: worst slack max 45.6, min 6.9; Design area 4401 um^2 52% utilization

The worst paths at the end are the correction outputs
(``u_return.ret_cor_data[18]`` to ``ret_cor_data[18]`` at +45.6 ps against
the 775 ps budget) and ``rdi_retry`` (+59.8 ps). The agreement loop and the
capture bus, which the plan named as risks, are not among the worst 20
paths. SLVT stands on 120 of 21,163 cells (0.57%).

Fault found
-----------

The floorplan sized the core from each netlist's cell area. The netlist at
1,111 ps has 6 um2 more cells (3,338.8 against 3,332.8 um2), which took one
more row and one more site: 45.846 x 184.140 um, 8,442 um2, over the
specification's die-area goal of 8,420 um2, and a partition pitch 54 nm wider
at the top, where the grid's V6 via arrays of two neighbouring straps then
came 8 cuts too close (run top-cts-17). The outline is now frozen at release
1.0's 848 sites by 679 rows (45.792 x 183.870 um) in the partition's settings
(commit 73fe5b1), and the floorplan prints what the netlist would ask for at
52% beside it.

part-final-18, the same netlist on the frozen outline, gave:

.. code-block:: text

   floorplan: the netlist asks for 8396.8 um2 of core at 52%, the frozen core holds 8395.0 um2
   final: worst slack max 42.1, min 10.3; Design area 4380 um^2 52% utilization

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Setup (ps)
     - Hold (ps)
     - Utilization
   * - part-final-16 (release 1.1, 1.25 ns)
     - 45.792 x 183.870
     - +150.3 (sign-off)
     - +6.5 (sign-off)
     - 51.65%
   * - part-final-17 (1.111 ns)
     - 45.846 x 184.140
     - +45.6 (flow)
     - +6.9 (flow)
     - 52%
   * - part-final-18 (1.111 ns, frozen outline)
     - 45.792 x 183.870
     - +42.1 (flow)
     - +10.3 (flow)
     - 52%

Figures marked "flow" are the final stage's own timing on extracted wires,
both corners in one session; the sign-off figures come from the closing run.
