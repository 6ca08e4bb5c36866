closing-28: release 2.1 laid out from a fresh clone and signed off
==================================================================

Run on a fresh clone of commit 51aaa43, with ``build/`` a link to an empty
folder, on a machine whose earlier builds were all gone. The steps of ``make
signoff`` were run by hand so that the partition's sign-off and the top's
layout went side by side:

1. ``make gds-part check-floorplan-final THREADS=8``, 06:08 to 06:09: the
   partition from the RTL to GDS (part-final-28); the floorplan check passed.
2. ``signoff run signoff/ckd_part.toml -j 6 --record``, 06:09 to 06:34
   (part-signoff-28).
3. ``make views-part synth-top gds-top THREADS=8`` beside it, 06:09 to 06:12:
   the partition's timing views, one corner a session, the top's synthesis and
   the top to GDS (top-final-28).
4. ``make -k flat-timing port-clocks level-figures THREADS=4``, then
   ``make -k scan-part scan-top fourstate-netlist-part fourstate-netlist-top
   equivalence-top bypass-proof path-classes THREADS=2``, 06:12 to 06:41:
   every check passed.
5. ``signoff run signoff/ckd_top.toml -j 8 --record``, 06:34 to 07:41
   (top-signoff-28).
6. ``signoff run signoff/ckd_part.toml -j 4 --release --out
   build/release/ckd_part``, 06:35 to 07:08 (part-release-28), after the
   partition's record had been committed (29af8ff) and the clone moved to it.
7. ``make flat-ir``, 07:10 to 07:13, once the top's power check had written
   its per-instance power.
8. ``signoff run signoff/ckd_top.toml -j 8 --release --out
   build/release/ckd_top``, 07:46 to 08:49 (top-release-28), after the top's
   record had been committed (65c12a9) and the clone moved to it.
9. ``make handoff`` at 07:14, and at 07:48, once the top's sign-off report
   existed, ``make handoff-collect HANDOFF_PART_RUN=part-final-28
   HANDOFF_TOP_RUN=top-final-28`` and ``make release-manifest``, which wrote
   ``releases/2.1/views.csv``.

The layouts equal top-final-27's in every figure of the flow's final stage
(top: setup +24.7 ps, hold +10.1 ps; partition: +54.1 ps, +10.2 ps), of the
flat checks and of sign-off at the partition, and their pictures byte for byte.

Results
-------

.. code-block:: text

   part-signoff-28: SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-signoff-28:  SIGNOFF PASS ckd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   part-release-28: SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top-release-28:  SIGNOFF PASS ckd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ckd_part: synth_cells=15858 cell_area_um2=3865.7 power_mw=12.663 period_ns=1.111 setup_slack_ns=0.065171 hold_slack_ns=0.009469 timed_endpoints=27022
   ckd_top:  synth_cells=18581 cell_area_um2=4100.3 power_mw=107.09 period_ns=1.111 setup_slack_ns=0.044281 hold_slack_ns=0.009999 timed_endpoints=38652

The project's checks on the same build, with the scan, four-state and path
class results summed up on one line each:

.. code-block:: text

   pass: func setup slack 21.3 ps, tns 0.0 ps, across partitions 37.7 ps
   pass: flat slow clk_core port registers at most 29.9 ps from their mean (the tree's aim 40.0)
   port_clocks: flat slow clk_core the top's own 4042 registers at a mean of 563.2 ps, the die's port registers at 557.8 ps, offset 5.4 ps
   pass: flat fast clk_core port registers at most 24.9 ps from their mean (the tree's aim 40.0)
   pass: die SLVT 190 of 202416 cells, 0.09% (8 x ckd_part and ckd_top)
   pass: ckd_part utilization 52.91% (52% within 2 points)
   pass  scan-part, scan-top, fourstate-netlist-part, fourstate-netlist-top
   equivalence-top: exit 0 after 65 s
   pass: rank_counters func setup slack 21.3 ps        (path classes; register file 31.5, mark arbiters 57.3, report unit 83.4)
   flat_ir: PASS: every placement and the top within 3 % on VDD and VSS   (worst 1.346 % VDD u_part3, 1.369 % VSS u_part5)
   handoff-collect: checks ckd_part 0, ckd_top 0, common 0, manifest 0 (0 passed)
   view_digests: build against releases/2.1/views.csv: 28 same, 0 differs, 0 missing, 0 unreadable, 0 skipped: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (closing-23)
     - Release 2.1 (closing-28)
   * - Partition setup / hold, sign-off (ps)
     - +55.2 / +8.0
     - +65.2 / +9.5
   * - Top setup / hold, sign-off (ps)
     - +60.8 / +8.4
     - +44.3 / +10.0
   * - Flat func setup / hold (ps)
     - +36.8 / +10.1
     - +21.3 / +10.1
   * - Die's port registers from their mean, SS / FF (ps)
     - 19.0 / 32.8
     - 29.9 / 24.9
   * - Offset of the top's mean, SS (ps), and the flow's scan output margin
     - +1.0, 20 ps
     - +5.4, 26.4 ps
   * - Power, partition / top (mW)
     - 12.66 / 107.26
     - 12.66 / 107.09
   * - Drop at peak, partition / top (sign-off)
     - 0.454% / 1.230%
     - 0.405% / 1.244%
   * - Flat drop at 1.25 times peak, worst VDD / VSS
     - 1.355% / 1.368%
     - 1.346% / 1.369%
   * - Control mutants caught, partition / top
     - 17 / 18 of 20
     - 17 / 17 of 20

The top's mutant run drew a new control mutant in the mend itself: 105 holds
``read_pending`` at 1 in the enable of the erasure map's read-data clock gate,
so ``mrk_rdata`` loads in every cycle. The top samples ``mrk_rdata`` only while
``mrk_rvalid`` is high, and the value loaded at that edge is the same, so no
die port shows it and the bench cannot catch it. The partition hold check
(``make part-hold``), which binds the rule to each partition's own ports, kills
it in five of the twelve bench runs (case ``part_hold_rdata_gate``), but the
sign-off command judges mutants with the bench alone, so its figure stays 17 of
20. The other survivors are those of release 2.0 under this draw's numbers (top
91 and 108, partition 94, 104 and 105; run record mutants-03).

Not run or not judged: the sign-off DRC deck ran on 176 of the top's 880
windows and 36 of the partition's 95, as the command draws them, and 149,437
and 16,047 markers in 14 and 10 rules that the kit's stock blocks also break
were not judged; no capture-mode timing, signal integrity, dynamic drop or
electromigration analysis ran.
