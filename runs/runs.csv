date,run,stage,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,area_um2
2026-12-25,place without scan,5_detail_place,-213.7,-39.0,-17.1,0.0993,,22835
2026-12-25,place with scan,5_detail_place,-157.7,-63.4,-14.2,0.0986,,24075
2026-12-25,synthesis margin,5_detail_place,-60.6,-0.09,-8.8,0.0994,,24182
2026-12-25,setup repair,5_detail_place,-1.0,-0.001,-10.8,0.0994,,24184
2026-12-25,synthesis at 12 lanes (count only),synth,,,,,,24455
2026-12-25,clock tree and routing,6_cts,2.0,0.0,5.0,,,24426
2026-12-25,clock tree and routing,7_route,13.4,0.0,1.4,0,0,24522
2026-12-25,clock tree and routing,8_eco,13.4,0.0,9.4,0,0,24540
2026-12-25,clock tree and routing (sign-off reading),final,18.4,0.0,9.2,,,
2026-12-25,power grid before (old grid),8_eco,25.1,0.0,8.1,0,0,
2026-12-25,power grid,7_route,13.6,0.0,7.6,0,0,
2026-12-25,power grid,8_eco,13.6,0.0,9.0,0,0,24501
2026-12-25,power grid (sign-off reading),final,20.7,0.0,3.5,,,
2026-12-26,clean make signoff (sign-off reading),final,20.7,0.0,3.5,0,0,24309
2026-12-26,clock tree: SRAM pins by arrival (LVT),6_cts,2.9,0.0,5.4,,,24421
2026-12-26,clock tree: SRAM pins by arrival (LVT),7_route,31.0,0.0,8.2,0,0,
2026-12-26,clock tree: SRAM pins by arrival (LVT),8_eco,31.0,0.0,9.0,0,0,24500
2026-12-26,clock tree: SRAM pins by arrival (LVT) (sign-off reading),final,37.9,0.0,4.5,,,
2026-12-26,clock spine: chain with pads (attempt 4),7_route global,-74.8,-0.69,-28.9,0,,
2026-12-26,clock tree on M6 and M5 (attempt 8),8_eco,23.0,0.0,7.8,0,0,24552
2026-12-26,clock tree: SLVT buffers,6_cts,4.3,0.0,5.9,,,24381
2026-12-26,clock tree: SLVT buffers,7_route,27.1,0.0,8.3,0,0,
2026-12-26,clock tree: SLVT buffers,8_eco,27.1,0.0,9.1,0,0,24452
2026-12-26,clock tree: SLVT buffers (sign-off reading),final,35.8,0.0,6.3,,,
2026-12-26,whole sign-off with --record (sign-off reading),final,35.8,0.0,12.0,0,0,24288
2026-12-26,release 1.0 make signoff (sign-off reading),final,35.8,0.0,12.0,0,0,24288
2026-12-26,metal ECO route trial: 8 nets rerouted (flow reading),eco_route,35.6,0.0,12.0,,0,24480
2026-12-26,release 1.1 inhibit patch synthesis (count only),synth,,,,,,22164
2026-12-26,base spare cells: grid at half pitch (sign-off reading),final,33.9,0.0,13.0,,,
2026-12-26,base spare cells: columns shifted off the SRAMs (sign-off reading),final,14.6,0.0,12.7,,,
2026-12-26,base spare cells: spare flops moved after the tree (sign-off reading),final,35.7,0.0,12.6,,,
2026-12-26,base spare cells: leaves of spare flops sized in the ECO (sign-off reading),final,33.9,0.0,13.0,,0,24451
2026-12-26,base of release 1.1 make signoff_base (sign-off reading),final,33.9,0.0,13.0,0,0,24451
2026-12-26,release 1.1 make signoff --release (sign-off reading),final,33.9,0.0,13.0,0,0,24451
2026-12-26,release 1.2 first respun layout (sign-off reading),final,21.7,0.0,12.9,,0,
2026-12-26,release 1.2 zone entries in generate blocks (sign-off reading),final,14.0,0.0,13.0,,0,
2026-12-26,release 1.2 setup repaired to 25 ps (sign-off reading),final,25.5,0.0,13.0,,0,
2026-12-26,release 1.2 pins of release 1.1 and port buffers at their pins (sign-off reading),final,25.1,0.0,13.0,,0,24748
2026-12-26,release 1.2 layout at core_clk 625 ps (grade_paths: SS func setup only),final,-59.2,-23.74,,,,
2026-12-26,release 1.2 layout at core_clk 714.3 ps (grade_paths: SS func setup only),final,27.3,0.0,,,,
2026-12-26,1.6 GHz run A synthesis at 625 ps (flow reading at 625 ps),final,20.2,0.0,13.0,,0,
2026-12-26,1.6 GHz run B core reset synchronizer at its pin (flow reading at 625 ps),6_cts,-30.9,-0.438,13.0,,,
2026-12-26,1.6 GHz run C reset handshake registers at their own pins (flow reading at 625 ps),final,24.1,0.0,13.0,,0,
2026-12-26,release 1.3 make signoff --release at 1.4 GHz (sign-off reading),final,68.6,0.0,13.0,0,0,25037
2026-12-26,release 1.3 make signoff --release at 1.6 GHz (sign-off reading),final,24.1,0.0,13.0,0,0,25037
2026-12-26,compact outline first layout (flow reading at 625 ps),final,25.4,0.0,12.9,,0,
2026-12-26,release 2.0 make OUTLINE=compact signoff --release at 1.4 GHz (sign-off reading),final,86.5,0.0,12.9,0,0,24890
2026-12-26,release 2.0 make OUTLINE=compact signoff --release at 1.6 GHz (sign-off reading),final,25.4,0.0,12.9,0,0,24890
2026-12-26,release 2.0 make signoff --release at 1.4 GHz (sign-off reading),final,68.6,0.0,13.0,0,0,25037
2026-12-26,release 2.0 make signoff --release at 1.6 GHz (sign-off reading),final,24.1,0.0,13.0,0,0,25037
2026-12-27,release 2.1 RTL strip layout with a load-free tree buffer (flow reading at 625 ps),final,25.7,0.0,12.9,,0,25031
2026-12-27,release 2.1 RTL compact layout (flow reading at 625 ps),final,24.8,0.0,13.0,,0,24924
2026-12-27,release 2.1 strip layout after the clock-tree fix (flow reading at 625 ps),final,25.7,0.0,12.8,,0,25055
2026-12-27,release 2.1 make signoff --release at 1.4 GHz (sign-off reading),final,72.1,0.0,12.8,0,0,25055
2026-12-27,release 2.1 make signoff --release at 1.6 GHz (sign-off reading),final,25.7,0.0,12.8,0,0,25055
2026-12-27,release 2.1 make OUTLINE=compact signoff --release at 1.4 GHz (sign-off reading),final,68.1,0.0,13.0,0,0,24924
2026-12-27,release 2.1 make OUTLINE=compact signoff --release at 1.6 GHz (sign-off reading),final,24.8,0.0,13.0,0,0,24924
2026-12-27,release 2.2 make signoff --release at 1.4 GHz (sign-off reading),final,72.1,0.0,12.8,0,0,25055
2026-12-27,release 2.2 make signoff --release at 1.6 GHz (sign-off reading),final,25.7,0.0,12.8,0,0,25055
2026-12-27,release 2.2 make OUTLINE=compact signoff --release at 1.4 GHz (sign-off reading),final,68.1,0.0,13.0,0,0,24924
2026-12-27,release 2.2 make OUTLINE=compact signoff --release at 1.6 GHz (sign-off reading),final,24.8,0.0,13.0,0,0,24924
