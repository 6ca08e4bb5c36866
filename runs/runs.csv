run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,note
part-route-01,2026-12-20,f61db97-dirty,ckd_part,route,76.3,0,3.1,0,2,3838,56,stopped at fill: two router markers outside the die at corner pins and no filler for LVT rows; slack on global routes before repair
part-final-02,2026-12-20,f61db97-dirty,ckd_part,final,123.9,0,11.5,0,0,3892,57,first GDS; signoff slack and clocks pass (SS setup +123 ps; FF hold +11.7 ps; port skew 15.7 ps); electrical fails port_buffers on 16 ports
part-final-03,2026-12-20,f61db97-dirty,ckd_part,final,159.4,0,13.0,0,0,3897,57,765 port buffers; whole signoff run fails structure rtl and equiv (port nets renamed) and ir (0.61% VDD at 0.4%)
part-final-04,2026-12-20,f61db97-dirty,ckd_part,final,163.0,0,8.4,0,0,3753,55,port nets keep their names; hold margin 15 to 10 ps and chains ordered by clock leaf: hold buffers at the tree 3115 to 1457
part-final-05,2026-12-20,f61db97-dirty,ckd_part,final,156.5,0,5.5,0,0,3801,56,M5 straps every 5.4 um: logic drop 0.16%; with the specification's memory power added to Liberty's the tables drop 0.85%; routing took 4.5 ps of hold
part-final-06,2026-12-20,f61db97-dirty,ckd_part,final,151.5,0,10.0,0,0,3767,55,hold repaired on extracted wires; memory stripes every 1.35 um; whole signoff passes all but record (SS setup +151.5 ps; FF hold +10.0 ps; drop 0.362%; 11.83 mW); figures are sign-off's
part-final-07,2026-12-20,f61db97-dirty,ckd_part,final,179.6,0,10.3,0,0,3758,52,trial of a core sized for 52% after routing (growth 1.15; 45.792 x 183.870 um die): placed at 48.1% it fails the floorplan check's 52% within 2 points; reverted to 1.06
top-place-01,2026-12-20,5012bec,ckd_top,place,-43.6,-101,51.2,,,,,views of the placed partition with ideal clocks; worst path partition to rty_chN_tag: 566 ps inside the partition's view with a 260 ps slew at its pin
top-ir-grid-01,2026-12-20,5012bec,ckd_top,grid,,,,,,,,grid-only drop at 1.25 times the estimated peak: VDD 1.629% and VSS 1.389% against the top's 2.5%; M7 0.544 um at 10.8 um; M8 1.6 um at 10 um; M9 1.6 um at 5.2 um
top-place-02,2026-12-20,7a06ad8,ckd_top,place,49.9,0,51.6,,,,,views of the routed partition with its port buffers: partition to north ports +49.9 ps; top registers +99.6 ps
part-final-08,2026-12-20,47189e4,ckd_part,final,190.5,0,7.4,0,0,3758,51.6,core sized for 52% after routing (growth 1.15; 45.792 x 183.870 um die); whole signoff PASS (SS setup +190.5 ps; FF hold +7.4 ps; drop 0.363%; 11.82 mW); figures are sign-off's
top-route-03,2026-12-20,212377d-dirty,ckd_top,route,71.4,0,-47.2,0,1014,,,stopped after detailed routing: 437 markers on the partitions' north edge against the abstract's grown obstruction; 3278 crosstalk buffers on global routes; figures on global routes after repair
top-final-04,2026-12-20,212377d-dirty,ckd_top,final,119.2,0,10.0,0,0,,,first GDS; partition abstract exact near its edge and no crosstalk repair; views of the routed partition at 44.226 x 177.660 um
top-final-05,2026-12-20,bf863d4-dirty,ckd_top,final,31.1,0,13.4,0,0,3657,85.9,signoff slack and clocks pass (SS setup +83.7 ps; FF hold +12.5 ps; port skew 3.7 ps); electrical fails on 6 ret_data pins of each partition (slew to 0.456 ns)
top-cts-06,2026-12-20,47189e4-dirty,ckd_top,cts,72.7,0,-64.3,,,,,partition outline 45.792 x 183.870 um: its registers 50 to 65 ps early at FF; 3794 hold buffers filled the rows; route stopped at 36 markers and -92.3 ps hold on global routes
top-ir-grid-02,2026-12-20,356c72a,ckd_top,grid,,,,,,,,grid-only drop on the die of the 45.792 um partition (399.168 x 210.600 um): VDD 1.808% and VSS 1.615% at 1.25 times the estimated peak against 2.5%; worst partition pin 1.638% (u_part7)
top-final-07,2026-12-20,f30d1cb-dirty,ckd_top,final,30.8,0,11.2,0,0,3673,86.0,partition clock pins trimmed by 2 or 3 buffers; signoff slack and clocks pass (SS setup +71.7 ps; FF hold +11.4 ps; port skew 3.3 ps); electrical fails on ret_data 175 460 462 498 of each partition (slew to 0.384 ns)
part-final-09,2026-12-20,7c54ee2-dirty,ckd_part,final,150.3,0,6.5,0,0,3760,51.7,outputs held to 260 ps at their pins for the top's buffers (ret_data 462 was 362 ps); whole signoff PASS (SS setup +150.3 ps; FF hold +6.5 ps; drop 0.363%; 11.90 mW; port skew 16.7 ps); figures are sign-off's
top-cts-08,2026-12-20,ba13208-dirty,ckd_top,cts,18.2,0,5.8,,,,,top chains stitched; the tree put partitions 4 to 7 up to 55 ps late at FF; 4618 hold buffers on the DFI inputs filled the south band and global routing failed
top-route-09,2026-12-20,ba13208-dirty,ckd_top,route,33.9,0,5.3,0,31,,,partition pins tapped from the tree's trunk: routed trunk 140 ps slower than estimated; 31 markers above u_part4 after repair; three reroute rounds left 45 40 and 1050
top-cts-10,2026-12-20,07aee8a-dirty,ckd_top,cts,56.2,0,10.0,,,,,partition spine and input hold at the fast corner's mean (offset 19.7 ps): tree-stage hold buffers 3648 to 594; 74-row band still failed global routing above u_part4 (144%)
top-final-11,2026-12-21,cb08a81,ckd_top,final,40.9,0,2.8,0,0,,84.0,north band 100 rows (die 399.168 x 217.620 um); 4 delay buffers at the tree's root; routed in 111 s with no marker; figures are the flow's on extracted wires
top-ir-grid-03,2026-12-21,cb08a81,ckd_top,grid,,,,,,,,grid-only drop on the taller die with 8 x 5 bumps: VDD 1.339% and VSS 1.164% at 1.25 times the estimated peak against 2.5%
top-final-12,2026-12-21,ee45644,ckd_top,final,85.6,0,9.2,0,0,,84.0,18 trim buffers at the partitions' clock pins on the extracted top (2 or 3 a partition); flat setup +32.9 ps and hold +7.5 ps; die port registers within 39.5 ps of their mean at SS (95.4 before); figures are the flow's and the flat script's
top-signoff-12,2026-12-21,ee45644,ckd_top,signoff,102.4,0,8.9,0,3734,4227,,whole signoff run: FAIL; 24 checks pass (slack; electrical; ir 1.062%; equiv; rtl; crossings; gatesim; coverage 99.7/99.6%; mutants; drc; lvs; levels); routing fails on 3734 LEF58 end-of-line keepout markers at the partitions' north M5 pins; clocks sdc constrained exceptions ran past the 60 minute time-out; no recorded row yet
part-route-10,2026-12-21,5298ad9-dirty,ckd_part,route,108.4,0,-1.4,0,42620,,,routing blockage beyond every edge pin's inner end (1432 boxes) and 0.2 um pins: the first detailed-routing round left 42620 violations with the pin bands walled off; stopped and dropped
top-final-13,2026-12-21,6a74d90,ckd_top,final,31.1,0,10.5,0,0,,84.0,partition abstract with each M5 edge pin carrying its own straight metal: router check 0 markers on all 16 partition edges (466 on u_part7's two edges with the old abstract); reset synchronizers kept whole (top 18121 cells); supply pins on M9; figures are the flow's
part-final-14,2026-12-21,82462bd,ckd_part,final,150.3,0,6.5,0,0,3760,51.65,closing run (make signoff from a clean checkout): partition laid out again from the RTL; same figures as part-final-09
part-signoff-14,2026-12-21,82462bd,ckd_part,signoff,150.3,0,6.5,0,0,3760,51.65,closing run whole sign-off with --record: SIGNOFF PASS (28 passed); drop 0.363%; 11.90 mW
part-release-14,2026-12-21,82462bd,ckd_part,signoff,150.3,0,6.5,0,0,3760,51.65,release run (--release) on part-final-14: SIGNOFF PASS (29 passed incl. record)
top-final-14,2026-12-21,82462bd,ckd_top,final,31.6,0,10.2,0,0,4130,83.7,closing run: top laid out again on the new abstract and synthesis; flow figures; flat func setup +31.6 ps hold +6.3 ps; die port registers within 50.8 ps (SS) of their mean
top-signoff-14,2026-12-21,82462bd,ckd_top,signoff,63.2,0,9.8,0,0,4130,83.7,closing run whole sign-off with --record: SIGNOFF PASS (29 passed); routing 0 markers; timing audit 98 min a mode; drop 1.101%; 101.1 mW
top-release-14,2026-12-21,82462bd,ckd_top,signoff,63.2,0,9.8,0,0,4130,83.7,release run (--release) on top-final-14: SIGNOFF PASS (30 passed incl. record against top-signoff-14)
eco-layout-10,2026-12-21,8bd3332,ckd_top_eco1,eco,12.6,0,2.3,0,0,4271.6,83.9,ECO stage on the routed 1.0 top with the new registers' names escaped; flat func setup +12.6 ps hold +2.3 ps; 6 removed 948 added (1036 in sign-off) 0 moved 0 resized; sign-off setup +41.8 ps hold +0.1 ps
part-signoff-15,2026-12-21,5332ea6,ckd_part,signoff,150.3,0,6.5,0,0,3760,51.65,closing run for release 1.1 with --record: SIGNOFF PASS (28 passed); figures and views equal to release 1.0's
part-release-15,2026-12-21,5332ea6,ckd_part,signoff,150.3,0,6.5,0,0,3760,51.65,release run (--release) on part-final-15: SIGNOFF PASS (29 passed incl. record)
top-signoff-15,2026-12-21,5332ea6,ckd_top,signoff,63.2,0,9.8,0,0,4130,83.7,release 1.0 top rebuilt from the locked sources (views equal to release 1.0's) with --record: SIGNOFF PASS (29 passed)
eco-signoff-15,2026-12-21,5332ea6,ckd_top_eco1,signoff,41.8,0,0.1,0,0,4271.6,83.9,ECO sign-off with --record: SIGNOFF FAIL on clocks only (slew 228.5 ps at TT against 60 ps on 226 pins; new registers on released leaves); 29 passed; excepted endpoints 5646 of 38652 (1.0: 10294 of 38012)
eco-layout-11,2026-12-21,f0ecf04,ckd_top_eco1,eco,9.4,0,1.4,0,0,,,ECO stage with clock-leaf twins for the new registers; checked in part only: sign-off TT timing table reads clock slew 62.3 ps at worst (2 pins over 60); flat func setup +9.4 ps hold +1.4 ps; 1058 cells added; no whole sign-off
eco-layout-12,2026-12-21,4976b3e,ckd_top_eco1,eco,16.6,0,0.8,0,0,4276.9,83.9,ECO stage of 1f25d37 in closing-16: each twin's registers split into groups within 20 um with a twin each (36 twins); flat func setup +16.6 ps hold +0.8 ps shift +852.1 ps; 6 removed 1070 added 0 moved 0 resized 5312 nets rerouted (sign-off frozen)
part-signoff-16,2026-12-21,4976b3e,ckd_part,signoff,150.3,0,6.5,0,0,3760,51.65,closing run closing-16 for release 1.1 with --record: SIGNOFF PASS (28 passed); figures and views equal to release 1.0's
part-release-16,2026-12-21,4976b3e,ckd_part,signoff,150.3,0,6.5,0,0,3760,51.65,release run (--release) on part-final-16: SIGNOFF PASS (29 passed incl. record)
top-signoff-16,2026-12-21,4976b3e,ckd_top,signoff,63.2,0,9.8,0,0,4130,83.7,release 1.0 top rebuilt from the locked sources (views equal to release 1.0's) with --record: SIGNOFF PASS (29 passed)
eco-signoff-16,2026-12-21,4976b3e,ckd_top_eco1,signoff,50.1,0,0.9,0,0,4276.9,83.9,ECO sign-off with --record: SIGNOFF PASS (30 passed); clock slew 43.6 ps at TT; excepted endpoints 5646 of 38652 (1.0: 10294 of 38012); crossings 86 with none other; 59 min
eco-release-16,2026-12-21,4976b3e,ckd_top_eco1,signoff,50.1,0,0.9,0,0,4276.9,83.9,release run (--release) on eco-layout-12 after the ECO's figures were committed (bcca3c7): SIGNOFF PASS (31 passed incl. record 16 of 16); nothing open
bench-2.0-01,2026-12-22,ae26587,both,bench,,,,,,,,locked bench at 1.111 ns on release 1.1's function: all twelve runs BENCH PASS at both levels; 8000 codewords per kcycle; lost-mark words equal the model's
part-final-17,2026-12-22,895d858,ckd_part,final,45.6,0,6.9,0,0,4401,52,first layout at 1.111 ns with the 25 ps placement allowance in each budget; worst path the correction outputs; outline grew one row and site to 45.846 x 184.140 um (8442 um2 over the 8420 um2 goal)
top-cts-17,2026-12-22,895d858,ckd_top,route,-24.4,-160,2.6,0,8,,,top's LVT tree: top registers 55 to 80 ps after the partitions at SS once level at FF; repair on extracted wires stops at -24.4 ps; 8 V6 markers on VSS from the grown partition outline; reroute stopped
part-final-18,2026-12-22,73fe5b1,ckd_part,final,42.1,0,10.3,0,0,4380,52,outline frozen at release 1.0's 45.792 x 183.870 um
top-final-18,2026-12-22,89e82df,ckd_top,final,14.7,0,10.2,0,0,71535,84,top's tree in SLVT: partitions within 7 ps of the top's mean at SS; flat func setup +32.7 hold +10.2 shift +853.7 ps; port registers 18.8 (SS) and 30.0 (FF) ps of mean; offset -9.9 ps at SS
release-1.1-rebuild,2026-12-22,13b2fe7,both,views,,,,,,,,make release-1.1: 4976b3e exported outside the checkout and built by its own targets on 8 threads with no sign-off; 28 of 28 views same as releases/1.1/views.csv (0 differ; 0 missing); 26 equal in bytes and both GDS differ only in date stamps; 5 min 20 s
top-final-19,2026-12-22,0564662,ckd_top,final,16.9,0,10.5,0,0,,84,scan outputs held 20 ps tighter in the flow; flat func setup +29.2 hold +10.3 ps; port registers 16.8 / 33.9 ps; repair put 3431 port buffers on SLVT (top 13.08% die 3.40%); partial sign-off run passed every check it reached (stopped for the next layout)
part-final-20,2026-12-22,ffb9e0c,ckd_part,final,39.2,0,10.1,0,0,,52.91,repair without SLVT: 19 SLVT cells left from synthesis (0.09%)
top-final-20,2026-12-22,ffb9e0c,ckd_top,final,22.9,0,10.2,0,0,71591,84,repair without SLVT and trims level at FF; flat func setup +36.8 hold +10.1 ps; port registers 19.0 / 32.8 ps; offset +1.0 ps at SS; SLVT top 0.45% die 0.15%
part-signoff-21,2026-12-22,ffb9e0c,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,closing-21 whole sign-off with --record: SIGNOFF PASS (28 passed); 12.66 mW; drop 0.454%
closing-21,2026-12-22,ffb9e0c,both,signoff,,,,,,,,first closing run of release 2.0; the top's configuration still held the scan ports' 0.625 ns budget of 800 MHz (the early sign-off in CI failed on it); the top's sign-off was left to run as an early look and stopped after its power check
part-signoff-22,2026-12-22,dad3d04,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,closing-22 whole sign-off with --record: SIGNOFF PASS (28 passed); figures equal to closing-21's
part-release-22,2026-12-22,dad3d04,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,release run (--release) on part-final-22 (views equal to part-final-23's by digest): SIGNOFF PASS (29 passed incl. record 15 of 15)
closing-22,2026-12-22,dad3d04,both,signoff,,,,,,,,second closing run; its top sign-off was stopped at 05:58 by a command meant for closing-21's and has no verdict; project checks all passed but the flat drop (no top power)
part-final-23,2026-12-22,58a28a5,ckd_part,final,55.2,0,8.0,0,0,3866.4,52.91,closing-23 layout (identical to part-final-20 and -22)
top-final-23,2026-12-22,58a28a5,ckd_top,final,36.8,0,10.1,0,0,4117.4,83.7,closing-23 layout; flat func setup +36.8 hold +10.1 shift +863.0 ps; port registers 19.0 / 32.8 ps of mean; offset +1.0 ps at SS; flat IR 1.355% VDD 1.368% VSS; SLVT die 0.15%
part-signoff-23,2026-12-22,58a28a5,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,closing-23 whole sign-off with --record: SIGNOFF PASS (28 passed); hold +8.0 FF +18.5 TT +30.4 SS; 12.66 mW; drop 0.454%; mutants 100/85%
top-signoff-23,2026-12-22,58a28a5,ckd_top,signoff,60.8,0,8.4,0,0,4117.4,83.7,closing-23 whole sign-off with --record: SIGNOFF PASS (29 passed); hold +8.4 FF +21.0 TT +33.3 SS; 107.3 mW; drop 1.230%; crossings 86; excepted 5646 of 38652; mutants 100/90%; 63 min
closing-23,2026-12-22,58a28a5,both,signoff,,,,,,,,make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record on a fresh clone: partition 0 layouts 0 top 0 scripts 0; 1 h 32 min
part-final-24,2026-12-22,3ddc2cb,ckd_part,final,55.2,0,8.0,0,0,3866.4,52.91,closing-24 layout (figures equal to part-final-23's)
top-final-24,2026-12-22,3ddc2cb,ckd_top,final,36.8,0,10.1,0,0,4117.4,83.7,closing-24 layout; every project check line equal to top-final-23's
part-signoff-24,2026-12-22,3ddc2cb,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,closing-24 whole sign-off with --record: SIGNOFF PASS (28 passed); recorded figures equal to closing-23's
top-signoff-24,2026-12-22,3ddc2cb,ckd_top,signoff,60.8,0,8.4,0,0,4117.4,83.7,closing-24 whole sign-off with --record: SIGNOFF PASS (29 passed); recorded figures equal to closing-23's; 2 h 11 min
part-release-24,2026-12-22,3ddc2cb,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,release run (--release) on part-final-24: SIGNOFF PASS (29 passed incl. record)
closing-24,2026-12-22,3ddc2cb,both,signoff,,,,,,,,make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record on a fresh clone: partition 0 layouts 0 top 0 scripts 0; 3 h 8 min; repeats closing-23
top-release-23,2026-12-22,58a28a5,ckd_top,signoff,,,,,,,,release run (--release) on top-final-23: no verdict; bench ir and coverage had passed when the machine was shut down at about 08:00
top-classes-25,2026-12-22,4f2336f,ckd_top,final,36.8,0,10.2,,,,,make path-classes on closing-25's build (layouts equal to release 2.0's digests): every class passes; worst setup mark arbiters 48.0 rank counters 42.8 report unit 47.9 register file 36.8 ps at SS; hold 10.2 to 12.2 ps at FF; the 900 ps case fails on all four
top-release-24,2026-12-22,3ddc2cb,ckd_top,signoff,,,,,,,,release run (--release) on top-final-24: no verdict; 14 check groups (lock to rtl) had passed when the machine was stopped at about 16:20
top-scanout-26,2026-12-22,25d08f4-dirty,ckd_top,final,6.3,0,10.1,,,,,trial: scan output margin at the measured offset (21 ps); offset -4.3 ps SS; flat func setup fell from 36.8 to 6.3 ps; not taken; no sign-off
part-signoff-25,2026-12-22,4f2336f,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,closing-25 partition sign-off with --record: SIGNOFF PASS (28 passed); runs/signoff.csv unchanged
top-release-25,2026-12-22,4f2336f,ckd_top,signoff,60.8,0,8.4,0,0,4117.4,83.7,release run (--release) on top-final-25 (equal to release 2.0's digests): SIGNOFF PASS (30 passed incl. record and levels); 63 min
part-release-25,2026-12-22,4f2336f,ckd_part,signoff,55.2,0,8.0,0,0,3866.4,52.91,release run (--release) on part-final-25: SIGNOFF PASS (29 passed incl. record)
closing-25,2026-12-22,4f2336f,both,signoff,,,,,,,,fresh clone: make signoff-part --record and signoff-layouts then both release runs; both SIGNOFF PASS; layouts equal release 2.0's digests
top-final-27a,2026-12-23,48ece9a,ckd_top,final,-14.1,-396.1,7.2,0,0,,,payload mend laid out with release 2.0's flow: return outputs behind two hold buffers from the route stage's repair; flat func setup -9.6 ps; not signed off
top-final-27b,2026-12-23,d2777f8,ckd_top,final,9.2,0,10.2,0,0,,,repair after the trims: flat func setup +12.1 hold +10.2 ps; port registers 73.3 / 92.1 ps from mean (bar 55.6); tree 351 buffers 118 ps; not signed off
top-final-27c,2026-12-23,d2777f8-dirty,ckd_top,final,1.5,0,3.8,0,0,,,partitions' pins off the tree: root BUFx4 167 um west of the port; skew 99.8 ps; port registers 42.9 ps SS; flat +5.4 / +8.5 ps; not signed off
top-final-27d,2026-12-23,d2777f8-dirty,ckd_top,final,30.3,0,10.1,0,0,,,root buffer at the port: tree 31.9 ps; flat +12.9 / +10.1 ps; port registers 25.5 / 41.8 ps (aim 40); SLVT delay chain; not signed off
top-final-27e,2026-12-23,c4154d8,ckd_top,final,25.4,0,10.3,0,0,,,LVT delay chain: port registers 27.8 / 25.6 ps; flat +3.3 ps at scan_out[1]; offset +6.4 ps against a 20 ps margin; not signed off
top-final-27,2026-12-23,f9a75ae,ckd_top,final,24.7,0,10.1,0,0,,,trial f: scan output margin 26.4 ps; flat func setup +21.3 hold +10.1 shift +864.2 ps; across partitions +37.7 / +12.8 ps; port registers 29.9 / 24.9 ps of mean; offset +5.4 ps SS; laid out twice with the same DEF; not signed off
part-signoff-27,2026-12-23,b42c26b,ckd_part,signoff,65.2,0,9.5,0,0,3865.7,52.9,closing-27 partition sign-off with --record: SIGNOFF PASS (28 passed); hold +9.5 FF +22.0 TT +33.1 SS; 12.663 mW; drop 0.405%; port skew 15.3 ps; mutants 100/85%; layout byte for byte top-final-27's partition
closing-27,2026-12-23,b42c26b,both,signoff,,,,,,,,make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record on a fresh clone: partition 0; layouts equal to top-final-27; no verdict at the top: 21 check groups had passed when the machine was shut down after 2 h 10 min of the top's sign-off; its build was lost with the machine
part-release-27,2026-12-23,b42c26b,ckd_part,signoff,,,,,,,,release run (--release) on part-final-27: no verdict; started 5 min before the machine was shut down
release-2.0-rebuild-27,2026-12-23,382085a,both,final,,,,,,,,fresh clone of release 2.0's last commit: make signoff-layouts THREADS=8 then make check-release RELEASE=2.0 RELEASE_HANDOFF=no: 14 same 0 differs; release 2.0 rebuilds from its commit
release-2.0-rebuild-28,2026-12-23,7eacfce,both,final,,,,,,,,make release-2.0 on a fresh machine (commit 382085a exported outside the checkout and laid out on 8 threads): 14 same 0 differs against releases/2.0/views.csv
bench-2.1-01,2026-12-23,48ece9a,ckd_top,sim,,,,,,,,bench with the payload check in every cycle: on 2d53ba8 (release 2.0 RTL) core_reset and random seed 2 FAIL in the simulator (40 and 11 payload changes) and the other ten pass; on the mend all twelve pass in the simulator and Verilator; 8000 codewords per kcycle
part-final-28,2026-12-23,51aaa43,ckd_part,final,54.1,0,10.2,0,0,3865.7,52.91,closing-28 layout on a fresh clone (make gds-part check-floorplan-final THREADS=8): flow and sign-off figures equal to those of the partition of top-final-27 and part-signoff-27
part-signoff-28,2026-12-23,51aaa43,ckd_part,signoff,65.2,0,9.5,0,0,3865.7,52.91,closing-28 whole sign-off with --record: SIGNOFF PASS (28 passed); hold +9.5 FF +22.0 TT +33.1 SS; 12.66 mW; drop 0.405% 2.84 mV; port skew 15.3 ps; clock slew 42.4 ps TT; mutants 100/85%; coverage 100/100%; every figure equal to part-signoff-27's
part-release-28,2026-12-23,29af8ff,ckd_part,signoff,65.2,0,9.5,0,0,3865.7,52.91,release run (--release) on part-final-28 after its record was committed: SIGNOFF PASS (29 passed incl. record 15 of 15); 33 min
top-final-28,2026-12-23,51aaa43,ckd_top,final,24.7,0,10.1,0,0,4100.3,83.7,closing-28 layout on a fresh clone (make views-part synth-top gds-top THREADS=8): every flow and flat figure and the picture equal to top-final-27's; flat func setup +21.3 hold +10.1 shift +864.2 ps; port registers 29.9 / 24.9 ps of mean; offset +5.4 ps SS; flat IR 1.346% VDD (u_part3) 1.369% VSS (u_part5); SLVT die 0.09%
top-signoff-28,2026-12-23,51aaa43,ckd_top,signoff,44.3,0,10.0,0,0,4100.3,83.7,closing-28 whole sign-off with --record: SIGNOFF PASS (29 passed); hold +10.0 FF +19.4 TT +27.0 SS; 107.09 mW; drop 1.244% 8.71 mV; port skew 18.4 ps; clock slew 44.5 ps TT skew 40.8 ps; crossings 86; excepted 5646 of 38652; mutants 100/85% (control survivors 91 105 108); coverage 99.73/99.65%; 145,307 cells both levels; 67 min
top-classes-28,2026-12-23,51aaa43,ckd_top,final,21.3,0,10.1,,,,,make path-classes on closing-28's build: every class passes; setup at SS mark arbiters 57.3 rank counters 21.3 report unit 83.4 register file 31.5 ps; hold at FF 10.1 to 12.2 ps
top-release-28,2026-12-23,65c12a9,ckd_top,signoff,44.3,0,10.0,0,0,4100.3,83.7,release run (--release) on top-final-28 after its record was committed: SIGNOFF PASS (30 passed incl. record 16 of 16 and levels); mutants 100/85% with the same survivors 91 105 108; 63 min
closing-28,2026-12-23,51aaa43,both,signoff,,,,,,,,release 2.1's closing run on a fresh clone after the machine was replaced: the steps of make signoff by hand side by side (THREADS=8) then both release runs and make handoff; part-signoff-28 28 passed top-signoff-28 29 passed part-release-28 29 top-release-28 30; every project check passed; layouts equal to top-final-27's; 06:08 to 08:49
cdc-reset-01,2026-12-24,4aa80fc,ckd_top,sim,,,,,,,,crossing reset run: rst_core_n swept from -28 to +26 ns about an APB access in 109 trials; 34 finished 66 crossing 9 refused and no error in the simulator and the same trials in Verilator; the crossing's acknowledge reset to 1 fails all 66 crossing trials
