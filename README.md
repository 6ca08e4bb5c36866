# Ochre-CKD

Ochre-CKD is the chipkill read-correct-and-retry path of an eight-channel DDR5
controller, in ASAP7 at 800 MHz. Each channel's partition `ckd_part` captures
DFI read data, returns every 64-byte line to the fabric at once, decodes its
eight RS(10,8) codewords over GF(2^8), and follows the line with a verdict and,
where one x4 device has failed, that device's corrected bytes. An uncorrectable
line is read again with the device marked in the erasure map erased, and a
second failure returns poison. The top `ckd_top` holds the eight partitions,
the APB4 register file with its clock crossing, the per-rank error counters
that mark failing devices, and the error report.

![ckd_top placed: eight partitions with their SRAMs, the south DFI buffer band and the north band](doc/images/ckd_top_place.png)

The picture is the top placed on the routed partition's abstract (run
top-final-07, placement stage).
The documents are in `doc/`: the specification, the interface, the integration
notes and the design review table.

## Status

The RTL of both levels, the reference model, the testbench and the protocol
models are written, and the bench passes all ten runs with mutants at both
levels. The partition `ckd_part` is routed to GDS and its whole sign-off run
gives SIGNOFF PASS (run part-final-08). The top `ckd_top` is routed to GDS on
the partition's views (run top-final-07); sign-off's slack and clock checks pass
there, its electrical check fails on four outputs of each partition, and its
whole sign-off run has not been made. The design is therefore not signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, partition | 800 MHz at SS with scan, OCV, uncertainty | setup +190.5 ps, hold +7.4 ps (sign-off, whole run) | part-final-08, 47189e4 |
| Clock, top | 800 MHz at SS with OCV, uncertainty | setup +71.7 ps, hold +11.4 ps (sign-off slack and clocks only) | top-final-07, a62d83f |
| Sustained rate | 8,000 codewords per 1,000 cycles per channel | 8,000 (workload run) | part-final-08, 47189e4 |
| Speculative data | within 3 cycles of the last beat | 2, or 3 for B behind A (bench assertion) | bench, 8cff536 |
| Verdict, correction, retry | within 6 cycles | 5, or 6 for B behind A (bench assertion) | bench, 8cff536 |
| Partition utilization | 52% | 51.6% routed | part-final-08, 47189e4 |
| Channels between partitions | at most 10 um | 4.320 um | top-final-07, a62d83f |
| Static IR, partition's share | 0.4% at peak | 0.363% (sign-off) | part-final-08, 47189e4 |
| Static IR, top's share | 2.5% at 1.25 times peak | 1.81% VDD, 1.62% VSS, grid only, estimated power | top-ir-grid-02, 356c72a |
| Static IR, flat, every placement | 3% at 1.25 times peak | not run | open |
| Slew at the top's ports | Liberty's limit, 0.32 ns at SS | 0.384 ns on 64 pins | top-final-07, open |
| SLVT share | at most 28% of cells | partition 0.1%, top 0.5% (placed) | part-final-08, top-final-07 |
| Cells | 16,000 per partition, 17,000 top logic (corrected from 23,000 and 13,000) | 15,818 and 16,986 | synthesis, 95836c3 |

Run records are in `runs/`: `runs/runs.csv` has a row for each run, and each
run that decided something has a short record beside it. `signoff/pending`
lists the known misses.

## Open

- `ckd_top`: the slew miss on `ret_data` bits 175, 460, 462 and 498 of each
  partition, which needs a buffer at those partition pins; the top's scan
  chains (the top's own registers are not yet swapped and stitched); the whole
  sign-off run.
- The flat timing and flat IR scripts across the hierarchy, the scan shift
  simulation of the final netlists, and the SLVT and port-skew scripts on the
  final netlists are not written yet.
- RTL freeze is not declared. Coverage passes at the partition's level
  (part-final-08) and is not yet in CI.
- The SRAMs have no layout and only a typical timing view in the kit, so their
  DRC and LVS are at their LEF pins and paths through them are estimates.

## Build and test

The tools are in `tools/` (versions and which tool runs each step are in
`tools/README.rst`). The installed command `signoff` is the project's sign-off
and is required; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test suite run by CI: lock, design, bench and mutants at both levels, the four-state run, synthesis, placement of the partition with its floorplan check and equivalence, and the early sign-off of both levels |
| `make sim` | Every bench run in the simulator |
| `make synth-part`, `make synth-top` | Synthesis of each level |
| `make gds-part`, `make gds-top` | Each level from synthesis to GDS |
| `make signoff` | Both levels to GDS, then the sign-off command on each |
| `make model` | The two protocol models (outside CI) |

`build/` holds every result and is rebuilt from the committed files.
