Integration notes
=================

Ochre-CKD is delivered as the hard block ``ckd_top``, which holds eight
placements of the hardened partition ``ckd_part``, one for each DDR5 channel,
and the shared logic in a band along its north edge. It sits between the PHY at
its south edge and the scheduler and fabric at its north edge, and it is fed by
bumps over its whole area.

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
     - ``ckd_part``
     - Built by ``make signoff``
   * - Bump map and grid scripts
     - ``ckd_top``
     - ``flow/ckd_top/bumps.csv`` (from ``scripts/bump_map.py``),
       ``flow/ckd_top/pdn.tcl``, ``flow/ckd_part/pdn.tcl``
   * - Flat IR report at 1.25 times peak power, every placement
     - ``ckd_top``
     - Built by ``make signoff``
   * - Liberty timing view, slow and fast corners
     - ``ckd_part``, ``ckd_top``
     - Built by ``make signoff``
   * - Gate netlist
     - ``ckd_part``, ``ckd_top``
     - Built by ``make signoff``
   * - SPEF
     - ``ckd_part``, ``ckd_top``
     - Built by ``make signoff``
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

The block routes signals on M1 to M7. M8 and M9 carry its power grid over the
whole die, and the bumps land on M9, so no wire of the chip crosses the block.

Placement of the partitions
---------------------------

The die is 399.168 by 217.620 um for the partition outline of 45.792 by
183.870 um. The partitions are placed in orientation R0, so subchannel A is in
the west half of every placement and DFI runs in device order from west to
east. They sit side by side at a pitch of 50.112 um, which leaves channels of
4.320 um free of cells between them. A band of 4.050 um along the south edge
holds the DFI port buffers, and a band of 27.000 um along the north edge holds
the shared logic and the other port buffers, each band one empty row away from
the partitions. The derivation of these sizes is in the specification, section
Floorplan.

The bumps are a checkerboard of VDD and VSS on a 50 um grid, 8 columns by 5
rows centred on the die, with the first bump centre at (24.584, 8.810) um from
the die's south-west corner and 16 um pads. Bump ``(row, column)`` is VDD when
``row + column`` is even. The rows lie 3.410, 53.410, 103.410 and 153.410 um
above the partitions' south edge, and the fifth row over the north band. Column ``k`` falls over partition ``k``,
0.112 um further west at each placement, so every placement sees nearly the
same offset. The map is ``flow/ckd_top/bumps.csv``, made by
``scripts/bump_map.py`` (``make bumps``).

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 25 15

   * - Placement
     - Origin (um)
     - Bump column
     - Column from west edge (um)
     - VDD in rows
   * - ``u_part0``
     - (1.296, 5.400)
     - 0
     - 23.288
     - 0, 2, 4
   * - ``u_part1``
     - (51.408, 5.400)
     - 1
     - 23.176
     - 1, 3
   * - ``u_part2``
     - (101.520, 5.400)
     - 2
     - 23.064
     - 0, 2, 4
   * - ``u_part3``
     - (151.632, 5.400)
     - 3
     - 22.952
     - 1, 3
   * - ``u_part4``
     - (201.744, 5.400)
     - 4
     - 22.840
     - 0, 2, 4
   * - ``u_part5``
     - (251.856, 5.400)
     - 5
     - 22.728
     - 1, 3
   * - ``u_part6``
     - (301.968, 5.400)
     - 6
     - 22.616
     - 0, 2, 4
   * - ``u_part7``
     - (352.080, 5.400)
     - 7
     - 22.504
     - 1, 3

The static drop limit is 3% of each rail at 1.25 times peak power, analysed flat
at every placement. It is shared 0.4% for the partition and 2.0% for the top at
peak. The chip must keep the bump map, because the IR report holds only for it.

Ports
-----

Each channel's DFI ports are on the die's south edge, straight below their
partition pins, so the PHY of channel ``k`` faces placement ``k``. The
read-issue, retry, return and correction ports of a channel are on the north
edge above their partition. Clocks, resets, test and APB ports are at the centre
of the north edge.

The port budgets of the specification's limits are counted from the mean
arrival of the port's clock at the block's registers. The blocks around it must
keep the other part of each period.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Clock
     - Delay outside the block
   * - ``dfi_*``, in
     - ``clk_core``
     - 440 ps
   * - ``rdi_*`` and ``rty_*``, in and out
     - ``clk_core``
     - 560 ps
   * - ``ret_*``, out
     - ``clk_core``
     - 690 ps
   * - ``apb_*``, in and out
     - ``pclk``
     - 5 ns

Clocks and resets
-----------------

``clk_core`` is 800 MHz and ``pclk`` 100 MHz, with no phase relation between
them. Both enter at the centre of the north edge, and the block's own clock
trees reach every partition and register. The insertion delay of ``clk_core``
is given in the block's timing view, and the chip's clock tree must balance it
against the PHY, scheduler and fabric registers that share the ports.

``rst_core_n`` and ``presetn`` are asynchronous and active low. Each is
synchronized inside, and the logic behind it resets synchronously, so its clock
must run while it is low. Each must stay low for at least four cycles of its
own clock, so that its synchronizer takes it whatever its phase. After
``rst_core_n`` rises, the block clears its erasure maps for 256 cycles with the
readies low, and APB accesses to core registers end with ``apb_pslverr`` until
``STATUS`` bit 0 is high. Either reset may be applied alone. What each one does
is given in the specification, section Clocks, resets, modes and test, and in
the interface chapter, section Reset and clear.

``scan_en`` and ``test_mode`` are held low in use. In test, chains 0 to 15 shift
on ``clk_core`` and chain 16 on ``pclk``, both at 100 MHz. Leaving test mode
needs both resets with both clocks running.

Obligations of the neighbouring blocks
--------------------------------------

The block is correct only if its neighbours keep the rules of the interface
chapter.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface section
     - Rule for the neighbouring blocks
   * - Read-issue port
     - The scheduler takes at most one read of each subchannel every two
       cycles. The first valid cycle of a burst comes at least 12 cycles after
       its read is taken. A re-issued read carries the fields of a taken retry
       request, and requests are re-issued in the order in which they were
       taken.
   * - Retry port
     - ``rty_ready`` may stay low for any time, but neither it nor the re-issue
       may depend on ``rdi_ready``.
   * - Writes and retries
     - The fabric sends no write to a line until every older read of that line
       has a final verdict.
   * - Return and correction
     - The fabric takes every return with no backpressure and applies the
       correction to the named device's nibbles.
   * - DFI framing
     - The PHY delivers every burst as two consecutive valid cycles, and the
       reads of a subchannel return in issue order.

Stated limits
-------------

- A PHY that loses one valid cycle inside a back-to-back stream misframes every
  following burst until the next idle cycle, and no syndrome shows it.
- A core reset drops every read in flight. Those reads get no return and no
  verdict.
- The retry request of a burst comes by cycle 6 only when the scheduler takes
  each request in the cycle it is presented.
- A counter mark that finds its channel's mark queue full is lost, and its
  pair counts again from 0.
