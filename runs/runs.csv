run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
r01,first full RTL (NUM_BANKS 8),synthesis,,,,,,17278.1,121698,43.4,r01_first_synthesis.rst
r02,first full RTL (NUM_BANKS 8),placement,-638.9,-1461745.6,,,,20059.6,123906,47.2,r02_first_placement.rst
r04,7266da7 (NUM_BANKS 4),synthesis,,,,,,14430.6,100960,43.2,r04_four_banks_global_route.rst
r04,7266da7 (NUM_BANKS 4),placement,-303.4,-35527.7,,,,16377.8,99903,46.7,r04_four_banks_global_route.rst
r04,7266da7 (NUM_BANKS 4),global route,-393.9,-175178.2,-10.7,4249,,16377.8,99903,46.7,r04_four_banks_global_route.rst
r05,a68317e (NUM_BANKS 4 and port slices),synthesis,,,,,,,103330,,r05_port_slices.rst
r05,a68317e (NUM_BANKS 4 and port slices),placement,-264.0,-275580.6,,,,16856.6,102963,47.7,r05_port_slices.rst
r05,a68317e (NUM_BANKS 4 and port slices),placement and repair_timing,-111.8,-144602.3,,,,,,,r05_port_slices.rst
r06,f42c17e (registered port counts and miss waiter writes),synthesis,,,,,,25889.8,104499,,r06_registered_counts.rst
r06,f42c17e (registered port counts and miss waiter writes),placement,-308.7,-49575.4,,,,28060,,47,r06_registered_counts.rst
r06,f42c17e (registered port counts and miss waiter writes),placement and repair_timing,-138.9,-2301.1,,,,28343,,48,r06_registered_counts.rst
r07,a68317e (trial placement of r05),clock tree,-258.8,-165236.1,-104.6,,,,,,r07_trial_clock_tree.rst
r07,a68317e (trial placement of r05),global route,,,,19331,,,,,r07_trial_clock_tree.rst
r08,64bd7da (merged RTL),synthesis,,,,,,,101817,,r08_merged_rtl.rst
r08,64bd7da (merged RTL),placement,-147.4,-1346.4,,,,16351.4,99579,46.7,r08_merged_rtl.rst
r08,64bd7da (merged RTL),placement and repair_timing,-64.9,-99.3,,,,,,,r08_merged_rtl.rst
r08,64bd7da (merged RTL),clock tree,-262.1,-987.2,3.9,,,,,,r08_merged_rtl.rst
r09,7652ba6 (park intake enable kept),synthesis,,,,,,,101343,,r09_intake_enable.rst
r09,7652ba6 (park intake enable kept),placement,-117.6,-7445.2,,,,16297.0,99164,46.6,r09_intake_enable.rst
r09,7652ba6 (park intake enable kept),placement and repair_timing,0.1,0.0,,,,,,,r09_intake_enable.rst
r08,64bd7da (merged RTL),global route (stock step),,,,13,,,,,r08_merged_rtl.rst
r08,64bd7da (merged RTL),global route,-267.3,,-76.4,0,,,,,r08_merged_rtl.rst
r10,64bd7da (merged RTL),clock tree (gates split; experiment),-614,-82000,,,,,,,r10_gate_split.rst
r08,64bd7da (merged RTL),detailed route (first pass only),,,,,46262,,,,r08_merged_rtl.rst
r11,7652ba6 (flow 3d66805),synthesis,,,,,,,101343,,r11_first_full_pass.rst
r11,7652ba6 (flow 3d66805),placement,,,,,,,,46.6,r11_first_full_pass.rst
r11,7652ba6 (flow 3d66805),clock tree,-428.7,-6236.9,2.1,,,,,,r11_first_full_pass.rst
r11,7652ba6 (flow 3d66805),global route with hold repair,-337.0,-53868.8,5.5,0,,,114045,,r11_first_full_pass.rst
r11,7652ba6 (flow eccef92),detailed route (first pass only),,,,,47066,,,,r11_first_full_pass.rst
r11,7652ba6 (flow eccef92),"sign-off (extracted; setup func SS, hold func FF)",-363.0,-34090,-21.7,,,,114045,,r11_first_full_pass.rst
r12,7652ba6 (flow e88933b),synthesis,,,,,,,103598,,r12_scan_multicycle_and_names.rst
r12,7652ba6 (flow e88933b),clock tree,-287.5,-2575.8,1.2,,,,,,r12_scan_multicycle_and_names.rst
r12,7652ba6 (flow e88933b),global route with hold repair,-294.2,-28787.0,8.8,0,,,114106,,r12_scan_multicycle_and_names.rst
r13,0370f10 (flow 0370f10),synthesis,,,,,,,108755,,r13_early_gate_enables.rst
r13,0370f10 (flow 0370f10),clock tree before repair,-527.9,,-151.1,,,,,48,r13_early_gate_enables.rst
r19,0370f10 (flow 4031953),placement,-145.2,-10318.3,,,,,112720,47.9,r19_scan_enables.rst
r19,0370f10 (flow 4031953),clock tree trial before repair,-235.5,,-115.6,,,,,,r19_scan_enables.rst
r18,0370f10 (flow 975b871),clock tree before repair,-556.4,,-82.8,,,,,,r15_clock_trunk.rst
r18,0370f10 (flow 975b871),clock tree after repair,-53.6,-974.0,-51.9,,,,111600,,r15_clock_trunk.rst
r18,0370f10 (flow 975b871),global route with hold repair,-347.3,-17570.2,9.7,0,,,,,r15_clock_trunk.rst
r20,5420498 (flow 4e7fa46),clock tree after repair,-93.9,-808.1,-9.4,,,17934,110880,37.2,r20_full_run.rst
r20,5420498 (flow 4e7fa46),global route with hold repair,-150.9,-10588.5,7.8,0,,18008,111285,37.3,r20_full_run.rst
r20,5420498 (flow 4e7fa46),detailed route,,,,,0,,,,r20_full_run.rst
r21,5420498 (flow 894df7b),clock tree after repair,-168.0,-6875.8,-9.4,,,,,,r20_full_run.rst
r22,5420498 (flow d0481c3),clock tree after repair,-93.9,-808.1,-9.4,,,,,,r22_route_repair.rst
r22,5420498 (flow d0481c3),global route with hold repair,-102.4,-3298.5,6.8,0,,,,,r22_route_repair.rst
r22,5420498 (flow d0481c3),detailed route (extracted),-63.1,-2016.2,-7.4,,0,,,,r22_route_repair.rst
e02,afbc821 (trial flow),synthesis,,,,,,,108840,,e02_arbiter_boundary.rst
e02,afbc821 (trial flow),placement,-202.5,-16256.9,,,,,106241,,e02_arbiter_boundary.rst
e03,afbc821 (ECO 1 request mask),ECO 1 edit on r23's placement,-227.4,-41303.7,-15.7,,,,111584,,e03_eco1_request_mask.rst
e03,afbc821 (ECO 1 request mask),ECO 1 edit on r23's clock tree,-206.4,-43311.8,-13.4,,,,117235,,e03_eco1_request_mask.rst
e04,c286523 (ECO 1 request mask for timing),ECO 1 edit on r23's clock tree before repair,-156.6,-26195.2,,,,,117244,,e04_eco1_timing.rst
e04,c286523 (ECO 1 request mask for timing),ECO 1 edit on r23's clock tree with sizing repair,-130.5,-16813.5,-13.4,,,,117244,,e04_eco1_timing.rst
r23,5420498 (flow afbc821),clock tree after repair,-93.9,-808.1,-9.4,,,,,,r23_full_reroute.rst
r23,5420498 (flow afbc821),global route with hold repair,-102.4,-3298.5,6.8,0,,,,,r23_full_reroute.rst
r23,5420498 (flow afbc821),detailed route (extracted),-63.1,-2016.2,-7.4,,0,,,,r23_full_reroute.rst
r23,5420498 (flow add41f5),route repair then the whole design routed again (extracted),-103.4,-2831.1,-3.7,,0,,111774,,r23_full_reroute.rst
e05,8cb6c1f (ECO 2 on r23's final database),ECO 2 edit on r23's final database,-129.5,,-12.2,,,,,,e05_eco_on_r23.rst
e05,8cb6c1f (ECO 1 request mask on r23's final database),ECO 1 edit on r23's final database with sizing repair,-117.4,,-12.2,,,,,,e05_eco_on_r23.rst
r26,1737876 (reset copies and pipe enables),clock tree (placement estimates),-0.4,-0.8,-10.6,,,,108566,,r26_reset_copies_overflow.rst
r26,1737876 (reset copies and pipe enables),global route stopped (GRT-0116),,,,12925,,,,,r26_reset_copies_overflow.rst
r25,5420498 (flow 1737876),route repair with incremental detailed route (4 attempts; extracted),-160.4,-1844.6,4.3,,0,,,,r25_incremental_route_retry.rst
e07,5420498 (ECO 2 whole-cone patch on r27 clock-tree database),ECO 2 edit (placement estimate; equiv and rtl pass),-126.1,,-13.4,,,,,,e07_eco_edit_gate.rst
e07,5420498 (ECO 1 request mask on r27 clock-tree database),ECO 1 edit with sizing repair (placement estimate; equiv passes),-130.5,,-13.4,,,,,,e07_eco_edit_gate.rst
r27,5420498 (flow 1c31992; make signoff from empty),detailed route (extracted; same as r23),-63.1,-2016.2,-7.4,,0,,,,r27_make_signoff_from_empty.rst
r27,5420498 (flow 1c31992; make signoff from empty),whole design routed again after route repair (extracted; same as r23),-103.4,-2831.1,-3.7,,0,,,,r27_make_signoff_from_empty.rst
e07,5420498 (ECO 2 whole-cone patch on r27 final database),ECO 2 edit on the routed base (estimate; equiv passes),-129.5,,-12.2,,,,,,e07_eco_edit_gate.rst
e07,5420498 (ECO 1 request mask on r27 final database),ECO 1 edit on the routed base with sizing repair (estimate; equiv passes),-117.4,,-12.2,,,,,,e07_eco_edit_gate.rst
r28,5420498 (flow d222c9a; make signoff from empty),clock tree after repair,-93.9,-808.1,-9.4,,,,,,r28_make_signoff_from_empty.rst
r28,5420498 (flow d222c9a; make signoff from empty),global route with hold repair,-102.4,-3298.5,6.8,0,,,,,r28_make_signoff_from_empty.rst
r28,5420498 (flow d222c9a; make signoff from empty),detailed route (extracted),-63.1,-2016.2,-7.4,,0,,,,r28_make_signoff_from_empty.rst
r28,5420498 (flow d222c9a; make signoff from empty),whole design routed again after route repair; sign-off (extracted),-103.4,-2831.1,-3.7,,0,,111774,,r28_make_signoff_from_empty.rst
e08,5420498 with eco/eco1.patch (ECO 1 on r28's final database),ECO 1 routed; sign-off (extracted),-121.5,-10590,-3.8,,0,18065.1,111842,,e08_eco1_routed.rst
e09,5420498 with eco/eco1.patch and eco/eco2.patch (ECO 2 on e08's eco1),ECO 2 edit on the routed eco1; route stopped with 3 violations,,,,,3,,,,e09_eco_on_eco1.rst
r29,2dc7607 (mended; flow of r28),clock tree; global route stopped with overflow 9476 (GRT-0116),-21.3,-64.4,-15.1,9476,,,,,r29_mended_rtl.rst
r30,2dc7607 (outline of r29; no global-route derating on M5-M7),clock tree after repair,-28.3,-75.3,-21.1,,,,,,r31_taller_core.rst
r30,2dc7607 (outline of r29; no global-route derating on M5-M7),global route before repair; stopped by hand in setup repair,-161.3,-69732.4,-29.5,0,,,,,r31_taller_core.rst
r31,2dc7607 (core 637.686 x 93.42 um; flow 2b410ef),clock tree after repair,0.1,0.0,-12.4,,,,,,r31_taller_core.rst
r31,2dc7607 (core 637.686 x 93.42 um; flow 2b410ef),global route with repair,-32.6,-282.6,9.1,0,,,,,r31_taller_core.rst
r31,2dc7607 (core 637.686 x 93.42 um; flow 2b410ef),detailed route without route repair; sign-off (extracted),-60.8,-2214,-2.8,0,0,17948.5,111289,47.7,r31_taller_core.rst
e10,2dc7607 with eco/eco1.patch (ECO 1 on r31's final database; eco_mask b0baff1),ECO 1 edit on the routed base with sizing repair (placement estimate),-198.9,,-9.5,,,,,,e10_ecos_on_r31.rst
e10,2dc7607 with eco/eco2.patch (ECO 2 on r31's final database),ECO 2 edit on the routed base (placement estimate); detailed route stopped by hand in its second pass (1272 violations after the first),-205.2,,-9.5,,,,,,e10_ecos_on_r31.rst
e10,2dc7607 with eco/eco1.patch (ECO 1 on r31's final database),ECO 1 routed (373 nets again; 0 violations after 6 passes),,,,,0,,,,e10_ecos_on_r31.rst
e10,2dc7607 with eco/eco1.patch and eco/eco2.patch (ECO 2 on e10's routed eco1),ECO 2 edit on the routed eco1 (placement estimate); not routed,-198.9,,-9.5,,,,,,e10_ecos_on_r31.rst
e10,2dc7607 with eco/eco1.patch (ECO 1 on r31's final database),ECO 1 routed; sign-off (extracted),-170.2,-28860,-3.2,,0,17965.5,,,e10_ecos_on_r31.rst
r32,2dc7607,threshold swap on r31's routed database (144 cells); sign-off (extracted),-5.6,-46.7,0.0,0,0,,111289,,r32_threshold_swap.rst
e11,2dc7607 with eco/eco1.patch (ECO 1 on r31's routed database),threshold swap on e10's routed eco1 (617 cells); sign-off (extracted),-5.8,-81.7,0.0,,0,,,,r32_threshold_swap.rst
e11,2dc7607 with eco/eco1.patch and eco/eco2.patch (ECO 2 on e10's routed eco1),ECO 2 routed (0 violations after 5 passes); fill from the routed DEF; threshold swap (673 cells); the swap's own timing,-118.0,-660.5,0.0,,0,,111498,,e11_eco_routed_and_swapped.rst
e12,2dc7607 with eco/eco1.patch and eco/eco2.patch (ECO 2 on e10's routed eco1),ECO 2 edit with its repair (gates onto failing paths; 10 split buffers; 6 repair_design buffers) on the routed eco1 (placement estimate; ECO 2's endpoints +89.3 ps),-198.9,,-9.5,,,,,,e12_eco2_edit_repair.rst
e12,2dc7607 with eco/eco2.patch (ECO 2 on r32's routed database),ECO 2 edit with its repair on the routed base (placement estimate; ECO 2's endpoints +78.1 ps); not routed,-25.3,,-9.5,,,,,,e12_eco2_edit_repair.rst
e12,2dc7607 with eco/eco1.patch and eco/eco2.patch (ECO 2 on e10's routed eco1),ECO 2 routed (0 violations after 5 passes); fill from the routed DEF; threshold swap (620 cells); the swap's own timing,-5.6,-80.2,0.0,,0,,111514,,e12_eco2_edit_repair.rst
e12,2dc7607 with eco/eco1.patch and eco/eco2.patch (ECO 2 on e10's routed eco1),ECO 2 edit with its repair; routed; threshold swap (620 cells); sign-off (extracted),-5.6,-80.2,3.0,,0,17973.8,,,e12_eco2_edit_repair.rst
