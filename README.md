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

Both levels are signed off. `make signoff` from a clean checkout at commit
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

Release 1.0 is the commit tagged `v1.0`. The RTL has not changed since its
freeze at 95836c3. The layouts and figures are those of the closing run at
82462bd; the commits after it change the bench (a new section of the marks
run, which kills a surviving control mutant), the manifest's wording, the
documents and the run records, and CI passes at the tag (bench, coverage and
mutants at both levels among its steps).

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

## Open

- The surviving control mutants are argued, not killed: top 91 and 106 and
  partition 104 are equivalent changes, partition 94 only reorders retry
  requests between subchannels, which the interface leaves free, and partition
  105 needs a count that the tables cannot reach (run record mutants-03). Top
  mutant 99 is killed by the marks run.
- The core reset's bypass gate keeps a consensus arc from the raw reset to the
  core registers; the crossing check verifies the reset crossing into the
  synchronizer and takes that arc on its reason, which the equivalence check
  backs (run record top-final-13).
- The top's own clock tree spreads its registers (71 ps of skew at the tree
  stage); the flow holds the core scan outputs 120 ps tighter than sign-off to
  cover it (run record closing-14).
- The scan_en write block of the SRAMs is not observable at the ports, and no
  ATPG or capture-mode run was made.
- The SRAMs have no layout and only a typical timing view in the kit, so their
  DRC and LVS are at their LEF pins and paths through them are estimates.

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
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks below (`SIGNOFF_FLAGS=--record` records the figures) |
| `make flat-timing`, `make port-clocks`, `make level-figures`, `make flat-ir` | Flat timing across both levels, port-register clocks, SLVT share, utilization and channels, and the flat static drop |
| `make scan-part`, `make scan-top`, `make fourstate-netlist-part`, `make fourstate-netlist-top` | Scan chains of the final netlists held against the chain plan drawn from the synthesized netlists, their shift simulation, and four-state runs of the final netlists |
| `make handoff` | The hand-off views of both levels in `build/handoff/`, checked against each other and listed in `MANIFEST.csv` (`make handoff-collect` on an existing build) |
| `make handoff-1.1` | Release 1.1's hand-off in `build/handoff-1.1/`: the partition's views as in release 1.0 with the ECO'd top's, its sign-off report and flat IR, checked as `make handoff` does and held against release 1.0's digests, where only the top may differ (`make handoff-1.1-collect` on an existing build) |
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
