run,stage,pixel_lanes,clk_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,core_mm2,utilization_pct,std_cells,record
synth_lanes2,synth,2,8.333,,,,,,,,41906,synth_lanes.rst
synth_lanes1,synth,1,8.333,,,,,,,,27584,synth_lanes.rst
synth_base,synth,2,8.333,,,,,,,,41129,synth_lanes.rst
place_lanes2,place,2,8.696,0.552,0.000,-0.710,0,,5.129,53.2,41118,place_base.rst
place_lanes2_eco_view,place,2,8.333,0.189,0.000,-0.710,0,,5.129,53.2,41118,place_base.rst
check_flipped_macro,check,2,,,,,,,5.129,,41118,check_flipped_macro.rst
place_base_13effd2,place,2,8.696,0.678,0.000,-0.706,0,,5.150,53.1,40871,place_base.rst
place_base_13effd2_eco_view,place,2,8.333,0.315,0.000,-0.706,0,,5.150,53.1,40871,place_base.rst
place_base_stitched,place,2,8.696,0.254,0.000,-0.652,,,5.150,53.1,,place_base.rst
place_base_stitched_eco_view,place,2,8.333,-0.109,-1.711,-0.652,,,5.150,53.1,,place_base.rst
place_base_repaired,place,2,8.696,0.426,0.000,-0.654,0,,5.150,53.1,40923,place_base.rst
place_base_repaired_eco_view,place,2,8.333,0.063,0.000,-0.654,0,,5.150,53.1,40923,place_base.rst
place_base_shared_ties,place,2,8.696,0.636,0.000,-0.653,0,,5.129,52.9,37683,place_base.rst
place_base_shared_ties_eco_view,place,2,8.333,0.273,0.000,-0.653,0,,5.129,52.9,37683,place_base.rst
signoff_placed,check,2,8.696,,,,,,5.129,52.9,,signoff_placed.rst
cts_tool_tree,cts,2,8.696,0.304,0.000,0.100,,,5.129,54,,route_base.rst
cts_balanced,cts,2,8.696,0.279,0.000,0.091,,,5.129,54,,route_base.rst
grt_no_repair,grt,2,8.696,-3.436,-70.210,-1.034,0,,5.129,55,,route_base.rst
grt_repaired,grt,2,8.696,0.176,0.000,-1.034,0,,5.129,55,,route_base.rst
route_base,final,2,8.696,-1.779,-9.169,-1.197,,0,5.129,55,41110,route_base.rst
route_base_eco_view,final,2,8.333,-2.142,-27.985,-1.197,,0,5.129,55,41110,route_base.rst
signoff_route_base,signoff,2,8.696,-2.581,-25.8,-1.096,,,5.129,54.6,41095,signoff_route_base.rst
cts_trunk,cts,2,8.696,0.303,0.000,0.100,,,5.109,,,route_trunk.rst
grt_trunk,grt,2,8.696,0.303,0.000,-0.242,0,,5.109,,,route_trunk.rst
route_trunk_as_routed,route,2,8.696,-2.110,-19.578,-0.438,,0,5.109,,,route_trunk.rst
route_trunk,final,2,8.696,-0.920,-54.240,-0.115,,0,5.109,55,42205,route_trunk.rst
signoff_trunk,signoff,2,8.696,-1.563,-8.723,-0.065,,0,5.109,55,42205,signoff_trunk.rst
view120_trunk,signoff,2,8.333,-1.926,-51.650,-0.065,,,5.109,55,42205,signoff_trunk.rst
place_fitted_rc,place,2,8.696,,,,,,5.109,53.0,,route_fitted_rc.rst
cts_fitted_rc,cts,2,8.696,0.704,0.000,0.099,,,5.109,,,route_fitted_rc.rst
grt_fitted_rc,grt,2,8.696,0.304,0.000,-0.489,0,,5.109,,,route_fitted_rc.rst
route_fitted_rc_as_routed,route,2,8.696,-0.791,-2.105,-0.581,,0,5.109,,,route_fitted_rc.rst
route_fitted_rc,final,2,8.696,0.280,0.000,0.049,,0,5.109,55.1,41859,route_fitted_rc.rst
view120_fitted_rc,signoff,2,8.333,-0.522,-6.306,0.038,,,5.109,55.1,41859,view120_fitted_rc.rst
signoff_fitted_rc,signoff,2,8.696,-0.159,-0.532,0.038,,0,5.109,55.1,41859,signoff_fitted_rc.rst
eco_trial_fitted_rc,signoff,2,8.696,0.128,0.000,0.068,,,5.109,,,eco_trial_fitted_rc.rst
closed_base_grt,grt,2,8.696,0.357,0.000,0.057,0,,5.109,,,closed_base.rst
closed_base_routed,final,2,8.696,0.100,0.000,,,0,5.109,55.1,,closed_base.rst
closed_base_routed_signoff_rc,signoff,2,8.696,-0.105,-0.105,0.030,,,5.109,55.1,,closed_base.rst
closed_base_attempt1,signoff,2,8.696,-1.358,-7.392,0.076,,,5.109,,,closed_base.rst
closed_base_attempt2,signoff,2,8.696,0.099,0.000,0.064,,,5.109,,,closed_base.rst
closed_base,signoff,2,8.696,0.224,0.000,0.062,,0,5.109,55.1,41957,closed_base.rst
eco_r1_start,signoff,2,8.333,-0.139,-1.997,0.062,,,5.109,55.1,41957,eco_round1.rst
eco_r1,signoff,2,8.333,0.028,0.000,0.081,,,5.109,55.1,41965,eco_round1.rst
signoff_closed_base,signoff,2,8.696,0.224,0.000,0.062,,0,5.109,55.1,41957,signoff_closed_base.rst
signoff_eco_r1,signoff,2,8.333,0.028,0.000,0.081,,0,5.109,55.1,41965,signoff_eco_r1.rst
release_1_0_first,signoff refused,2,,,,,,,,,,release_1_0.rst
release_1_0_base,signoff,2,8.696,0.224,0.000,0.062,,0,5.109,55.1,41957,release_1_0.rst
release_1_0_eco,signoff,2,8.333,0.028,0.000,0.081,,0,5.109,55.1,41965,release_1_0.rst
ir_south,signoff ir,2,8.696,,,,,,,,,ir_supply_points.rst
ir_north,signoff ir,2,8.696,,,,,,,,,ir_supply_points.rst
antenna_r10_base,antenna check,2,8.696,,,,,,,,,antenna_strict_release_1_0.rst
antenna_r10_eco,antenna check,2,8.333,,,,,,,,,antenna_strict_release_1_0.rst
route_decap,route,2,8.696,0.249,0.000,0.045,0,0,5.109,,,route_decap.rst
antenna_route_decap,antenna check,2,8.696,,,,,,,,,route_decap.rst
closure_decap,closure,2,8.696,,,,,,5.109,,43412,closure_decap.rst
eco_r1_decap,eco round,2,8.333,,,,,,5.109,,,closure_decap.rst
signoff_closure_decap,signoff,2,8.696,0.123,0.000,0.080,,0,5.109,55.3,43412,closure_decap.rst
signoff_eco_r1_decap_partial,signoff partial,2,8.333,0.079,0.000,0.080,,,,,,closure_decap.rst
antenna_closure_decap,antenna check,2,8.696,,,,,,,,,closure_decap.rst
antenna_eco_r1_decap,antenna check,2,8.333,,,,,,,,,closure_decap.rst
closure_check,eco stage,2,8.696,0.046,0.000,0.081,,,5.109,,,closure_check.rst
eco_r1_check,eco round,2,8.333,0.015,0.000,0.081,,,5.109,,,closure_check.rst
closure_margin,eco stage,2,8.696,0.046,0.000,,,,5.109,,,closure_limits.rst
antenna_closure_margin,antenna check,2,8.696,,,,,,,,,closure_limits.rst
route_limits,route,2,8.696,0.249,0.000,0.045,0,0,5.109,,,closure_limits.rst
closure_limits,eco stage,2,8.696,0.069,0.000,0.080,,,5.109,,,closure_limits.rst
eco_r1_limits,eco round,2,8.333,0.184,0.000,0.074,,,5.109,,,closure_limits.rst
signoff_closure_limits,signoff,2,8.696,0.069,0.000,0.080,,0,5.109,,,closure_limits.rst
signoff_eco_r1_limits,signoff,2,8.333,0.184,0.000,0.074,,0,5.109,,,closure_limits.rst
antenna_closure_limits,antenna check,2,8.696,,,,,,,,,closure_limits.rst
antenna_eco_r1_limits,antenna check,2,8.333,,,,,,,,,closure_limits.rst
mutants_all_gain_bits,mutants check,2,8.333,,,,,,,,,closure_limits.rst
gatesim_all_gain_bits,gatesim check,2,8.696,,,,,,,,,closure_limits.rst
release_1_1_base,release,2,8.696,0.069,0.000,0.080,,0,5.109,,,release_1_1.rst
release_1_1_eco,release,2,8.333,0.184,0.000,0.074,,0,5.109,,,release_1_1.rst
reset_race_before,reset race test,2,8.696,,,,,,,,,race_mend.rst
reset_race_after,reset race test,2,8.696,,,,,,,,,race_mend.rst
route_race_first,grt,2,8.696,-7.169,,0.079,0,,5.109,,,race_mend.rst
route_race,route,2,8.696,-0.575,-1.110,0.052,0,0,5.109,,,race_mend.rst
closure_race,eco stage,2,8.696,0.114,0.000,0.081,,,5.109,,,race_mend.rst
eco_r1_race,eco round,2,8.333,0.129,0.000,0.081,,,5.109,,,race_mend.rst
signoff_closure_race,signoff,2,8.696,0.114,0.000,0.081,,0,5.109,,,race_mend.rst
signoff_eco_r1_race,signoff,2,8.333,0.129,0.000,0.081,,0,5.109,,,race_mend.rst
antenna_closure_race,antenna check,2,8.696,,,,,,,,,race_mend.rst
antenna_eco_r1_race,antenna check,2,8.333,,,,,,,,,race_mend.rst
function_random_start,function group,2,8.696,,,,,,,,,bench_random_start.rst
closure_random_start,eco stage,2,8.696,0.114,,,,,5.109,,,bench_random_start.rst
eco_r1_random_start,eco round,2,8.333,0.129,,,,,5.109,,,bench_random_start.rst
signoff_closure_random_start,signoff,2,8.696,0.114,0.000,0.081,,0,5.109,,,bench_random_start.rst
signoff_eco_r1_random_start,signoff,2,8.333,0.129,0.000,0.081,,0,5.109,,,bench_random_start.rst
