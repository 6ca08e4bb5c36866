top-final-20: repair without SLVT, and the partitions level with the top at FF
===============================================================================

Built from the content of commit ffb9e0c in a scratch build, with the
partition laid out again (part-final-20) and the top from its floorplan on.
Sign-off was not run on this layout; the closing run rebuilds it.

Cause
-----

With SLVT free, the layout's repair of top-final-19 (the layout of
top-final-18 with the flow's scan output margin at 20 ps) put 3,431 of the
top's port buffers on SLVT, mostly on the return outputs, and 314 cells of the
partition: the top's share was 13.1% and the die's 3.4%. SLVT belongs on
paths that sizing and placement do not close, so repair was barred from it at
both levels, and the top's clock tree, whose SLVT buffers match the
partitions' corner ratio (run record top-cts-17), keeps its own.

The first trial with SLVT barred missed by 19.7 ps on the return outputs:

.. code-block:: text

   Startpoint: u_part0 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: ret_ch0_data[251] (output port clocked by clk_core)
        475.9  771.6 ^ u_part0/ret_data[251] (ckd_part)
         37.3  808.9 ^ output5713/Y (BUFx2_ASAP7_75t_L)
         32.2  841.0 ^ hold17650/Y (BUFx2_ASAP7_75t_R)
         59.1  900.1 ^ hold17651/Y (BUFx2_ASAP7_75t_R)
                                                    -19.7   slack (VIOLATED)

Two hold buffers stand on each return output. The trims kept each
partition's clock at least 10 ps ahead of the top's mean at FF, a setting of
release 1.0 for hold on the DFI inputs; the return outputs, whose minimum
output delay counts from the top's mean, then lose as much hold. At 800 MHz
the return path had room for the buffers, at 900 MHz it has 386 ps.

Fix
---

The trims aim level at both corners (``clock_trim_early`` 0 at FF, commit
ffb9e0c). The DFI inputs keep their hold through their port buffer and the
band's wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-19 (SLVT free, 10 ps at FF)
     - SLVT barred, 10 ps at FF
     - top-final-20 (SLVT barred, level)
   * - Flow's final setup / hold (ps)
     - +16.9 / +10.5
     - -19.7 / +2.9
     - +22.9 / +10.2
   * - Flat func setup / hold (ps)
     - +29.2 / +10.3
     - not run
     - +36.8 / +10.1
   * - Flat shift setup (ps)
     - +864.9
     - not run
     - +863.0
   * - Port registers from their mean, SS / FF (ps)
     - 16.8 / 33.9
     - not run
     - 19.0 / 32.8
   * - Offset of the top's mean from the die's, SS (ps)
     - -5.5
     - not run
     - +1.0
   * - SLVT, partition / top / die
     - 1.50% / 13.08% / 3.40%
     - not run
     - 0.09% / 0.45% / 0.15%

The top's SLVT cells in top-final-20 are its clock tree's 145 buffers. The
partition's 19 are cells that synthesis mapped and repair left as they were.
Partition utilization is 52.91%.
