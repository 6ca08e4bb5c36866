closing-14: make signoff from a clean checkout, both levels SIGNOFF PASS
=========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a fresh clone of commit 82462bd, with
``build/`` a link to an empty folder. It rebuilt both levels from the RTL to GDS (layouts part-final-14 and
top-final-14), ran the sign-off command on each with ``--record`` (part-signoff-14, top-signoff-14), and
then the project's own checks. Wall time 2 h 10 min (2:09:44), peak memory 8.2 GB; ``signoff: partition 0,
top 0, scripts 0``. The release runs with ``--release`` went beside it on the same layouts (part-release-14,
top-release-14), with figures compared against the record that the runs above wrote.

Three earlier attempts on the way were stopped and taught something:

- The first attempt, at 6a74d90, was stopped when a crossings run on top-final-13 showed that the reset
  entry alone left 2,484 crossings of ``rst_core_n`` unlisted (the bypass gate's consensus arc).
- ``--record`` and ``--release`` in one run: the sign-off command refuses the pair ("CI and releases compare
  figures with the record; write it in a run of your own"), so the release runs go apart.
- With both sign-off runs refused, the project's checks still ran on the new layouts: flat func setup
  missed by 3.9 ps at ``scan_out[3]``, and the scan trace missed the four registers of the kept reset
  synchronizers, whose flattened names are escaped. Both were fixed (the flow now holds the core scan
  outputs 120 ps tighter than sign-off; the trace matches the escaped names), and the run was started
  again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ckd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ckd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (--release)
   signoff: partition 0, top 0, scripts 0 (0 passed)

The excerpts are in ``doc/reports/signoff_ckd_part_1.0.txt`` and ``doc/reports/signoff_ckd_top_1.0.txt``; the
figures are recorded in ``runs/signoff.csv``.

Figures
-------

=====================================  ==================  ==================
Figure                                 ckd_part            ckd_top
=====================================  ==================  ==================
Setup slack, SS (sign-off)             +150.3 ps           +63.2 ps
Hold slack, FF (sign-off)              +6.5 ps             +9.8 ps
Port skew (sign-off)                   16.7 ps             15.1 ps
Clock latency / skew, SS (sign-off)    293.3 / 23.5 ps     587.9 / 37.4 ps
Clock slew (sign-off)                  34.4 ps             43.1 ps
Static drop at peak (sign-off)         0.363% (0.4%)       1.101% (2.0%)
Power (sign-off)                       11.90 mW            101.11 mW
Cells after synthesis                  15,818              18,121 (144,527 both levels)
Die area                               8,419.8 um2         86,866.9 um2
Utilization                            51.65%              83.7% of the top's rows
Coverage, lines / branches             100% / 100%         99.7% / 99.6%
Mutants, all / control                 100% / 85%          100% / 85%
Router and deck markers                0 / 0               0 / 0
=====================================  ==================  ==================

The project's own checks on the same layouts:

- Flat timing across both levels: func setup +31.6 ps (SS), hold +6.3 ps (FF); shift setup +851.2 ps,
  hold +6.3 ps.
- Port clocks: partition port registers within 15.5 ps (SS) and 10.4 ps (FF) of their mean; the die's
  within 50.8 ps (SS) and 31.7 ps (FF), against 62.5 ps.
- Flat static drop at 1.25 times the sign-off power: worst 1.214% VDD (u_part3), 1.234% VSS (u_part5), all
  eight placements and the top within 3% (``doc/reports/flat_ir_1.0.rpt``).
- Scan: 16 partition chains of 394 or 395 flops and 17 top chains (3,394 or 3,403, and 92 on pclk), each
  as planned from the synthesized netlists, all shifting; four-state runs of both final netlists pass.
- SLVT 0.11% (partition), 0.47% (top), 0.17% (die); channels 4.320 um; partition utilization 51.65%.

The top's timing audit
----------------------

The clocks, sdc, constrained and exceptions checks read one timing audit of the top in each mode. Here
it ran from 05:06:00 to 06:44:12 in func and to 06:45:02 in shift, 98 and 99 minutes on one thread each,
within the configuration's patience of 6 (a time-out of six hours). The time goes into the audit's own
search from each port, made twice (before and after the exceptions are applied) for each of the 10,520
signal ports: 21,040 searches of the flat top at about 3.6 a second. The four checks read the audit at
6,482 to 6,495 s into the top's run, which took 1 h 49 min in all. The partition's audit took under 9
minutes.

The top's own clock tree
------------------------

The top's own tree spreads its registers: the tree builder reports 71.4 ps of skew, with 35.6 ps more
expected from routing, and ``clk_core`` reaches a clock gate 91.1 ps before its last register; the timer
puts the registers 167.9 ps apart with derates. Its registers arrive at a mean of 596.3 ps (SS), after the
partitions' spine, whose pins the trim buffers set to the top's mean less the partition's insertion delay.
What the spread costs:

- The die's port registers, mostly the partitions', stand within 50.8 ps of their mean at SS; the bar of
  the sign-off clocks check (5% of the period) is 62.5 ps, so it passes with 11.7 ps to spare.
- The top's own port paths are the core scan outputs, launched by top registers up to 117 ps after the
  die's mean. In func mode, against the die's mean, ``scan_out[3]`` missed by 3.9 ps until the flow held
  those outputs 120 ps tighter; it now has +31.6 ps, the flat worst path. At the top's own level the
  sign-off slack is +63.2 ps.

It stays as it is: closing the spread would mean a tree of the top's own with its clock gates balanced
against the free branches, which the tree builder does coarsely (the top's gates sit up to 91 ps early),
and no figure is short of its limit.
