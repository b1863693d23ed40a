name,figure,value
trevally_tfm,bench_frame_cycles,132114
trevally_tfm,cell_area_um2,728275
trevally_tfm,core_area_um2,5.10905e+06
trevally_tfm,die_area_um2,5.20956e+06
trevally_tfm,excepted_endpoints,10211
trevally_tfm,exceptions,18
trevally_tfm,hold_slack_ns,0.038367
trevally_tfm,max_delays_ns,8
trevally_tfm,period_ns,8.696
trevally_tfm,power_mw,156.939
trevally_tfm,setup_slack_ns,-0.159325
trevally_tfm,synth_cells,41807
trevally_tfm,timed_endpoints,32462
trevally_tfm,wire_length_um,3.11127e+06
