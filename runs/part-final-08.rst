part-final-08: the outline sized for 52% after routing, and the first SIGNOFF PASS
==================================================================================

part-final-06 passed every check but ``record`` at 55.4% utilization, against
the specification's 52%. The outline had grown the synthesized netlist by 6%,
which covered taps and placement repair but not the clock tree, the hold
buffers and the port buffers that follow (306 um2 more). part-final-07 tried
a growth of 15% and was reverted only because the floorplan check held the
placed layout to 52% within two points.

The target is the routed layout's, as the specification's Targets section
measures it. The outline now grows the netlist by 15%, and the floorplan check
takes a placed layout down to four points lower (``check-floorplan-part``) and
holds the routed one to 52% within two points (``check-floorplan-final``).

=====================================  ================  ================
Figure (sign-off's)                    part-final-06     part-final-08
=====================================  ================  ================
Die (um)                               44.226 x 177.660  45.792 x 183.870
Utilisation (cells, taps, memories)    55.4%             51.6%
Setup slack, func, SS                  +151.5 ps         +190.5 ps
Hold slack, func and shift, FF         +10.0 ps          +7.4 ps
Port skew                              16.3 ps           14.9 ps
Clock skew                             26.8 ps           28.6 ps
Clock slew at register pins, TT        39.5 ps           41.5 ps
Static drop, worst rail                0.362%            0.363%
Power                                  11.83 mW          11.82 mW
Router and DRC markers                 0                 0
=====================================  ================  ================

The whole run took 14.5 minutes at 6 cores and ended in SIGNOFF PASS, with
coverage, mutants and gate-level simulation included, and was recorded in
runs/signoff.csv.

Not checked: the memories have no layout in the kit, so DRC and LVS take them as
their LEF pins; their timing is a typical view derated by 10%, and their power
is Liberty's (2.29 mW each), above the specification's 1.0 and 2.0 mW. The DRC
deck ran on 36 of the die's 95 windows, and 18,653 markers lie in ten rules
that stock blocks break too, which sign-off does not judge.

Sign-off's summary lines:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    6 of 6 items passed, 30 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  equiv        6 of 6 items passed, 54 s
  PASS  grid         7 of 7 items passed, 84 s
  PASS  lvs          7 of 7 items passed, 94 s
  PASS  crossings    2 of 2 items passed, 108 s
  PASS  electrical   13 of 13 items passed, 270 s
  PASS  parasitics   3 of 3 items passed, 271 s
  PASS  corners      11 of 11 items passed, 271 s
  PASS  slack        36 of 36 items passed, 271 s
  PASS  routing      5 of 5 items passed, 272 s
  PASS  bench        13 of 13 items passed, 314 s
  PASS  rtl          7 of 7 items passed, 334 s
  PASS  macros       11 of 11 items passed, 581 s
  PASS  coverage     3 of 3 items passed, 619 s
  PASS  power        3 of 3 items passed, 743 s
  PASS  ir           2 of 2 items passed, 825 s
  PASS  exceptions   3 of 3 items passed, 826 s
  PASS  clocks       10 of 10 items passed, 826 s
  PASS  constrained  19 of 19 items passed, 827 s
  PASS  sdc          20 of 20 items passed, 828 s
  PASS  gatesim      20 of 20 items passed, 843 s
  PASS  drc          3 of 3 items passed, 865 s
  PASS  mutants      2 of 2 items passed, 940 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
