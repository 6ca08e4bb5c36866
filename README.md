# Ochre-CKD

Ochre-CKD is the chipkill read-correct-and-retry path of an eight-channel DDR5
controller, in ASAP7 at 800 MHz. Each channel's partition `ckd_part` captures
DFI read data, returns every 64-byte line to the fabric at once, decodes its
eight RS(10,8) codewords over GF(2^8), and follows the line with a verdict and,
where one x4 device has failed, that device's corrected bytes. An uncorrectable
line is read again with the device marked in the erasure map erased, and a
second failure returns poison. The top `ckd_top` holds the eight partitions,
the APB4 register file with its clock crossing, the per-rank error counters
that mark failing devices, and the error report. It is fed by bumps over its
whole area.

![ckd_top routed: eight partitions, the south DFI band and the north band](doc/images/ckd_top_routed.png)

The routed top of the closing run (top-final-14), drawn at 0.5 um a pixel
without its supply straps. The documents are in `doc/`: the specification, the
interface, the integration notes and the design review table.

## Targets and results

This section holds release 1.0's figures; release 1.1 changes the top only, and
its figures are in section Release 1.1. Both levels are signed off. `make signoff` from a clean checkout at commit
82462bd (run closing-14, 2 h 10 min on 8 threads) rebuilt both levels from the
RTL to GDS and gave **SIGNOFF PASS** at `ckd_part` (28 checks) and at `ckd_top`
(29 checks), and the project's own checks passed: flat timing in both modes at
both corners, flat IR at all eight placements, scan shift, four-state netlist
runs, level figures and port clocks. Both levels' figures are recorded in
`runs/signoff.csv`, and the sign-off output is excerpted in
`doc/reports/signoff_ckd_part.txt` and `doc/reports/signoff_ckd_top.txt`.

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

## Release 1.0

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
picture above.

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
- The top's own clock tree spreads its registers (71 ps of skew at the tree
  stage); the flow holds the core scan outputs 120 ps tighter than sign-off to
  cover it (run record closing-14).
- The scan_en write block of the SRAMs is not observable at the ports, and no
  ATPG or capture-mode run was made.
- The SRAMs have no layout and only a typical timing view in the kit, so their
  DRC and LVS are at their LEF pins and paths through them are estimates.
- The sign-off command's DRC deck runs on a sample of windows of the top (176
  of the ECO'd top's 880 in eco-signoff-16), as the command chooses; its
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
| `make signoff` | Both levels to GDS, the released top held to release 1.0's digests, the ECO on it, the sign-off command on `ckd_part`, `ckd_top` and `ckd_top_eco1`, then the project's own checks below on both tops (`SIGNOFF_FLAGS=--record` records the figures) |
| `make eco-source`, `make eco-synth`, `make eco-patch`, `make eco-layout`, `make eco-final`, `make eco-gds` | Release 1.1's ECO step by step: the patched copy of the sources, its synthesis, the derived layout patch, the ECO stage on the routed 1.0 top, its final views and GDS |
| `make eco-scripts`, `make eco-NAME-check` | The project's own checks on the ECO'd top, then its equivalence to the patched RTL and the proofs of both reset synchronizers with `test_mode` free (`make eco-bypass-proof-case` must fail) |
| `make flat-timing`, `make port-clocks`, `make level-figures`, `make flat-ir` | Flat timing across both levels, port-register clocks, SLVT share, utilization and channels, and the flat static drop |
| `make scan-part`, `make scan-top`, `make fourstate-netlist-part`, `make fourstate-netlist-top` | Scan chains of the final netlists held against the chain plan drawn from the synthesized netlists, their shift simulation, and four-state runs of the final netlists |
| `make handoff` | The current release's hand-off, 1.1, in `build/handoff/` (also `make handoff-1.1`): the partition's views as in release 1.0 with the ECO'd top's, its sign-off report and flat IR, checked against each other, listed in `MANIFEST.csv` and held against release 1.0's digests, where only the top may differ (`make handoff-1.1-collect` on an existing build) |
| `make handoff-1.0` | Release 1.0's hand-off of both levels in `build/handoff-1.0/` |
| `make release-manifest RELEASE_BUILD=...` | The date-free digests of a build's views, GDS by its geometry, written to `RELEASE_OUT` |
| `make check-release-1.0` | The views of `build/` held against release 1.0's digests in `releases/1.0/views.csv`; `RELEASE_EXPECT_DIFFER=ckd_top` reports the top without failing on it, and `RELEASE_HANDOFF=no` leaves out the hand-off views |
| `make check-release-case` | The case on which the release check must fail |
| `make model` | The two protocol models (outside CI) |

Each of the project's own checks has a case under `tests/cases/` on which it
must fail, run by the matching `-case` target.

`build/` holds every result and is rebuilt from the committed files. Run
records are in `runs/`: `runs/runs.csv` has a row for each run, and each run
that decided something has a short record beside it. `signoff/pending` lists
the known misses of the sign-off command; it is empty.
