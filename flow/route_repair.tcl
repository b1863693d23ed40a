# Timing, electrical and antenna repair on the routed database
#
# Runs in the detailed-route step once the router has finished (POST_DETAIL_ROUTE_TCL). Nets
# that cross a macro row are routed around it through a column gap or a strip, and neither
# placement nor global route sees the whole detour. The routed wires are therefore extracted,
# and setup, hold, slew, capacitance and fanout are repaired on those parasitics. Only new,
# resized and moved cells are legalized, only their nets are routed again, and antennas are
# checked and repaired last.

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] incremental.tcl]

# Constraints against the built tree
set ::clock_tree_built 1
source $::env(TFM_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction of the routed wires, read back so that the timer uses them
# extract_parasitics changes the router's patches in the database it runs on, and the router
# then stops on the changed wires (DRT-1010), so it runs in a session of its own on a copy
proc ::route_extract {stem} {
  set base [file join $::env(RESULTS_DIR) $stem]
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $base.tcl > $base.log 2>@1
  read_spef $base.spef
  file delete $base.odb $base.tcl
}

proc ::route_report {label} {
  puts "Route repair: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

::route_extract 5_2_route_unrepaired
::route_report "as routed"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/5_2_route_before_repair.rpt

# Cells as the router left them
set placed [::incr_snapshot]

global_route -start_incremental

# Long routed nets on weak drivers
# repair_design places its buffers along a net's Steiner tree, so it does not see a net that the
# router took round a macro row, whose wire may be several times its span. Such a net with more
# than 0.25 pF of extracted wire on a logic cell, a flop or a small buffer gets a buf_8 beside its
# driver. Ties and hold delay cells keep their nets as they are.
proc ::route_wire_caps {spef} {
  set names {}
  set caps {}
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> index cap]} {
      dict set caps [dict get $names $index] $cap
    }
  }
  close $file
  return $caps
}
set strong {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_sdfrbpq_2}
set boosted 0
dict for {name cap} [::route_wire_caps [file join $::env(RESULTS_DIR) 5_2_route_unrepaired.spef]] {
  if {$cap < 0.25} continue
  # SPEF escapes the dots of flattened names, and the database keeps only the escaped brackets
  set net "NULL"
  foreach candidate [list [string map {\\. .} $name] [string map {\\ {}} $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  if {$master in $strong || [string match sg13g2_tie* $master] || [string match sg13g2_dlygate* $master]} continue
  set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$driver_pin eq "" || [sta::is_clock $driver_pin]} continue
  set box [$driver getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name route_boost \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr boosted
}
puts "Route repair: a buf_8 at the driver of $boosted long routed nets"

# Repair
# Margins cover the difference between this extraction (nominal) and sign-off's, which takes
# the maximum RC at the slow corner and the minimum at the fast one
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Legalize and route only what changed
set changed [::incr_legalize $placed]
set route_args [list -output_drc $reports/5_route_drc_repair.rpt -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1]
::incr_reroute $changed $route_args $reports/congestion_route_repair.rpt

# Antennas
::incr_antennas $route_args

::route_extract 5_2_route_repaired
::route_report "after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/5_2_route_after_repair.rpt
