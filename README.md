# Ochre-CKD

Ochre-CKD is the chipkill read-correct-and-retry path of an eight-channel DDR5
controller, in ASAP7. Release 2.0, the current one, runs `clk_core` at
900 MHz (the DDR5-7200 speed grade); releases 1.0 and 1.1 ran it at 800 MHz.
Each channel's partition `ckd_part` captures DFI read data, returns every
64-byte line to the fabric at once, decodes its eight RS(10,8) codewords over
GF(2^8), and follows the line with a verdict and, where one x4 device has
failed, that device's corrected bytes. An uncorrectable line is read again with
the device marked in the erasure map erased, and a second failure returns
poison. The top `ckd_top` holds the eight partitions, the APB4 register file
with its clock crossing, the per-rank error counters that mark failing devices
with their lost-mark counts, and the error report. It is fed by bumps over its
whole area.

![ckd_top routed at 900 MHz: eight partitions, the south DFI band and the north band](doc/images/ckd_top_routed.png)

The routed top of release 2.0 (top-final-23), drawn at 0.5 um a pixel without
its supply straps; `doc/images/ckd_part_routed.png` shows the routed partition
(part-final-23). The documents are in `doc/`: the specification, the
interface, the integration notes and the design review table.

## Targets and results

Release 2.0 is signed off at 900 MHz. `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of commit 58a28a5 (run closing-23, 1 h 32 min on 8 threads
and 7 sign-off jobs) rebuilt both levels from the RTL to GDS and gave
**SIGNOFF PASS** at `ckd_part` (28 checks) and at `ckd_top` (29 checks), and
every project check passed: flat timing in both modes at both corners, port
clocks, flat IR at all eight placements, scan shift, four-state netlist runs,
level figures, the top's equivalence and both reset bypass proofs.
Run closing-24, the same command on a fresh clone of commit 3ddc2cb (3 h 8 min),
repeated every recorded figure and every project check line exactly. The
release runs `signoff run --release`, each apart with its own output folder,
give SIGNOFF PASS with nothing open and every figure within the record: the
top with 30 checks (top-release-25) and the partition with 29 (part-release-24
and part-release-25). They ran in closing-25, on a fresh clone of commit
4f2336f whose rebuilt layouts equal release 2.0's view digests and whose
partition run with `--record` left the record unchanged.
The recorded figures are in `runs/signoff.csv`, and the sign-off output is
excerpted in `doc/reports/signoff_ckd_part.txt` and
`doc/reports/signoff_ckd_top.txt`.

| Target | Specification | Release 2.0, 900 MHz | Run | Release 1.1, 800 MHz |
|---|---|---|---|---|
| Clock, partition | 900 MHz at SS with scan, 5% OCV, uncertainty | setup +55.2 ps, hold +8.0 ps FF, +18.5 TT, +30.4 SS (sign-off) | part-signoff-23 | +150.3 ps, +6.5 ps (1.0's partition) |
| Clock, top | 900 MHz at SS with 5% OCV, uncertainty | setup +60.8 ps, hold +8.4 ps FF, +21.0 TT, +33.3 SS (sign-off) | top-signoff-23 | +50.1 ps, +0.9 ps |
| Clock, flat across both levels | 900 MHz at SS, both modes | setup +36.8 ps func, +863.0 ps shift; hold +10.1 ps (flat) | top-final-23 | +16.6 / +852.1 ps; +0.8 ps |
| Sustained rate | 8,000 codewords per 1,000 cycles per channel | 8,000 (sign-off goal, workload run) | top-signoff-23 | 8,000 |
| Speculative data | within 3 cycles (3.33 ns) of the last beat | 2, or 3 for B behind A (bench assertion, in every bench run) | top-signoff-23 | the same in cycles |
| Verdict, correction, retry | within 6 cycles (6.67 ns) | 5, or 6 for B behind A (bench assertion) | top-signoff-23 | the same in cycles |
| Coverage, lines / branches | 90% | partition 100% / 100%, top 99.73% / 99.65% (sign-off) | part-signoff-23, top-signoff-23 | 100% / 100%, 99.73% / 99.65% |
| Mutants, all / control | 85% / 70% | partition 100% / 85%, top 100% / 90% (sign-off) | part-signoff-23, top-signoff-23 | 100% / 85%, 100% / 90% |
| Partition utilization | 52% | 52.91% routed | part-signoff-23 | 51.65% |
| Die area (outline frozen) | at most 8,420 um2 and 87,000 um2 | 8,419.8 um2 and 86,866.9 um2 (sign-off goals) | part-signoff-23, top-signoff-23 | the same |
| Channels between partitions | at most 10 um | 4.320 um, all seven (flat) | top-final-23 | the same |
| Static IR, partition's share | 0.5% at peak | 0.454%, 3.18 mV (sign-off) | part-signoff-23 | 0.363% (limit 0.4%) |
| Static IR, top's share | 1.9% at peak | 1.230%, 8.61 mV (sign-off) | top-signoff-23 | 1.099% (limit 2.0%) |
| Static IR, flat, every placement | 3% per rail at 1.25 times peak | worst 1.355% VDD (u_part3), 1.368% VSS (u_part5), top 0.974% / 0.982% (flat, `doc/reports/flat_ir.rpt`) | top-final-23 | 1.218% VDD, 1.236% VSS |
| Power on the peak workload | (SRAMs 1.125 and 2.25 mW at 900 MHz) | partition 12.66 mW, top 107.26 mW (sign-off) | part-signoff-23, top-signoff-23 | 11.90 mW, 101.2 mW |
| SLVT share | at most 28% of cells | partition 0.09%, top 0.45%, die 0.15% (flat) | top-final-23 | 0.11%, 0.57%, 0.19% |
| Port-register skew | 5% of the period or 30 ps, the larger (55.6 ps at 900 MHz) | sign-off port skew 13.8 ps and 19.3 ps; flat, the die's port registers within 19.0 ps (SS) and 32.8 ps (FF) of their mean, under the tree's aim of 40 ps | closing-23 | 60.8 / 34.5 ps (limit 62.5 ps) |
| Clock at the top's registers (sign-off) | slew at most 60 ps | slew 44.2 ps at TT, skew 40.7 ps at SS | top-signoff-23 | 43.6 ps, 89.6 ps |
| Scan | 16 chains a partition, 17 at the top | every synthesized register on its planned chain, every chain shifts | top-final-23 | the same |
| Routing, DRC, LVS | no marker | 0 router and deck markers, LVS passes, at both levels (sign-off) | closing-23 | the same |
| Cells | 16,000 per partition, 18,000 top logic; the top at most 36,000 | 15,858 and 18,581; 145,307 at both levels (sign-off) | part-signoff-23, top-signoff-23 | 15,818 and 18,676; 145,082 |
| Excepted endpoints of the top (sign-off) | | 5,646 of 38,652 | top-signoff-23 | the same |

Figures marked "sign-off" are the sign-off command's; "flat" figures are the
project's own scripts on both levels' final netlists and parasitics. The run
names are those of `runs/runs.csv`. Release 1.1's column is closing-16's
(section Release 1.1), whose partition is release 1.0's.

## Release 2.0

Release 2.0 is a full re-implementation of both levels at 900 MHz, with
release 1.1's function (lost-mark counts and the one-cell reset bypasses)
folded into the sources. Its layouts and runs come from commit 58a28a5
(closing-23); the commits after it hold records, pictures, documents and the
view digests `releases/2.0/views.csv`. No RTL change was needed: the ports and
APB registers keep every cycle of release 1.1, and the locked bench's twelve
runs pass at 1.111 ns as they did at 1.25 ns (run record bench-2.0-01).

What changed, and what each change gained:

- **Period and budgets.** `clk_core` is 1,111 ps at both levels. Each
  partition budget gives up 25 ps for its placement's clock offset from the
  die's mean (DFI 505 ps, read issue and retry 645 ps, return 775 ps, inner
  ports 555 ps), commit 895d858. The partition then met timing at every stage
  of its first layout (+45.6 ps at the flow's final stage, part-final-17); its
  worst paths were the return outputs and `rdi_retry`, and the agreement loop
  and capture bus were not among the worst 20.
- **Outline frozen.** The first netlist at 1.111 ns was 6 um2 larger, and the
  floorplan, which sized the core from the netlist, took a row and a site more
  (8,442 um2 against the 8,420 um2 goal). The outline is now held at 848 sites
  by 679 rows, as in release 1.0 (commit 73fe5b1, part-final-17), which keeps
  the pitch, pin map, bump map and grid.
- **The top's own clock tree in SLVT buffers.** With LVT buffers, level with
  the partitions at FF, the top's registers came 55 to 80 ps after the
  partitions' at SS, since the partitions' clocks carry more wire and slow
  less with the corner; the ports into the partitions missed by 24.4 ps
  (top-cts-17). SLVT buffers slow like the partitions' clocks: flat setup
  +32.7 ps and hold +10.2 ps (top-final-18), commit 89e82df. The spine to the
  partitions and its trims on the extracted top are release 1.0's; the top's
  tree is built again for release 1.1's registers, with no twins.
- **Port clocks against the tree's aim.** The port-clock check holds the die's
  port registers to 40 ps from their mean at SS and FF and prints the offset
  of the top's register mean from the die's (commit ae13108); closing-23 reads
  19.0 ps and 32.8 ps, and an offset of +1.0 ps at SS.
- **Scan outputs' flow margin.** The flow holds the core scan outputs tighter
  than sign-off by the measured offset, where positive, plus 20 ps, in place of
  release 1.0's 120 ps (commit 0564662, offset -9.9 ps in top-final-18).
- **Repair without SLVT, and the trims level at both corners.** With SLVT free
  the repair put 3,431 of the top's port buffers and 314 partition cells on
  SLVT (top 13.1%, die 3.4%). Barred, the return outputs missed by 19.7 ps
  behind two hold buffers each, which the trims' 10 ps lead at FF had caused;
  with the trims level, flat setup is +36.8 ps, hold +10.1 ps, and SLVT stands
  only on the top's clock tree (die 0.15%), commit ffb9e0c (top-final-20).
- **The top's scan budgets at 900 MHz.** The top's sign-off configuration gave
  the scan ports 0.625 ns of 800 MHz and failed the early sign-off's port check
  (closing-21); it is now 0.555 ns (commit dad3d04).
- **Release 1.1 stays buildable.** The ECO's configuration, patches, scripts
  and targets left main and stay in commit 4976b3e. `make release-1.1`
  rebuilds release 1.1's views from that commit outside the checkout and
  holds them to `releases/1.1/views.csv`; it runs no sign-off, since release
  1.1's limits and bench are no longer the locked ones. Its run gave all 28
  views equal (release-1.1-rebuild).

Runs that decided something, failed ones included, have records in `runs/`:
bench-2.0-01, part-final-17, top-cts-17, top-final-18, top-final-20,
closing-21 (stopped on the top's scan budgets of 800 MHz), closing-22 (its top
sign-off was stopped by a process kill of the session's own, not by a fault),
closing-23 (the release run), closing-24 (closing-23 repeated, with the
partition's release run), closing-25 (both release runs on a rebuild),
top-classes-25 (the top's own units read as path classes) and top-scanout-26
(a trial of the scan output rule, not taken).

`make handoff` on closing-23's build wrote release 2.0's hand-off into
`build/handoff/`, every view check passed at both levels, and its 28 views'
digests are in `releases/2.0/views.csv`.

What was not run, as for releases 1.0 and 1.1: a capture-mode timing or ATPG
run, signal integrity or noise, dynamic drop and electromigration, and checks
inside the SRAMs.

## Release 1.0

Release 1.0 ran `clk_core` at 800 MHz. `make signoff` from a clean checkout at commit
82462bd (run closing-14, 2 h 10 min on 8 threads) gave SIGNOFF PASS at both
levels (28 and 29 checks) and every project check passed. Its sign-off output
is excerpted in `doc/reports/signoff_ckd_part_1.0.txt` and
`doc/reports/signoff_ckd_top_1.0.txt`, its flat drop in
`doc/reports/flat_ir_1.0.rpt`, and its routed top is
`doc/images/ckd_top_routed_1.0.png`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 800 MHz at SS with scan, 5% OCV, uncertainty | setup +150.3 ps, hold +6.5 ps (sign-off) | part-signoff-14 |
| Clock, top | 800 MHz at SS with 5% OCV, uncertainty | setup +63.2 ps, hold +9.8 ps (sign-off) | top-signoff-14 |
| Clock, flat across both levels | 800 MHz at SS, both modes | setup +31.6 ps func, +851.2 ps shift; hold +6.3 ps (flat) | top-final-14 |
| Sustained rate | 8,000 codewords per 1,000 cycles per channel | 8,000 (sign-off goal, workload run) | top-signoff-14 |
| Speculative data | within 3 cycles of the last beat | 2, or 3 for B behind A (bench assertion, in every bench run) | top-signoff-14 |
| Verdict, correction, retry | within 6 cycles | 5, or 6 for B behind A (bench assertion) | top-signoff-14 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 99.6% (sign-off) | part-signoff-14, top-signoff-14 |
| Partition utilization | 52% | 51.65% routed | part-signoff-14 |
| Die area (outline frozen with the RTL) | at most 8,420 um2 and 87,000 um2 | 8,419.8 um2 and 86,866.9 um2 (sign-off goals) | part-signoff-14, top-signoff-14 |
| Channels between partitions | at most 10 um | 4.320 um, all seven (flat) | top-final-14 |
| Static IR, partition's share | 0.4% at peak | 0.363% (sign-off) | part-signoff-14 |
| Static IR, top's share | 2.0% at peak | 1.101% (sign-off) | top-signoff-14 |
| Static IR, flat, every placement | 3% per rail at 1.25 times peak | worst 1.214% VDD (u_part3), 1.234% VSS (u_part5) (flat, `doc/reports/flat_ir.rpt`) | top-final-14 |
| SLVT share | at most 28% of cells | partition 0.11%, top 0.47%, die 0.17% (flat) | top-final-14 |
| Port-register skew | 5% of the period or 30 ps, the larger (62.5 ps at 800 MHz) | sign-off port skew 16.7 ps and 15.1 ps; flat, the die's port registers within 50.8 ps (SS) and 31.7 ps (FF) of their mean | closing-14 |
| Scan | 16 chains a partition, 17 at the top | every synthesized register on its planned chain (6,314 and 54,486), every chain shifts | top-final-14 |
| Routing, DRC, LVS | no marker | 0 router and deck markers, LVS passes, at both levels (sign-off) | closing-14 |
| Cells | 16,000 per partition, 18,000 top logic (corrected from 23,000 and 13,000) | 15,818 and 18,121; 144,527 at both levels (sign-off) | part-signoff-14, top-signoff-14 |

Figures marked "sign-off" are the sign-off command's; "flat" figures are the
project's own scripts on both levels' final netlists and parasitics. The run
names are those of `runs/runs.csv`; `runs/signoff.csv` holds the recorded
sign-off figures of both levels.

Release 1.0 was tagged `v1.0`; a fresh checkout carries no tag, so it is
named here by its commits. Its work ends at commit 6801716, the last before
the work on release 1.1 began, whose sources the lock holds. The RTL has not
changed since its freeze at 95836c3. The layouts and figures are those of the
closing run at 82462bd; the commits after it change the bench (a new section
of the marks run, which kills a surviving control mutant), the manifest's
wording, the documents and the run records, and CI passed at the tag (bench,
coverage and mutants at both levels among its steps).

- `signoff run --release` on the closing run's layouts: `ckd_part` gives
  SIGNOFF PASS with nothing open (part-release-14), and `ckd_top` gives
  SIGNOFF PASS with nothing open and its figures within the record
  (top-release-14).
- `make handoff` builds the hand-off views into `build/handoff/` and lists them
  in `MANIFEST.csv` with size, SHA-256, source run and commit, and the checks
  that compared them: for each level the GDS, the LEF abstract, the final
  netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC
  of the modes `func` and `shift`; the top refers to the partition's views by
  path. Both levels also share the bump map (`flow/ckd_top/bumps.csv`), the
  grid scripts, the grid's feed points and the flat IR report with its map. On
  the closing run's build every view check passes at both levels (LEF against
  GDS labels and netlist ports, Liberty against LEF, SPEF against netlist and
  the final stage's parasitics, the top's partition connections).
- Views and figures that rest on the SRAMs' typical-only timing view or on
  their abstract are estimates, and the manifest marks them so.

What was run: everything above. What was not: a capture-mode timing or ATPG
run, signal-integrity or noise analysis, dynamic drop and electromigration,
and any check inside the SRAMs, which have only an abstract and a typical
timing view in the kit (their DRC and LVS are at their pins). The integration
notes (`doc/integration.rst`) list these with their reasons.

## Release 1.1

Release 1.1 is an ECO on the released top. It is signed off: its closing run,
closing-16, is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of
commit 4976b3e (1 h 28 min on 8 threads, 7 sign-off jobs), and its release
runs went on the same layouts (below). It changes the top only, for two
findings from reading release 1.0:

- **Lost device marks are counted.** A mark that finds its channel's mark
  queue full is lost, and its pair still returns to 0, so software could not
  tell a device that reached `THRESHOLD` from one that never did. Each channel
  now counts its lost marks in `LOST_COUNT` (0x040 + 4*channel, 8 bits,
  saturating at 255) and keeps its last lost mark's entry and device in
  `LOST_MARK` (0x060 + 4*channel), both reset by `rst_core_n` alone and read
  over APB in space that 1.0 left unlisted (interface, Lost marks).
- **Each reset's test bypass is one cell.** Synthesis had built the core
  reset's bypass as an OA222 whose consensus term kept an arc from the raw
  `rst_core_n` to the core registers. Both synchronizers now build the bypass
  from an inverter and an AND-OR cell kept whole through synthesis, so with
  `test_mode` at 0 the timer blocks the raw reset's term and each reset
  reaches only its synchronizer.

![ckd_top_eco1 routed: the released top with the ECO's cells in the north band](doc/images/ckd_top_eco1_routed.png)

The routed ECO'd top of closing-16 (eco-layout-12), drawn as the release 1.0
picture (`doc/images/ckd_top_routed_1.0.png`).

How it is built: the 1.0 sources stay as they are, and `make` still rebuilds
1.0 exactly (`make check-release-1.0` holds the rebuilt views to the digests of
`releases/1.0/views.csv`). The change is two patches in `eco/ckd_top_eco1/`
(RTL and bench), applied to a copy. A script derives the layout patch from the
patched synthesis and the released netlist (`scripts/eco_patch.py`, every
shortcut proved by a solver), and a scripted stage applies it to the routed
1.0 top (`flow/ckd_top_eco1/`). The new cells go on legal sites near the logic
they serve, the 160 new registers join the 16 core chains (10 each, away from
the ends), and only the changed nets and their neighbours are routed again.
The new registers take their clock from 36 clock buffers, each a twin of a
leaf of the released tree fed from that leaf's input and standing among at
most six new registers within 20 um, so the released leaves keep their loads.
The ECO has its own configuration, `signoff/ckd_top_eco1.toml`, with the
top's limits, a `[frozen]` table that keeps ports, pins, pin order, outline and
placement from the rebuilt 1.0 top, and goals on the change's size.

| Figure | Release 1.0 (closing-14) | Release 1.1 (closing-16) |
|---|---|---|
| Sign-off, top | SIGNOFF PASS, 29 checks (top-signoff-14), 30 with `--release` (top-release-14) | **SIGNOFF PASS**, 30 checks (eco-signoff-16); with `--release` SIGNOFF PASS, 31 checks, nothing open and every recorded figure within the record (eco-release-16) |
| Sign-off, partition | SIGNOFF PASS, 28 checks, 29 with `--release` | the same, views identical to 1.0's (part-signoff-16, part-release-16) |
| Sign-off, release 1.0 top rebuilt from the locked sources | (the release) | SIGNOFF PASS, 29 checks, every view equal to 1.0's digests (top-signoff-16) |
| Cells of the top's logic after synthesis (sign-off) | 18,121 (3,974 registers) | 18,676 (4,134 registers) |
| Cells at both levels (sign-off) | 144,527 | 145,082 |
| Top setup slack, SS (sign-off) | +63.2 ps | +50.1 ps |
| Top hold slack, worst corner (sign-off) | +9.8 ps (FF) | +0.9 ps (FF) |
| Flat setup, func / shift, SS | +31.6 ps / +851.2 ps | +16.6 ps / +852.1 ps |
| Flat hold, FF | +6.3 ps | +0.8 ps |
| Die's port registers from their mean, SS / FF (limit 62.5 ps) | 50.8 / 31.7 ps | 60.8 / 34.5 ps |
| Clock slew at the registers, TT (sign-off, limit 60 ps) | 43.1 ps | 43.6 ps |
| Clock skew of the top, SS (sign-off; no limit is set) | 37.4 ps | 89.6 ps: the new registers' clocks arrive later than the released ones (run record release-1.1) |
| Excepted endpoints of the timed (sign-off) | 10,294 of 38,012 | 5,646 of 38,652 |
| Crossings (sign-off) | 2,570, the raw core reset's arc to the core registers listed as other | 86, each under its entry, none other |
| Static drop, top's share at peak (sign-off, limit 2.0%) | 1.101% | 1.099% |
| Flat static drop at 1.25 times peak, worst (limit 3%) | 1.214% VDD (u_part3), 1.234% VSS (u_part5) | 1.218% VDD (u_part3), 1.236% VSS (u_part5), top 0.878% (`doc/reports/flat_ir_1.1.rpt`) |
| Power, top (sign-off) | 101.1 mW | 101.2 mW |
| SLVT share, top / die | 0.47% / 0.17% | 0.57% / 0.19% |
| Mutants, top, all / control | 100% / 90% | 100% / 90% (30 of 30, 18 of 20) |
| Coverage, top, lines / branches | 99.7% / 99.6% | 99.7% / 99.7% |
| Die area | 86,866.9 um2 | 86,866.9 um2 (outline frozen) |
| ECO's frozen figures (sign-off; goals) | (start) | 6 cells removed (6), 1,070 added (1,103), 0 moved (0), 0 resized (0), 5,312 nets rerouted (7,200) |
| Equivalence | final netlist to RTL | final netlist proved equal to the patched RTL; both kept synchronizers proved equal to their RTL with `test_mode` free |

The 1.1 figures come from closing-16 at commit 4976b3e: sign-off figures from
eco-signoff-16 (recorded in `runs/signoff.csv`), flat figures from the
project's checks that `make signoff` runs on the same layout. The sign-off
output is excerpted in `doc/reports/signoff_ckd_top_eco1.txt`; the run record
is `runs/release-1.1.rst`.

`make handoff` on the closing run's build writes release 1.1's hand-off into
`build/handoff/`: the partition's views, each digest equal to release 1.0's,
and the ECO'd top's GDS, netlist, LEF abstract, Liberty and SPEF at three
corners, which differ from release 1.0's as expected (its SDC files are 1.0's).
Every view check passes at both levels, and `MANIFEST.csv` lists each file with
its digest, commit and run (part-final-16, eco-layout-12). Release 1.1 is
therefore the layouts and runs of commit 4976b3e; the later commits hold its
records and documents.

Lost marks as the bench counts them, each channel's `LOST_COUNT` and
`LOST_MARK` against the model, are printed by each run of the ECO's bench (for
example 27 lost on each channel when the queues fill, and 255, saturated, after
1,617 lost behind APB map accesses in `+test=marks`).

What stayed the same: the partition and its views (each digest equal to
release 1.0's), the floorplan, pin map, bump map and grid, every port, and the
placement of every released cell but the six bypass gates that the patch
replaces. What the ECO changed besides its own cells: the nets around the new
cells were routed again (5,312 nets), and the 36 clock twins add a load each
to a net one level above the leaves, which moves the top's mean register
arrival from 596.3 ps to 603.3 ps at SS; the partitions' clock pins arrive 0.4
to 1.3 ps later. The run records are `runs/eco-layout-10.rst` and
`runs/eco-layout-12.rst` (the ECO stage) and `runs/release-1.1.rst` (the
closing runs and the release runs).

## Open

- The top's register mean is +1.0 ps after the die's port-register mean at SS
  in closing-23, so the flow's scan output rule would ask for 21 ps where 20 ps
  is set (from top-final-18's -9.9 ps); sign-off and flat timing hold the scan
  outputs from the die's mean, and both pass. A layout with 21 ps met the rule
  (offset -4.3 ps) but moved the top's tree and repair, and its flat setup
  slack fell from +36.8 to +6.3 ps, so it was not taken (top-scanout-26).
- Hold is +8.0 ps at the partition and +8.4 ps at the top at FF in sign-off,
  above the +5 ps aim but with little room; flat hold is +10.1 ps.
- The top's own units pass as path classes with little spread: setup at SS
  +36.8 ps (register file), +42.8 (rank counters), +47.9 (report unit), +48.0
  (mark arbiters), hold at FF +10.2 to +12.2 ps (top-classes-25). The register
  file's read data from a partition's `mrk_ready` or `mrk_rvalid` is the
  die's worst setup path and the one that a changed layout moves most
  (top-scanout-26).
- The surviving control mutants are argued, not killed: top 91 and 106 and
  partition 104 are equivalent changes, partition 94 only reorders retry
  requests between subchannels, which the interface leaves free, and partition
  105 needs a count that the tables cannot reach (run record mutants-03). Top
  mutant 99 is killed by the marks run. In release 1.1's mutant run the same
  two top survivors stand, 91 and 107 (106 in 1.0's numbering).
- Release 1.0 only: the core reset's bypass gate keeps a consensus arc from the
  raw reset to the core registers; the crossing check verifies the reset
  crossing into the synchronizer and takes that arc on its reason, which the
  equivalence check backs (run record top-final-13). Release 1.1 builds the
  bypass as one AND-OR cell and has no such arc.
- Release 1.1's margins are thin where the ECO touched the clock: hold is
  +0.9 ps in sign-off and +0.8 ps flat, on a released scan link from
  `g_report[1].kind[1]` to `g_map[2].u_mark_arbiter.queue_index[0][3]`, and the
  die's port registers reach 60.8 ps of the 62.5 ps limit at SS
  (`g_map[2].u_mark_arbiter.queue_count[0]`), both from the clock twins' loads
  one level above the released leaves (run record eco-layout-12). The same
  twins, fed over long wires from the leaves' inputs, clock the new registers
  up to 40 ps after the latest released register at SS, which raises the
  sign-off clock skew from 37.4 ps to 89.6 ps; every path between new and
  released registers is timed and met (run record release-1.1).
- The ECO's goal on cells added was set three times: 970 left out the final
  stage's repair, 1,063 the clock twins, which came after the first sign-off
  failed the clock slew; it is 1,103 from the change's size (run records
  release-1.1 and eco-layout-12).
- Release 1.0 only: the top's own clock tree spread its registers (71 ps of
  skew at the tree stage), and the flow held the core scan outputs 120 ps
  tighter than sign-off to cover it (run record closing-14); release 2.0 uses
  the measured offset plus 20 ps.
- The scan_en write block of the SRAMs is not observable at the ports, and no
  ATPG or capture-mode run was made.
- The SRAMs have no layout and only a typical timing view in the kit, so their
  DRC and LVS are at their LEF pins and paths through them are estimates.
- The sign-off command's DRC deck runs on a sample of windows of the top (176
  of the ECO'd top's 880 in eco-signoff-16; the sample of release 2.0's runs
  is in their reports), as the command chooses; its
  routing check (0 violations, shorts and opens over all 45,064 signal nets)
  and its comparison of GDS and database read the whole die.

## Build and test

The tools are in `tools/` (versions and which tool runs each step are in
`tools/README.rst`). The installed command `signoff` is the project's sign-off
and is required; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test suite run by CI: lock, design, bench, coverage and mutants at both levels, the four-state run, the bench's committed RTL mutations, synthesis, placement of the partition with its floorplan check, the scan and four-state runs of the placed netlist and their cases, equivalence, the partition's views and the abstract's case, and the early sign-off of both levels |
| `make sim` | Every bench run in the simulator |
| `make synth-part`, `make synth-top` | Synthesis of each level |
| `make gds-part`, `make gds-top` | Each level from synthesis to GDS |
| `make signoff` | Both levels to GDS, the sign-off command on `ckd_part` and `ckd_top`, then the project's own checks below on the final layouts and netlists (`SIGNOFF_FLAGS=--record` records the figures) |
| `make flat-timing`, `make port-clocks`, `make path-classes`, `make level-figures`, `make flat-ir` | Flat timing across both levels, port-register clocks (with the tree's aim of 40 ps and the offset of the top's mean from the die's), the worst setup and hold paths into and out of each of the top's own units (mark arbiters, rank counters, report unit, register file), SLVT share, utilization and channels, and the flat static drop |
| `make scan-part`, `make scan-top`, `make fourstate-netlist-part`, `make fourstate-netlist-top` | Scan chains of the final netlists held against the chain plan drawn from the synthesized netlists, their shift simulation, and four-state runs of the final netlists |
| `make equivalence-top`, `make bypass-proof` | The top's final netlist proved equal to the RTL, and each kept reset synchronizer proved equal to its RTL with `test_mode` free (`make bypass-proof-case` must fail); both run in `make signoff` |
| `make handoff` | The current release's hand-off of both levels in `build/handoff/`: GDS, netlist, LEF abstract, Liberty and SPEF at three corners and the SDC of both modes, with the flat IR report and map, checked against each other and listed in `MANIFEST.csv` (`make handoff-collect` on an existing build) |
| `make release-manifest RELEASE_BUILD=...` | The date-free digests of a build's views, GDS by its geometry, written to `RELEASE_OUT` |
| `make check-release RELEASE=N` | The views of a build (`RELEASE_BUILD`, by default `build/`) held against release N's digests in `releases/N/views.csv`; `RELEASE_EXPECT_DIFFER=LEVEL` reports a level without failing on it, and `RELEASE_HANDOFF=no` leaves out the hand-off views |
| `make release-1.1` | Release 1.1 rebuilt from commit 4976b3e outside the checkout and its views held against `releases/1.1/views.csv`, with no sign-off |
| `make release-1.1-manifest` | `releases/1.1/views.csv` written anew from a build of 4976b3e (`RELEASE_11_SOURCE`) |
| `make check-release-case` | The case on which the release check must fail |
| `make model` | The two protocol models (outside CI) |

Each of the project's own checks has a case under `tests/cases/` on which it
must fail, run by the matching `-case` target.

`build/` holds every result and is rebuilt from the committed files. Run
records are in `runs/`: `runs/runs.csv` has a row for each run, and each run
that decided something has a short record beside it. `signoff/pending` lists
the known misses of the sign-off command; it is empty.
