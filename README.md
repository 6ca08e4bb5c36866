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

The picture is the top placed on the partition's abstract (run top-place-01).
The documents are in `doc/`: the specification, the interface, the integration
notes and the design review table.

## Status

The RTL of both levels, the reference model, the testbench and the protocol
models are written, and the bench passes all ten runs. The partition `ckd_part`
is routed to GDS and its whole sign-off run gives SIGNOFF PASS (run
part-final-08). The top `ckd_top` is placed on the routed partition's views; its
clock tree, routing, GDS and sign-off are open, so the design is not signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, partition | 800 MHz at SS with scan, OCV, uncertainty | setup +190.5 ps, hold +7.4 ps (sign-off) | part-final-08, 47189e4 |
| Clock, top | 800 MHz at SS | placed, ideal clocks: worst setup +49.9 ps | top-place-02, 7a06ad8 |
| Sustained rate | 8,000 codewords per 1,000 cycles per channel | 8,000 (workload run) | part-final-08, 47189e4 |
| Speculative data | within 3 cycles of the last beat | 2, or 3 for B behind A (bench assertion) | bench, 8cff536 |
| Verdict, correction, retry | within 6 cycles | 5, or 6 for B behind A (bench assertion) | bench, 8cff536 |
| Partition utilization | 52% | 51.6% routed | part-final-08, 47189e4 |
| Channels between partitions | at most 10 um | 4.158 um | top-place-02, 7a06ad8 |
| Static IR, partition's share | 0.4% at peak | 0.363% (sign-off) | part-final-08, 47189e4 |
| Static IR, top's share | 2.5% at 1.25 times peak | 1.63% VDD, 1.39% VSS, grid only, estimated power | top-ir-grid-01, 5012bec |
| Static IR, flat, every placement | 3% at 1.25 times peak | not run | open |
| SLVT share | at most 28% of cells | partition 0.1% placed, top 0.6% synthesized | part-final-08, top synthesis |
| Cells | 16,000 per partition, 17,000 top logic (corrected from 23,000 and 13,000) | 15,818 and 16,986 | synthesis, 95836c3 |

Run records are in `runs/`: `runs/runs.csv` has a row for each run, and each
run that decided something has a short record beside it.

## Open

- `ckd_top`: clock tree, routing, GDS and the whole sign-off run.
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
| `make gds-part` | The partition from synthesis to GDS |
| `make place-top` | The top placed on the partition's views |
| `make model` | The two protocol models (outside CI) |

`build/` holds every result and is rebuilt from the committed files.
