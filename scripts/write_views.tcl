# One session of the hand-off views, for a timing model or for the constraints and abstract

set corner $::env(TFM_VIEW_CORNER)
set step $::env(TFM_VIEW_STEP)

# Liberty of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow_1p08V_125C -
  typ_1p20V_25C {
    set sram_corner $corner
  }
  fast_1p32V_m40C {
    # The kit characterizes its SRAMs at -55 C for the fast corner and ships nothing at -40 C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "ERROR: unknown corner $corner"
    exit 2
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}

# Routed database and its sign-off parasitics
read_db $::env(TFM_VIEW_DB)
read_spef $::env(TFM_VIEW_SPEF)

# Mode constraints against the built tree
set ::clock_tree_built 1
source $::env(TFM_VIEW_SDC)
set_propagated_clock [all_clocks]

# Constraints and abstract
if {$step eq "constraints"} {
  write_sdc -no_timestamp $::env(TFM_VIEW_OUT_SDC)
  if {[info exists ::env(TFM_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(TFM_VIEW_LEF)
  }
  exit 0
}

# Timing model
write_timing_model -library_name $::env(TFM_VIEW_LIBRARY) -cell_name trevally_tfm $::env(TFM_VIEW_LIB)

# Clock-to-output in the database
# The model session has no port loads, and a load set after the SPEF is timed only once the
# SPEF is read again
proc arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    error "no $side $edge arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

source $::env(TFM_VIEW_LOAD_SDC)
read_spef $::env(TFM_VIEW_SPEF)

set port_name $::env(TFM_VIEW_PORT)
set pin [sta::get_port_pin [get_ports $port_name]]
set clock_period [get_property [get_clocks clk] period]
set figures {}
# report_checks also brings the port's arrivals up to date
report_checks -to [get_ports $port_name] -path_delay min_max -format end
foreach edge {rise fall} {
  dict set figures $edge ocv_late [arrival $pin $edge max]
  dict set figures $edge ocv_early [arrival $pin $edge min]
}

# write_timing_model sets the derates aside, so the model compares with the paths timed
# without them. The figures with OCV are the ones that sign-off judges.
unset_timing_derate
report_checks -to [get_ports $port_name] -path_delay min_max -format end
foreach edge {rise fall} {
  dict set figures $edge late [arrival $pin $edge max]
  dict set figures $edge early [arrival $pin $edge min]
}

set out [open $::env(TFM_VIEW_FIGURES) w]
foreach edge {rise fall} {
  puts $out [format "%s\t%.3f\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $corner $clock_period $port_name $edge \
    [dict get $figures $edge late] [dict get $figures $edge early] \
    [dict get $figures $edge ocv_late] [dict get $figures $edge ocv_early]]
}
close $out
