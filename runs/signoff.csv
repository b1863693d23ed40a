name,figure,value
trevally_tfm,bench_frame_cycles,132114
trevally_tfm,cell_area_um2,728173
trevally_tfm,core_area_um2,5.10905e+06
trevally_tfm,die_area_um2,5.20956e+06
trevally_tfm,excepted_endpoints,10215
trevally_tfm,exceptions,18
trevally_tfm,hold_slack_ns,0.061739
trevally_tfm,max_delays_ns,8
trevally_tfm,period_ns,8.696
trevally_tfm,power_mw,156.978
trevally_tfm,setup_slack_ns,0.223654
trevally_tfm,synth_cells,41807
trevally_tfm,timed_endpoints,32480
trevally_tfm,wire_length_um,2.90213e+06
