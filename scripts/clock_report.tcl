# Clock insertion delay and skew at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(TFM_CLOCK_DB)
set corner [expr {[info exists ::env(TFM_CORNER)] ? $::env(TFM_CORNER) : "slow"}]
set insertion_limit [expr {[info exists ::env(TFM_INSERTION_LIMIT)] ? $::env(TFM_INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(TFM_SKEW_LIMIT)] ? $::env(TFM_SKEW_LIMIT) : 0.6}]

# Liberty of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "ERROR: unknown corner $corner, expected slow, typ or fast"
    exit 2
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}
read_db $database

# Constraints against the built tree
set ::clock_tree_built 1
source $root/constraints/trevally_tfm_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted, and anything earlier gets the fitted layer parasitics on its
# global routes or, before global routing, on its placement
set clock_net [[ord::get_db_block] findNet clk]
if {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # STA sees the extracted values only once they are read back as SPEF
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics extracted
} elseif {[grt::have_routes]} {
  source $root/flow/set_rc.tcl
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  source $root/flow/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# Clock sinks
# Flops and SRAM clock pins count, clock gates do not
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend sinks $pin flop
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend sinks $pin sram
    }
  }
}

proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Latency at every sink
set report_file [expr {[info exists ::env(TFM_CLOCK_OUT)] ? $::env(TFM_CLOCK_OUT) : ""}]
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out "clock,kind,pin,late_ns,early_ns"
}
set found {}
set unclocked 0
foreach {pin kind} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set late [latency $pin max]
  set early [latency $pin min]
  if {$late eq ""} {
    incr unclocked
    continue
  }
  dict lappend found $clock [list [get_full_name $pin] $kind $late $early]
  if {$report_file ne ""} {
    puts $out [format "%s,%s,%s,%.3f,%.3f" $clock $kind [get_full_name $pin] $late $early]
  }
}
if {$report_file ne ""} {
  close $out
}

# Limits
set failed 0
puts "Clock report: $database"
puts "Clock report: corner $corner, $parasitics, limits $insertion_limit ns insertion and $skew_limit ns skew"
if {$unclocked > 0} {
  puts "FAIL: $unclocked clock sinks have no single propagated clock"
  set failed 1
}
if {![dict exists $found clk]} {
  puts "FAIL: no sink of clk was timed"
  set failed 1
}
dict for {clock entries} $found {
  set by_late [lsort -real -index 2 $entries]
  lassign [lindex $by_late 0] first_pin first_kind first_late
  lassign [lindex $by_late end] last_pin last_kind last_late
  set skew [expr {$last_late - $first_late}]
  set flops [llength [lsearch -all -index 1 $entries flop]]
  set srams [llength [lsearch -all -index 1 $entries sram]]
  puts [format "%-8s %5d flops %3d SRAM pins  insertion %.3f to %.3f ns  skew %.3f ns" \
    $clock $flops $srams $first_late $last_late $skew]
  puts [format "         earliest %s (%s)" $first_pin $first_kind]
  puts [format "         latest   %s (%s)" $last_pin $last_kind]
  foreach entry [lsort -index 0 $entries] {
    lassign $entry name kind late early
    if {$kind eq "sram"} {
      puts [format "         %-32s %.3f ns" $name $late]
    }
  }
  if {$last_late > $insertion_limit} {
    puts [format "FAIL: %s insertion delay %.3f ns at %s is over %.3f ns" $clock $last_late $last_pin $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: %s skew %.3f ns is over %.3f ns" $clock $skew $skew_limit]
    set failed 1
  }
}

if {$failed} {
  puts "Clock report: FAIL at $corner"
  exit 1
}
puts "Clock report: PASS at $corner"
exit 0
