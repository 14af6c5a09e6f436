run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow tracks,DRC,area um2,cells,commit,record
p01,prs_antenna,place,-119.3,-1994.9,-8.8,,,,52031 synthesized,none,p01_synthesis_derate.rst
p02,prs_antenna,place,-0.8,-0.8,-8.8,,,,52344 synthesized,none,p01_synthesis_derate.rst
p03,prs_antenna,global route,-89.8,-1925.0,-8.8,190,,,,none,p04_setup_repair.rst
p04,prs_antenna,global route,-42.6,-107.1,-8.8,206,,,,none,p04_setup_repair.rst
p05,prs_antenna,global route,,,-8.8,3,,,,none,p06_routing_estimate.rst
p06,prs_antenna,global route,-9.2,-25.3,-8.8,159,,,,none,p06_routing_estimate.rst
p07,prs_antenna,global route,-39.0,-190.8,-8.9,141,,,,none,p06_routing_estimate.rst
p08,prs_antenna,global route,12.3,0.0,-8.8,44,,,,none,p08_row_by_area.rst
p09,prs_antenna,global route,13.2,0.0,-8.8,1,,,,none,p08_row_by_area.rst
p10,prs_antenna,global route,11.6,0.0,-8.8,18,,11968,58930 placed with taps,none,p08_row_by_area.rst
p11,prs_antenna,global route,15.8,0.0,-8.8,24,,11964,55662 placed without taps,none,p08_row_by_area.rst
t01,vaduz_prs,synthesis,,,,,,4463,19464 synthesized,none,
t02,vaduz_prs,place,-26.0,-26.0,20.6,,,3012,27190 placed,none,t02_scan_strip.rst
t03,vaduz_prs,clock tree,11.0,0.0,-23.4,,,,,none,t03_tree_standin.rst
t04,vaduz_prs,detailed route,6.5,0.0,9.6,0,1,3296,30214 placed,none,t04_route.rst
t05,vaduz_prs,detailed route,4.9,0.0,2.1,0,0,3335,30190 placed,none,t04_route.rst
t06,vaduz_prs,detailed route,4.6,0.0,1.7,0,0,3339,30287 placed,none,t06_modes.rst
t07,vaduz_prs,detailed route,5.1,0.0,7.4,0,0,3342,30440 placed,none,t06_modes.rst
t08,vaduz_prs,detailed route,5.2,0.0,8.3,0,0,3353,30707 placed,none,t06_modes.rst
t09,vaduz_prs,detailed route,5.2,0.0,8.3,0,0,3353,30707 placed,none,t06_modes.rst
p12,prs_antenna,global route,31.5,0.0,-8.8,0,,11979,55923 placed without taps,none,p12_bank_row_routing.rst
p13,prs_antenna,detailed route,14.7,0.0,6.1,0,0,12286,58749 routed without taps and fill,none,p13_tree_and_route.rst
p14,prs_antenna,detailed route,13.5,0.0,1.4,0,0,12340,58938 routed without taps and fill,none,p14_port_buffers.rst
t10,vaduz_prs,detailed route,-27.3,-103.8,-25.6,0,0,3652,34205 placed,none,t10_scan_segments.rst
p15,prs_antenna,sign-off (whole),20.7,0.0,-73.7 (shift),0,0,8877,,1293644,p15_first_signoff.rst
p16a,prs_antenna,detailed route,,,,1,244,,,d1eb31c,p16_bank_pins.rst
p16b,prs_antenna,detailed route,,,,0,287,,,d1eb31c,p16_bank_pins.rst
p16c,prs_antenna,detailed route,,,,2,212,,,d1eb31c,p16_bank_pins.rst
p16d,prs_antenna,global route,,,,8,,,,4b3b004,p16_bank_pins.rst
p16e,prs_antenna,detailed route,11.1,0.0,6.5,0,0,,,4b3b004,p16_bank_pins.rst
p17,prs_antenna,sign-off (whole),11.6,0.0,8.2,0,0,8964,,4b3b004,t12_eco.rst
t11,vaduz_prs,ECO,-6.8,-21.5,8.5,0,0,,,306d239,t11_tree_tracking.rst
t12,vaduz_prs,ECO,-0.7,-1.3,10.8,0,0,3388,31347 routed,cdb9db9,t12_eco.rst
p18,prs_antenna,ECO,1.0,0.0,10.5,0,0,12457,,cdb9db9,t12_eco.rst
p19,prs_antenna,sign-off (whole),1.9,0.0,9.5,0,0,8993,55537 synthesized,cdb9db9,t12_eco.rst
t13,vaduz_prs,sign-off (stopped at rtl),-7.0,-16.7,,0,0,,,a4bb66a,t13_first_top_signoff.rst
p20a,prs_antenna,ECO (power and ir only),1.9,0.0,10.6,0,0,,,6d5722f with M6 at 5.4 um,t16_ir_and_closure.rst
p20b,prs_antenna,ECO (power and ir only),7.5,0.0,10.5,0,0,,,6d5722f with M6 at 5.4 um and 0.216 um M5,t16_ir_and_closure.rst
p20c,prs_antenna,ECO (power and ir only),7.5,0.0,10.9,0,0,,,6d5722f with 0.216 um M5,t16_ir_and_closure.rst
p20d,prs_antenna,ECO (power and ir only),7.5,0.0,10.7,0,0,,,6d5722f with channel M5 at 3.06 um,t16_ir_and_closure.rst
p20e,prs_antenna,ECO (power and ir only),5.2,0.0,10.2,0,0,,,6d5722f with channel M5 at 3.06 um and M6 at 5.4 um,t16_ir_and_closure.rst
p20f,prs_antenna,ECO (power and ir only),9.3,0.0,10.1,0,0,,,6d5722f with 0.216 um channel M5 at 3.06 um and M6 at 5.4 um,t16_ir_and_closure.rst
p20,prs_antenna,sign-off (whole),11.0,0.0,9.5,0,0,8971,55537 synthesized,9f67c46,t16_ir_and_closure.rst
t15,vaduz_prs,sign-off (whole),16.5,0.0,9.4,0,2625 (M4.W.3),3399,19149 synthesized,73e8ffe,t16_ir_and_closure.rst
p21,prs_antenna,sign-off (whole),8.3,0.0,9.6,0,0,8984,55537 synthesized,110f8ba,t16_ir_and_closure.rst
t16,vaduz_prs,sign-off (whole),14.1,0.0,11.3,0,0,3370,19149 synthesized,110f8ba,t16_ir_and_closure.rst
p22,prs_antenna,sign-off (whole),8.3,0.0,9.6,0,0,8984,55537 synthesized,09793c9,t16_checks_and_capture.rst
t17,vaduz_prs,sign-off (whole),14.1,0.0,11.3,0,0,3370,19149 synthesized,09793c9,t16_checks_and_capture.rst
t18,vaduz_prs,sign-off (whole; record check failed on the moved cell area),13.9,0.0,10.6,0,0,3227,19149 synthesized,d80ce77,t18_top_hold.rst
t19,vaduz_prs,sign-off (whole),13.9,0.0,10.6,0,0,3227,19149 synthesized,403f78f,t18_top_hold.rst
p23,prs_antenna,sign-off drc only (18 window draws),,,,,0,,,28019b7 to 4cf61e8 (layout of 110f8ba),t20_drc_windows.rst
t20,vaduz_prs,sign-off drc only (6 window draws),,,,,0,,,403f78f to 2d0892b (layout of d80ce77),t20_drc_windows.rst
p24,prs_antenna,sign-off slack electrical clocks and record (partial),9.2,0.0,9.1,0,,8931,55537 synthesized,b4278a4,p24_partition_hold.rst
t21,vaduz_prs,sign-off slack electrical clocks and record (partial; layout differs from t22),11.1,0.0,10.5,0,,3280,19149 synthesized,b4278a4,p24_partition_hold.rst
p25,prs_antenna,sign-off (whole; release bars),9.2,0.0,9.1,0,0,8931,55537 synthesized,390919b,t22_release.rst
t22,vaduz_prs,sign-off (whole; record check failed on the wire length recorded from t21),13.0,0.0,10.5,0,0,3278,19149 synthesized,390919b,t22_release.rst
p26,prs_antenna,sign-off (whole; release bars),9.2,0.0,9.1,0,0,8931,55537 synthesized,70632c9,t22_release.rst
t23,vaduz_prs,sign-off (whole),13.0,0.0,10.5,0,0,3278,19149 synthesized,70632c9,t22_release.rst
t24,vaduz_prs,sign-off (whole; release bars: fails on the two open items),13.0,0.0,10.5,0,0,3278,19149 synthesized,70632c9,t22_release.rst
p27,prs_antenna,sign-off drc only (29 window draws; 175 of 192 tiles with the whole runs),,,,,0,,,70632c9 (layout of p26),t25_drc_windows.rst
t25,vaduz_prs,sign-off drc only (10 window draws; 754 of 962 tiles with the whole runs),,,,,0,,,70632c9 (layout of t23),t25_drc_windows.rst
t26,vaduz_prs,eco (placement with the earlier partition's views; rebuilds t21's 234199 um),,,,,,,,fae3691,t26_repeatability.rst
t27,vaduz_prs,clock tree (two builds from empty folders; DEFs equal to the release),,,,,,,,fae3691,t26_repeatability.rst
p28,prs_antenna,sign-off (whole; release bars),9.2,0.0,9.1,0,0,8931,55537 synthesized,fae3691,t28_release.rst
t28,vaduz_prs,sign-off (whole; open: ir tool item),13.0,0.0,10.5,0,0,3278,19149 synthesized,fae3691,t28_release.rst
t29,vaduz_prs,sign-off (whole; release bars: fails on the ir tool item),13.0,0.0,10.5,0,0,3278,19149 synthesized,fae3691,t28_release.rst
p29,prs_antenna,sign-off drc only (25 further window draws; 180 of 192 tiles; the last 11 reached none),,,,,0,,,fae3691 (layout of p28),t30_drc_windows.rst
t30,vaduz_prs,sign-off drc only (25 further window draws; 942 of 962 tiles; still up to 2 new a draw when stopped),,,,,0,,,fae3691 (layout of t28),t30_drc_windows.rst
e1,vaduz_prs_eco,sign-off (whole; ECO layout of the third stage version; stopped before rtl; slack found no miss where the stage read -9.4 ps),,,,0,0,,,none (a stage version before 71996d6),e2_occ_stop_eco.rst
e2,vaduz_prs_eco,sign-off (whole with --record; failed: levels; open: ir tool item),13.0,0.0,10.8,0,0,3300,19350 synthesized (patched RTL),71996d6,e2_occ_stop_eco.rst
p30,prs_antenna,sign-off (whole with release bars; clean clone of 1f80a68; make signoff stopped later in the released top's run),9.2,0.0,9.1,0,0,8931,55537 synthesized,1f80a68,e2_occ_stop_eco.rst
e3p,prs_antenna,sign-off (whole in the patched copy; the partition's run that the ECO'd top reads),9.2,0.0,9.1,0,0,8931,55537 synthesized,929dbbc (layout of p28),e2_occ_stop_eco.rst
e3,vaduz_prs_eco,sign-off (whole in the patched copy; open: ir tool item; frozen and goals pass),13.0,0.0,10.8,0,0,3300,19350 synthesized (patched RTL),929dbbc (layout of e2),e2_occ_stop_eco.rst
m3,vaduz_prs_eco,sign-off mutants only (--seed 3 on the patched sources; 25 of 30 caught, bar 85%; control passes; no mutant in the new logic),,,,,,,,e555dfd (layout of e2),e2_occ_stop_eco.rst
e4,vaduz_prs_eco,sign-off drc only (12 window draws on the ECO layout; 34 of the 35 changed tiles reached with e3; tile 0 5 not reached),,,,,0,,,e555dfd (layout of e2),e2_occ_stop_eco.rst
e5,vaduz_prs_eco,sign-off drc only (draw --seed 1501 on the ECO layout; reached tile 0 5; all 35 changed tiles now checked; no violation),,,,,0,,,e555dfd (layout of e2),e2_occ_stop_eco.rst
m4,vaduz_prs,sign-off mutants only (--seed 2 on the release sources; 24 of 30 caught; control 17 of 20),,,,,,,,02534ed (layout of t28),e6_clean_release.rst
m5,vaduz_prs,sign-off mutants only (--seed 3 on the release sources; 25 of 30 caught; control 16 of 20),,,,,,,,02534ed (layout of t28),e6_clean_release.rst
f1,vaduz_prs,sign-off design bench coverage mutants gatesim (testbench with the checks added for the survivors of m4 and m5; all pass; mutants 29 of 30 and 18 of 20),,,,,,,,44a7d74 (layout of t28),e6_clean_release.rst
f2,vaduz_prs_eco,sign-off design bench coverage mutants gatesim in the patched copy (same testbench; all pass; coverage 99.2/97.1%; mutants 29 of 30 and 18 of 20),,,,,,,,44a7d74 (layout of e2),e6_clean_release.rst
f3,prs_antenna,sign-off design bench coverage mutants gatesim (same testbench; all pass; mutants 28 of 30 and 20 of 20),,,,,,,,44a7d74 (layout of p28),e6_clean_release.rst
m6,vaduz_prs,sign-off mutants only (--seed 2 with the added checks; 25 of 30 caught (bar 85%); control 19 of 20),,,,,,,,44a7d74 (layout of t28),e6_clean_release.rst
m7,vaduz_prs,sign-off mutants only (--seed 3 with the added checks; 27 of 30 caught; control 17 of 20; passes),,,,,,,,44a7d74 (layout of t28),e6_clean_release.rst
m8,vaduz_prs_eco,sign-off mutants only (--seed 3 on the patched sources with the added checks; 27 of 30; control 17 of 20; passes),,,,,,,,44a7d74 (layout of e2),e6_clean_release.rst
p31,prs_antenna,sign-off (whole; release bars; make signoff on a clean clone of release 1.1),9.2,0.0,9.1,0,0,8931,55537 synthesized,e555dfd,e6_clean_release.rst
t31,vaduz_prs,sign-off (whole; open: ir tool item; same make signoff),13.0,0.0,10.5,0,0,3278,19149 synthesized,e555dfd,e6_clean_release.rst
e6p,prs_antenna,sign-off (whole in the patched copy; same make signoff),9.2,0.0,9.1,0,0,8931,55537 synthesized,e555dfd,e6_clean_release.rst
e6,vaduz_prs_eco,sign-off (whole in the patched copy; open: ir tool item; frozen and goals pass; same make signoff),13.0,0.0,10.8,0,0,3300,19350 synthesized (patched RTL),e555dfd,e6_clean_release.rst
p32a,prs_antenna,6_eco (first run of the mended RTL; hold cells on bc_step_cos[89] cost 20 ps once routed),-5.4,-5.4,9.6,0,0,,55586 synthesized,d90f596,t32_release_1_2.rst
t32a,vaduz_prs,7_eco (same run; tone1_last missed at the partition pin; 31.4 ps setup in its view),-1.9,-1.9,8.6,0,0,,19406 synthesized,d90f596,t32_release_1_2.rst
p32b,prs_antenna,6_eco (tone_last taken last; 25 ps setup margin on hold cells; second round on routed wires after -1.1 ps hold),13.6,0.0,7.1,0,0,,55653 synthesized,17b00e9,t32_release_1_2.rst
t32b,vaduz_prs,7_eco (on the partition views of p32b),21.2,0.0,9.7,0,0,,19406 synthesized,17b00e9,t32_release_1_2.rst
p32c,prs_antenna,sign-off electrical and slack only (16 pins over the 0.32 ns slew limit on the BIST enable and scan enable trees),,,,,,,,17b00e9,t32_release_1_2.rst
p32,prs_antenna,sign-off (whole; --record; port buffers sized and mode-pin slew repaired in the ECO stage; flow 6_eco +14.1/+1.4 ps),7.6,0.0,2.9,0,0,8909,55641 synthesized,0e53b11,t32_release_1_2.rst
t32,vaduz_prs,sign-off (whole; --record; open: ir tool item; flow 7_eco +37.8/+8.5 ps),39.3,0.0,10.1,0,0,3278,19400 synthesized,2c6f7a4,t32_release_1_2.rst
m9,vaduz_prs,sign-off mutants only (--seed 2 on the release 1.2 sources; 25 of 30 caught (bar 85%); the five survivors of m6),,,,,,,,d90f596,t32_release_1_2.rst
p33,prs_antenna,sign-off (whole; release bars; make signoff on a clean clone; layout equal to p32's),7.6,0.0,2.9,0,0,8909,55641 synthesized,491b7f8,t32_release_1_2.rst
t33,vaduz_prs,sign-off (whole; open: ir tool item; same make signoff; record passes),39.3,0.0,10.1,0,0,3278,19400 synthesized,491b7f8,t32_release_1_2.rst
ci12,both,CI dry run on a clean clone (all steps pass in 1432 s; same final.def at both levels),,,,0,0,,,39d1c45,t32_release_1_2.rst
d1,vaduz_prs,sign-off drc only (--seed 701 and 702 on the t32 layout; no violation; 373 of 962 windows reached with t32),,,,,0,,,491b7f8,t32_release_1_2.rst
d2,prs_antenna,sign-off drc only (--seed 711 to 719 on the p32 layout; no violation; 154 of 192 windows reached with p32),,,,,0,,,491b7f8,t32_release_1_2.rst
