# Root buffer and latency trim of the clk tree

# The SDC drives clk from sg13g2_buf_2, and the port then sees the whole wire to the tree's
# root in the core's middle, about 0.5 ns of delay and a slow edge. A buf_16 at the pin takes
# that wire instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -net clk -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] \
  -buffer_name clk_port_buffer

# Repeater halfway to the root
# The wire from the north edge to the root is about 0.9 mm, and its RC delay alone was 0.3 ns
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$port_buffer findITerm X] getNet]
set load_x 0
set load_y 0
set loads 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set load_x [expr {$load_x + $x}]
    set load_y [expr {$load_y + $y}]
    incr loads
  }
}
set repeater_x [expr {($root_x + $load_x / double($loads * $dbu)) / 2}]
set repeater_y [expr {($root_y + $load_y / double($loads * $dbu)) / 2}]
insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_16 -location [list $repeater_x $repeater_y] \
  -buffer_name clk_trunk_buffer
estimate_parasitics -placement

# Latency at each sink of clk
proc ::clock_sink_latencies {} {
  sta::worst_slack_cmd max
  set clock [get_clocks clk]
  set latencies {}
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict set latencies [sta::sta_to_db_pin $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $latencies
}

proc ::clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc ::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# Trim the delay chains
# The tree builder pads the SRAM pins and the ungated registers with chains of buf_16 up to
# its slowest gated branch, and overshoots by up to 0.3 ns. A chain buffer is taken out where
# every sink below it stays above the floor, one buffer a path in each round.
proc ::trim_delay_chains {ceiling floor step} {
  set latencies [::clock_sink_latencies]
  set below {}
  dict for {sink latency} $latencies {
    set inst [::clock_driver $sink]
    while {$inst ne ""} {
      if {[string match delaybuf_* [$inst getName]]} {
        dict lappend below [$inst getName] [list $sink $latency]
      }
      set input [::clock_input $inst]
      if {$input eq ""} break
      set inst [::clock_driver $input]
    }
  }
  set removed {}
  set touched {}
  foreach name [lsort -dictionary [dict keys $below]] {
    set entries [dict get $below $name]
    set values [lmap entry $entries {lindex $entry 1}]
    if {[tcl::mathfunc::min {*}$values] - $step < $floor || [tcl::mathfunc::max {*}$values] <= $ceiling} continue
    set sinks [lmap entry $entries {lindex $entry 0}]
    if {[llength [lmap sink $sinks {if {[dict exists $touched $sink]} {set sink} else continue}]]} continue
    foreach sink $sinks {
      dict set touched $sink 1
    }
    lappend removed $name
  }
  return $removed
}

# Pad the early leaves
proc ::pad_early_leaves {ceiling floor step} {
  set leaves {}
  dict for {sink latency} [::clock_sink_latencies] {
    set leaf [::clock_driver $sink]
    if {$leaf ne ""} {
      dict lappend leaves [$leaf getName] $latency
    }
  }
  set padded 0
  dict for {name values} $leaves {
    if {[tcl::mathfunc::min {*}$values] < $floor && [tcl::mathfunc::max {*}$values] + $step <= $ceiling} {
      set input [::clock_input [[ord::get_db_block] findInst $name]]
      if {$input eq ""} continue
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/[[$input getMTerm] getName]] \
        -buffer_name clk_pad
      incr padded
    }
  }
  return $padded
}

set latency_ceiling 2.70
set chain_step 0.11
set skew_target 0.45
for {set round 0} {$round < 4} {incr round} {
  set chain_buffers [::trim_delay_chains $latency_ceiling [expr {$latency_ceiling - $skew_target}] $chain_step]
  if {![llength $chain_buffers]} break
  # remove_buffers without names strips every buffer, the clock tree included
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  puts "Clock balance: removed [llength $chain_buffers] chain buffers"
}
set latencies [dict values [::clock_sink_latencies]]
puts [format "Clock balance: clk latency %.3f to %.3f ns after the trim" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
set latency_floor [expr {[tcl::mathfunc::max {*}$latencies] - $skew_target}]
for {set round 0} {$round < 4} {incr round} {
  set padded [::pad_early_leaves [expr {$latency_floor + $skew_target - 0.05}] $latency_floor $chain_step]
  if {!$padded} break
  estimate_parasitics -placement
  puts "Clock balance: padded $padded leaves"
}
set latencies [dict values [::clock_sink_latencies]]
puts [format "Clock balance: clk latency %.3f to %.3f ns at [llength $latencies] sinks" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
