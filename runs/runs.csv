run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,note
part-route-01,2026-12-20,f61db97-dirty,ckd_part,route,76.3,0,3.1,0,2,3838,56,stopped at fill: two router markers outside the die at corner pins and no filler for LVT rows; slack on global routes before repair
part-final-02,2026-12-20,f61db97-dirty,ckd_part,final,123.9,0,11.5,0,0,3892,57,first GDS; signoff slack and clocks pass (SS setup +123 ps; FF hold +11.7 ps; port skew 15.7 ps); electrical fails port_buffers on 16 ports
part-final-03,2026-12-20,f61db97-dirty,ckd_part,final,159.4,0,13.0,0,0,3897,57,765 port buffers; whole signoff run fails structure rtl and equiv (port nets renamed) and ir (0.61% VDD at 0.4%)
part-final-04,2026-12-20,f61db97-dirty,ckd_part,final,163.0,0,8.4,0,0,3753,55,port nets keep their names; hold margin 15 to 10 ps and chains ordered by clock leaf: hold buffers at the tree 3115 to 1457
part-final-05,2026-12-20,f61db97-dirty,ckd_part,final,156.5,0,5.5,0,0,3801,56,M5 straps every 5.4 um: logic drop 0.16%; with the specification's memory power added to Liberty's the tables drop 0.85%; routing took 4.5 ps of hold
part-final-06,2026-12-20,f61db97-dirty,ckd_part,final,151.5,0,10.0,0,0,3767,55,hold repaired on extracted wires; memory stripes every 1.35 um; whole signoff passes all but record (SS setup +151.5 ps; FF hold +10.0 ps; drop 0.362%; 11.83 mW); figures are sign-off's
part-final-07,2026-12-20,f61db97-dirty,ckd_part,final,179.6,0,10.3,0,0,3758,52,trial of a core sized for 52% after routing (growth 1.15; 45.792 x 183.870 um die): placed at 48.1% it fails the floorplan check's 52% within 2 points; reverted to 1.06
