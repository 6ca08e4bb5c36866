Design review
=============

This table keeps the faults that were shown in the plan before design work
(R1 to R14), in a second pass over it (cases 1 to 4), in the review of the
layouts before release (cases 5 to 8), in the reading of release 1.0 that led
to release 1.1 (cases 9 and 10), and in the review of the plan of release 1.1
(E1 to E8). The review of the plan of release 2.0 (S1 to S9) has a section of
its own. Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. The runs of release 1.1 are
named in its release record.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset released between the two halves of a burst, or the bursts
       of reads issued before the reset, pair with the table entries of new
       reads. Each half holds whole codewords, so the mixed line decodes clean
       under another read's tag.
     - serious
     - The map is cleared for 256 cycles after reset with both readies low and
       DFI dropped, which drains old bursts. A core reset drops every read in
       flight. A first half followed by an idle cycle is a framing error, and
       valid data with no read in flight is dropped and reported. A lost valid
       cycle inside a back-to-back stream is a stated limit.
     - ``+test=core_reset``, ``+test=framing``
   * - R2
     - After an odd number of accesses, ``presetn`` alone resets the request
       toggle while the core's acknowledge stays, so the core replays the last
       access and every later read returns the data of the access before it.
       An access during a core reset never ends.
     - serious
     - A four-phase level handshake that either reset returns to idle, each
       side's reset state synchronized to the other, ``apb_pslverr`` at once
       while the core is in reset or clearing, and core-read registers kept in
       the core domain.
     - ``+test=apb_reset``, ``make cdc-reset``
   * - R3
     - A combinational ready for each bank leaves 1250 - 560 - 560 - 35 = 95 ps
       for two band crossings and a bank compare. A queued retry's bank still
       took younger reads, and a younger read held on the port could not be
       withdrawn for the retried read, so the ports could wait on each other.
     - serious
     - Two registered readies, no new read of the channel from a retry request
       to its re-issue, and ``rty_ready`` and the re-issue independent of
       ``rdi_ready``.
     - ``make model`` (``ckd_retry_messages.m``), ``+test=retry``
   * - R4
     - At DDR5-6400 each single-port table needs a write and a read every two
       cycles. Letting the head read win and lowering the ready lost 300 to
       4,000 codewords per 1,000 cycles.
     - serious
     - The issue write always takes the port, the head is read ahead two deep
       in the write-free cycle, a write to an empty table is passed to the
       head, and the erasure lookup moves to the read-ahead.
     - ``+test=workload`` (``codewords_per_kcycle`` 8,000),
       ``+test=random`` with seeds 1 and 2 (random round trips)
   * - R5
     - The erasure map is never initialized, so after power-up a retried read
       finds a random marked device and a correctable burst returns poison.
       Scan shift drives the SRAM enables from scan data and writes the arrays.
     - serious
     - The post-reset clear of R1. The SRAM wrappers hold the enables low
       while ``scan_en`` or ``test_mode`` is high, and leaving test mode needs
       both resets.
     - ``+test=test_mode``, the four-state run after reset
   * - R6
     - The top's 642 DFI ports a partition were wired straight to the
       partition's pins through a 1 um gap, with no room and no cell count for
       the buffer that sign-off wants at every port.
     - serious
     - A 4 um band of rows along the south edge for the DFI buffers, the north
       port buffers in the top's band, and about 10,500 port buffers counted
       apart from the 13,000 logic cells.
     - Top floorplan and placement with 10,518 port buffers (runs
       top-place-01 and top-place-02); the top's signoff electrical is not
       run yet
   * - R7
     - Only M3 and M5 run along the strip, about 1,700 usable tracks, and the
       640 hold-bus bits, the 512-bit line and the lane results needed about
       1,264, more with B's waiting line in the north.
     - serious
     - The raw bytes stay in the lanes, the agreement beside them returns the
       device, each lane sends its corrected bytes north, and B's waiting line
       is held at the south end, so about 640 tracks run north.
     - Global route of ``ckd_part`` with the congestion map: no overflow,
       M3 and M5 47% in use, a spine at 100 to 118% of easy capacity (run
       part-final-06)
   * - R8
     - At about 2 W/mm2 and 14 mA a bump, the top's own drop scales to about
       3% on a stock grid, while the plan gave the larger share of the limit
       to the partition, whose own drop is a few tenths of a percent.
     - serious
     - Partition 0.4% and top 2.0% at peak (3% / 1.25 = 2.4%), with M7 to M9
       sized by a grid-only flat analysis at 1.25 times the estimated peak.
     - Grid-only flat IR analysis, 1.63% at 1.25 times the estimated peak
       (run top-ir-grid-01); signoff ir of ``ckd_part``, 0.363% (run
       part-final-08); the top's signoff ir and the flat IR script are not
       run yet
   * - R9
     - The erased device cannot be written into the table entry at issue,
       because the map answers a cycle later.
     - minor
     - The lookup is made one cycle after the re-issued read is taken, and
       the device is written into its table entry with the read.
     - ``+test=marks``, ``+test=retry``
   * - R10
     - With six lanes the codeword queue adds a cycle and the verdict reaches
       cycle 7.
     - minor
     - With fewer than eight lanes, the agreement and the correction select
       share cycle 3.
     - Not run, because the design is built with eight lanes. The latency
       assertions of every bench run would cover a smaller build.
   * - R11
     - Two retry requests raised in the same cycle cannot both be presented by
       cycle 6 while ``rty_ready`` is low.
     - minor
     - None in the logic. The bound is stated for a scheduler that takes a
       request in the cycle it is presented.
     - ``+test=retry``
   * - R12
     - The synchronized core reset crosses the die at 800 MHz from one
       synchronizer to every partition.
     - minor
     - The reset is registered again at each partition's pin and timed as an
       ordinary path.
     - ``+test=core_reset``; the path to the partitions' pins is timed in
       top-place-02; the top's signoff timing is not run yet
   * - R13
     - Table A's pins faced the core edge, with no room for their hold
       buffers.
     - minor
     - Table A is mirrored so that both tables face the logic, with room for
       hold buffers.
     - Floorplan check script (``make check-floorplan-part``, in CI)
   * - R14
     - The outline was off the row and site grid.
     - minor
     - The outline is snapped to 0.27 um rows and 0.054 um sites.
     - Floorplan check script (``make check-floorplan-part``, in CI)
   * - Case 1
     - A scheduler that raises ``rdi_valid`` only when the ready is high closes
       a loop through both 560 ps port budgets in one cycle, which leaves 95 ps
       before any logic.
     - serious
     - The read-issue port is plain valid/ready. A read is taken when valid
       and the ready of its kind are high at the same edge, and the scheduler
       may replace an untaken new read with a re-issued one.
     - ``make model`` (``ckd_retry_messages.m``), ``+test=retry``,
       ``+test=random`` with seeds 1 and 2
   * - Case 2
     - While ``rty_ready`` is held low, a fifth first failure finds the
       four-entry retry queue full and is poisoned without the re-read that the
       requirements ask for.
     - serious
     - No first failure is poisoned. A failed read keeps its table slot,
       flagged, until its request is taken. A failure that finds an older
       request of its subchannel waiting, or the retry queue full, waits in its
       slot and is read back from the table in a free cycle.
     - ``make model`` (``ckd_retry_pipeline.m``), ``+test=retry``
   * - Case 3
     - A read gets the verdict retry, the fabric then writes the line, and the
       re-issued read returns the newer data as the older read's result.
     - serious
     - The fabric sends no write to a line until every older read of it has a
       final verdict, and retry is not final.
     - ``make model`` (``ckd_retry_messages.m``), ``+test=write_hazard``
   * - Case 4
     - Two partly failed devices of one rank whose corrections alternate
       restart each other's count, so neither reaches the threshold and neither
       is marked.
     - serious
     - Each rank counter holds two device-and-count pairs, both leaking, and a
       device never restarts another device's count.
     - ``+test=marks``
   * - Case 5
     - The top's wires end on the partitions' M5 pins, whose abstract showed
       a short stub with the partition's own wire beyond it as another net's
       obstruction: 3,734 end-of-line keep-out markers at the top.
     - serious
     - Each M5 edge pin of the abstract carries the metal that runs straight
       on from it, and the views fail if a shape lies in the keep-out beyond a
       pin's new end. A routing blockage in the partition walled the pins off
       and was dropped.
     - ``make views-part-case``, sign-off routing of ckd_top (runs
       top-final-13, closing-14)
   * - Case 6
     - Synthesis merged the core reset's test-mode bypass into the reset
       logic, so the crossing check could not see a reset synchronizer.
     - minor
     - Synthesis keeps each synchronizer a module of its own. ``rst_core_n``
       is a reset crossing into its first stage; the bypass gate's consensus
       arc is listed apart with its argument.
     - Sign-off crossings and equivalence of ckd_top (run closing-14)
   * - Case 7
     - The scan check took its expected chain lengths from the netlist under
       test, so a consistent but wrong stitch passed.
     - minor
     - The expected chains come from the synthesized netlists and the chain
       plan: every register on one chain, partition chains balanced within
       one flop, top chains in partition order, chain 16 for pclk alone.
     - ``make scan-case``, ``make scan-top-case``
   * - Case 8
     - Six control mutants survived the bench (top 91, 99, 106; partition
       94, 104, 105).
     - minor
     - The marks run keeps the mark queue full while APB map accesses run,
       which kills 99. The other five are argued: equivalent, a reordering
       that the interface leaves free, or an unreachable count.
     - ``make bench-mutations`` (``apb_ahead_bit2_stuck``), run record
       mutants-03
   * - Case 9
     - A mark that finds its channel's mark queue full is lost and its pair
       still returns to 0. Nothing records it, so ``RANK_COUNT`` reads 0 and
       software cannot tell a device that was marked from one that never was.
     - serious
     - Release 1.1 counts each channel's lost marks in ``LOST_COUNT`` (8 bits,
       saturating) and keeps the last one's entry and device in
       ``LOST_MARK``, both reset by ``rst_core_n`` alone.
     - ``+test=marks``, ``+test=retry``, ``+test=core_reset``,
       ``+test=apb_reset``, ``+test=leak``, ``+test=saturation`` of the ECO's
       bench, and its mutants (release record 1.1)
   * - Case 10
     - Synthesis built the core reset's test-mode bypass as one OA222 whose
       consensus term ``rst_core_n & stage2`` keeps a timing arc from the raw
       reset to the core registers with ``test_mode`` at 0. The crossing check
       took that arc on an argument, and the top's sign-off excepted 10,294 of
       38,012 endpoints.
     - minor
     - Both synchronizers build the bypass from an inverter and an AND-OR cell
       behind ``ckd_reset_bypass``, kept through synthesis, so that case
       analysis on ``test_mode`` blocks the raw reset's term. Both resets are
       reset crossings, with no entry of scheme other.
     - Sign-off crossings and exceptions of ckd_top_eco1, ``make
       eco-bypass-proof`` and its case, ``+test=test_mode`` on the RTL and the
       netlists (release record 1.1); since release 2.0, ``make bypass-proof``
       and its case on the top
   * - E1
     - The ECO edited the frozen design in place and committed the 1.0 top
       netlist as its base, so make could no longer rebuild the database the
       ECO starts from.
     - serious
     - The 1.0 RTL, bench, constraints and layout scripts stay locked. The
       changes were patches in ``eco/ckd_top_eco1``, which ``make eco-source``
       applied to a copy; they stay in commit 4976b3e and release 2.0 holds
       them in its sources. The ECO is a stage on the rebuilt 1.0 database, with
       its own configuration ``ckd_top_eco1`` and a ``[frozen]`` table.
     - Sign-off of ckd_top_eco1 with its frozen figures (release record 1.1)
   * - E2
     - "Partitions unchanged" and "base equals 1.0" had nothing committed to
       compare with, and the GDS writer stamps dates.
     - serious
     - ``releases/1.0/views.csv`` holds date-free digests of every 1.0 view,
       GDS by geometry. ``make check-release-1.0`` holds a build to it, and the
       1.1 hand-off compares its views with it.
     - ``make check-release-1.0`` in ``make signoff``, ``make
       check-release-case``, the hand-off's comparison log
   * - E3
     - A bench case filled the mark queue during a partition's clear, when no
       report and no mark can exist.
     - serious
     - Cases that can happen: a core reset with the queue full in mid-traffic,
       ``presetn`` alone with the queue full, and a full queue while re-issued
       reads' lookups and APB map traffic hold the arbiter.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=retry``,
       ``+test=marks`` of the ECO's bench
   * - E4
     - The bypass's test-mode function had no check: sign-off holds
       ``test_mode`` at 0, the scan bench ties the resets high, and the
       test-mode run never moved a reset.
     - serious
     - The kept synchronizer of the final netlist is proved equal to its RTL
       with ``test_mode`` free, and the test-mode run pulses each reset with
       ``test_mode`` high and checks the registers.
     - ``make eco-bypass-proof`` (fails on ``tests/cases/bypass_swapped``),
       ``+test=test_mode`` on the RTL and, in sign-off, on both netlists; since
       release 2.0, ``make bypass-proof`` and its case on the top
   * - E5
     - A count alone does not say which device went unmarked when two pairs of
       one channel reach ``THRESHOLD`` while the queue is full.
     - serious
     - ``LOST_MARK`` holds the subchannel, rank, row region and device of the
       channel's last lost mark, in the layout that ``MAP_SELECT`` takes.
     - The ECO's bench checks every word against the model
   * - E6
     - ``--record`` and ``--release`` cannot be given together, and the
       recorded figures move with the change.
     - minor
     - ``make signoff SIGNOFF_FLAGS=--record`` records, and the release runs
       follow apart.
     - Release record 1.1
   * - E7
     - The kit has no multiplexer cell.
     - minor
     - The bypass is an inverter on ``test_mode`` and an AO22, both in the
       wrapper and kept through synthesis.
     - ``make eco-bypass-proof`` (``make bypass-proof`` since release 2.0),
       sign-off structure and crossings
   * - E8
     - The chain plan gives each chain an equal share, and ``scan_out`` holds
       the flat worst path.
     - minor
     - The new registers are spread over the core chains by the plan's shares
       (10 each), inside the top's own segment and away from its ends.
     - ``make eco-scan-top-check`` (chain plan drawn from the ECO's netlist);
       since release 2.0 the chains are planned from the top's own synthesis
       and held by ``make scan-top``

Release 2.0 plan
----------------

The plan of release 2.0 runs ``clk_core`` at 900 MHz (1.111 ns) on both levels,
with release 1.1's function in the sources and its bench locked. Its review
found the cases below, and each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Flat, the return path has 1,111 - 35 - 690 = 386 ps from the die's mean
       clock arrival. The plan gave the partition 750 ps outside (326 ps from
       its own mean) and the north band 60 ps, the whole 386 ps. In release
       1.0 the port registers of ``u_part5`` were 13 ps later than the die's
       mean at SS, so a partition that meets its return budget exactly passes
       its own sign-off and misses flat by 13 to 25 ps.
     - serious
     - Each partition budget gives up a placement allowance of 25 ps (DFI
       505 ps, read issue and retry 645 ps, return 775 ps), and the top's
       trims hold the mean of every placement within 25 ps of the die's at SS
       and FF.
     - Flat timing at 1.111 ns with each placement's port-register offset in
       the run record (``make flat-timing``, ``make port-clocks``; run records
       top-final-18 and closing-23, every placement within 5.7 ps)
   * - S2
     - The plan rebuilt the top's clock as one tree, which release 1.0 had
       tried and left. Its first single tree (top-cts-08) brought the
       partition pins in at 122.2 to 212.7 ps at FF against 156.8 ps, put the
       latest register of ``u_part7`` 56.1 ps after the die's mean, over the
       55.6 ps bar at 900 MHz, and filled the south band with 4,618 hold
       buffers.
     - serious
     - Release 1.0's partition spine and both trims stay. Only the top's own
       tree is built again, for release 1.1's registers and without twins,
       and the clock stage is passed only when the flat port-clock script
       reads 40 ps or less at SS and FF.
     - The port-clock script (``make port-clocks``), which holds the die's
       port registers to the tree's aim of 40 ps, on the extracted top of each
       layout run (19.0 ps at SS and 32.8 ps at FF in closing-23, 29.9 ps and
       24.9 ps in closing-28). The clock stage itself is judged by the flow's
       partition-pin report, since the flat script needs the final netlists
       and parasitics of both levels. Run records top-cts-17, top-final-18,
       top-final-20, closing-23, top-final-27, closing-28
   * - S3
     - The flow and the top's sign-off count from the mean of the top's own
       registers (596.3 ps at SS in release 1.0), the flat script from the
       die's mean (557.3 ps). Without the 120 ps margin on the scan outputs,
       ``scan_out[3]`` would read +1.1 ps in the flow and -37.9 ps flat at
       900 MHz. Release 1.0 without it had already missed flat by 16.2 ps at
       ``scan_out[1]``.
     - serious
     - The flow's constraint on the core scan outputs stays tighter than
       sign-off's by the measured offset between the two means plus 20 ps,
       and each run records the offset.
     - Flat timing in both modes (``make flat-timing``), with the offset
       printed by ``make port-clocks`` in each run (-9.9 ps in top-final-18,
       +1.0 ps in closing-23 with 20 ps set, which the rule missed by 1 ps,
       run record top-scanout-26; +6.4 ps in top-final-27e, which set the
       margin to 26.4 ps, and +5.4 ps in closing-28, within it)
   * - S4
     - The lock now holds the 900 MHz limits and release 1.1's bench. At
       commit 4976b3e the limits read 1.25 ns and the bench is release 1.0's,
       so a sign-off of that commit fails its lock check, and the sign-off
       record at that commit lacks the ECO's figures.
     - serious
     - ``make release-1.1`` rebuilds release 1.1's views from that commit
       outside the project's folder and compares them with the committed
       ``releases/1.1/views.csv``. It runs no sign-off.
     - ``make release-1.1``, run record release-1.1-rebuild
   * - S5
     - The plan put flat timing about 76 ps short at 900 MHz. Release 1.1's
       top had +50.1 ps and flat timing +16.6 ps, and the period loses 139 ps,
       so the top starts about 89 ps short and flat timing about 122 ps.
     - minor
     - The plan's starting figures were corrected.
     - The run records of release 2.0
   * - S6
     - An older section of the plan made ``rdi_valid`` wait for a ready. At
       900 MHz that needs 560 + 560 + 35 = 1,155 ps in one cycle of 1,111 ps.
     - minor
     - The interface's rule stands, and ``rdi_valid`` need not wait for a
       ready. The integration notes say why the scheduler must not make it
       wait.
     - Integration notes, section Port budgets
   * - S7
     - The top's cell ceiling was 26,000 in the plan and 36,000 in the
       limits.
     - minor
     - It is 36,000 in both, twice the corrected 18,000.
     - The top's locked limits (cells 36,000)
   * - S8
     - The 40 ps clock aim said every corner, but the flat scripts run at SS
       and FF only.
     - minor
     - The aim is 40 ps at SS and at FF.
     - Specification, section Clocks, resets, modes and test
   * - S9
     - The locked bench had run only with its clocks at 8:1. At 1.111 ns they
       are 9:1 and their phases sweep the period, so a ``pclk`` edge can meet
       a ``clk_core`` edge in the bench's model of when an APB access reaches
       the core.
     - minor
     - The bench is run at 1.111 ns on release 1.1's function before any
       change for speed.
     - The locked bench's twelve runs at 1.111 ns on release 1.1's function
       in the sign-off's simulator, all passing (run record bench-2.0-01)
