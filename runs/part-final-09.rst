part-final-09: output slew held for the top's buffers
======================================================

Cause
-----

The top's electrical check failed on 64 pins at the slow corner (top-final-07):
four return data outputs of every partition and the top's port buffer behind
each, at up to 0.384 ns against 0.32 ns. Inside the partition these outputs
are driven by inverters of the logic up to 130 um south of their pins. The
partition's own check passed, because a port is not a cell input and the
partition's constraints set no slew at its outputs. Timing the routed
partition alone showed the same pins at 0.299 to 0.362 ns.

A first fix counted a port as buffered only where its buffer or inverter stood
within 10 um of the pin. It added 505 port buffers, most of them along the
north edge between the two tables, and detailed routing stopped at 282 markers
in that corner (x 15 to 35 um, y 170 to 185 um). It was taken back.

Fix
---

The partition's constraints hold every output to 260 ps at its pin, which
leaves 60 ps of the kit's 320 ps for the top's wire and buffer. Repair after
the clock tree then buffered the long output nets.

=====================================  ============  ============
Figure                                 part-final-08 part-final-09
=====================================  ============  ============
Worst output slew, partition alone     362 ps        184 ps
Setup slack, func, SS (sign-off)       +190.5 ps     +150.3 ps
Hold slack, func, FF (sign-off)        +7.4 ps       +6.5 ps
Static drop (sign-off)                 0.363%        0.363%
Power (sign-off)                       11.82 mW      11.90 mW
Port skew (sign-off)                   14.9 ps       16.7 ps
Router markers                         0             0
=====================================  ============  ============

The whole ``signoff run signoff/ckd_part.toml`` gave SIGNOFF PASS with 28
checks passed. The mutants check passed with 85% of the control mutants
killed; survivors 94 (``ckd_inflight`` bypass), 104 (``ckd_lane`` syndrome
half) and 105 (``ckd_retry`` taken bit 7) are listed as open in the README.
