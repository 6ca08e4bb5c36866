part-final-06: memory stripes and hold on extracted wires
=========================================================

Drop at the tables
------------------

Each trial below was a full layout from the floorplan. Its drop was worked out
by OpenROAD's grid analysis with the instance power of the scratch sign-off run
of part-final-05, and on that run's layout this gave sign-off's figure to
0.01 mV.

===================================================  =========  =========
Grid                                                 Tables     Logic
===================================================  =========  =========
Memory stripes every 2.7 um, M6 every 5.4 um         0.85%      0.16%
Memory stripes every 1.35 um                         0.57%      0.18%
and M6 every 2.7 um                                  0.55%      0.24%
and stripes 0.312 um wide                            no pins    no pins
Stripes every 1.35 um through the tables' middle     0.50%      0.28%
and M6 every 5.4 um again                            0.52%      0.26%
===================================================  =========  =========

The last row is the flow's grid. The figures count each memory at Liberty's
2.29 mW and the specification's figure on top. Halving the M6 pitch gained
little, because the current still meets the M6 strap through the stripes next
to the middle. Wider stripes over the tables block the M5 tracks that the north
edge's pins need (``451 pins but 449 free tracks on the top edge``).

With Liberty's power alone, as sign-off's configuration stands, the whole run
below read 0.362% (2.53 mV) at most, against 0.61% in part-final-03.

Hold on extracted wires
-----------------------

The route stage now repairs setup and hold on extracted wires after detailed
routing, to the same 10 ps hold margin, and reroutes what it changed.

=================================  ===========  ===========
Figure                             part-05      part-06
=================================  ===========  ===========
Hold slack after routing, FF       5.5 ps       10.2 ps
Setup slack after routing, SS      156.5 ps     131.7 ps
Router markers                     0            0
Cell area                          4,375 um2    4,341 um2
=================================  ===========  ===========

Congestion
----------

Global routing of this layout started with 2,598 tracks of overflow on 1,490
gcell edges and ended with none after a few rounds. Only M3 and M5 run along
the strip, and they carry most of the demand:

=====  ==========  ======
Layer  Direction   In use
=====  ==========  ======
M2     horizontal  15.2%
M3     vertical    47.2%
M4     horizontal  22.5%
M5     vertical    46.9%
M6     horizontal  12.6%
=====  ==========  ======

The router names the tightest place at (41.0, 174.4) to (43.3, 176.7) um, beside
table B's pin edge, at 127% of what detailed routing fills with ease, and 15.7%
of the die above 100%. A map of the guides on M3 and M5 (guide boxes over
tracks, which counts pin access too and so reads high) shows a spine at 100 to
118% in the middle fifth of the strip from 70 um to the north edge, where the
line and the lane results run north between the lanes of the two
subchannels, and 15 to 60% along the west and east edges. The east third above
110 um is the map. Detailed routing closed with no marker, so no layer was
derated.

Sign-off
--------

The whole run took 12.5 minutes. Every check passed but ``record``, which needs
a committed row of runs/signoff.csv.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Setup slack, func, SS                  +151.5 ps
Hold slack, func, FF                   +10.0 ps
Port skew                              16.3 ps
Clock skew                             26.8 ps
Clock slew at register pins, TT        39.5 ps
Static drop, worst rail                0.362%
Power                                  11.83 mW
Router and DRC markers                 0
Utilisation (cells, taps, memories)    55.4%
=====================================  ===========

Not checked: the memories have no layout in the kit, so DRC and LVS take them as
their LEF pins, and their timing is a typical view derated by 10%.
