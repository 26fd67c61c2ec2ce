run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
lane_a_synth,"lane, 8806 flops",synth,0,0,,,,10670.9,28497,lane_first_placement.rst
lane_a_place,"lane, 8806 flops",place,0,0,-9.3,,,11746,32054,lane_first_placement.rst
lane_b_synth,"lane, 9001 flops",synth,0,0,,,,10805.1,29708,lane_first_placement.rst
lane_b_place,"lane, 9001 flops",place,0,0,-9.4,,,11879,32817,lane_first_placement.rst
lane_b_cts_shared_leaf,"lane, 9001 flops",cts,-107.2,-15379.1,-412.4,,,12895,,lane_clock_tree_trial.rst
lane_b_cts,"lane, 9001 flops",cts,-10.4,-18.9,-42.4,,,12802,41233,lane_clock_tree_trial.rst
lane_b_route,"lane, 9001 flops",finish,0,0,4.4,0,0,12911,42902,lane_clock_tree_trial.rst
lane_c_synth,"lane, 8443 flops",synth,0,0,,,,10596.9,28510,lane_first_placement.rst
lane_c_place,"lane, 8443 flops",place,0,0,-10.9,,,11631,31581,lane_first_placement.rst
engine_a_synth,"top, 18423 flops",synth,0,0,,,,8843.2,56693,engine_first_placement.rst
engine_a_place,"top, 18423 flops",place,0,0,38.3,,,202283,84091,engine_first_placement.rst
engine_b_synth,"top, 18423 flops",synth,0,0,,,,8842.2,56700,engine_first_placement.rst
engine_b_place,"top, 18423 flops",place,0,0,38.6,,,188881,81810,engine_first_placement.rst
lane_d_synth,"lane, depth 8, 7971 flops",synth,0,0,,,,10147.1,25483,lane_scan_area_outline.rst
lane_d_place,"lane, depth 8, 7971 flops",place,0,0,-11.5,,,11130,28396,lane_scan_area_outline.rst
lane_d_cts,"lane, depth 8, 7971 flops",cts,0,0,2.0,,,11900,,lane_scan_area_outline.rst
lane_d_route,"lane, depth 8, 7971 flops",finish,0,0,3.8,0,0,12037,37158,lane_scan_area_outline.rst
lane_e_place,"lane, depth 8, 7971 flops",place,0,0,-11.7,,,11122,,lane_scan_area_outline.rst
lane_f_synth,"lane, depth 8, 7971 flops",synth,0,0,,,,10148.9,25473,lane_scan_area_outline.rst
lane_f_place,"lane, depth 8, 7971 flops",place,0,0,-11.6,,,11138,28502,lane_scan_area_outline.rst
lane_f_cts,"lane, depth 8, 7971 flops",cts,0,0,-61.6,,,11952,35844,lane_scan_area_outline.rst
lane_f_route,"lane, depth 8, 7971 flops",finish,0,0,4.2,0,0,12100,37769,lane_scan_area_outline.rst
lane_g_cts,"lane, depth 8, 7971 flops",cts,0,0,-61.6,,,11952,,lane_clock_leaf_gates.rst
lane_g_route,"lane, depth 8, 7971 flops",finish,0,0,4.2,0,0,12100,37769,lane_clock_leaf_gates.rst
lane_h_place,"lane, depth 8, 7971 flops",place,0,0,-11.6,,,11138,28511,lane_routed_outline.rst
lane_h_cts,"lane, depth 8, 7971 flops",cts,0,0,6.0,,,11489,,lane_clock_leaf_gates.rst
lane_h_route,"lane, depth 8, 7971 flops",finish,0,0,5.5,0,0,11561,32506,lane_routed_outline.rst
lane_i_route,"lane, depth 8, 7971 flops",finish,0,0,5.5,0,0,11561,32506,lane_routed_outline.rst
lane_j_route,"lane, depth 8, 7971 flops",finish,0,0,5.0,0,0,11607,32867,lane_routed_outline.rst
lane_k_place,"lane, depth 8, 7971 flops",place,0,0,13.4,,,11157,,lane_routed_outline.rst
lane_k_cts,"lane, depth 8, 7971 flops",cts,0,0,6.0,,,11507,,lane_routed_outline.rst
lane_k_route,"lane, depth 8, 7971 flops",finish,0,0,5.0,0,0,11607,32867,lane_routed_outline.rst
engine_c_place,"top, 18423 flops",place,0,0,37.8,,,202616,86926,engine_full_pass.rst
engine_c_cts,"top, 18423 flops",cts,0,0,6.0,,,202956,,engine_full_pass.rst
engine_c_groute,"top, 18423 flops",global route,-402.7,,5.8,0,,207326,,engine_full_pass.rst
engine_d_place,"top, 18423 flops",place,0,0,37.8,,,202656,86926,engine_full_pass.rst
engine_d_cts,"top, 18423 flops",cts,0,0,6.0,,,202872,,engine_full_pass.rst
engine_d_groute,"top, 18423 flops",global route,0,0,6.6,0,,206003,,engine_full_pass.rst
engine_e_place,"top, 18423 flops",place,0,0,37.8,,,201842,88003,engine_full_pass.rst
engine_e_cts,"top, 18423 flops",cts,0,0,6.0,,,202888,,engine_full_pass.rst
engine_e_groute,"top, 18423 flops",global route,0,0,7.3,0,,203441,,engine_full_pass.rst
engine_e_route,"top, 18423 flops",route,-33.2,-101.0,-4.4,0,0,203441,,engine_full_pass.rst
engine_e_finish,"top, 18423 flops",finish,0,0,10.9,0,0,203631,102494,engine_full_pass.rst
engine_f_cts,"top, 18423 flops",cts,0,0,6.0,,,202886,,engine_full_pass.rst
engine_f_groute,"top, 18423 flops",global route,0,0,-1.7,0,,203417,,engine_full_pass.rst
engine_f_route,"top, 18423 flops",route,0,0,-9.5,0,0,203417,,engine_full_pass.rst
engine_f_finish,"top, 18423 flops",finish,0,0,10.8,0,0,203633,102268,engine_full_pass.rst
lane_l_route,"lane, depth 8, 7971 flops, frozen RTL",signoff,0,0,5.9,0,0,11607,32826,lane_signoff_l.rst
lane_l_record,"lane, depth 8, 7971 flops, frozen RTL",signoff,0,0,5.9,0,0,11607,32826,lane_signoff_l.rst
engine_g_place,"top, 18423 flops",place,0,0,37.8,,,201863,88564,engine_full_pass.rst
engine_g_cts,"top, 18423 flops",cts,0,0,6.0,,,,,engine_full_pass.rst
engine_g_groute,"top, 18423 flops",global route,0,0,7.4,0,,,,engine_full_pass.rst
engine_g_route,"top, 18423 flops",route,0,0,-12.5,0,0,,,engine_full_pass.rst
engine_g_finish,"top, 18423 flops",finish,0,0,10.6,0,0,203513,102561,engine_full_pass.rst
lane_m_route,"lane, depth 8, 7971 flops, frozen RTL, 436 rows",finish,0,0,5.9,0,0,11546,,lane_signoff_m.rst
lane_m_signoff,"lane, depth 8, 7971 flops, frozen RTL, 436 rows",signoff,0,0,5.5,0,0,11546,31922,lane_signoff_m.rst
engine_h_cts,"top, 18423 flops, frozen RTL, lane l",cts,0,0,6.0,,,,,engine_station_gates.rst
engine_i_finish,"top, gate per 553-bit entry",finish,-40.6,-385.5,3.8,0,0,,,engine_station_gates.rst
engine_j_finish,"top, station gates of 32 bits",finish,-3.6,-3.6,,0,0,,,engine_station_gates.rst
engine_k_groute,"top, station gates of 16 bits",global route,0,0,7.5,0,,,,engine_station_gates.rst
engine_L_finish,"top, station gates of 32 bits, lanes wait",finish,0,0,5.9,0,0,196725,90782,engine_station_gates.rst
engine_N_finish,"top, output queue on the write stream, M7 pairs, decap fill, ECO round",finish,0,0,10.5,0,0,196312,88083,engine_signoff_N.rst
engine_O_finish,"top, run N with the ECO round's port buffer",finish,0,0,10.5,0,0,196517,88084,make_signoff_O.rst
engine_O_signoff,"top, run N with the ECO round's port buffer",signoff,0,0,10.3,0,0,196517,88084,make_signoff_O.rst
engine_eco1,"top 1.1, NO_SLOT ECO on run O's layout, gates from the chains' starts",eco,-173.7,-1338.7,10.5,0,0,,,eco_no_slot.rst
engine_eco2,"top 1.1, ECO with nearest repeaters and a repair held to new cells",eco,0,0,10.1,0,0,196555,88319,eco_no_slot.rst
engine_eco3,"top 1.1, ECO with escaped register names",finish,0,0,10.1,0,0,196555,88319,eco_no_slot.rst
engine_Q_finish,"top 1.1, ECO of run Q (make signoff), as eco3",finish,0,0,10.1,0,0,196555,88319,eco_no_slot.rst
engine_eco4,"top 1.1, ECO trial A: cone nets taken from 1.0 gates on random words alone",eco,-4324.4,-9706.3,9.0,0,0,,,eco_no_slot.rst
engine_eco5,"top 1.1, ECO trial B: taken only where proved on the 1.0 synthesis, one scan segment per bus",eco,-182.0,-1406.6,10.2,0,0,,,eco_no_slot.rst
engine_eco6,"top 1.1, ECO trial C: B with gates at the mean of drivers and loads",eco,0,0,10.2,0,0,,,eco_no_slot.rst
engine_eco7,"top 1.1, ECO trial D: C without the nearest-repeater choice",eco,-176.6,-1323.9,10.0,0,0,,,eco_no_slot.rst
engine_eco8,"top 1.1, ECO trial E: C with untouched start wires fixed beyond 0.5 um of new cells",eco,-124.8,-914.5,10.2,0,0,,,eco_no_slot.rst
engine_eco9,"top 1.1, ECO trial F: E with the margin at 0",eco,-124.5,-914.6,9.6,0,2,,,eco_no_slot.rst
engine_eco10,"top 1.1, ECO trial H: gates taken from the 1.0 layout's own netlist",eco,-153.4,,9.7,0,0,,,eco_no_slot.rst
engine_eco11,"top 1.1, ECO trial I: H with repeaters chosen near the loads",eco,-286.6,,10.1,0,0,,,eco_no_slot.rst
engine_eco12,"top 1.1, ECO trial J: H with gates at the mean of their loads",eco,0,0,10.3,0,0,,,eco_no_slot.rst
engine_eco13,"top 1.1, ECO trial K: J with untouched start wires fixed beyond 0.5 um of new cells",eco,0,0,9.5,0,0,196551,88263,eco_no_slot.rst
engine_eco14,"top 1.1, ECO trial L: K with the margin at 0.25 um",eco,0,0,9.3,0,0,,,eco_no_slot.rst
engine_S_finish,"top 1.1, ECO of run S (make signoff), as eco13",finish,0,0,9.5,0,0,196551,88263,eco_no_slot.rst
lane_G1_place,"lane 1.1 GHz grade, 1.0 settings at 909 ps",place,0,0,13.4,,,11159,,grade_1100.rst
lane_G1_finish,"lane 1.1 GHz grade, 1.0 settings at 909 ps",finish,0,0,4.6,,,11536,,grade_1100.rst
engine_G2_place,"top 1.1 GHz grade, 1.0 settings at 909 ps",place,0,0,29.8,,,,,grade_1100.rst
engine_G2_finish,"top 1.1 GHz grade, 1.0 settings at 909 ps",finish,-44.4,-173.2,10.2,,,196419,,grade_1100.rst
engine_G3_place,"top 1.1 GHz grade, host port fenced at its pins",place,0,0,1.4,,,194517,,grade_1100.rst
engine_G3_finish,"top 1.1 GHz grade, host port fenced at its pins",finish,0,0,3.0,,,,,grade_1100.rst
engine_G5_finish,"top 1.1 GHz grade, fence and 10 ps hold margin",finish,0,0,8.1,,,197501,,grade_1100.rst
lane_G6_finish,"lane 1.1 GHz grade, 25 ps skew target",finish,0,0,3.1,,,11543,,grade_1100.rst
engine_G6_finish,"top 1.1 GHz grade, fence and hold margin on G6's lane",finish,0,0,7.9,,,197476,,grade_1100.rst
engine_G7_finish,"top 1.1 GHz grade, G6 with 45 ps setup margin, placed on G6's lane views",finish,0,0,11.4,,,197377,,grade_1100.rst
engine_U_finish,"top 1.1 GHz grade, run U (make signoff-1100), as G7",finish,0,0,11.4,,,197377,,make_signoff_T.rst
lane_U_finish,"lane 1.1 GHz grade, run U (make signoff-1100), as G6",finish,0,0,3.1,,,11543,,make_signoff_T.rst
engine_U_no_slot_finish,"top 1.1, ECO of run U (make signoff), as run S",finish,0,0,9.5,0,0,196551,,make_signoff_T.rst
engine_V_finish,"top 1.1 GHz grade, run V (make signoff-1100 at 841192e, new machine), as U",finish,0,0,11.4,,,197377,,make_signoff_V.rst
lane_V_finish,"lane 1.1 GHz grade, run V (make signoff-1100 at 841192e, new machine), as U",finish,0,0,3.1,,,11543,,make_signoff_V.rst
engine_V_1_0_finish,"top 1.0, run V (make signoff at 841192e), as run O",finish,0,0,10.5,,,196517,,make_signoff_V.rst
engine_V_no_slot_finish,"top 1.1, ECO of run V (make signoff at 841192e), as run S",finish,0,0,9.5,,,196551,,make_signoff_V.rst
engine_W_finish,"top 1.0 GHz, release 1.3 (spine mends), run W (make signoff at 9a2a2b1)",finish,0,0,10.2,,,196562,,make_signoff_W.rst
engine_1100_W_finish,"top 1.1 GHz grade, release 1.3 (spine mends), run W (make signoff-1100 at 9a2a2b1)",finish,0,0,10.5,,,197252,,make_signoff_W.rst
