Run eco-layout-10: the ECO stage on the released top
=====================================================

Release 1.1 adds the lost-mark counts and words (160 registers and their
logic) and rebuilds both reset synchronizers' test-mode bypass. The ECO stage
starts from the released top's final database, rebuilt from the locked sources
and equal to release 1.0 view for view (``make check-release-1.0``). Six runs
on commit 4a5f8a8 and its working changes led to the stage as committed at
4296b73, three more to the stage as committed at 8ea97d5, and a tenth, after
the ECO's first sign-off, to the stage as committed at 8bd3332. All figures below are the flow's own (``flow/ckd_top_eco1/eco.tcl``
and the released final stage, constraints of the flow with ``scan_en`` and
``test_mode`` free), except the flat figures, which are ``make
eco-flat-timing-check``'s.

Cause and fix
-------------

The first patch took the whole cone of every changed endpoint from the patched
synthesis. The sixteen changed endpoints are bits 0 to 15 of
``u_registers.access_rdata``, whose cone holds the map read multiplexer of all
eight partitions. Placed at the mean of its pins, that copy of the multiplexer
strung its gates across the die, and the ``access_rdata`` paths missed by
1,061 ps. Repair then reworked the released top (8,556 cells added, 1,504
resized) because the estimates of global routes read the released nets worse
than their extraction. Holding the released cells and nets with their
unchanged pins out of the repair's reach kept the released top as it was, but
left the copy of the multiplexer 513 ps short, and the placer's incremental
mode among the locked released cells brought that only to 387 ps.

The patch script now compares every net of the patched netlist with the nets of
the released layout on the same random leaf values, reuses a released net
wherever the function is equal, and keeps a changed endpoint's released logic
behind one OR gate where the new function is the released one ORed with a
single net of the new cone. All sixteen endpoints take that form, so the
released multiplexer stays and only the lost-mark words' selection is new: the
patch fell from 922 cells to 727 (160 of them registers). Last, the final
repair's own legalizing had moved twelve released cells by a site, which the
frozen placement check found; the released cells now stay locked from the first
legalizing to the end.

Before and after
----------------

============================= ========== ========== ========== ========== ========== ==========
Run                           01         02         03         04         05         06
============================= ========== ========== ========== ========== ========== ==========
Patch cells (registers)       922 (160)  922 (160)  922 (160)  922 (160)  727 (160)  727 (160)
Released cells removed        292        373        292        292        6          6
Cells added in the stage      922        8,556      2,071      1,106      861        857
Released cells resized        0          1,504      0          0          0          0
Released cells moved          not kept   932        84         1          12         0
Nets routed again (stage)     1,509      16,482     2,907      1,693      1,217      1,211
Router markers                0          0          0          0          0          0
Final setup slack, flow (ps)  -1,061.4   +5.6       -513.7     -387.3     +6.6       +8.9
Final hold slack, flow (ps)   +10.1      +10.4      +10.2      +9.6       +10.3      +10.2
============================= ========== ========== ========== ========== ========== ==========

Run 01 placed new cells at the mean of their pins only, 02 repaired with no
hold on the released design, 03 held released cells and nets, 04 added the
placer's incremental mode, 05 the reuse of released nets and the OR join, and
06 the locking through the repairs. A trial of run 06 with the released flow's
setup margin of 30 ps in the ECO's repair ended at -44.9 ps and was dropped,
because with the released cells held the repair could only buffer the changed
nets. Its margin stays at 0 ps.

Figures of run 06
-----------------

============================================ ==================== ====================
Figure                                       Released top         ECO'd top
============================================ ==================== ====================
Flat setup, func, SS                         +31.6 ps             +8.9 ps
Flat hold, func, FF                          +6.3 ps              +5.3 ps
Flat setup, shift, SS                        +851.2 ps            +841.4 ps
Die's port registers from their mean, SS/FF  50.8 / 31.7 ps       52.4 / 31.7 ps
Top SLVT share                               0.47%                0.56%
Scan chains                                  54,486 registers     54,646 registers, each
                                                                  core chain 10 longer
Frozen check, start cells moved or removed   (start)              6, all excepted
============================================ ==================== ====================

The worst flat setup path is a released one, from
``u_rank_counters.threshold_last[0]`` to a rank counter. Its launch clock is
6.6 ps later than in the released top, because the new registers hang on the
leaves of their own modules' registers, and its nets carry up to 1.5 fF more
where the router took them up around the new cells. The ECO's frozen figures
in sign-off count 6,351 nets routed again, since the router also moves the
wires of neighbouring nets. Sign-off's own timing of the ECO'd top is in the
closing run's record.

Runs 07 to 09
-------------

The equivalence proof of run 06's final netlist against the patched RTL
(``make eco-equivalence``) failed, for two causes that the stage's own figures
could not show:

- A new register took the clock leaf of the nearest released register of its
  module, and for 111 of the 160 new registers that leaf was a gated clock's.
  A leaf now counts only where buffers alone lead back to the clock's port, so
  every new register hangs on the free clock.
- The OR join of ``u_registers.access_rdata`` bits 2 and 3 had been accepted
  on random words, and differs from the patched RTL on 4 words in 32,768. The
  patch script now takes a reused released net or a join only where the solver
  finds no input that tells the two apart (91 proofs, 89 proved; the two
  unproved shortcuts are not taken), and its random words are skewed towards
  rare values as well.

With both fixed (run 07), the new logic's loads on the released read
multiplexer cost the released paths 94 ps: flat setup, func, SS, read
-93.9 ps. Run 08 reads each released net that the patch uses through one
BUFx2 of its own (87 buffers), so that a released path sees one small load:
+2.2 ps. Run 09 gives the ECO's repair a setup margin of 20 ps on the new
logic: +9.7 ps. That is the stage of commit 8ea97d5; its final netlist is proved
equal to the patched RTL. The other figures of runs 07 and 08 were not kept.

============================= ========== ========== ==========
Run                           07         08         09
============================= ========== ========== ==========
Buffers on released nets      0          87         87
Flat setup, func, SS (ps)     -93.9      +2.2       +9.7
============================= ========== ========== ==========

Run 10: the new registers' names
--------------------------------

The ECO's first sign-off (on the layout of run 09, rebuilt by ``make signoff``
at 931f9a0) failed two checks. Parasitics: 404 of 44,971 loaded nets had no or
partial parasitics, every one of them a net of a new register. Slack: hold at
FF missed by 25.0 ps on a scan link from one new register to another. The
cause was the new registers' names. A register keeps its synthesized name,
such as ``g_map[5].u_mark_arbiter.lost_mark[5]$_SDFFE_PP0P_``, whose brackets
are part of the name. The database holds the released registers' brackets
escaped, as it read them from the netlist, but the stage had made the new
registers with plain brackets. The netlist writer escapes both alike, while the
DEF and the parasitics named the new registers as bus bits, so sign-off could
not join their wires to the netlist's pins. The same mismatch had hidden the
mark arbiters' released registers from the new registers of their own module,
so those had taken the nearest free-clock leaf of any module.

Run 10 makes the new registers with escaped brackets. The parasitics are then
whole, and the mark arbiters' new registers take leaves of their own module's
registers. The released capture clocks on those leaves come later, and the
worst hold path of sign-off is now a released scan link inside
``g_map[7].u_mark_arbiter``, from ``mrk_wdata[12]`` to ``queue_count[1]``,
whose leaf went from 36 to 42 loads (slew 148 ps at SS): +0.1 ps at SS,
+3.0 ps at FF.

Two trials kept the new registers off heavily loaded leaves and were dropped.
With no new register on a leaf of 30 loads or more, the stage found no leaf
for a mark arbiter's register and stopped. With the bound at 36, sign-off hold
missed by 4.7 ps at SS and flat hold by 0.4 ps, on another released scan link
of ``g_map[7].u_mark_arbiter``. A better remedy, not tried for want of time, is
a new leaf buffer beside each leaf that the new registers take, fed from the
leaf's own input, so that no released leaf carries more load.

Figures of run 10
-----------------

The flow's figures, then sign-off's slack, frozen and parasitics checks alone
(``--only``) and the project's flat timing, all on the same layout.

============================================ ==================== ====================
Figure                                       Released top         ECO'd top, run 10
============================================ ==================== ====================
Patch cells (registers)                      (start)              720 (160)
Cells removed, added, resized, moved (flow)  (start)              6, 948, 0, 0
Nets routed again (flow)                     (start)              1,294
Router markers                               0                    0
Sign-off setup slack, SS                     +63.2 ps             +41.8 ps
Sign-off hold slack, worst corner            +9.8 ps (FF)         +0.1 ps (SS)
Sign-off frozen figures                      (start)              6 removed, 1,036
                                                                  added, 0 moved, 0
                                                                  resized, 5,346 nets
                                                                  rerouted
Flat setup, func, SS                         +31.6 ps             +12.6 ps
Flat hold, func, FF                          +6.3 ps              +2.3 ps
Flat setup, shift, SS                        +851.2 ps            +846.8 ps
============================================ ==================== ====================

The sign-off counts cells added after the released final stage's own repair,
which the stage's count of 948 leaves out. The ECO's whole sign-off is in the
closing run's record.

Run 11: twins of the clock leaves
---------------------------------

The ECO's whole sign-off of run 10's layout (eco-signoff-15, run record
release-1.1) failed the clocks check: 226 of 4,134 register clock pins over the
60 ps slew limit at TT, at worst 228.5 ps, and a clock skew of 99.9 ps against
release 1.0's 37.4 ps. The leaves that took new registers drive long extra
wires along the north band. Run 11 (commit f0ecf04) leaves every released leaf
as it was: each leaf that new registers take gets a twin, a buffer of the
leaf's own cell fed from the leaf's input and placed among the new cells, which
drives those new registers alone (30 twins, up to six registers each).

Checked in part, on the same released top: sign-off's frozen, parasitics and
slack checks with ``--only`` pass, and its timing table at TT reads a clock
slew of 62.3 ps at worst, 2 pins still over 60 ps, on
``g_map[7].u_mark_arbiter.lost_count[6]``. Flat func setup +9.4 ps, hold
+1.4 ps, shift setup +851.4 ps; the die's port registers within 60.4 ps (SS)
and 32.5 ps (FF) of their mean; 6 cells removed and 1,058 added (goal 1,063),
none moved or resized. A trial with the twins on BUFx12f cells left flat hold
at -0.2 ps and was dropped. No whole sign-off has run on run 11.

What was not checked here
-------------------------

These were the flow's and the project's checks on the layout. The ECO's whole
sign-off and the release runs are in the closing run's record (closing-15).
