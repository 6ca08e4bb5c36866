Run eco-layout-12: clock twins of the ECO's new registers, split by reach
=========================================================================

The ECO's first whole sign-off (eco-signoff-15, on the stage of eco-layout-10)
failed one check, clocks: 226 of the 4,134 register clock pins were over the
60 ps slew limit at TT, at worst 228.5 ps, because the stage had hung the 160
new registers on released clock leaves, up to six a leaf. This record covers
the two stages that followed: eco-layout-11 (commit f0ecf04) and eco-layout-12
(commit 1f25d37; the bench patch of 4976b3e changes no layout input).

Figures are the flow's own (``flow/ckd_top_eco1/eco.tcl`` and the released
final stage), the sign-off command's frozen, parasitics, electrical and slack
checks run alone with ``--only`` (its own timing table at TT for the clock
slew at each register), a short script of this run that read each twin's net
at TT on the final database and its extracted parasitics (not committed; its
figures are marked "twin nets"), and ``make eco-flat-timing-check`` and
``make eco-port-clocks-check``.

Run 11: a twin for each leaf
----------------------------

Each leaf that new registers take gets a twin: a buffer of the leaf's own
cell, fed from the leaf's own input, that drives the new registers alone. The
released leaves keep their loads, their slews and their registers' arrivals.
30 twins drive the 160 registers. The sign-off's timing table at TT read
62.3 ps at worst, still 2 pins over 60 ps (``g_map[7].u_mark_arbiter.lost_count[6]``).
The twin nets showed why: the placer had spread the registers of one twin
along the north band, and nine twins drove nets of 40 to 94 um (half
perimeter); the worst, a BUFx8 with six registers over 73 um, gave 64.2 ps.
Two trials were dropped: no new register on a leaf with 30 or more loads
(no leaf qualified, and the stage stops), and twins on BUFx12f cells (flat hold
-0.2 ps).

Run 12: twins split by reach
----------------------------

After the incremental placement, each twin's registers are split into groups
within 20 um (Manhattan) of the group's first register, in the order of their
x; each further group gets a twin of its own, fed from the same leaf input,
and every twin stands at the centre of its registers before legalizing. 36
twins drive the 160 registers; the six new ones came from the nine long nets.

============================================== ================= =================
Figure                                         Run 11 (f0ecf04)  Run 12 (1f25d37)
============================================== ================= =================
Twins                                          30                36
Worst slew at a new register's clock, TT       64.2 ps           18.8 ps
(twin nets)
Worst register clock slew, TT (sign-off's      62.3 ps, 2 over   43.6 ps, none over
table, limit 60 ps)
Cells added in the stage                       996               1,002
Nets routed again in the stage                 1,322             1,329
Router markers                                 0                 0
Cells added, removed, moved, resized           1,058, 6, 0, 0    1,070, 6, 0, 0
(sign-off frozen)
Nets rerouted (sign-off frozen)                not read          5,312
Setup / hold, sign-off slack check             not read          +50.1 ps (SS) /
                                                                 +0.9 ps (FF)
Flat setup, func, SS                           +9.4 ps           +16.6 ps
Flat hold, func and shift, FF                  +1.4 ps           +0.8 ps
Flat setup, shift, SS                          +851.4 ps         +852.1 ps
Die's port registers from their mean, SS / FF  60.4 / 32.5 ps    60.8 / 34.5 ps
(limit 62.5 ps)
============================================== ================= =================

The worst register clock slew of run 12, 43.6 ps, is on a released register
(``kind_select[0]``); release 1.0's was 43.1 ps. The goal on cells added in
``signoff/ckd_top_eco1.toml`` now counts the clock buffers (at most one for
every four new registers, 40) and is 1,103; it was 1,063, set before the
twins.

What stays tight: the die's port registers reach 60.8 ps of the 62.5 ps limit
at SS (``g_map[2].u_mark_arbiter.queue_count[0]``, a released register whose
leaf shares its input net with a twin), and hold is +0.8 ps flat and +0.9 ps
in sign-off, on released paths.
