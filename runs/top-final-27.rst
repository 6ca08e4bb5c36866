top-final-27: both levels laid out again with the payload mend
===============================================================

The partition's payload registers of ``ret``, ``ret_cor``, ``err``, ``rty``
and ``mrk_rdata`` now load only while the ``rst_core_n`` pin is high (commit
48ece9a). Five gates of RTL change the partition's netlist, so both levels
were laid out again from synthesis in a scratch build with ``make
signoff-layouts THREADS=8`` and, after each flow change, ``make gds-top``.
``make flat-timing port-clocks THREADS=8`` judged each layout. Sign-off was
not run on these layouts; the closing run rebuilds the last one.

Partition
---------

The partition met timing as before (the flow's final stage +54.1 ps setup and
+10.2 ps hold, against +39.2 and +10.1 for release 2.0's, part-final-20), but
its clock tree came out differently: latency 286.1 to 300.6 ps against 266.6
to 282.4 ps, and the middle of the insertion delay in its timing views
280.1 ps at SS and 165.2 ps at FF, against 252.3 and 152.3 ps. With the
spine, the partitions' clocks are now 1.72 times slower at SS than at FF.
The top's netlist is byte for byte release 2.0's, but its placement follows
the partition's views and changed with them.

Trials at the top
-----------------

a. **Release 2.0's flow.** The return outputs missed setup, 14.1 ps in the
   flow and 9.6 ps flat, behind two hold buffers each:

   .. code-block:: text

      Startpoint: u_part0 (rising edge-triggered flip-flop clocked by clk_core)
      Endpoint: ret_ch0_data[385] (output port clocked by clk_core)
         501.5  783.4 ^ u_part0/ret_data[385] (ckd_part)
          44.2  827.6 ^ hold19466/Y (BUFx2_ASAP7_75t_R)
          26.2  853.8 ^ hold19467/Y (BUFx2_ASAP7_75t_R)
          51.3  905.0 ^ output5861/Y (BUFx2_ASAP7_75t_L)
                                                   -14.1   slack (VIOLATED)

   The route stage repaired hold on extracted wires while the routed spine
   left the partitions 41 to 56 ps ahead of their target at FF; the reroute
   stage then trimmed them level, and the hold buffers stayed. Release 2.0's
   layout had one such buffer on these outputs. Fix: the repair on extracted
   wires moves into the reroute stage, after the trims (commit d2777f8).

b. **Repair after the trims.** Flat setup +12.1 ps, hold +10.2 ps. But the die's
   port registers stood 73.3 ps (SS) and 92.1 ps (FF) from their mean,
   over the requirements' bar of 55.6 ps. The top's own registers spread from
   524 to 656 ps. The tree builder had made 351 buffers and reported 118 ps of
   skew, where release 2.0's tree had 131 buffers and 30.5 ps.

c. **The partitions' pins off the tree.** The partitions' pins were taken off
   the clock while the tree was built, since they go on the spine in any case.
   The builder made 87 buffers, but the skew was still 99.8 ps, with the port
   registers 42.9 ps from their mean at SS. The registers west of x = 150 um
   came 55 ps before the rest. The builder's root was a BUFx4 at x = 46.7 um,
   167 um west of the clock port. The port's wire carried 43 fF at 335 ps of
   slew, and the root drove the east half over 240 um. The builder's options
   ``-may_skew 0`` and ``-no_timing``, and ``repair_clock_tree`` after it,
   were each tried once on this tree: the skew stayed at 99.8, 77.5 and 99.8
   ps, and the repair changed no cell.

d. **A root buffer at the port.** A BUFx16f placed below the clock port
   drives the tree's net before the tree is built. The builder then made 80
   buffers with 31.9 ps of skew, and the top's registers came 556 to 590 ps at
   SS. Flat setup was +12.9 ps, hold +10.1 ps, and the port registers stood
   25.5 ps (SS) and 41.8 ps (FF) from their mean, over the tree's aim of
   40 ps at FF. The top's tree is now some 270 ps ahead of the spine and the
   partitions' insertion delay, and a chain of 13 SLVT delay buffers ahead of
   its root makes up the gap. The whole top tree was then 1.6 times slower at
   SS than at FF, against the partitions' 1.72, so the top's registers stood
   25 ps after the partitions' at FF once level at SS.

e. **An LVT delay chain.** Twelve LVT delay buffers (1.75 times slower at SS)
   bring the top's clock near the partitions' ratio (commit c4154d8). The port
   registers stood 27.8 ps and 25.6 ps from their mean. The worst flat path was
   the scan output ``scan_out[1]`` at +3.3 ps, from a rank counter register
   32 ps after the top's mean. The offset of the top's mean from the die's was
   +6.4 ps at SS, where the flow's constraint still carried release 2.0's
   -9.9 ps, a margin of 20 ps, and the rule asks 26.4 ps.

f. **The scan output margin at the measured offset.** ``scan_out_offset``
   6.4 ps, a margin of 26.4 ps (commit f9a75ae). The layout then measures an
   offset of +5.4 ps, within the margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's final setup / hold (ps)
     - Flat func setup / hold (ps)
     - Port registers from mean, SS / FF (ps)
     - Offset, SS (ps)
   * - a
     - -14.1 / +7.2
     - -9.6 / +7.2
     - not run
     - not run
   * - b
     - +9.2 / +10.2
     - +12.1 / +10.2
     - 73.3 / 92.1
     - +9.4
   * - c
     - +1.5 / +3.8
     - +5.4 / +8.5
     - 42.9 / not read
     - +14.0
   * - d
     - +30.3 / +10.1
     - +12.9 / +10.1
     - 25.5 / 41.8
     - +7.1
   * - e
     - +25.4 / +10.3
     - +3.3 / +10.2
     - 27.8 / 25.6
     - +6.4
   * - f (top-final-27)
     - +24.7 / +10.1
     - +21.3 / +10.1
     - 29.9 / 24.9
     - +5.4
   * - release 2.0 (top-final-23)
     - +22.9 / +10.2
     - +36.8 / +10.1
     - 19.0 / 32.8
     - +1.0

Flat shift setup was +861 to +864 ps in every trial. Trial f was laid out a
second time from the scripts as committed in c4154d8 and f9a75ae, and its
final DEF came out byte for byte equal. The closing run (closing-27) lays it
out again from a fresh clone and signs it off.
