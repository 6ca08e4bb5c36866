Release 1.1: closing runs closing-15 and closing-16, and the release runs
=========================================================================

Release 1.1 is the top-level ECO of ``ckd_top`` described in the README,
section Release 1.1. Its layouts and figures are those of the closing run
closing-16, at commit 4976b3e. The commits after it hold records and documents
only: the ECO's sign-off figures in ``runs/signoff.csv`` (bcca3c7), the flat
drop report and map and the routed picture (6196426), and these records. The
first closing run, closing-15 at 5332ea6, failed one check of the ECO's
sign-off (below).

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit 4976b3e, with ``build/`` a link to an empty folder, from 21:36
to 23:04 (1 h 28 min). It rebuilt the partition and the released top from the
locked sources (layouts part-final-16 and top-final-16), held every view of
both to release 1.0's digests, applied the ECO to the rebuilt top
(eco-layout-12), ran the sign-off command on ``ckd_part``, ``ckd_top`` and
``ckd_top_eco1`` with ``--record`` (part-signoff-16, top-signoff-16,
eco-signoff-16; both tops side by side on 7 jobs each), and then the project's
own checks on both tops. The release runs with ``--release`` went apart on the
same layouts, in the same clone: part-release-16 (3 jobs) beside the tops'
sign-off runs, and eco-release-16 (8 jobs) once the ECO's figures were
committed. ``make handoff`` then built release 1.1's hand-off from the same
build.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   view_digests: build against releases/1.0/views.csv: 14 same, 0 differs, 0 missing, 0 unreadable, 14 skipped: passed
   eco: 6 released cells removed, 1002 added, 0 resized, 0 moved, 1329 nets routed again
   SIGNOFF PASS ckd_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ckd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: partition 0, layouts 0, top 0, ECO 0, scripts 0, ECO scripts 0 (0 passed)
   SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ckd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

The ECO's sign-off took 59 minutes, the release 1.0 top's 69, both ending with
their timing audits. The ECO's bench, coverage and mutant builds, which took
most of closing-15's 3 h 31 min, now take minutes (commit 4976b3e, below).

What changed since closing-15
-----------------------------

closing-15 (commit 5332ea6) gave SIGNOFF PASS for the partition and the
rebuilt release 1.0 top, and SIGNOFF FAIL for the ECO'd top on one check,
clocks: 226 of its 4,134 register clock pins were over the 60 ps slew limit at
TT, at worst 228.5 ps on ``g_map[7].u_mark_arbiter.lost_count[5]``. The stage
had hung each new register on the clock leaf of the nearest released register
of its module, up to six a leaf, and the new registers of one mark arbiter lie
spread along the north band, so those leaves drove long extra wires. Its 29
other checks passed, and its hold was +0.1 ps (SS), on a released scan link
whose leaf had taken new registers.

- f0ecf04 (eco-layout-11): each leaf that new registers take gets a twin, a
  buffer of the leaf's cell fed from the leaf's input, which drives the new
  registers alone. Sign-off's own TT table then read 62.3 ps at worst, 2 pins
  over, since the placer had spread the registers of nine twins over 40 to
  94 um.
- 1f25d37 (eco-layout-12): after placement each twin's registers are split
  into groups within 20 um, each group with a twin of its own at its centre
  (36 twins, was 30). The worst slew at a new register's clock is 18.8 ps at
  TT, and the worst of all register clock pins 43.6 ps, on a released one.
  The goal on cells added now counts the clock buffers: 1,103, where the stage
  gives 1,070 (run record eco-layout-12).
- 4976b3e: the ECO's bench patch runs each test in an initial process of its
  own after the common set-up, in place of one case statement. The sign-off's
  simulator had built the whole bench into one function of 133,660 lines,
  which took its compiler 40 minutes, in CI and in each of the ECO sign-off's
  bench, coverage and mutant builds; its largest function is now 26,848 lines
  and the build takes about 2 minutes. Every run's summary and lost-mark lines
  are the same as before.

Attempts before closing-15
--------------------------

- closing at 2264406: the ECO's bench failed every run on "no map write for
  mark" (the simulator returned 0 from the mark queue model's step for a mark
  that the model had lost); the bench now reads the model's lost total
  (0867f16). The run was stopped.
- closing at 931f9a0: the ECO's sign-off failed parasitics (404 nets of the new
  registers without parasitics) and hold (-25.0 ps at FF on a new scan link),
  both from the new registers' unescaped names (eco-layout-10, fixed at
  8bd3332). A run of the ECO's frozen, slack and goals checks alone then
  failed the goal on cells added, 1,036 against 970, which had left out the
  final stage's repair; the goal became 1,063 (5332ea6).

The project's own checks on the ECO'd top
-----------------------------------------

``make eco-scripts``, run by ``make signoff`` after the sign-off runs, on the
layout of eco-layout-12:

- Flat timing across both levels: func setup +16.6 ps (SS), hold +0.8 ps (FF);
  shift setup +852.1 ps, hold +0.8 ps; across partitions +61.6 ps and +6.2 ps.
  The worst hold path is the released scan link from ``g_report[1].kind[1]``
  to ``g_map[2].u_mark_arbiter.queue_index[0][3]``.
- Port clocks: the die's ``clk_core`` port registers within 60.8 ps (SS) and
  34.5 ps (FF) of their mean (limit 62.5 ps), at worst
  ``g_map[2].u_mark_arbiter.queue_count[0]``; ``pclk`` within 4.5 ps.
- Level figures: SLVT 0.11% (partition), 0.57% (top), 0.19% (die); partition
  utilization 51.65%; channels 4.320 um.
- Flat static drop at 1.25 times the sign-off power: worst 1.218% VDD
  (u_part3), 1.236% VSS (u_part5), the top 0.878%, all within 3%
  (``doc/reports/flat_ir_1.1.rpt``, map ``doc/images/flat_ir_1.1.png``).
- Scan: every chain traced against the plan drawn from the ECO's synthesized
  netlist (each core chain 10 registers longer), every chain shifts; four-state
  runs of the ECO's final netlist pass.
- Equivalence of the ECO's final netlist to the patched RTL: EQUIVALENT; both
  kept reset synchronizers of the final netlist equal to their RTL with
  ``test_mode`` free: EQUIVALENT (``make eco-equivalence``,
  ``make eco-bypass-proof``).

The same checks on the rebuilt release 1.0 top passed with release 1.0's
figures (flat func setup +31.6 ps, hold +6.3 ps; flat drop 1.214% VDD, 1.234%
VSS).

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
Setup slack, SS (sign-off)             +63.2 ps            +50.1 ps
Hold slack, worst corner (sign-off)    +9.8 ps (FF)        +0.9 ps (FF)
Clock slew at registers, TT            43.1 ps             43.6 ps
Port skew (sign-off)                   15.1 ps             16.4 ps
Clock skew, SS (sign-off)              37.4 ps             89.6 ps
Static drop, top's share at peak       1.101%              1.099%
Power (sign-off)                       101.1 mW            101.2 mW
Cells after synthesis (sign-off)       18,121              18,676
Cells at both levels                   144,527             145,082
Crossings                              2,570               86
Excepted / timed endpoints             10,294 / 38,012     5,646 / 38,652
Coverage, lines / branches             99.7% / 99.6%       99.7% / 99.7%
Mutants, all / control                 100% / 90%          100% / 90%
Frozen: removed, added, moved,         (start)             6, 1,070, 0, 0,
resized, nets rerouted                                     5,312
Router and deck markers                0 / 0               0 / 0
=====================================  ==================  ==================

The release 1.0 column is top-signoff-16, the 1.0 top rebuilt from the locked
sources, whose figures equal top-signoff-14's. The ECO's goals hold: cells
removed 6 (at most 6), added 1,070 (1,103), moved 0 (0), resized 0 (0), nets
rerouted 5,312 (7,200). The control mutants that survive are 91 and 107, the
same two mutations as release 1.0's 91 and 106 (README, section Open).

The clock skew over all registers rose from 37.4 ps to 89.6 ps. The new
registers take their clock through twins that stand among them in the north
band, fed from the leaves' inputs, whose wires to the twins are long: at SS,
without derates, the new registers' clocks arrive at 496 to 586 ps against at
most 546 ps for the released registers (a script of this run on the final
database, not committed). No limit binds skew as such; the paths between new
and released registers are timed in sign-off, and the closest is the hold of
+0.9 ps above, on a released link.

The ECO's bench prints, for each run, the marks lost and the words read:
``+test=marks`` loses 27 marks on each channel with the queues full, and 1,617
behind APB map accesses, where ``LOST_COUNT`` reads 255, saturated;
``+test=core_reset`` loses 19 to 163 on channels 0 to 3 before a core reset and
reads 0 after it; ``+test=apb_reset`` keeps channel 2's 119 across ``presetn``;
``+test=retry`` loses 2 on each channel while lookups hold the map port; every
word equals the model's. ``+test=test_mode`` pulses each reset with
``test_mode`` high and checks the registers, on the RTL and, in gate-level
simulation, on both netlists.


Release runs and hand-off
-------------------------

part-release-16 gave SIGNOFF PASS with 29 checks and nothing open, its record
check within release 1.0's recorded figures. eco-release-16 ran from 22:55 to
23:55 on 8 jobs, after the ECO's figures were committed to ``runs/signoff.csv``
(bcca3c7), and gave SIGNOFF PASS with 31 checks and nothing open
(``signoff/pending`` is empty); its record check found all 16 recorded figures
within 2% of eco-signoff-16's. Its output is in
``doc/reports/signoff_ckd_top_eco1.txt``.

``make handoff`` on the same build wrote release 1.1's hand-off into
``build/handoff/``: the partition's views, each digest equal to release 1.0's
(13 views the same, among them the top's two SDC files), and the ECO'd top's
GDS, netlist, LEF abstract, Liberty and SPEF at three corners, which differ
from release 1.0's as expected (9 views). Every view check passed at both
levels (LEF against GDS labels and netlist ports, Liberty against LEF, SPEF
against netlist and the final stage's parasitics, the top's eight partition
connections) and the flat IR report equals the build's analysis.
``MANIFEST.csv`` lists 51 files with their digests, commit 6196426 and runs
part-final-16 and eco-layout-12.

CI
--

``.ci/run`` with an empty HOME on a clean clone of 4976b3e: 19 passed, 0
failed, in 17 minutes, at the lowest priority beside the closing run's
partition sign-off and layouts (the ECO's function step 187 s, the top's
660 s). On 03450a2, the records' commit, with the machine otherwise idle: 19
passed, 0 failed, in 16 minutes (the top's function step 577 s, the ECO's
189 s). On 2939696, before the bench's split, the same CI took 73 minutes, 70
of them the ECO's bench build.

