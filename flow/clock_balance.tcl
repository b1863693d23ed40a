# Fanout split and latency balance of the clock trees

# The trunk and the leaf drivers come from flow/clock_trunk.tcl, and the tool's trees stand
# below the leaf drivers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fanout split
# The tree builder's top buffer can drive 16 loads, and a clock gate's driver one leaf for every
# band and zone of its sinks, against Liberty's limit of 8. The loads are split, in order along
# the longer side of their spread, among new buffers of at most 8 that stand beside the driver,
# so that the wires still leave from the trunk's channel. Placed at their loads' centre, such a
# buffer can land on a macro row and its wires detour round it (0.5 ns on the first trunk).
proc ::clock_split_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$driver_pin eq "" || ![sta::is_clock $driver_pin]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} continue
    set xs [lmap iterm $loads {set box [$iterm getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
    set ys [lmap iterm $loads {set box [$iterm getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap iterm $loads x $xs y $ys {list [expr {$wide ? $x : $y}] $iterm $x $y}]
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {int(ceil([llength $keyed] / double($limit)))}]
    set size [expr {int(ceil([llength $keyed] / double($groups)))}]
    set box [$driver getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
      set group [lrange $keyed $first [expr {$first + $size - 1}]]
      set pins [lmap entry $group {
        set iterm [lindex $entry 1]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $cx $cy] -buffer_name clk_split
    }
    incr split
  }
  return $split
}
puts "Clock balance: split [::clock_split_fanout 8] clock nets of more than 8 loads"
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

# Pad whole trees
# A leaf driver of the trunk heads one tree of the tool. Where the tree's latest sink is early
# by more than a step, a chain of buf_16 goes in ahead of the leaf driver, which delays the
# whole tree at once.
proc ::pad_trees {ceiling floor step room_step} {
  set trees {}
  dict for {sink latency} [::clock_sink_latencies] {
    set inst [::clock_driver $sink]
    while {$inst ne "" && ![string match clk_trunk_leaf_* [$inst getName]]} {
      set input [::clock_input $inst]
      if {$input eq ""} {
        set inst ""
        break
      }
      set inst [::clock_driver $input]
    }
    if {$inst ne ""} {
      dict lappend trees [$inst getName] $latency
    }
  }
  set buffers 0
  dict for {name values} $trees {
    set early [expr {$floor - [tcl::mathfunc::min {*}$values]}]
    set room [expr {$ceiling - [tcl::mathfunc::max {*}$values]}]
    set count [expr {min(int(ceil($early / $step)), int(floor($room / $room_step)))}]
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_tree_pad
      incr buffers
    }
  }
  return $buffers
}

set chain_step 0.11
set skew_target 0.35
set tree_window 0.30
set latencies [dict values [::clock_sink_latencies]]
set latency_ceiling [tcl::mathfunc::max {*}$latencies]
puts [format "Clock balance: clk latency %.3f to %.3f ns from the tree builder" \
  [tcl::mathfunc::min {*}$latencies] $latency_ceiling]
for {set round 0} {$round < 4} {incr round} {
  set chain_buffers [::trim_delay_chains $latency_ceiling [expr {$latency_ceiling - $skew_target}] $chain_step]
  if {![llength $chain_buffers]} break
  # remove_buffers without names strips every buffer, the clock tree included
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  puts "Clock balance: removed [llength $chain_buffers] chain buffers"
}
for {set round 0} {$round < 3} {incr round} {
  # A buf_16 ahead of a leaf driver adds about 0.10 ns at the slow corner
  set buffers [::pad_trees $latency_ceiling [expr {$latency_ceiling - $tree_window}] 0.10 0.11]
  if {!$buffers} break
  estimate_parasitics -placement
  puts "Clock balance: $buffers buffers ahead of early trees"
}
set latencies [dict values [::clock_sink_latencies]]
puts [format "Clock balance: clk latency %.3f to %.3f ns after the trees" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
set latency_floor [expr {$latency_ceiling - $skew_target}]
for {set round 0} {$round < 4} {incr round} {
  set padded [::pad_early_leaves [expr {$latency_ceiling - 0.05}] $latency_floor $chain_step]
  if {!$padded} break
  estimate_parasitics -placement
  puts "Clock balance: padded $padded leaves"
}
set latencies [dict values [::clock_sink_latencies]]
puts [format "Clock balance: clk latency %.3f to %.3f ns at [llength $latencies] sinks" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
