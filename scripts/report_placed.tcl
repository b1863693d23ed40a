# Placed timing of trevally_tfm at the base period and at the 120 MHz ECO period

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc report_timing_at {label} {
  puts "\n=== $label"
  puts "clk period [get_property [get_clocks clk] period] ns"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

  # SRAM reads, which carry most of the clock-to-output and no logic
  foreach pins {*u_mem/B_DOUT* *u_mem/A_DOUT*} {
    report_checks -path_delay max -corner slow -through [get_pins $pins] -digits 3
  }
}

# Base
report_timing_at "base, slow corner setup"
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ECO period
set clk_period 8.333
read_sdc $::env(TFM_SDC)
report_timing_at "120 MHz ECO period on the placed base"

# Congestion
# A trial global route on this session's copy shows where the channels run short
if {[info exists ::env(TFM_ROUTE_TRIAL)] && $::env(TFM_ROUTE_TRIAL)} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
}
