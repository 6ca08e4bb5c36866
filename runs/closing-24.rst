closing-24: release 2.0's closing run repeated, and its release runs
====================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit 3ddc2cb, with ``build/`` a link to an empty folder, from
11:36 to 14:44 (3 h 8 min; the top's sign-off took 2 h 11 min of it, against
63 min in closing-23). The commits since closing-23's 58a28a5 hold records,
pictures, documents and the view digests only. It was run because the build of
closing-23 was lost with the machine before the top's release run had ended.

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ckd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: partition 0, layouts 0, top 0, scripts 0 (0 passed)

At the same thread count the run repeats closing-23 exactly: the figures that
``--record`` wrote to ``runs/signoff.csv`` equal closing-23's line for line
(partition setup +55.2 ps, hold +8.0 ps, 12.66 mW; top setup +60.8 ps, hold
+8.4 ps, 107.26 mW, 18,581 cells), and every line of the project's checks
equals closing-23's:

.. code-block:: text

   pass: func setup slack 36.8 ps, tns 0.0 ps, across partitions 36.8 ps
   pass: func hold slack 10.1 ps, tns 0.0 ps, across partitions 15.2 ps
   pass: shift setup slack 863.0 ps, tns 0.0 ps, across partitions 4611.3 ps
   pass: shift hold slack 10.1 ps, tns 0.0 ps, across partitions 15.2 ps
   pass: flat slow clk_core port registers at most 19.0 ps from their mean (the tree's aim 40.0)
   port_clocks: flat slow clk_core the top's own 4042 registers at a mean of 511.6 ps, the die's port registers at 510.7 ps, offset 1.0 ps
   pass: flat fast clk_core port registers at most 32.8 ps from their mean (the tree's aim 40.0)
   port_clocks: flat fast clk_core the top's own 4042 registers at a mean of 314.5 ps, the die's port registers at 300.4 ps, offset 14.1 ps
   pass: die SLVT 297 of 202521 cells, 0.15% (8 x ckd_part and ckd_top)
   pass: ckd_part utilization 52.91% (52% within 2 points)
   flat_ir: VDD worst: 9.48 mV, 1.355 % at (190.11, 186.12) um, u_part3/u_inflight.g_table\[1\].u_table.u_ram
   flat_ir: VSS worst: 9.58 mV, 1.368 % at (259.17, 185.74) um, u_part5/u_inflight.g_table\[0\].u_table.u_ram
   flat_ir: PASS: every placement and the top within 3 % on VDD and VSS
   pass  scan-part
   pass  scan-top
   pass  fourstate-netlist-part
   pass  fourstate-netlist-top
   equivalence-top: exit 0 after 63 s
   bypass-proof u_core_reset_sync: exit 0 after 2 s
   bypass-proof u_apb_reset_sync: exit 0 after 4 s

Release runs
------------

Each went apart in this clone with its own output folder, against the figures
that ``--record`` had written:

.. code-block:: text

   part-release-24 (14:21 to 14:49): SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top-release-24 (from 15:13): no verdict; it had passed 14 check groups, lock to rtl, when the machine was stopped at about 16:20

The top's release run was made again on the build of closing-25, a fresh
clone whose layouts equal these (``runs/closing-25.rst``). Both excerpts are in
the sign-off report files of ``doc/reports``.
