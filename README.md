# Ochre-CKD

Ochre-CKD is the chipkill read-correct-and-retry path of an eight-channel DDR5
controller, in ASAP7. Release 2.1, the current one, runs `clk_core` at
900 MHz (the DDR5-7200 speed grade), as release 2.0 did; releases 1.0 and 1.1
ran it at 800 MHz. Each channel's partition `ckd_part` captures DFI read data,
returns every 64-byte line to the fabric at once, decodes its eight RS(10,8)
codewords over GF(2^8), and follows the line with a verdict and, where one x4
device has failed, that device's corrected bytes. An uncorrectable line is
read again with the device marked in the erasure map erased, and a second
failure returns poison. The top `ckd_top` holds the eight partitions, the APB4
register file with its clock crossing, the per-rank error counters that mark
failing devices with their lost-mark counts, and the error report. It is fed by
bumps over its whole area.

![ckd_top routed at 900 MHz: eight partitions, the south DFI band and the north band](doc/images/ckd_top_routed.png)

The routed top of release 2.1 (top-final-28), drawn at 0.5 um a pixel without
its supply straps; `doc/images/ckd_part_routed.png` shows the routed partition
(part-final-28). The documents are in `doc/`: the specification, the
interface, the integration notes and the design review table.

## Targets and results

Release 2.1 is signed off at 900 MHz. Its layouts and runs come from commit
51aaa43: run closing-28, on a fresh clone of that commit with `build/` a link
to an empty folder, 8 threads, built both levels from the RTL to GDS and gave
**SIGNOFF PASS** at `ckd_part` (28 checks) and at `ckd_top` (29 checks),
and every project check passed: flat timing in both modes at both corners,
port clocks, flat IR at all eight placements, scan shift, four-state netlist
runs, level figures, path classes, the top's equivalence and both reset bypass
proofs. The release runs `signoff run --release`, each with its own output
folder, give SIGNOFF PASS with nothing open and every figure within the
record: the partition with 29 checks (part-release-28) and the top with
30 (top-release-28). The recorded figures are in `runs/signoff.csv`, the
sign-off output is excerpted in `doc/reports/signoff_ckd_part.txt` and
`doc/reports/signoff_ckd_top.txt`, and the run record is
`runs/closing-28.rst`. The commits after 51aaa43 add run records, pictures,
documents, the view digests `releases/2.1/views.csv`, `make release-2.0`,
the partition hold check and the crossing reset run, and change no RTL,
constraint or flow script. CI
(`.ci/run`, which calls `make ci`) passed on a clean clone with an empty HOME:
21 steps passed and none failed, in 20 minutes at 4 threads (commit bf882c7,
whose successors change only this README and the run record cdc-reset-01).

| Target | Specification | Release 2.1, 900 MHz | Run | Release 2.0, 900 MHz |
|---|---|---|---|---|
| Clock, partition | 900 MHz at SS with scan, 5% OCV, uncertainty | setup +65.2 ps, hold +9.5 ps FF, +22.0 TT, +33.1 SS (sign-off) | part-signoff-28 | +55.2 ps, +8.0 ps FF |
| Clock, top | 900 MHz at SS with 5% OCV, uncertainty | setup +44.3 ps, hold +10.0 ps FF, +19.4 TT, +27.0 SS (sign-off) | top-signoff-28 | +60.8 ps, +8.4 ps FF |
| Clock, flat across both levels | 900 MHz at SS, both modes | setup +21.3 ps func, +864.2 ps shift; hold +10.1 ps (flat) | top-final-28 | +36.8 / +863.0 ps; +10.1 ps |
| Sustained rate | 8,000 codewords per 1,000 cycles per channel | 8,000 (sign-off goal, workload run) | top-signoff-28 | 8,000 |
| Speculative data | within 3 cycles (3.33 ns) of the last beat | 2, or 3 for B behind A (bench assertion, in every bench run) | top-signoff-28 | the same |
| Verdict, correction, retry | within 6 cycles (6.67 ns) | 5, or 6 for B behind A (bench assertion) | top-signoff-28 | the same |
| Payloads held while their valids are low | interface, section Conventions | in every cycle, through core resets, at the die's ports (bench check, in every bench run) and at each partition's ports (partition hold check) | bench-2.1-01, top-signoff-28 | broken for two cycles at each core reset that meets traffic |
| Coverage, lines / branches | 90% | partition 100% / 100%, top 99.73% / 99.65% (sign-off) | part-signoff-28, top-signoff-28 | 100% / 100%, 99.73% / 99.65% |
| Mutants, all / control | 85% / 70% | partition 100% / 85%, top 100% / 85% (sign-off) | part-signoff-28, top-signoff-28 | 100% / 85%, 100% / 90% |
| Partition utilization | 52% | 52.91% routed | part-signoff-28 | 52.91% |
| Die area (outline frozen) | at most 8,420 um2 and 87,000 um2 | 8,419.8 um2 and 86,866.9 um2 (sign-off goals) | part-signoff-28, top-signoff-28 | 8,419.8 and 86,866.9 um2 |
| Channels between partitions | at most 10 um | 4.320 um, all seven (flat) | top-final-28 | the same |
| Static IR, partition's share | 0.5% at peak | 0.405%, 2.84 mV (sign-off) | part-signoff-28 | 0.454% |
| Static IR, top's share | 1.9% at peak | 1.244%, 8.71 mV (sign-off) | top-signoff-28 | 1.230% |
| Static IR, flat, every placement | 3% per rail at 1.25 times peak | worst 1.346% VDD (u_part3), 1.369% VSS (u_part5), top 0.927% / 0.926% (flat, `doc/reports/flat_ir.rpt`) | top-final-28 | 1.355% VDD, 1.368% VSS |
| Power on the peak workload | (SRAMs 1.125 and 2.25 mW at 900 MHz) | partition 12.66 mW, top 107.09 mW (sign-off) | part-signoff-28, top-signoff-28 | 12.66 mW, 107.26 mW |
| SLVT share | at most 28% of cells | partition 0.06%, top 0.29%, die 0.09% (flat) | top-final-28 | 0.09%, 0.45%, 0.15% |
| Port-register skew | 5% of the period or 30 ps, the larger (55.6 ps at 900 MHz) | sign-off port skew 15.3 ps and 18.4 ps; flat, the die's port registers within 29.9 ps (SS) and 24.9 ps (FF) of their mean, under the tree's aim of 40 ps | closing-28 | 13.8 / 19.3 ps; 19.0 / 32.8 ps |
| Clock at the top's registers (sign-off) | slew at most 60 ps | slew 44.5 ps at TT, skew 40.8 ps at SS | top-signoff-28 | 44.2 ps, 40.7 ps |
| Scan | 16 chains a partition, 17 at the top | every synthesized register on its planned chain, every chain shifts | top-final-28 | the same |
| Routing, DRC, LVS | no marker | 0 router and deck markers, LVS passes, at both levels (sign-off) | closing-28 | the same |
| Cells | 16,000 per partition, 18,000 top logic; the top at most 36,000 | 15,858 and 18,581; 145,307 at both levels (sign-off) | part-signoff-28, top-signoff-28 | 15,858 and 18,581; 145,307 |
| Excepted endpoints of the top (sign-off) | | 5,646 of 38,652 | top-signoff-28 | 5,646 of 38,652 |

Figures marked "sign-off" are the sign-off command's; "flat" figures are the
project's own scripts on both levels' final netlists and parasitics. The run
names are those of `runs/runs.csv`. Release 2.0's column is closing-23's
(section Release 2.0).

## Release 2.1

Release 2.1 is release 2.0 with one rule of the interface mended, and both
levels laid out again and signed off. Interface, section Conventions: every
payload output keeps its last value while its valid is low. In release 2.0 the
partition forced `ret_valid`, `ret_cor_valid`, `err_valid` and `rty_valid` low
from its `rst_core_n` pin, one cycle before the registered reset reached the
output stage, while the payload registers behind them still loaded on the next
item. At a core reset that met traffic, the payloads of `ret`, `ret_cor` and
`rty` changed in the two cycles after the pin fell, with their valids low. No
transfer was lost, but every consumer that relies on the rule saw it broken.

- **The test.** The bench's payload check now runs in every cycle once a
  channel has run, through a core reset as well (commit 2d53ba8). On release
  2.0's RTL `+test=core_reset` and `+test=random +seed=2` end in BENCH FAIL,
  and the other ten runs pass (run record bench-2.1-01).
- **The mend.** The clock-gate enables of the `ret`, `ret_cor`, `err` and
  `mrk_rdata` payload registers and the load of the `rty` request register are
  gated by the `rst_core_n` pin, as their valids are (commit 48ece9a, five
  gates of RTL). All twelve bench runs then pass in the simulator and in
  Verilator, at 8,000 codewords per 1,000 cycles (bench-2.1-01).
- **The partitions' own ports.** The `err` report and `mrk_rdata` go from
  each partition to the top's own logic, not to a die port, so the bench
  cannot see them. A checker bound to each partition (`make part-hold`, in
  CI) applies the rule to all five payload groups at the partition's ports in
  every bench run. On release 2.0's RTL it fails three runs, with the `err`
  report among the payloads that change; on the mend all twelve pass
  (bench-2.1-01).
- **A new layout, not an ECO.** The mend changes the partition's netlist, so
  each of the eight placements, the partition's timing views and the top's
  balance to them change with it; an ECO would have to harden the partition
  again and re-time the top in any case. The flow lays out both levels from
  the RTL in minutes and repeats a layout exactly at a fixed thread count, so
  release 2.1 is a new layout run of both levels at the same outline, pitch,
  pin map, bump map and grid.
- **The top's flow follows the new partition.** The partition's clock came out
  slower (the middle of its insertion delay 280.1 ps at SS and 165.2 ps at FF,
  against 252.3 and 152.3 ps), and with release 2.0's flow the return outputs
  missed setup by 9.6 ps flat behind hold buffers that the route stage had
  added before the second trim (trial top-final-27a). Three changes of the
  top's flow closed it (run record top-final-27): the repair on extracted
  wires runs after the second trim (commit d2777f8); the top's own tree is
  built from a root buffer at the clock port, with the partitions' clock pins
  off the clock while it is built, and a chain of 12 LVT delay buffers ahead
  of that root holds the top's registers level with the partitions (commit
  c4154d8); and the scan outputs' flow margin takes the measured offset of
  +6.4 ps, 26.4 ps in all (commit f9a75ae).

Against release 2.0, the partition gains 10.0 ps of setup and 1.5 ps of hold
at FF in its sign-off. The top loses 16.5 ps of setup in its own sign-off and
15.5 ps in flat timing, where the worst path now runs from a rank counter
register to `scan_out[0]`. The die's port registers lie 29.9 ps (SS) and 24.9
ps (FF) from their mean, against 19.0 and 32.8 ps. Power and cell counts stay
within 1% of release 2.0's. The partition's own drop falls from 0.454% to
0.405% and the top's rises from 1.230% to 1.244%. The SLVT share of the die
falls from 0.15% to 0.09%, because the top's tree now takes 91 SLVT buffers
where it took 145.

No ECO script or metal patch is retired by release 2.1: the flow's stages are
all in use, release 1.1's ECO stays at commit 4976b3e (`make release-1.1`),
and release 2.0 is rebuilt from its own commit 382085a by `make release-2.0`,
outside the checkout and outside CI, which gave 14 views equal to
`releases/2.0/views.csv` and none different (release-2.0-rebuild-28).

`make handoff` on closing-28's build wrote release 2.1's hand-off into
`build/handoff/`, every view check passed at both levels, and its views'
digests are in `releases/2.1/views.csv` (`make check-release RELEASE=2.1`).

Runs that decided something, failed ones included, have records in `runs/`:
bench-2.1-01 (the bench and the partition hold check on release 2.0's RTL and
on the mend), top-final-27 (trials a to f of the top's flow) and closing-28
(the release run). `runs/runs.csv` also has closing-27, the first closing run,
whose partition sign-off passed (part-signoff-27) and whose top sign-off was
cut off when the machine was shut down, and whose build was lost with it.

What was not run, as for the earlier releases: a capture-mode timing or ATPG
run, signal integrity or noise, dynamic drop and electromigration, and checks
inside the SRAMs.

## Release 2.0

Release 2.0 is a full re-implementation of both levels at 900 MHz, with
release 1.1's function (lost-mark counts and the one-cell reset bypasses)
folded into the sources. Its layouts and runs come from commit 58a28a5
(closing-23); the commits after it, up to 382085a, hold records, pictures,
documents and the view digests `releases/2.0/views.csv`. `make signoff
SIGNOFF_FLAGS=--record` on a fresh clone of 58a28a5 (closing-23, 1 h 32 min
on 8 threads and 7 sign-off jobs) gave SIGNOFF PASS at `ckd_part` (28 checks)
and `ckd_top` (29 checks), and every project check passed; closing-24
repeated every figure at 3ddc2cb. The release runs gave SIGNOFF PASS with
nothing open: the top with 30 checks (top-release-25) and the partition with
29 (part-release-24 and part-release-25). Its sign-off output is excerpted in
`doc/reports/signoff_ckd_part_2.0.txt` and
`doc/reports/signoff_ckd_top_2.0.txt`, its flat drop is in
`doc/reports/flat_ir_2.0.rpt` with the map `doc/images/flat_ir_2.0.png`, and
its routed levels are `doc/images/ckd_top_routed_2.0.png` and
`doc/images/ckd_part_routed_2.0.png`. Its figures are the Release 2.0 column
of the table in section Targets and results. `make release-2.0` lays it out
again from commit 382085a outside the checkout and holds its layouts to
`releases/2.0/views.csv` (release-2.0-rebuild-28: 14 same, 0 differ).

Release 2.0 needed no RTL change: the ports and APB registers keep every cycle
of release 1.1, and release 1.1's bench's twelve runs pass at 1.111 ns as they
did at 1.25 ns (run record bench-2.0-01). Release 2.1's bench adds the payload
check through core resets, which release 2.0's RTL fails (bench-2.1-01).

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
sign-off was stopped by a kill of its process, not by a fault),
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
| Static IR, flat, every placement | 3% per rail at 1.25 times peak | worst 1.214% VDD (u_part3), 1.234% VSS (u_part5) (flat, `doc/reports/flat_ir_1.0.rpt`) | top-final-14 |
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

- Flat setup in the mode `func` is +21.3 ps at SS, against +36.8 ps in
  release 2.0. The worst path runs from a rank counter register of the top to
  `scan_out[0]`; as path classes, setup at SS is +21.3 ps into and out of the
  rank counters, +31.5 ps for the register file, +57.3 ps for the mark
  arbiters and +83.4 ps for the report unit, and hold at FF +10.1 to +12.2 ps
  (make path-classes on closing-28's build, top-classes-28).
- `u_part0`'s port registers arrive 17.5 ps (SS) and 8.4 ps (FF) before the
  die's mean, within the 25 ps that each partition budget gives up for its
  placement's offset but with 7.5 ps left; it has three trim buffers where the
  other placements have four (top-final-27, closing-28).
- Hold is +9.5 ps at the partition and +10.0 ps at the top at FF in
  sign-off, above the +5 ps aim but with little room; flat hold is +10.1 ps.
- No run shows `mrk_rdata` change at a core reset on release 2.0's RTL, so
  its gate in the mend rests on the cause that it shares with the other
  payloads, not on a failing run; the `err` report's gate is backed by the
  partition hold check, which fails on release 2.0's RTL (bench-2.1-01).
- The sign-off mutant run leaves three control mutants of each level alive
  (17 of 20 caught, top-signoff-28 and part-signoff-28). Top 91 (retry
  read-back) and 108 (capture's syndrome valid, 106 in release 2.0's draw)
  and partition 104 (lane 1's location load) are argued equivalent, and
  partition 94 (table B's head bypass) and 105 (bit 7 of the retry count)
  unobservable at the ports (run record mutants-03). Top 105 holds the
  erasure map's read-data gate open, so `mrk_rdata` loads in every cycle; the
  top samples it only with `mrk_rvalid`, so the bench cannot see it, and the
  partition hold check (`make part-hold`, in CI) kills it in five of the
  twelve runs (case `part_hold_rdata_gate`). The sign-off figure stays 85%,
  because the sign-off command draws and judges mutants with the bench alone.
  Top mutant 99 is killed by the marks run.
- The bench's core reset run judges only the APB accesses that begin more
  than 40 cycles after `rst_core_n` falls, and those after the clear, so a
  fault of the crossing that resets its acknowledge to 1 passes every bench
  run: the access still crossing when `STATUS` falls then ends without
  `apb_pslverr`. The crossing reset run (`make cdc-reset`, in CI) sweeps the
  reset across an access in 109 trials and fails that fault in all 66
  crossing trials (case `cdc_reset_acknowledge`; run record cdc-reset-01, at
  commit 4aa80fc, whose RTL is release 2.1's). No trial ended three `pclk`
  cycles after `STATUS` fell, which the interface allows, and an access that
  follows a crossed one with no idle cycle, or a `presetn` with the core
  reset, is not in the sweep. The sign-off mutant figures are unchanged,
  since the sign-off command judges mutants with the bench alone.
- The scan_en write block of the SRAMs is not observable at the ports, and no
  ATPG or capture-mode run was made.
- The SRAMs have no layout and only a typical timing view in the kit, so their
  DRC and LVS are at their LEF pins and paths through them are estimates.
- The sign-off command's DRC deck runs on a sample of windows, as the command
  draws them: 176 of the top's 880 windows and 36 of the partition's 95 in
  closing-28. The 149,437 and 16,047 markers in 14 and 10 rules that the kit's
  stock blocks also break are not judged. Its routing check and its
  comparison of GDS and database read the whole die.
- Release 2.0 only: its flow's scan output margin of 20 ps missed the rule by
  1 ps (offset +1.0 ps in closing-23); a layout with 21 ps met it but lost
  30 ps of flat setup and was not taken (top-scanout-26). Release 2.1's
  margin of 26.4 ps holds its offset of +5.4 ps.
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

## Build and test

The tools are in `tools/` (versions and which tool runs each step are in
`tools/README.rst`). The installed command `signoff` is the project's sign-off
and is required; only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test suite run by CI: lock, design, bench, coverage and mutants at both levels, the four-state run, the bench's committed RTL mutations, the partition hold check and its cases, the crossing reset run and its case, synthesis, placement of the partition with its floorplan check, the scan and four-state runs of the placed netlist and their cases, equivalence, the partition's views and the abstract's case, and the early sign-off of both levels |
| `make sim` | Every bench run in the simulator |
| `make part-hold`, `make part-hold-case` | Every bench run with a checker bound to each partition that fails a run when a payload of `ret`, `ret_cor`, `rty`, `err` or `mrk_rdata` changes while its valid is low, and its two cases (the read-data gate and the error report's gate held open), which must fail it |
| `make cdc-reset`, `make cdc-reset-case` | A directed run of the top that drops `rst_core_n` at 109 offsets across an APB access to a core register and holds each access to the interface's rules at the die's ports (refused at once, ended with `apb_pslverr` two or three `pclk` cycles after `STATUS` falls, or finished without error with the right data), and its case (the crossing's acknowledge reset to 1), which must fail it |
| `make synth-part`, `make synth-top` | Synthesis of each level |
| `make gds-part`, `make gds-top` | Each level from synthesis to GDS |
| `make signoff` | Both levels to GDS, the sign-off command on `ckd_part` and `ckd_top`, then the project's own checks below on the final layouts and netlists (`SIGNOFF_FLAGS=--record` records the figures) |
| `make flat-timing`, `make port-clocks`, `make path-classes`, `make level-figures`, `make flat-ir` | Flat timing across both levels, port-register clocks (with the tree's aim of 40 ps and the offset of the top's mean from the die's), the worst setup and hold paths into and out of each of the top's own units (mark arbiters, rank counters, report unit, register file), SLVT share, utilization and channels, and the flat static drop |
| `make scan-part`, `make scan-top`, `make fourstate-netlist-part`, `make fourstate-netlist-top` | Scan chains of the final netlists held against the chain plan drawn from the synthesized netlists, their shift simulation, and four-state runs of the final netlists |
| `make equivalence-top`, `make bypass-proof` | The top's final netlist proved equal to the RTL, and each kept reset synchronizer proved equal to its RTL with `test_mode` free (`make bypass-proof-case` must fail); both run in `make signoff` |
| `make handoff` | The current release's hand-off of both levels in `build/handoff/`: GDS, netlist, LEF abstract, Liberty and SPEF at three corners and the SDC of both modes, with the flat IR report and map, checked against each other and listed in `MANIFEST.csv` (`make handoff-collect` on an existing build) |
| `make release-manifest RELEASE_BUILD=...` | The date-free digests of a build's views, GDS by its geometry, written to `RELEASE_OUT` |
| `make check-release RELEASE=N` | The views of a build (`RELEASE_BUILD`, by default `build/`) held against release N's digests in `releases/N/views.csv` (N is 1.0, 1.1, 2.0 or 2.1; `make signoff handoff` builds release 2.1's); `RELEASE_EXPECT_DIFFER=LEVEL` reports a level without failing on it, and `RELEASE_HANDOFF=no` leaves out the hand-off views |
| `make release-2.0` | Release 2.0 laid out again from commit 382085a outside the checkout (`RELEASE_20_DIR`, by default `/var/tmp/ochre-ckd-release-2.0`) and its layouts held against `releases/2.0/views.csv`, with no sign-off |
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
