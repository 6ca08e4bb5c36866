closing-22: the second closing run, its top sign-off stopped
============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit dad3d04, started at 05:09. It rebuilt both levels
(part-final-22, top-final-22) and gave SIGNOFF PASS at ``ckd_part`` with every
figure equal to closing-21's, since a run at the same thread count repeats
exactly:

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At 05:58 its top sign-off was stopped by a command that was meant for
closing-21's top sign-off, which still ran beside it with the superseded scan
budgets; both matched the same process pattern. The top of closing-22 has no
verdict, so this run does not count as a closing run. closing-23 repeated the
whole run from a fresh clone.

The project's checks that ``make signoff`` runs after the sign-off command
went on, on the same layouts, and all passed but the flat drop, which reads
the top's sign-off power:

.. code-block:: text

   pass: func setup slack 36.8 ps, tns 0.0 ps, across partitions 36.8 ps
   pass: func hold slack 10.1 ps, tns 0.0 ps, across partitions 15.2 ps
   pass: shift setup slack 863.0 ps, tns 0.0 ps, across partitions 4611.3 ps
   pass: flat slow clk_core port registers at most 19.0 ps from their mean (the tree's aim 40.0)
   pass: flat fast clk_core port registers at most 32.8 ps from their mean (the tree's aim 40.0)
   pass: die SLVT 297 of 202521 cells, 0.15% (8 x ckd_part and ckd_top)
   flat_ir: FAIL: no top power file build/signoff/ckd_top/power/instances.tsv
   pass  scan-part
   pass  scan-top
   pass  fourstate-netlist-part
   pass  fourstate-netlist-top

The top's equivalence and both synchronizers' proofs ended EQUIVALENT.

The flat drop was then run in closing-21's clone, whose top sign-off had
reached its power check on the same layout (107 mW):

.. code-block:: text

   flat_ir: VDD worst: 9.48 mV, 1.355 % at (190.11, 186.12) um, u_part3/u_inflight.g_table\[1\].u_table.u_ram
   flat_ir: VSS worst: 9.58 mV, 1.368 % at (259.17, 185.74) um, u_part5/u_inflight.g_table\[0\].u_table.u_ram
   flat_ir: PASS: every placement and the top within 3 % on VDD and VSS

The partition's release run went on in this clone (part-release-22), since
its layouts and record equal closing-23's.
