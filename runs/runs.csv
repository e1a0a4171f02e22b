run,rtl,walkers,stage,synth_cells,placed_cells,area_um2,outline_um,utilization,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
r01,c6e0700,48,placed,66489,79108,37300,306.99 x 204.66,0.620,0.0,-53.3,-11764.2,not run,not run,not run,r01_first_placement.rst
r02,c6e0700,48,placed,66489,78044,37135,306.99 x 204.66,0.617,14.1,-2.4,-2.4,not run,not run,not run,r01_first_placement.rst
r03,c6e0700,48,placed,66489,79466,37354,306.99 x 204.66,0.620,13.7,-73.7,-636.3,not run,not run,not run,r03_bank_fences.rst
r04,c6e0700,48,placed,66489,78044,37135,306.99 x 204.66,0.617,14.1,5.2,0.0,not run,not run,not run,r04_placement.rst
r05,c6e0700,48,placed,66592,77411,37098,306.99 x 204.66,0.616,12.6,-51.7,-462.1,not run,not run,not run,r05_adder_cells.rst
r06,c6e0700,48,placed,66489,78520,37151,306.99 x 204.66,0.617,10.3,-4.7,-26.0,not run,not run,not run,r04_placement.rst
r07,c6e0700,48,placed,66489,78632,37167,306.99 x 204.66,0.617,15.2,-42.8,-182.8,not run,not run,not run,r04_placement.rst
r08,c6e0700 with WALKERS = 56,56,placed,71866,87985,38273,310.23 x 206.82,0.622,17.0,-70.5,-206.5,not run,not run,not run,r08_walkers_56.rst
r09,c6e0700,48,placed,66489,82196,37374,306.99 x 204.66,0.621,16.0,-94.4,-640.7,not run,not run,not run,r09_two_corners.rst
r10,c6e0700,48,routed,66489,85424,37833,306.99 x 204.66,0.628,15.4,22.8,0.0,5.8,0,32,r10_clock_tree_and_route.rst
r11,c6e0700,48,routed,66489,83839,37664,306.99 x 204.66,0.626,7.4,16.6,0.0,4.0,0,32,r10_clock_tree_and_route.rst
r12,096b5f8,56,placed,73705,84895,38617,310.23 x 206.82,0.620,not measured,-25.0,-25.1,not run,not run,not run,r12_walkers_56_closure.rst
r13,096b5f8 with port regions,56,placed,73705,not measured,38818,310.23 x 206.82,0.620,not measured,-36.2,-258.3,not run,not run,not run,r12_walkers_56_closure.rst
r14,65b2ef4,56,placed,74142,not measured,38935,313.47 x 208.82,0.620,not measured,-21.6,-21.6,not run,not run,not run,r12_walkers_56_closure.rst
r15,65b2ef4,56,routed and sign-off run,74142,not measured,39726,313.47 x 208.98,0.630,not measured,28.0,0.0,-0.0003,0,0,r15_first_signoff.rst
r16,65b2ef4,56,routed and sign-off run,74142,99430,40019,313.47 x 208.98,0.640,7.2,9.6,0.0,9.8,0,0,r16_signoff_frozen.rst
r17,65b2ef4,56,power reports of r16 read,74142,99430,40019,313.47 x 208.98,0.640,7.2,9.6,0.0,9.8,0,0,r17_power_measurement.rst
r18,d8fddc8,56,routed and sign-off run,74031,97888,39967,313.47 x 208.98,0.640,8.4,39.9,0.0,9.9,0,0,r18_root_gates_and_margins.rst
r19,d8fddc8,56,make signoff from a clean checkout (frozen),74031,97888,39967,313.47 x 208.98,0.640,8.4,39.9,0.0,9.9,0,0,r19_signoff_release_checkout.rst
r20,d8fddc8,56,ECO on the kit update in the same run,74031,101286,40439,313.47 x 208.98,0.640,8.4,23.1,0.0,10.1,0,0,r20_eco_kit_update.rst
r21,d8fddc8,56,make release from a clean checkout (frozen),74031,97888,39967,313.47 x 208.98,0.640,8.4,39.9,0.0,9.9,0,0,r21_release.rst
r22,d8fddc8,56,ECO on the kit update in the same release run,74031,101286,40439,313.47 x 208.98,0.640,8.4,23.1,0.0,10.1,0,0,r21_release.rst
r26,d8fddc8 at 800 ps on the kit update,56,placed,75109,87369,39233,313.47 x 208.98,0.62,8.2,-87.9,-13542.2,not run,not run,not run,r26_speed_grade_trial.rst
r27,d8fddc8 at 800 ps on the kit update with SLVT and high effort,56,placed,73699,93625,39563,313.47 x 208.98,0.63,17.5,-27.3,-84.5,not run,not run,not run,r26_speed_grade_trial.rst
r28,d8fddc8 at 800 ps on the kit update with SLVT and high effort,56,routed with the post-route leaf balance,73699,not run,not run,313.47 x 208.98,not run,21.6,40.7,0.0,9.7,0,not run,r28_speed_grade_layout.rst
r29,d8fddc8,56,make release 1.0.1 from a clean checkout (frozen),74031,97888,39967,313.47 x 208.98,0.640,8.4,39.9,0.0,9.9,0,0,r29_release_1_0_1.rst
r30,d8fddc8,56,ECO on the kit update in the release 1.0.1 run,74031,101286,40439,313.47 x 208.98,0.640,8.4,23.1,0.0,10.1,0,0,r29_release_1_0_1.rst
r31,d8fddc8 at 800 ps on the kit update,56,sign-off run (failed on IR 3.01%),73657,not run,not run,313.47 x 208.98,not run,21.6,47.4,0.0,8.5,0,0,r31_speed_grade_signoff.rst
r32,d8fddc8 at 800 ps on the kit update with M5 straps at 2.7 um,56,sign-off run (PASS; own skew 61.2 ps),73657,not run,not run,313.47 x 208.98,0.627,not run,38.2,0.0,7.4,0,0,r32_speed_grade_signoff_pass.rst
r33,d8fddc8 at 800 ps on the kit update with two balance rounds,56,routed; sign-off slack and electrical groups,73657,not run,not run,313.47 x 208.98,0.627,18.4,41.6,0.0,9.2,0,not run,r32_speed_grade_signoff_pass.rst
r34,d8fddc8 at 800 ps on the kit update with two balance rounds,56,sign-off run (PASS) on r33's database,73657,not run,not run,313.47 x 208.98,0.627,18.4,41.6,0.0,9.2,0,0,r34_speed_grade_signoff.rst
r35,d8fddc8,56,make release 1.1 from a clean checkout (frozen),74031,97888,not run,313.47 x 208.98,0.622,8.4,39.9,0.0,9.9,0,0,r35_release_1_1.rst
r36,d8fddc8,56,ECO on the kit update in the release 1.1 run,74031,101286,not run,313.47 x 208.98,0.622,8.4,23.1,0.0,10.1,0,0,r35_release_1_1.rst
r37,d8fddc8 at 800 ps on the kit update with two balance rounds,56,speed grade in the release 1.1 run,73657,100140,not run,313.47 x 208.98,0.627,18.4,41.6,0.0,9.2,0,0,r35_release_1_1.rst
r38,d8fddc8 at 800 ps on the kit update with two balance rounds,56,timing simulation of the release 1.1 speed grade netlist (26 of 26 pass),73657,100140,not run,313.47 x 208.98,0.627,18.4,not run,not run,not run,not run,not run,r35_release_1_1.rst
r39,d8fddc8 on the kit update in the compact outline,56,routed (flow report); port strips empty,75102,not recorded,not recorded,284.69 x 189.81,0.724,not run,26.3,0.0,10.1,0,0,r39_compact_floorplan.rst
r40,d8fddc8 on the kit update in the compact outline,56,routed (flow report); port strips kept through scan,75102,98823,not recorded,284.69 x 189.81,0.724,10.6,31.8,0.0,6.3,0,0,r39_compact_floorplan.rst
r41,d8fddc8 on the kit update in the compact outline,56,whole sign-off of r40 (FAIL: placement and port skew; own skew 192.9 ps),75060,98823,14405,284.69 x 189.81,0.724,10.6,42.5,0.0,5.7,0,0,r41_compact_signoff.rst
r42,d8fddc8 on the kit update in the compact outline,56,whole sign-off (SIGNOFF PASS; own skew 57.2 ps),75060,97311,14369,284.69 x 189.81,0.724,12.5,39.3,0.0,9.5,0,0,r41_compact_signoff.rst
r43,d8fddc8 on the kit update in the compact outline,56,views and timing simulation of r42's database (26 of 26 pass),75060,97311,14369,284.69 x 189.81,0.724,12.5,not run,not run,not run,not run,not run,r41_compact_signoff.rst
r44,d8fddc8,56,make release 1.2 from a clean checkout (frozen),74031,97888,not run,313.47 x 208.98,0.622,8.4,39.9,0.0,9.9,0,0,r44_release_1_2.rst
r45,d8fddc8,56,ECO on the kit update in the release 1.2 run,74031,101286,not run,313.47 x 208.98,0.622,8.4,23.1,0.0,10.1,0,0,r44_release_1_2.rst
r46,d8fddc8 at 800 ps on the kit update with two balance rounds,56,speed grade in the release 1.2 run,73657,100140,not run,313.47 x 208.98,0.627,18.4,41.6,0.0,9.2,0,0,r44_release_1_2.rst
r47,d8fddc8 on the kit update in the compact outline,56,compact derivative in the release 1.2 run,75060,97311,14369,284.69 x 189.81,0.724,12.5,39.3,0.0,9.5,0,0,r44_release_1_2.rst
r49,2689199 with eco/compact/rtl.patch,56,compact derivative's ECO: first whole sign-off run (failed equiv; rtl; gatesim; frozen; clocks),77552,102586,14878,284.69 x 189.81,not run,14.3,22.3,0.0,9.0,0,0,r48_compact_eco.rst
r50,2689199 with eco/compact/rtl.patch,56,compact derivative's ECO: rebuilt database and whole sign-off run (SIGNOFF PASS; own skew 119.6 ps),77552,102930,14907,284.69 x 189.81,not run,14.0,27.9,0.0,9.0,0,0,r48_compact_eco.rst
r51,2689199 with eco/compact/rtl.patch,56,compact derivative's ECO: clock branches for far late leaves and whole sign-off run (SIGNOFF PASS; own skew 58.3 ps),77552,103055,14916,284.69 x 189.81,not run,14.0,27.6,0.0,9.0,0,0,r48_compact_eco.rst
r52,2689199 with eco/compact/rtl.patch,56,compact derivative's ECO: database rebuilt byte for byte and a whole sign-off run under the release bars (SIGNOFF PASS; record 56 of 56),77552,103055,14916,284.69 x 189.81,not run,14.0,27.6,0.0,9.0,0,0,r48_compact_eco.rst
r53,9e4eb54,56,frozen block with the repaired RTL: whole sign-off run (failed power and ir: its simulator build was ended by a stray kill),74951,97042,14068,306.99 x 204.66,0.621,13.0,35.5,0.0,8.5,0,0,r53_repair_layouts.rst
r54,9e4eb54 on the kit update,56,ECO database: the kit update's ECO on r53's frozen database and whole sign-off run (SIGNOFF PASS),74951,100341,14568,306.99 x 204.66,not run,13.1,33.3,0.0,8.3,0,0,r53_repair_layouts.rst
r55,9e4eb54 on the kit update at 800 ps,56,speed grade with the repaired RTL: whole sign-off run (SIGNOFF PASS),73406,103644,14794,306.99 x 204.66,0.630,21.1,40.0,0.0,9.4,0,0,r53_repair_layouts.rst
r56,195e056 on the kit update in the compact outline,56,compact derivative with the repaired RTL: whole sign-off run stopped (hold at req0_vpn -3.4 ps at FF),75747,not run,not run,284.69 x 189.81,0.731,not run,not run,not run,-3.4,0,not run,r53_repair_layouts.rst
r57,9e4eb54,56,frozen block: r53 repeated (SIGNOFF PASS),74951,97042,14068,306.99 x 204.66,0.621,13.0,35.5,0.0,8.5,0,0,r53_repair_layouts.rst
r58,e83b99b on the kit update in the compact outline,56,compact derivative: constraints read again after the balance rounds and whole sign-off run (SIGNOFF PASS; own skew 56.9 ps),75747,105096,14813,284.69 x 189.81,0.731,9.9,37.0,0.0,8.8,0,0,r53_repair_layouts.rst
r59,e83b99b with eco/compact/rtl.patch,56,compact derivative's ECO on r58's database: whole sign-off run stopped (frozen: its exception list),77542,110859,15347,284.69 x 189.81,not run,10.8,not run,not run,not run,0,not run,r53_repair_layouts.rst
r60,e83b99b with eco/compact/rtl.patch,56,compact derivative's ECO: whole sign-off run (SIGNOFF FAIL: equiv and rtl on two registers clocked from the wrong gate),77542,110859,15347,284.69 x 189.81,not run,10.8,35.1,0.0,3.3,0,0,r53_repair_layouts.rst
r61,a1d262b with eco/compact/rtl.patch,56,compact derivative's ECO: gates chosen by their enable's values and whole sign-off run (SIGNOFF PASS),77542,110744,15335,284.69 x 189.81,not run,10.7,42.9,0.0,4.5,0,0,r61_compact_eco.rst
r62,a066c70 (release 1.3),56,frozen block: make release on a fresh clone (SIGNOFF PASS under the release bars),74951,97000,14068,306.99 x 204.66,not run,13.0,35.5,0.0,8.5,0,0,r62_release_1_3.rst
r63,a066c70 (release 1.3) on the kit update,56,ECO database: make release (SIGNOFF PASS under the release bars),74951,100299,14568,306.99 x 204.66,not run,13.1,33.3,0.0,8.3,0,0,r62_release_1_3.rst
r64,a066c70 (release 1.3) on the kit update at 800 ps,56,speed grade: make release (SIGNOFF PASS under the release bars),73406,103688,14794,306.99 x 204.66,not run,21.1,40.0,0.0,9.4,0,0,r62_release_1_3.rst
r65,a066c70 (release 1.3) on the kit update in the compact outline,56,compact derivative: make release (SIGNOFF PASS under the release bars),75747,105096,14813,284.69 x 189.81,not run,9.9,37.0,0.0,8.8,0,0,r62_release_1_3.rst
r66,a066c70 (release 1.3) with eco/compact/rtl.patch,56,compact derivative's ECO: make release (SIGNOFF PASS under the release bars),77542,110744,15335,284.69 x 189.81,not run,10.7,42.9,0.0,4.5,0,0,r62_release_1_3.rst
