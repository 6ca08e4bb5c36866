closing-23: release 2.0 signed off
==================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit 58a28a5, with ``build/`` a link to an empty folder, from
05:59 to 07:31 (1 h 32 min). It rebuilt both levels from the RTL
(part-final-23, top-final-23), ran the sign-off command on ``ckd_part`` and
then ``ckd_top`` with ``--record`` (part-signoff-23, top-signoff-23), and then
the project's checks on the final layouts and netlists.

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ckd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: partition 0, layouts 0, top 0, scripts 0 (0 passed)

At 06:24 the clone was moved to commit c242e30 to draw the routed pictures;
the commits between change two documents only, and nothing that the run
builds or reads. At 07:33 it was moved to 2d8662c for the hand-off, which
reads the committed flat drop report; those commits hold records, pictures
and documents only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ckd_part
     - ckd_top
   * - Setup, SS / TT / FF (ps)
     - +55.2 / +155.3 / +188.4
     - +60.8 / +189.7 / +239.3
   * - Hold, FF / TT / SS (ps)
     - +8.0 / +18.5 / +30.4
     - +8.4 / +21.0 / +33.3
   * - Clock latency at SS, skew, slew at TT (ps)
     - 289.0, 31.4, 40.5
     - 506.8, 40.7, 44.2
   * - Port skew (ps)
     - 13.8
     - 19.3
   * - Power on the peak workload (mW)
     - 12.66
     - 107.26 (101.27 in the partitions)
   * - Static drop at peak (limit)
     - 0.454%, 3.18 mV (0.5%)
     - 1.230%, 8.61 mV (1.9%)
   * - Cells after synthesis
     - 15,858 (6,314 registers)
     - 18,581 (4,134 registers); 145,307 at both levels
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.73% / 99.65%
   * - Mutants, all / control
     - 100% / 85%
     - 100% / 90%
   * - Excepted endpoints
     - 0 of 27,022
     - 5,646 of 38,652
   * - Crossings
     - 0
     - 86

The mutant survivors are those of release 1.1: top 91 and 107, partition 94,
104 and 105 (run record mutants-03 argues each).

The project's checks:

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
   equivalence-top: exit 0 after 48 s
   bypass-proof u_core_reset_sync: exit 0 after 2 s
   bypass-proof u_apb_reset_sync: exit 0 after 2 s

Each placement's port registers lie within 5.4 ps of the die's mean at SS and
FF (run record top-final-18 gives the table's form; closing-23's values are in
the integration notes). The offset of the top's own mean from the die's is
+1.0 ps at SS, so the flow's scan output rule asks for 21 ps, one more than
the 20 ps set from top-final-18's -9.9 ps; the flat timing covers the scan
outputs from the die's mean and passes.

Release runs
------------

Both release runs went apart, each with its own output folder:
part-release-22 on closing-22's partition, whose views have the same digests
as part-final-23's (closing-22 built the same sources), and top-release-23 on
top-final-23 in this clone, with the figures that ``--record`` had written.

.. code-block:: text

   SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

top-release-23 has no verdict: it had passed its bench, ir and coverage checks
when the machine was shut down at about 08:00, which ended the run and emptied
the build folder. The release runs were made again on closing-24's layouts,
which repeat this run's figures exactly (run record closing-24).

Hand-off
--------

``make handoff`` on this build wrote release 2.0's hand-off: every view check
passes at both levels (LEF against GDS labels and netlist ports, Liberty and
SPEF against LEF and netlist, SPEF against the final stage's, the top's eight
partition instances, and the committed flat drop report against the build's
analysis), and ``MANIFEST.csv`` lists 28 views. ``make release-manifest`` on
the same build wrote ``releases/2.0/views.csv``.

Not run: a capture-mode timing or ATPG run, signal integrity, dynamic drop and
electromigration, and checks inside the SRAMs, as for releases 1.0 and 1.1.
