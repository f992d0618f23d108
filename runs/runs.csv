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
