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
top-final-12, placement stage).
The documents are in `doc/`: the specification, the interface, the integration
notes and the design review table. The flat static drop report, a hand-off
deliverable, is `doc/reports/flat_ir.rpt` with its map in
`doc/images/flat_ir.png`.

## Status

The RTL is frozen at commit 95836c3. From there on, an RTL change needs its
reason from a report, a review or a failing test, and CI runs coverage at both
levels.

The partition `ckd_part` is routed to GDS and its whole sign-off run gives
SIGNOFF PASS (run part-final-09). The top `ckd_top` is routed to GDS with no
router marker on the partition's views (run top-final-12). Its whole sign-off
run gives SIGNOFF FAIL: 24 checks pass, among them slack, electrical, drop,
equivalence, crossings, gate-level simulation, coverage, mutants, DRC, LVS and
the levels check against the partition's pass; routing fails on 3,734
end-of-line keepout markers at the partitions' north pins (listed in
`signoff/pending`); the clocks, sdc, constrained and exceptions checks did not
finish within their time-out; and the record check wants a recorded run. The
design is therefore not signed off. The project's own checks on the final
layouts pass, except the port-register skew of the whole die.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, partition | 800 MHz at SS with scan, OCV, uncertainty | setup +150.3 ps, hold +6.5 ps (sign-off, whole run) | part-final-09, ba13208 |
| Clock, top | 800 MHz at SS with OCV, uncertainty | setup +102.4 ps, hold +8.9 ps (sign-off slack, whole run; clocks check unfinished) | top-final-12, ee45644 |
| Clock, flat across both levels | 800 MHz at SS, both modes | setup +32.9 ps func, +944.0 ps shift; hold +7.5 ps | top-final-12, ee45644 |
| Sustained rate | 8,000 codewords per 1,000 cycles per channel | 8,000 (workload run) | part-final-09, ba13208 |
| Speculative data | within 3 cycles of the last beat | 2, or 3 for B behind A (bench assertion) | bench, 8cff536 |
| Verdict, correction, retry | within 6 cycles | 5, or 6 for B behind A (bench assertion) | bench, 8cff536 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 99.6% | part-final-09, bench runs at c5bd661 |
| Partition utilization | 52% | 51.65% routed | part-final-09, ba13208 |
| Channels between partitions | at most 10 um | 4.320 um, all seven | top-final-12, ee45644 |
| Static IR, partition's share | 0.4% at peak | 0.363% (sign-off) | part-final-09, ba13208 |
| Static IR, top's share | 2.0% at peak | 1.062% (sign-off) | top-final-12, ee45644 |
| Static IR, flat, every placement | 3% per rail at 1.25 times peak | worst 1.221% VDD (u_part3), 1.232% VSS (u_part5) | top-final-12, ee45644 |
| Slew at the top's ports | Liberty's limit, 0.32 ns at SS | electrical passes (sign-off) | top-final-12, ee45644 |
| SLVT share | at most 28% of cells | partition 0.11%, top 2.10%, die 0.45% | top-final-12, ee45644 |
| Port-register skew | 5% of the period or 30 ps at each level | partition within 15.5 ps of its mean; flat, the die's port registers up to 43.7 ps from theirs | top-final-12, ee45644 |
| Scan | 16 chains a partition, 17 at the top | every register on a chain (6,314 and 54,486), every chain shifts in the netlist simulation | top-final-12, ee45644 |
| Cells | 16,000 per partition, 17,000 top logic (corrected from 23,000 and 13,000) | 15,818 and 16,978 (sign-off), 143,384 at both levels | part-final-09, top-final-12 |

Run records are in `runs/`: `runs/runs.csv` has a row for each run, and each
run that decided something has a short record beside it. `signoff/pending`
lists the known misses of the sign-off command.

## Open

- `ckd_top` routing: 3,734 LEF58 end-of-line keepout markers on M5 where the
  top's wires end on the partitions' north pins, against the partition's own
  wires under and beside each pin in its abstract. The router reported none and
  the GDS deck passes.
- `ckd_top` clocks, sdc, constrained and exceptions are not judged: the timing
  audit of the top ran past its 60 minute time-out in the whole run, and past
  45 minutes in a run of these four checks alone with twice the patience, which
  had not ended. They stand in `signoff/pending`. The top has no recorded run
  in `runs/signoff.csv` yet.
- The top's mutants 91, 99 and 106 survive (retry read-back, mark arbiter
  queue, capture's syndrome valid) and need better tests.
- The port registers of the whole die lie up to 43.7 ps from their mean at the
  fast corner and 39.5 ps at the slow one, against 30 ps. The top's own port
  registers arrive up to 56 ps after the partitions', because the top's tree
  spreads about 100 ps. Each level alone is within its limit, and neither
  level's own sign-off sees this.
- The partition's mutants 94, 104 and 105 survive: a legal reordering of retry
  requests between subchannels, an equivalent change, and a counter bit that
  cannot be reached. The bench cannot see them at the ports.
- The core reset's crossing is taken on its reason, since synthesis merged the
  test-mode bypass mux into the reset logic; keeping the synchronizer whole in
  synthesis would let the check follow it.
- The SRAMs have no layout and only a typical timing view in the kit, so their
  DRC and LVS are at their LEF pins and paths through them are estimates.
- The scan shift simulation takes its expected chain lengths from the netlist
  itself, so a wrong but consistent stitch would pass it.

## Build and test

The tools are in `tools/` (versions and which tool runs each step are in
`tools/README.rst`). The installed command `signoff` is the project's sign-off
and is required; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test suite run by CI: lock, design, bench, coverage and mutants at both levels, the four-state run, the bench's committed RTL mutations, synthesis, placement of the partition with its floorplan check, the scan shift and four-state runs of the placed netlist, equivalence, and the early sign-off of both levels |
| `make sim` | Every bench run in the simulator |
| `make synth-part`, `make synth-top` | Synthesis of each level |
| `make gds-part`, `make gds-top` | Each level from synthesis to GDS |
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks below |
| `make flat-timing`, `make port-clocks`, `make level-figures`, `make flat-ir` | Flat timing across both levels, port-register clocks, SLVT share, utilization and channels, and the flat static drop |
| `make scan-part`, `make scan-top`, `make fourstate-netlist-part`, `make fourstate-netlist-top` | Scan chains of the final netlists held against the chain plan drawn from the synthesized netlists, their shift simulation, and four-state runs of the final netlists |
| `make model` | The two protocol models (outside CI) |
| `make handoff` | The hand-off views of both levels in `build/handoff/`, checked against each other and listed in `MANIFEST.csv` (`make handoff-collect` on an existing build) |

Each of the project's own checks has a case under `tests/cases/` on which it
must fail, run by the matching `-case` target.

`build/` holds every result and is rebuilt from the committed files.
