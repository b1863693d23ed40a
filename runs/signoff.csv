name,figure,value
trevally_tfm,bench_frame_cycles,132114
trevally_tfm,cell_area_um2,740865
trevally_tfm,core_area_um2,5.10905e+06
trevally_tfm,die_area_um2,5.20956e+06
trevally_tfm,excepted_endpoints,10227
trevally_tfm,exceptions,18
trevally_tfm,hold_slack_ns,0.080678
trevally_tfm,max_delays_ns,8
trevally_tfm,period_ns,8.696
trevally_tfm,power_mw,158.056
trevally_tfm,setup_slack_ns,0.113722
trevally_tfm,synth_cells,41957
trevally_tfm,timed_endpoints,32480
trevally_tfm,wire_length_um,2.92589e+06
trevally_tfm_eco,bench_frame_cycles,132114
trevally_tfm_eco,cell_area_um2,740914
trevally_tfm_eco,cells_added_or_moved,2
trevally_tfm_eco,core_area_um2,5.10905e+06
trevally_tfm_eco,die_area_um2,5.20956e+06
trevally_tfm_eco,excepted_endpoints,10227
trevally_tfm_eco,exceptions,18
trevally_tfm_eco,hold_slack_ns,0.080685
trevally_tfm_eco,max_delays_ns,8
trevally_tfm_eco,period_ns,8.333
trevally_tfm_eco,power_mw,164.821
trevally_tfm_eco,setup_slack_ns,0.129199
trevally_tfm_eco,synth_cells,41957
trevally_tfm_eco,timed_endpoints,32480
trevally_tfm_eco,wire_length_um,2.92584e+06
