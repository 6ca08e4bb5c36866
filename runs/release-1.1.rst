Release 1.1: closing run closing-15 and the release runs
=========================================================

Release 1.1 is the top-level ECO of ``ckd_top`` described in the README,
section Release 1.1. The closing run below is that of commit 5332ea6. It did
not sign off release 1.1: the ECO'd top failed one check, clocks. The commits
after it fix CI's background steps (2939696) and give the new registers
clock-leaf twins (f0ecf04), which no whole sign-off has run on yet.

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit 5332ea6, with ``build/`` a link to an empty folder. It rebuilt
the partition and the released top from the locked sources (layouts
part-final-15 and top-final-15), held every view of both to release 1.0's
digests, applied the ECO to the rebuilt top (eco-layout-10), ran the sign-off
command on ``ckd_part``, ``ckd_top`` and ``ckd_top_eco1`` with ``--record``
(part-signoff-15, top-signoff-15, eco-signoff-15), and then the project's own
checks on both tops. The release runs with ``--release`` went apart on the same
layouts: part-release-15 ended in SIGNOFF PASS; the ECO's (eco-release-15) was
stopped unfinished when the session's time ran out, and would in any case have
failed clocks as eco-signoff-15 did.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   view_digests: build against releases/1.0/views.csv: 14 same, 0 differs, 0 missing, 0 unreadable, 14 skipped: passed
   eco: 6 released cells removed, 948 added, 0 resized, 0 moved, 1294 nets routed again
   SIGNOFF PASS ckd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed, 12663 s
           fail slew/func/TT: 228.55 ps (at most 60), g_map[7].u_mark_arbiter.lost_count[5]$_SDFFE_PP0P_/CLK; 226 of 4134 pins over
           fail slew/shift/TT: 228.55 ps (at most 60), g_map[7].u_mark_arbiter.lost_count[5]$_SDFFE_PP0P_/CLK; 226 of 4134 pins over
   SIGNOFF FAIL ckd_top_eco1 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   signoff: partition 0, layouts 0, top 0, ECO 2, scripts 0, ECO scripts 0 (0 passed)

``make signoff`` ran from 15:52 to 19:53 and ended with exit 2, since the ECO's
sign-off failed; its partition, layouts, release 1.0 top and project's checks
passed. The top's and the ECO's sign-off runs went side by side on 6 jobs each, from
16:18, with the partition's release run and CI beside them. The top's ended
before 18:30; the ECO's took 3 h 31 min, since its bench, built while the
others compiled theirs, took 2 h 48 min and its two timing audits ran one after
the other.

What failed, and why
--------------------

The clocks check found 226 of the ECO'd top's 4,134 register clock pins over
the 60 ps slew limit at TT, at worst 228.5 ps on
``g_map[7].u_mark_arbiter.lost_count[5]``; release 1.0's worst was 43.1 ps. The
stage hung each new register on the clock leaf of the nearest released
register of its module, up to six a leaf, and the new registers of one mark
arbiter lie spread along the north band, so the leaves that took them drive
long extra wires. The same leaves' released registers arrive later, which also
left the ECO'd top's worst hold path at +0.1 ps (SS), on a released scan link
inside ``g_map[7].u_mark_arbiter``.

The stage of f0ecf04 gives each leaf that new registers take a twin, a buffer
of the leaf's cell fed from the leaf's input and placed among the new cells,
which drives the new registers alone. Its layout was checked only in part
(the frozen, parasitics and slack checks of sign-off with ``--only``, its timing
tables, and the project's flat checks): the sign-off's timing table at TT reads
a clock slew of 62.3 ps at worst, still 2 pins over the limit, against 228.5 ps;
flat setup +9.4 ps, hold +1.4 ps; shift setup +851.4 ps; the die's port
registers within 60.4 ps (SS) of their mean; 1,058 cells added against the goal
of 1,063. A trial with the twins on BUFx12f cells left flat hold at -0.2 ps and
was dropped.

Attempts before this one
------------------------

- closing at 2264406: the ECO's bench failed every run on "no map write for
  mark" (the simulator returned 0 from the mark queue model's step for a mark
  that the model had lost); the bench now reads the model's lost total
  (0867f16). The run was stopped.
- closing at 931f9a0: the ECO's sign-off failed parasitics (404 nets of the new
  registers without parasitics) and hold (-25.0 ps at FF on a new scan link),
  both from the new registers' unescaped names (eco-layout-10, fixed at
  8bd3332). A run of the ECO's frozen, slack and goals checks alone then
  failed the goal on cells added, 1,036 against 970, which had left out the
  final stage's repair; the goal is now 1,063 (5332ea6).

The project's own checks on the ECO'd top
-----------------------------------------

``make eco-scripts`` on the layout of eco-layout-10 (the same checks as
``make signoff`` runs after the sign-off runs; here run beside them, at
18:45, on the same build):

- Flat timing across both levels: func setup +12.6 ps (SS), hold +2.3 ps (FF);
  shift setup +846.8 ps, hold +2.3 ps; across partitions +52.1 ps and +5.9 ps.
- Port clocks: the die's ``clk_core`` port registers within 57.9 ps (SS) and
  35.5 ps (FF) of their mean (limit 62.5 ps); ``pclk`` within 4.5 ps.
- Level figures: SLVT 0.11% (partition), 0.57% (top), 0.19% (die); partition
  utilization 51.65%; channels 4.320 um.
- Flat static drop at 1.25 times the sign-off power: worst 1.215% VDD
  (u_part3), 1.234% VSS (u_part5), the top 0.992%, all within 3%
  (``doc/reports/flat_ir_1.1.rpt``, map ``doc/images/flat_ir_1.1.png``).
- Scan: every chain traced against the plan drawn from the ECO's synthesized
  netlist (each core chain 10 registers longer), every chain shifts; four-state
  runs of the ECO's final netlist pass.
- Equivalence of the ECO's final netlist to the patched RTL: EQUIVALENT; both
  kept reset synchronizers of the final netlist equal to their RTL with
  ``test_mode`` free: EQUIVALENT (``make eco-equivalence``,
  ``make eco-bypass-proof``).

The same checks on the rebuilt release 1.0 top passed as well
(``make signoff-scripts`` targets, run beside the sign-off runs).

Crossings and exceptions
------------------------

The ECO's crossings check lists 86 crossings, every one under an entry: both
resets as reset crossings into their synchronizers' first stage
(``presetn`` to ``u_apb_reset_sync.stage1``, ``rst_core_n`` to
``u_core_reset_sync.stage1``), the APB crossing's synchronizers and qualified
words, and no entry of scheme other. Release 1.0's top had 2,570 crossings,
most of them the raw core reset's arc through the bypass gate to the core
registers, which the entry of scheme other took on its argument.

The exceptions check counts 5,646 excepted endpoints of 38,652 timed, against
release 1.0's 10,294 of 38,012. The audit's coverage of each exception, in
``func`` and ``shift`` (constraints ``ckd_top_func.sdc`` and ``ckd_top_shift.sdc``,
section "asynchronous resets" and "apb crossing" of each):

============================================= ================= =================
Exception                                     Release 1.0       Release 1.1
============================================= ================= =================
``rst_core_n`` bound and no hold, ``func``    2,486 + 2,486     2 + 2
``presetn`` bound and no hold, ``func``       2 + 2             2 + 2
APB crossing bounds and no hold, ``func``     50 + 50 + 34 + 34 the same
``rst_core_n`` bound and no hold, ``shift``   2,485 + 2,485     2,645 + 2,645
``presetn`` bound and no hold, ``shift``      6 + 6             6 + 6
APB crossing bounds and no hold, ``shift``    50 + 50 + 34 + 34 the same
============================================= ================= =================

In ``func``, with ``test_mode`` at 0, the raw core reset now reaches only its
synchronizer. What remains is the mode ``shift``, where ``test_mode`` is high
and the bypass hands ``rst_core_n`` to every core register by design, so that
the tester drives the reset; its bound of one shift period covers 2,645
endpoints there (160 more than in release 1.0, the new registers), and the
APB crossing's bounds on its 50 and 34 words in each mode.

ECO sign-off figures
--------------------

=====================================  ==================  ==================
Figure                                 ckd_top (1.0)       ckd_top_eco1
=====================================  ==================  ==================
Setup slack, SS (sign-off)             +63.2 ps            +41.8 ps
Hold slack, worst corner (sign-off)    +9.8 ps (FF)        +0.1 ps (SS)
Clock slew at registers, TT            43.1 ps             228.5 ps (fails)
Port skew (sign-off)                   15.1 ps             15.9 ps
Clock skew, SS (sign-off)              37.4 ps             99.9 ps
Static drop, top's share at peak       1.101%              1.157%
Power (sign-off)                       101.1 mW            101.2 mW
Cells after synthesis (sign-off)       18,121              18,676
Cells at both levels                   144,527             145,082
Crossings                              2,570               86
Excepted / timed endpoints             10,294 / 38,012     5,646 / 38,652
Coverage, lines / branches             99.7% / 99.6%       99.7% / 99.7%
Mutants, all / control                 100% / 90%          100% / 90%
Frozen: removed, added, moved,         (start)             6, 1,036, 0, 0,
resized, nets rerouted                                     5,346
Router and deck markers                0 / 0               0 / 0
=====================================  ==================  ==================

The release 1.0 column is top-signoff-15, the 1.0 top rebuilt from the locked
sources, whose figures equal top-signoff-14's. The ECO's bench prints, for
each run, the marks lost and the words read: ``+test=marks`` loses 27 marks on
each channel with the queues full, and 1,617 behind APB map accesses, where
``LOST_COUNT`` reads 255, saturated; ``+test=core_reset`` loses 19 to 163 on
channels 0 to 3 before a core reset and reads 0 after it; ``+test=apb_reset``
keeps channel 2's 119 across ``presetn``; ``+test=retry`` loses 2 on each
channel while lookups hold the map port; every word equals the model's.
``+test=test_mode`` pulses each reset with ``test_mode`` high and checks the
registers, on the RTL and, in gate-level simulation, on both netlists.

