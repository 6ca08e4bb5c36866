Integration notes
=================

Ochre-CKD is delivered as the hard block ``ckd_top``, which holds eight
placements of the hardened partition ``ckd_part``, one for each DDR5 channel,
and the shared logic in a band along its north edge. It sits between the PHY at
its south edge and the scheduler and fabric at its north edge, and it is fed by
bumps over its whole area.

These notes describe release 2.1, which runs ``clk_core`` at 900 MHz (1.111 ns)
to carry DDR5-7200. Release 2.1 is release 2.0 with the partition's payload
registers (``ret``, ``ret_cor``, ``err``, ``rty`` and ``mrk_rdata``) held
through a core reset, and both levels laid out again from the RTL by the flow.
It holds release 1.1's function in its sources and keeps release 1.0's outline,
partition pitch, pin map, bump map and grid structure, so the placement, pin
and grid tables below hold for it, although some of them name release 1.0's
runs.

Release 2.1's figures come from its closing run closing-28 on a fresh clone of
commit 51aaa43, whose layouts are part-final-28 and top-final-28. They equal
the last trial layout top-final-27 in every figure of the flow and of the
project's checks, and in their pictures byte for byte, so these notes name the
flat figures by top-final-27, where the run record gives their derivation. The
sign-off runs part-signoff-28 and top-signoff-28 end in SIGNOFF PASS, and the
project's checks on the final layouts pass. The top's own sign-off figures
(setup +44.3 ps, hold +10.0 ps, 107.09 mW, a drop of 1.244% at peak) are given with the rest in the README, section Targets and
results.

Figures of release 1.0 come from its closing run at commit 82462bd, with the
layouts part-final-14 and top-final-14 and the sign-off runs part-signoff-14
and top-signoff-14, which end in SIGNOFF PASS at both levels. Release 1.1
changed only the top, and its figures are in section Release 1.1. What
sign-off leaves open is listed in the last section.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - View
     - Level
     - Source
   * - GDS
     - ``ckd_part``, ``ckd_top``
     - Built by ``make signoff``
   * - LEF abstract
     - ``ckd_part``, ``ckd_top``
     - ``ckd_part`` built by ``make signoff``, ``ckd_top`` by ``make handoff``
   * - Bump map, grid scripts and the grid's feed points
     - ``ckd_top``
     - ``flow/ckd_top/bumps.csv`` (from ``scripts/bump_map.py``),
       ``flow/ckd_top/pdn.tcl``, ``flow/ckd_part/pdn.tcl``,
       ``signoff/ckd_top.sources.toml`` (from ``scripts/ir_grid.tcl``)
   * - Flat IR report at 1.25 times peak power, every placement
     - ``ckd_top``
     - ``doc/reports/flat_ir.rpt``, built by ``make signoff``
   * - Liberty timing view, slow, typical and fast corners
     - ``ckd_part``, ``ckd_top``
     - ``ckd_part`` built by ``make signoff``, ``ckd_top`` by ``make handoff``
   * - Gate netlist
     - ``ckd_part``, ``ckd_top``
     - Built by ``make signoff``
   * - SPEF, slow, typical and fast corners
     - ``ckd_part``, ``ckd_top``
     - Built by ``make handoff``
   * - SDC, modes ``func`` and ``shift``
     - ``ckd_part``, ``ckd_top``
     - ``constraints/``

``make handoff`` collects the views into ``build/handoff/``. Each level has
its GDS, LEF abstract, final netlist, Liberty and SPEF at the slow, typical and
fast corners, and the SDC of the modes ``func`` and ``shift``. The top's views
refer to the partition's by path and do not copy them. The bump map, both grid
scripts, the grid's feed points and the flat IR report with its map serve both
levels. ``MANIFEST.csv`` gives the size, SHA-256, source and commit of every
file, how it was made and which checks compared it with the other views. It
marks as estimates the views that rest on the SRAMs' typical-only timing view
or on their abstract. The kit has one set of extraction rules, so the three
SPEF files of a level carry the same parasitics.

Signals are routed on M2 to M6 inside the partitions and on M2 to M7 at the
top. M8 and M9 carry the power grid over the whole die, and the bumps land on
M9, so no wire of the chip crosses the block.

Placement
---------

The eight partitions stand side by side in orientation R0 at a pitch of 50.112
um, which the PHY's channels must match along the south edge. Subchannel A is
in the west half of every placement, and DFI runs in device order from west to
east. The channels of 4.320 um between the partitions hold no cells (all
seven in run top-final-27). A band along the south edge holds the DFI port
buffers, and a band along the north edge holds the shared logic and the other
port buffers, each band one empty row away from the partitions. The derivation of these sizes is in the
specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Size (um)
     - Run
   * - ``ckd_top`` die
     - 399.168 by 217.620
     - top-final-14
   * - ``ckd_top`` core
     - 396.576 by 215.460, from (1.296, 1.080)
     - top-final-14
   * - ``ckd_part`` outline
     - 45.792 by 183.870
     - part-final-14
   * - ``ckd_part`` core
     - 45.792 by 183.330, 848 sites by 679 rows
     - part-final-14
   * - Partition pitch and channel
     - 50.112 and 4.320
     - top-final-14
   * - South band
     - 15 rows, y 1.080 to 5.130. Tap insertion cut the 7 rows next to the
       partitions, so cells stand in 8 rows, y 1.080 to 3.240.
     - top-final-14
   * - North band
     - 100 rows, y 189.540 to 216.540. Tap insertion cut the 7 rows next to
       the partitions, so cells stand in 93 rows, y 191.430 to 216.540.
     - top-final-14

The bumps are a checkerboard of VDD and VSS on a 50 um grid, 8 columns by 5
rows centred on the die, with the first bump centre at (24.584, 8.810) um from
the die's south-west corner and 16 um pads. Bump ``(row, column)`` is VDD when
``row + column`` is even. Column ``k`` falls over partition ``k``, 0.112 um
further west at each placement, so every placement sees nearly the same
offset. Rows 0 to 3 lie 3.410, 53.410, 103.410 and 153.410 um above the
partitions' south edge, and row 4 lies 203.410 um above it, over the north
band. The origins below are those of the top's DEF, and the bump columns are
those of ``flow/ckd_top/bumps.csv`` (run top-final-14).

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 12 20 11 11

   * - Placement
     - Origin (um)
     - Orientation
     - Bump column
     - Column from west edge (um)
     - VDD rows
     - VSS rows
   * - ``u_part0``
     - (1.296, 5.400)
     - R0
     - 0
     - 23.288
     - 0, 2, 4
     - 1, 3
   * - ``u_part1``
     - (51.408, 5.400)
     - R0
     - 1
     - 23.176
     - 1, 3
     - 0, 2, 4
   * - ``u_part2``
     - (101.520, 5.400)
     - R0
     - 2
     - 23.064
     - 0, 2, 4
     - 1, 3
   * - ``u_part3``
     - (151.632, 5.400)
     - R0
     - 3
     - 22.952
     - 1, 3
     - 0, 2, 4
   * - ``u_part4``
     - (201.744, 5.400)
     - R0
     - 4
     - 22.840
     - 0, 2, 4
     - 1, 3
   * - ``u_part5``
     - (251.856, 5.400)
     - R0
     - 5
     - 22.728
     - 1, 3
     - 0, 2, 4
   * - ``u_part6``
     - (301.968, 5.400)
     - R0
     - 6
     - 22.616
     - 0, 2, 4
     - 1, 3
   * - ``u_part7``
     - (352.080, 5.400)
     - R0
     - 7
     - 22.504
     - 1, 3
     - 0, 2, 4

The chip must keep the bump map, because the IR results hold only for it.

Pin map
-------

Partition edges
~~~~~~~~~~~~~~~

DFI enters the partition's south edge and every other pin leaves its north
edge, 642 pins on the south edge and 790 on the north. Pins stand on free
tracks of M3 (0.036 um pitch) and M5 (0.048 um pitch) beside the power straps,
spread evenly over the free tracks of their span in the order given, so
neighbouring pins mix the two layers. The pitch column gives the mean distance
between neighbouring pins. The partition's router draws an M5 pin 0.024 by
0.084 um and an M3 pin 0.018 by 0.038 um at the edge, and the abstract
lengthens the M5 pins as described below. Positions are the pin centres from the
partition's west edge, taken from its abstract (run part-final-14).

The north edge runs west to east in this order: read issue, retry, the return
port's control and the low half of the line, the core reset and scan inputs,
``clk_core`` at the middle of the edge, the scan outputs and ``test_mode``, the
high half of the line, the correction, the error report and the erasure map
port.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 8 14 8

   * - Interface
     - Pins
     - Layers
     - Count
     - Span (um)
     - Pitch (um)
   * - Read issue
     - ``rdi_*``
     - M5
     - 27
     - 1.020 to 4.092
     - 0.118
   * - Retry
     - ``rty_*``
     - M5
     - 25
     - 4.188 to 7.548
     - 0.140
   * - Return control
     - ``ret_valid``, ``ret_tag``, ``ret_status``
     - M5
     - 13
     - 7.644 to 9.084
     - 0.120
   * - Return line, low half
     - ``ret_data[255:0]``
     - M3 124, M5 132
     - 256
     - 9.132 to 22.284
     - 0.052
   * - Reset and scan inputs
     - ``rst_core_n``, ``scan_en``, ``scan_in[15:0]``
     - M3 9, M5 9
     - 18
     - 22.329 to 22.905
     - 0.034
   * - Core clock
     - ``clk_core``
     - M5
     - 1
     - 22.908
     -
   * - Scan outputs and test mode
     - ``scan_out[15:0]``, ``test_mode``
     - M3 11, M5 6
     - 17
     - 22.941 to 23.373
     - 0.027
   * - Return line, high half
     - ``ret_data[511:256]``
     - M3 141, M5 115
     - 256
     - 23.388 to 30.444
     - 0.028
   * - Correction
     - ``ret_cor_*``
     - M3 15, M5 66
     - 81
     - 30.492 to 35.964
     - 0.068
   * - Error report
     - ``err_*``
     - M5
     - 20
     - 36.012 to 37.692
     - 0.088
   * - Erasure map port
     - ``mrk_*``
     - M5
     - 76
     - 37.740 to 44.748
     - 0.093

On the south edge each subchannel takes its half, in device order. Device
``d`` takes 32 pins, the bits ``40*b + 4*d + k`` in the order of beat ``b``
and then DQ bit ``k``, and each valid pin stands in the middle of its half.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 8 14 8

   * - Interface
     - Pins
     - Layers
     - Count
     - Span (um)
     - Pitch (um)
   * - DFI, subchannel A
     - ``dfi_rddata_a[319:0]``
     - M3 186, M5 134
     - 320
     - 1.020 to 22.860
     - 0.068
   * - DFI valid, subchannel A
     - ``dfi_rddata_valid_a``
     - M3
     - 1
     - 11.961
     -
   * - DFI, subchannel B
     - ``dfi_rddata_b[319:0]``
     - M3 185, M5 135
     - 320
     - 22.908 to 44.748
     - 0.068
   * - DFI valid, subchannel B
     - ``dfi_rddata_valid_b``
     - M3
     - 1
     - 33.849
     -

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Device
     - Subchannel A span (um)
     - Subchannel B span (um)
   * - 0
     - 1.020 to 3.357
     - 22.908 to 25.245
   * - 1
     - 3.420 to 5.388
     - 25.308 to 27.276
   * - 2
     - 5.445 to 7.425
     - 27.333 to 29.313
   * - 3
     - 7.497 to 9.837
     - 29.385 to 31.725
   * - 4
     - 9.900 to 11.868
     - 31.788 to 33.756
   * - 5
     - 12.012 to 14.337
     - 33.900 to 36.225
   * - 6
     - 14.409 to 16.380
     - 36.297 to 38.268
   * - 7
     - 16.428 to 18.405
     - 38.316 to 40.293
   * - 8
     - 18.477 to 20.817
     - 40.365 to 42.705
   * - 9
     - 20.889 to 22.860
     - 42.777 to 44.748

The partition's abstract gives each M5 pin on its north and south edges the
partition's own M5 metal that runs straight on from the pin into the block, so
the top may land on any part of it and its wire does not end beside the
partition's own wire. ``scripts/abstract_pins.py`` builds these pins from the
router's two abstracts and fails when any other shape lies within the M5
end-of-line keepout of a pin's inner end. In the abstract of part-final-14 the
759 M5 edge pins reach up to 65.7 um into the block, 0.37 um at the median. M3
pins keep the shape that the partition's router drew. The top's layout
top-final-14 is routed on these pins. The 3,734 end-of-line keepout markers that
top-signoff-12 found at the old, short pins are gone, and the routing check of
top-signoff-14 passes with no marker.

Ports of the top
~~~~~~~~~~~~~~~~

The top has 10,528 signal ports, 5,136 on its south edge and 5,392 on its
north edge, and none on the west or east edge (run top-final-14). Each port of
a channel stands straight below or above its partition pin, at the same offset
from the placement's origin and on the same layer, so the channel port table
repeats the partition's pin map. Its x position is the placement's origin plus
the span below, and y is 0 on the south edge and 217.620 um on the north edge.
The PHY of channel ``N`` therefore faces placement ``u_partN``.

.. list-table::
   :header-rows: 1
   :widths: 22 28 8 16 8 12 6

   * - Interface
     - Ports of channel ``N``
     - Edge
     - Layers
     - Count
     - Span from origin (um)
     - Pitch (um)
   * - DFI
     - ``dfi_chN_rddata_a``, ``dfi_chN_rddata_b``, ``dfi_chN_rddata_valid_a``,
       ``dfi_chN_rddata_valid_b``
     - south
     - M3 373, M5 269
     - 642
     - 1.020 to 44.748
     - 0.068
   * - Read issue
     - ``rdi_chN_*``
     - north
     - M5
     - 27
     - 1.020 to 4.092
     - 0.118
   * - Retry
     - ``rty_chN_*``
     - north
     - M5
     - 25
     - 4.188 to 7.548
     - 0.140
   * - Return control
     - ``ret_chN_valid``, ``ret_chN_tag``, ``ret_chN_status``
     - north
     - M5
     - 13
     - 7.644 to 9.084
     - 0.120
   * - Return line
     - ``ret_chN_data[511:0]``
     - north
     - M3 265, M5 247
     - 512
     - 9.132 to 22.284 and 23.388 to 30.444
     - 0.052, 0.028
   * - Correction
     - ``ret_chN_cor_*``
     - north
     - M3 15, M5 66
     - 81
     - 30.492 to 35.964
     - 0.068

The top's own 128 ports enter the north edge. The clocks, resets, test
controls, APB and scan chain 16 stand at the centre, between the crowded
middles of the pin columns of ``u_part3`` and ``u_part4``. The floorplan stage
of the layout spreads these ports over that span, so their positions can move
from one layout to the next. The scan inputs of chains 0 to 15 stand above
``u_part0``, whose chains they enter, and their outputs above ``u_part7``.
Positions are from the die's west edge (run top-final-27).

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 8 16

   * - Group
     - Ports
     - Layers
     - Count
     - x (um)
   * - Clocks
     - ``clk_core``, ``pclk``
     - M5, M3
     - 2
     - 213.900, 214.353
   * - Resets
     - ``rst_core_n``, ``presetn``
     - M3
     - 2
     - 185.337, 214.137
   * - Test controls
     - ``scan_en``, ``test_mode``
     - M3, M5
     - 2
     - 206.505, 199.212
   * - APB inputs
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - M3 37, M5 17
     - 54
     - 185.481 to 216.492
   * - APB outputs
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - M3 22, M5 12
     - 34
     - 214.284 to 216.588
   * - Scan chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - M3, M5
     - 2
     - 185.409, 205.068
   * - Scan inputs, chains 0 to 15
     - ``scan_in[15:0]``
     - M3 8, M5 8
     - 16
     - 23.676 to 24.201
   * - Scan outputs, chains 0 to 15
     - ``scan_out[15:0]``
     - M3 10, M5 6
     - 16
     - 375.021 to 375.420

The top's supply pins are ``VDD`` and ``VSS`` on its M9 straps (section
Power).

Clock spine
-----------

``clk_core`` and ``pclk`` enter at the centre of the north edge. ``pclk``
feeds only the top's own tree. ``clk_core`` feeds the top's own tree and,
apart from it, a spine that reaches the eight partitions' clock pins, each in
the middle of its partition's north edge. The top's tree is built for the
top's registers alone, from a root buffer below the port, with the partitions'
clock pins off the clock while it is built. A chain of delay buffers between
the port and that root then holds the top's registers back until every
partition's clock pin arrives ahead of its target, the mean arrival at the
top's own registers less the insertion delay that the partition's timing view
states. Trim buffers ahead of each pin bring the middle of each partition's
insertion delay level with that mean, at the slow and the fast corner. The
trim is done once on estimated wires after the tree and once more on the
extracted routed top, and setup and hold are repaired on extracted wires only
after the second trim. Release 2.0 built its tree with the partitions' pins as
sinks and no delay chain, and repaired before the second trim.

The trees of ``clk_core`` and ``pclk`` take 91 SLVT buffers: 77 leaves, 13
inner buffers and the root of the ``clk_core`` tree. The delay chain, the spine
and its trims are LVT. SLVT cells make up 94 of the top's 32,176 cells
(0.29%), 12 of the partition's 21,280 (0.06%) and 190 of the die's 202,416
(0.09%), fill, taps and macros not counted (run top-final-27). The trims aim
level at both corners, and the DFI inputs keep their hold through their port
buffer and the band's wire. The table gives the elements between the
``clk_core`` port and the partitions' clock pins, and the head of the top's
tree. Places are the cells' origins in the top's DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 14 46 16

   * - Element
     - Cell
     - Place (run top-final-27)
     - Count
   * - Spine root
     - BUFx16f
     - Below the ``clk_core`` port, at (212.868, 216.270)
     - 1
   * - Branches
     - BUFx16f
     - Over the middle of each half of the die, at (98.766, 191.430) and
       (299.214, 191.430), each feeding four leaves
     - 2
   * - Leaves
     - BUFx8
     - Beside each partition's clock pin, in its fence of the north band
     - 8
   * - Trim after the tree
     - BUFx4
     - Between the leaf and the pin
     - 0, 1, 1, 0, 1, 2, 2, 1 for ``u_part0`` to ``u_part7``
   * - Trim on extracted wires
     - BUFx4
     - At the pin, after the first trim
     - 3, 3, 3, 4, 3, 2, 2, 3 for ``u_part0`` to ``u_part7``
   * - Delay ahead of the top's tree
     - BUFx4
     - Between the port and the root of the top's own tree, off the spine,
       below the port from x = 211.086 to 214.218
     - 12
   * - Root of the top's tree
     - BUFx12f, SLVT
     - Below the ``clk_core`` port, at (213.300, 215.460)
     - 1

The flow inserts the root of the top's tree as a BUFx16f, and top-final-27
holds a BUFx12f in its place. One trim buffer adds 24.3 to 26.7 ps at the slow
corner and 14.0 to 15.2 ps at the fast corner, as the reroute stage estimates
it (run top-final-27). The path from the port to a partition's clock pin is
therefore the spine root, one branch, one leaf and four trim buffers, or three
for ``u_part0``.

Insertion delay of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All eight placements share the partition's timing view. Its clock tree path
tables give the insertion delay from the ``clk_core`` pin, here at a clock
slew of 20 ps, which the trimmed pins see within 15 ps. The partition's own
port-register check measures its registers from the pin, driven by the BUFx2
of its constraints, and ran at SS and FF only.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 26 26

   * - Corner
     - Timing view, shortest to longest (ps)
     - Middle (ps)
     - Partition alone, every sink, mean and range (ps)
     - Partition alone, 1,473 port registers, mean and range (ps)
   * - SS
     - 250.1 to 310.1
     - 280.1
     - 305.6, 292.3 to 337.8
     - 307.6, 295.2 to 321.5
   * - TT
     - 186.0 to 228.7
     - 207.4
     - not analysed
     - not analysed
   * - FF
     - 148.0 to 182.5
     - 165.2
     - 172.5, 164.0 to 190.5
     - 174.5, 164.3 to 179.1

The figures of this table come from the timing views and the port-register
check of part-final-28. The middle at SS and FF is the insertion delay that the
top's flow takes from the view. The partition's own port registers lie within
13.9 ps (SS) and 10.3 ps (FF) of their mean. The partition's sign-off figures
of its clock are given in section Partition sign-off.

The same view gives the delay from the ``clk_core`` pin to each output, which
includes the insertion delay. The table gives the shortest early and the
longest late arc of each group at a clock slew of 20 ps, with no load beyond
the pin's own wire (timing views of part-final-28).

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 19 19

   * - Outputs
     - Count
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``rdi_ready``, ``rdi_retry_ready``
     - 2
     - 406.4 to 445.3
     - 289.5 to 312.4
     - 222.4 to 237.9
   * - ``rty_*`` outputs
     - 24
     - 390.9 to 467.2
     - 280.4 to 326.8
     - 217.0 to 247.9
   * - ``ret_valid``, ``ret_tag``, ``ret_status``, ``ret_data``
     - 525
     - 375.5 to 483.8
     - 270.7 to 341.3
     - 210.5 to 264.9
   * - ``ret_cor_*``
     - 81
     - 391.4 to 464.3
     - 281.4 to 335.6
     - 218.2 to 266.8
   * - ``err_*``
     - 20
     - 399.4 to 453.7
     - 285.2 to 318.3
     - 220.6 to 242.0
   * - ``mrk_ready``, ``mrk_rvalid``, ``mrk_rdata``
     - 34
     - 377.6 to 464.4
     - 270.7 to 325.4
     - 209.7 to 248.7
   * - ``scan_out``
     - 16
     - 382.2 to 479.6
     - 275.1 to 337.1
     - 213.5 to 257.0

Arrival at each placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The target of each clock pin is the mean arrival at the top's own registers
less the middle of the partition's insertion delay. At the final stage of run
top-final-27, on extracted wires, the top's registers arrive at a mean of
563.2 ps at SS and 332.2 ps at FF. The partitions' clock pins arrive at 267.2
to 290.9 ps at SS and 155.9 to 169.2 ps at FF, against an insertion delay of
280.1 ps and 165.2 ps in the partition's timing view. The table gives the mean
arrival at each placement's port registers against the mean of the die's
11,800 port registers of ``clk_core`` in the flat analysis of the whole die,
each placement's two groups of port registers weighted by their counts (run
top-final-27).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Placement
     - Port registers from the die's mean, SS (ps)
     - Port registers from the die's mean, FF (ps)
   * - ``u_part0``
     - -17.5
     - -8.4
   * - ``u_part1``
     - +6.1
     - +4.2
   * - ``u_part2``
     - +4.0
     - +2.9
   * - ``u_part3``
     - +5.9
     - +4.9
   * - ``u_part4``
     - +1.8
     - +0.5
   * - ``u_part5``
     - -1.4
     - -2.4
   * - ``u_part6``
     - -1.5
     - -2.6
   * - ``u_part7``
     - +2.3
     - +0.8

The partition's own sign-off cannot see these offsets, so each of its budgets
gives up 25 ps for them, and the trims must hold the mean of every
placement within 25 ps of the die's mean at SS and at FF (specification,
section Timing budgets). Every placement lies within 17.5 ps of it at both
corners. The earliest is ``u_part0``, behind three trim buffers where the
others have four. In release 1.0 the port registers of ``u_part5`` and
``u_part6`` arrived about 13 ps after the die's mean at SS (run top-final-14).

Insertion delay of the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances its own clock tree against the top's timing view, which
``make handoff`` writes at the slow, typical and fast corners. No run record
holds the figures of that view, so the table gives the flat analysis of the
die's port registers of ``clk_core`` at the final stage of run top-final-27,
with the partitions' own extracted wires, and no typical figure. In the top's
own timing, with the partitions as timing models, the port budgets refer to
the mean over the top's own 4,042 registers of ``clk_core``, 563.2 ps at SS
and 332.2 ps at FF at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 24 22

   * - Corner
     - Port registers
     - Mean (ps)
     - Range (ps)
     - Farthest from the mean (ps)
   * - SS
     - 11,800
     - 557.8
     - 527.9 to 577.8
     - 29.9
   * - FF
     - 11,800
     - 325.2
     - 306.5 to 350.1
     - 24.9

Over all 54,578 sinks of ``clk_core`` the flat analysis gives a mean of
556.3 ps and a range of 525.0 to 594.1 ps at SS, and 323.8 ps and 306.3 to
352.5 ps at FF.

The flat timing of the whole die across both levels gives a setup slack of
+21.3 ps in the mode ``func`` and +864.2 ps in the mode ``shift`` at SS, and
a hold slack of +10.1 ps at FF in both modes (run top-final-27). The worst
path in ``func`` runs from a rank counter register of the top to
``scan_out[0]``. On the paths across the partition boundary the slacks in
``func`` are +37.7 ps for setup and +12.8 ps for hold. The die's port
registers lie within 29.9 ps (SS) and 24.9 ps (FF) of their mean, against the
flow's aim of 40 ps and the bar of 55.6 ps, the larger of 5% of the period and
30 ps. In release 1.0 the flat setup slack was +31.6 ps in ``func`` and the
hold slack +6.3 ps, and the port registers lay up to 50.8 ps from their mean
at SS against the bar of 62.5 ps at 800 MHz, the latest of them the top's 16
registers that launch ``scan_out[15:0]`` (run top-final-14).

Port budgets
------------

Each port budget is a delay outside the block, counted from a reference edge,
the mean arrival of the port's clock at the block's own registers. The clock
arrival at every rising-edge register of that clock, midway between its early
and late values, is averaged at each corner, with macros and clock gates left
out. The register that lies nearest that mean at every corner serves as the
reference pin. Before the clock tree exists the clocks are ideal and the
reference is the port's clock edge. The block's insertion delay is therefore
not charged to its neighbours. The chip's clock tree must bring ``clk_core``
and ``pclk`` to the registers of the PHY, scheduler, fabric and APB bridge that
face these ports at the block's mean arrival (section Clock spine).

An input's maximum is the latest arrival of new data at the port after the
reference edge, and its minimum of 0 ps means that the data must not change
before that edge. An output's maximum is the part of the period that the
neighbour keeps for its wire and setup, and its minimum of 0 ps means that the
output may change at the reference edge itself, so the neighbour covers its
own hold time and any lateness of its clock against the reference. What
remains of the period inside the block is derived in the specification,
section Timing budgets. The budgets are those of the top's locked limits and of
``constraints/ckd_top_func.sdc`` and ``constraints/ckd_top_shift.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 20 20

   * - Ports
     - Neighbour
     - Clock
     - Input, max and min (ps)
     - Output, max and min (ps)
   * - ``dfi_chN_rddata_a``, ``dfi_chN_rddata_b``,
       ``dfi_chN_rddata_valid_a``, ``dfi_chN_rddata_valid_b``
     - PHY
     - ``clk_core``
     - 440, 0
     -
   * - ``rdi_chN_valid``, ``_sub``, ``_tag``, ``_rank``, ``_bank``, ``_row``,
       ``_retry``, and ``rty_chN_ready``
     - Scheduler
     - ``clk_core``
     - 560, 0
     -
   * - ``rdi_chN_ready``, ``rdi_chN_retry_ready``, and ``rty_chN_valid``,
       ``_sub``, ``_tag``, ``_rank``, ``_bank``, ``_row``
     - Scheduler
     - ``clk_core``
     -
     - 560, 0
   * - ``ret_chN_*``
     - Fabric
     - ``clk_core``
     -
     - 690, 0
   * - ``apb_*``
     - APB bridge
     - ``pclk``
     - 5,000, 0
     - 5,000, 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Tester
     - ``clk_core``
     - 555, 0 (``func``) and 5,000, 0 (``shift``)
     - 555, 0 (``func``) and 5,000, 0 (``shift``)
   * - ``scan_in[16]``, ``scan_out[16]``
     - Tester
     - ``pclk``
     - 5,000, 0
     - 5,000, 0

The top's layout flow and sign-off time the top against the mean arrival at
its own registers, while the flat timing of the die counts from the mean of the
die's port registers, most of them the partitions'. In top-final-27 the top's
mean lies 5.4 ps after the die's at SS and 7.0 ps after it at FF. In release
1.0 the top's mean was 596.3 ps at SS against the die's 557.3 ps. The scan
outputs of chains 0 to 15 are launched by the top's own registers, so the flow
holds ``scan_out[15:0]`` tighter than their budget by the offset at SS, where
it is positive, plus 20 ps, and each run records the offset. The flow's
constraint carries the offset of +6.4 ps measured in the trial layout
top-final-27e, a margin of 26.4 ps, and the final layout's offset of +5.4 ps
lies within it. Release 1.0's flow used a fixed 120 ps (745 ps at 1.25 ns).
Sign-off and the flat timing hold the scan outputs to the budget itself.

Each input was timed with a BUFx2 driving it and each output into 10 fF for
the neighbour's pin and wire. A weaker driver or a heavier load must be timed
again against the block's views.

``rst_core_n`` and ``presetn`` are asynchronous and active low, and they have
no budget. Each is launched at an edge of its own clock with no delay outside,
its path inside the block is bounded to one period of that clock (1,111 ps for
``rst_core_n`` in ``func``, 10,000 ps in ``shift`` and for ``presetn``), and
it has no hold check. Each is synchronized inside, and the logic behind it
resets synchronously, so its clock must run while it is low. Each must stay
low for at least four cycles of its own clock, so that its synchronizer takes
it whatever its phase. Either reset may be applied alone. After ``rst_core_n``
rises the block clears its erasure maps for 256 cycles with the readies low,
and APB accesses to core registers end with ``apb_pslverr`` until ``STATUS``
bit 0 is high (Interface, section Reset and clear).

``scan_en`` and ``test_mode`` are held constant in each mode, low in ``func``
and high in ``shift``, and have no budget.

Obligations of the neighbouring blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is correct only if its neighbours keep the rules of the chapter
Interface. Each row names its section there.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Interface section
     - Rule for the neighbouring blocks
   * - Read-issue port
     - A read is taken at a rising edge where ``rdi_valid`` and the ready of
       its kind are both high, ``rdi_ready`` for a new read and
       ``rdi_retry_ready`` for a re-issued one. ``rdi_valid`` and its payload
       need not wait for a ready, and a new read that was not taken may be
       replaced with a re-issued one. The scheduler issues the read to the
       DRAM only after the transfer.
   * - Read-issue port
     - The scheduler takes at most one read of each subchannel every two
       cycles. The first valid cycle of a burst comes at least 12 cycles after
       its read is taken. A re-issued read carries the subchannel, tag, rank,
       bank and row of a taken retry request, and requests are re-issued in
       the order in which they were taken.
   * - Read-issue port, Retry port
     - A retry request holds ``rty_valid`` and its payload until it is taken.
       ``rty_ready`` may stay low for any time, but neither it nor a re-issue
       may wait for ``rdi_ready``, or the two ports can deadlock.
   * - Writes and retries
     - The fabric sends no write to a line until every older read of that line
       has its final verdict (clean, corrected or poison). Retry is not a
       final verdict.
   * - Return and correction
     - The fabric takes every return with no backpressure. It applies a
       correction by writing the low nibble of byte ``i`` of ``ret_cor_data``
       into beat ``2i`` and the high nibble into beat ``2i+1`` of the named
       device, when that device is 0 to 7.
   * - DFI framing
     - The PHY delivers every burst as two consecutive valid cycles, and the
       reads of a subchannel return in issue order.
   * - Reset and clear
     - After a core reset the PHY delivers every burst of a read taken before
       the reset before the clear ends, and the scheduler discards the retry
       requests that it took before the reset.

A scheduler must not make ``rdi_valid`` wait for a ready of the same cycle.
The ready would take the 560 ps of its output budget to reach the scheduler,
and valid would need another 560 ps of input budget to return. With the 35 ps
setup uncertainty that is 1,155 ps in one cycle, more than the 1,111 ps
period. The interface therefore lets ``rdi_valid`` stand without a ready
(Interface, section Read-issue port).

The design has these stated limits, from the specification, section Stated
limits.

- A PHY that loses one valid cycle inside a back-to-back stream misframes every
  following burst until the next idle cycle, and no syndrome shows it.
- A core reset drops every read in flight. Those reads get no return and no
  verdict.
- The retry request of a burst comes by cycle 6 only when the scheduler takes
  each request in the cycle it is presented.
- A counter mark that finds its channel's mark queue full is lost, and its
  pair counts again from 0.

Power
-----

Each partition has its own grid with its M6 straps as supply pins. The top
feeds them from M7 straps over the whole die, spreads the bumps' current on M8
and M9, and has a grid of its own in the two bands. The pitch below is that of
each pair of VDD and VSS straps. The grid is that of runs part-final-14 and
top-final-14, and release 2.1 keeps its structure.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 24 12 30

   * - Level
     - Layer
     - Direction
     - Width and spacing (um)
     - Pitch (um)
     - Use
   * - Partition
     - M1, M2
     - rows
     - 0.018
     - 0.540
     - Rails
   * - Partition
     - M5
     - vertical
     - 0.120, 0.072
     - 5.4
     - Straps, and over each SRAM every 1.35 um to its M4 supply pins
   * - Partition
     - M6
     - horizontal
     - 0.288, 0.096
     - 5.4
     - Straps and the partition's supply pins, 102 shapes of each net
   * - Top
     - M1, M2
     - rows
     - 0.018
     - 0.540
     - Rails in the bands
   * - Top
     - M5
     - vertical
     - 0.120, 0.072
     - 5.4
     - Straps in the bands
   * - Top
     - M6
     - horizontal
     - 0.288, 1.0
     - 4.05
     - Straps in the bands
   * - Top
     - M7
     - vertical
     - 0.544, 0.5
     - 10.8
     - Over the whole die, landing on the partitions' M6 pins
   * - Top
     - M8
     - horizontal
     - 1.6, 1.0
     - 10.0
     - Over the whole die
   * - Top
     - M9
     - vertical
     - 1.6, 1.0
     - 5.2
     - Over the whole die, under the bumps, and the top's supply pins

The via arrays from M6 to M7 and from M7 to M8 have a cut pitch of 0.078 um,
and those from M8 to M9 0.114 um, to keep the deck's cut spacing. A 16 um bump
pad covers three or four M9 straps of its own net. The bump map is given in
section Placement. It has 40 bumps, 20 of VDD and 20 of VSS, in 5 rows of 8 at a
50 um pitch. The top's own sign-off feeds VDD at 62 points and VSS at 60
points on the M9 straps under the bumps (``signoff/ckd_top.sources.toml``).

The top's supply pins are ``VDD`` and ``VSS`` on its M9 straps, where the
bumps land. The DEF of top-final-14 lists them beside the signal ports, ``VDD``
on 76 straps and ``VSS`` on 77, and the top's LVS check passes with them (run
top-signoff-14).

The requirements limit the static drop to 3% of each rail at 1.25 times peak
power, analysed flat at every placement. That is 2.4% at peak, which the
locked limits share as 0.5% for the partition, from its M6 pins, and 1.9% for
the top, from the bumps to the partition pins. Releases 1.0 and 1.1 shared it
as 0.4% and 2.0%, and the specification, section Power, gives the reason for
the change. Each level's sign-off measures its own share at its own peak
power, and a script of the project (``make flat-ir``) analyses the whole die
flat at 1.25 times the sign-off power. The table gives release 2.1's results.

.. list-table::
   :header-rows: 1
   :widths: 36 14 32 18

   * - Analysis
     - Limit
     - Result
     - Run
   * - Partition, sign-off, at peak
     - 0.5%
     - 0.405% (2.84 mV)
     - part-signoff-28
   * - Top, sign-off, at peak
     - 1.9%
     - 1.244% (8.71 mV)
     - top-signoff-28
   * - Whole die, flat, 1.25 times sign-off power
     - 3% per rail
     - VDD 1.346% (9.42 mV, ``u_part3``), VSS 1.369% (9.58 mV, ``u_part5``)
     - part-final-28, top-final-28
   * - Top grid alone, 1.25 times the estimated peak
     - 2.5%
     - VDD 1.339%, VSS 1.164%
     - top-ir-grid-03

The figures of releases 1.0 and 1.1 for the top and the whole die are given in
section Release 1.1.

The flat analysis reads the sign-off power of both levels, from
part-signoff-28 and top-signoff-28. It takes the SRAMs at 1.125 mW for each
fakeram7_64x28 (16 on the die) and 2.25 mW for each fakeram7_256x32 (8 on the
die) at one access a cycle, before the factor of 1.25. These are release 1.0's
1.0 mW and 2.0 mW scaled to 900 MHz (specification, section Power). The
partition's own sign-off power is given in section Partition sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - Bump column from west edge (um)
     - VDD (%)
     - VSS (%)
   * - ``u_part0``
     - 23.288
     - 0.850
     - 0.982
   * - ``u_part1``
     - 23.176
     - 1.052
     - 1.337
   * - ``u_part2``
     - 23.064
     - 1.244
     - 1.300
   * - ``u_part3``
     - 22.952
     - 1.346
     - 1.002
   * - ``u_part4``
     - 22.840
     - 1.026
     - 1.259
   * - ``u_part5``
     - 22.728
     - 0.981
     - 1.369
   * - ``u_part6``
     - 22.616
     - 1.263
     - 1.016
   * - ``u_part7``
     - 22.504
     - 1.154
     - 1.255
   * - Top bands
     -
     - 0.927
     - 0.926

This table is release 2.1's flat analysis of the layouts of part-final-28 and
top-final-28 at 1.25 times the sign-off power (``doc/reports/flat_ir.rpt``).
Release 2.0's is in ``doc/reports/flat_ir_2.0.rpt``. Every placement and the top are
within 3% on both rails. The worst point of VDD lies over table B of
``u_part3`` and that of VSS over table A of ``u_part5``, both at the
partition's north edge.

Test
----

Every register is a scan flop, and the chains are stitched by location. The
kit's scan flop SDFHx1 has only an inverted output, so the data inverts at
each flop and a chain of odd length returns the complement of what was shifted
in. Each partition has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
balanced within one flop, six of them with 394 flops and ten with 395, 6,314
in all. At the top, chain ``j`` of 0 to 15 runs through chain ``j`` of
``u_part0`` to ``u_part7`` in order and then through a column of the top's own
``clk_core`` registers, columns taken from west to east. Chain 16 holds the ``pclk`` registers. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 12 14

   * - Chains
     - Clock
     - Path
     - Length
     - Output
   * - Six of 0 to 15
     - ``clk_core``
     - ``u_part0`` to ``u_part7`` chain ``j`` (394 each), then 252 of the
       top's registers
     - 3,404
     - as shifted in
   * - The other ten of 0 to 15
     - ``clk_core``
     - ``u_part0`` to ``u_part7`` chain ``j`` (395 each), then 253 of the
       top's registers
     - 3,413
     - inverted
   * - 16
     - ``pclk``
     - The top's ``pclk`` registers
     - 92
     - as shifted in

The lengths in the table are release 2.1's, from the final netlists of runs
part-final-28 and top-final-28, 54,646 registers in all, every one on a chain,
as in release 2.0.
Release 1.0's core chains were ten flops shorter (3,394 and 3,403), and
release 1.1 added its ten registers to each. The scan check holds each chain
to a plan drawn from the synthesized netlists, not from the netlist under
test, and a shift simulation of each final netlist returns the expected
pattern from every chain (runs part-final-28 and top-final-28).

``scan_en`` selects the scan input of every flop and opens every clock gate, so
the whole chain shifts. ``test_mode`` passes ``rst_core_n`` and ``presetn``
around their two-flop synchronizers, so the tester controls the resets
directly. Synthesis keeps each synchronizer a module of its own
(``u_core_reset_sync`` and ``u_apb_reset_sync``), so that its bypass stays
behind its two flops (specification, section Size after synthesis).
``test_mode`` also holds the SRAMs' chip enable and write enable low, as
``scan_en`` does, so shift never writes a memory. In test, chains 0 to 15 shift on ``clk_core`` and chain 16 on
``pclk``, both at 100 MHz, with both resets held still. The mode ``shift`` of
the constraints has ``scan_en`` and ``test_mode`` high. In use both are held
low. Leaving test mode needs both resets with both clocks running, because the
synchronizers that the bypass hands back to still hold scan data.

Partition sign-off
------------------

The partition's sign-off run of release 2.1, part-signoff-28 on the layout
part-final-28, ends in SIGNOFF PASS with 28 checks. Timing is at 1.111 ns and
power on the peak workload.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Setup slack, SS, ``func``
     - +65.2 ps
   * - Hold slack, FF, TT and SS
     - +9.5 ps, +22.0 ps and +33.1 ps
   * - Power
     - 12.66 mW (internal 10.11 mW, switching 2.16 mW, leakage 0.39 mW)
   * - Power of the macros by their Liberty, and of the clock
     - 7.66 mW and 0.96 mW
   * - Clock latency, SS and FF
     - 302.7 ps and 172.0 ps
   * - Clock skew
     - 27.1 ps
   * - Clock slew at the registers, TT
     - 42.4 ps
   * - Port skew, SS
     - 15.3 ps
   * - Line and branch coverage
     - 100% and 100%
   * - Mutants killed
     - 30 of 30
   * - Control mutants killed
     - 17 of 20 (85%)

The partition's static drop is given in section Power and its utilization in
the specification, section Floorplan. The three control mutants that survive
are those argued in section What was not checked.

Release 1.1
-----------

Release 1.1 was built at commit 4976b3e as an ECO on the released top. The
partitions, their views, the floorplan, the pin map, the bump map, the grid
and every unchanged cell of the top kept their release 1.0 layout, and
``releases/1.0/views.csv`` holds the digests that the partition's views were
compared with (runs closing-15 and closing-16). Releases 2.0 and 2.1 carry the
same registers and reset bypass in their sources and lay out both levels again,
so the ECO's clock twins are not part of them.

New registers
~~~~~~~~~~~~~

Two read-only register groups go in address space that release 1.0 left
unlisted and read as 0 there (interface, Register file). No other register moved
or changed meaning.

======== ============== ====== ========================================================
Address  Name           Access Contents
======== ============== ====== ========================================================
0x040    LOST_COUNT     RO     8 words at ``0x040 + 4*channel``: bits 7:0 marks of the
                               channel lost at a full mark queue, saturating at 255
0x060    LOST_MARK      RO     8 words at ``0x060 + 4*channel``: the channel's last
                               lost mark, bits 3:0 device, bits 15:8 entry index
                               ``{sub, rank[1:0], row[4:0]}`` as in ``MAP_SELECT``
======== ============== ====== ========================================================

Both are reset by ``rst_core_n`` alone; ``presetn`` keeps them and a read clears
neither. A mark is lost whatever holds the queue: marks ahead of it, an APB map
access, or re-issued reads' lookups on the partition's map port. Software can
repeat a lost mark through ``MAP_SELECT`` and ``MAP_DATA`` from ``LOST_MARK``
(interface, Lost marks).

Test-mode bypass of the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset synchronizer now builds its test-mode bypass as an inverter on
``test_mode`` and an AND-OR cell (``ckd_reset_bypass``, kept whole through
synthesis). With ``test_mode`` low the timer blocks the raw reset's term, so
``rst_core_n`` and ``presetn`` reach only their synchronizers' first flops and
that blocked input. The test-mode function is proved separately, since sign-off
holds ``test_mode`` at 0 (section What was not checked).

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures come from the closing run closing-16 at commit 4976b3e: the
ECO's sign-off run eco-signoff-16 (SIGNOFF PASS, 30 checks) on the layout of
eco-layout-12, and the project's own checks on the same layout (``make
eco-scripts``). Release 1.0's are those of top-signoff-14 and top-final-14.

========================================== ====================== ======================
Figure                                     Release 1.0            Release 1.1
========================================== ====================== ======================
Cells of the top's logic after synthesis   18,121                 18,676
Registers of the top                       3,974                  4,134
Top setup slack, SS (sign-off)             +63.2 ps               +50.1 ps
Top hold slack, worst corner (sign-off)    +9.8 ps (FF)           +0.9 ps (FF)
Excepted of the timed endpoints            10,294 of 38,012       5,646 of 38,652
Flat setup, func / shift, SS               +31.6 / +851.2 ps      +16.6 / +852.1 ps
Flat hold, FF                              +6.3 ps                +0.8 ps
Die's port registers from their mean,      50.8 / 31.7 ps         60.8 / 34.5 ps
SS / FF (limit 62.5 ps)
Clock slew at the registers, TT            43.1 ps                43.6 ps
Clock skew of the top, SS (sign-off)       37.4 ps                89.6 ps
Power of the top (sign-off)                101.1 mW               101.2 mW
Static drop, top's share (sign-off)        1.101%                 1.099%
Flat static drop at 1.25 times peak        1.214% VDD, 1.234% VSS 1.218% VDD, 1.236% VSS
SLVT share, top / die                      0.47% / 0.17%          0.57% / 0.19%
Scan registers, core chains                54,486                 54,646 (each core
                                                                  chain 10 longer)
========================================== ====================== ======================

The timing views of the partition, its abstract, GDS and netlist are those of
release 1.0, so a chip that holds release 1.0 keeps its partition views. The
top's own views change: its netlist, GDS, LEF abstract, SPEF and the top's
timing views, which ``make handoff`` writes from the ECO'd top; its SDC files
are release 1.0's. The clock arrival at the top's registers moved against
release 1.0's final stage: the mean of the top's own registers is 603.3 ps at
SS and 342.9 ps at FF, against 596.3 ps and 339.1 ps, and the partitions'
clock pins arrive 0.9 to 1.3 ps later at SS and 0.4 to 0.7 ps later at FF
(final stages of top-final-16 and eco-layout-12). The new registers take their
clock from 36 buffers beside the released tree, each fed from a leaf's input,
and arrive later than the released registers (run record release-1.1); the
port budgets are unchanged.

The flat static drop map of release 1.1 is ``doc/images/flat_ir_1.1.png``
and its report ``doc/reports/flat_ir_1.1.rpt``.

What was not checked
--------------------

The items below hold for release 2.1 where they name no earlier release.

- Release 1.0's top sign-off run top-signoff-14 passes every check (29), among
  them routing with no marker, crossings 8 of 8, LVS, and the clocks, sdc,
  constrained and exceptions checks that read the top's timing audit, which
  took 98 minutes a mode (run record closing-14). Its setup slack is +63.2 ps
  at SS and its hold slack +9.8 ps at FF; the figures are recorded in
  ``runs/signoff.csv``.
- In release 1.0, synthesis built the core reset's test-mode bypass as one
  OA222 gate whose consensus term ``rst_core_n & stage2`` kept a structural
  arc from the raw reset to the core registers, which the crossings check took
  on an argument (run top-final-13). Release 1.1 builds the bypass as one
  AND-OR cell, and both resets are reset crossings with no other entry (runs
  closing-15 and closing-16).
- The kit has only a typical timing view of the SRAMs. Their cells take a
  derate of 10% in place of 5% at every corner, and paths through them, with
  the partition's and the top's slow and fast timing views, are estimates.
- The SRAMs have no layout in the kit, only an abstract, so DRC and LVS see
  them at their LEF pins. Their power in the IR analysis is assumed, 1.0 mW
  and 2.0 mW in releases 1.0 and 1.1 and 1.125 mW and 2.25 mW in releases 2.0
  and 2.1 (section Power).
- The partition's DRC deck ran on 36 of its 95 windows, and 16,047 markers in
  10 rules that the kit's stock blocks also break were not judged (run
  part-signoff-28). The kit has no LVS deck, so LVS traces
  the GDS's metal and vias to the cells' pins and extracts no device.
- Signal integrity was not analysed. No crosstalk delay or noise analysis ran
  at either level or flat, and the top's flow does no crosstalk repair. The
  kit has one set of extraction rules, so the three corners share their
  parasitics and no RC corner was analysed.
- Only static drop was analysed, with ideal supplies at the partition's pins
  and at the bumps' feed points. No dynamic drop and no electromigration
  analysis ran.
- Antennas were not checked, because the kit has no antenna rules (runs
  part-signoff-28 and top-signoff-28).
- The flat timing and port-register analyses ran at SS and FF only. No run
  gives a typical-corner figure of the top's clocks.
- Sign-off times the modes ``func`` and ``shift``. Capture with ``test_mode``
  high is in neither. The layout flow's constraints leave ``scan_en`` and
  ``test_mode`` free, so the flow times those paths, but no sign-off figure
  exists for them. The equivalence check compares the netlists with
  ``scan_en`` and ``test_mode`` low and leaves the scan outputs out (run
  part-signoff-28), so the scan paths rest on the scan check and the shift
  simulation (section Test). No test patterns were generated and no fault
  coverage is known.
- Three control mutants of each level survive the sign-off mutant run (17 of
  20 caught, runs part-signoff-28 and top-signoff-28). Mutants 91 and 108 of
  the top (retry read-back, capture's syndrome valid, 106 in the earlier
  draws) and 104 of the partition (lane 1's location load) are argued
  equivalent. Mutants 94 and 105 of the partition are argued unobservable at
  the ports (run mutants-03). Mutant 94 changes only the order of retry
  requests between subchannels, which the Interface leaves free, and mutant
  105 needs 128 requests taken and not yet re-issued, which cannot occur.
  Mutant 105 of the top holds the erasure map's read-data gate open, so
  ``mrk_rdata`` loads in every cycle while ``mrk_rvalid`` is low. The top
  samples it only with ``mrk_rvalid``, so no die port shows it, and the
  partition hold check, which applies the rule of section Conventions of the
  Interface at each partition's own ports, kills it. Mutant 99 of the top
  (mark arbiter queue) is killed by the marks run.
