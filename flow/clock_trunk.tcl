# Designed clock trunk of trevally_tfm, built ahead of the tree builder
#
# Metal1 to Metal4 are blocked over the macros, so a clock wire that runs upright across a
# macro row has to detour to a column gap or a strip. The trunk therefore keeps its upright
# wires in the ds/hs gap (clk) and the west strip (acq_clk), and every gated clock and every tree
# that the tool builds inside one band:
#
#   clk pin buffer - repeaters down the ds/hs gap - root beside row T in the ds/hs gap
#     - one spine buffer per band in the ds/hs gap - taps along the band (repeaters every
#       500 um) - the band's clock gates, and a leaf driver per tap for its ungated sinks
#   clock gate, with a copy in each further band of its sinks - one leaf driver per zone
#   acq_clk pin buffer on the west edge - the same taps in the bands west of row T's gap
#
# The tool then builds a tree below each leaf driver (listed in CTS_ARGS) with at most eight
# sinks per buffer. flow/clock_balance.tcl balances the leaves by delay once the tree stands.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_core [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $::trunk_core core_x0 core_y0 core_x1 core_y1

# Rows and bands from the placed macros
proc ::trunk_macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 910 "Clock trunk: no macro matches $pattern"
  }
  return $boxes
}

proc ::trunk_span {boxes lo hi} {
  set values_lo [lmap box $boxes {lindex $box $lo}]
  set values_hi [lmap box $boxes {lindex $box $hi}]
  list [tcl::mathfunc::min {*}$values_lo] [tcl::mathfunc::max {*}$values_hi]
}

foreach {row pattern} {D u_acc_l0_* C u_sbuf_l0_* T u_table_* B u_sbuf_l1_* A u_acc_l1_*} {
  set row_span($row) [::trunk_span [::trunk_macro_box $pattern] 1 3]
}
foreach column {ds hs mc} {
  set column_span($column) [::trunk_span [::trunk_macro_box u_sbuf_l0_$column*] 0 2]
}
set table_span [::trunk_span [::trunk_macro_box u_table_*] 0 2]

# Bands between the macro rows, bottom to top, as {name y_low y_high}
set ::trunk_bands [list \
  [list ch0 [lindex $row_span(D) 1] [lindex $row_span(C) 0]] \
  [list cl [lindex $row_span(C) 1] [lindex $row_span(T) 0]] \
  [list cu [lindex $row_span(T) 1] [lindex $row_span(B) 0]] \
  [list ch1 [lindex $row_span(B) 1] [lindex $row_span(A) 0]]]

# Upright trunk wires run in the ds/hs gap for clk and in the west strip for acq_clk
set west_x [expr {($core_x0 + min([lindex $column_span(ds) 0], [lindex $table_span 0])) / 2}]
set gap1_x [expr {([lindex $column_span(ds) 1] + [lindex $column_span(hs) 0]) / 2}]
set root_y [expr {([lindex $row_span(T) 0] + [lindex $row_span(T) 1]) / 2}]

puts [format "Clock trunk: bands %s" [join [lmap band $::trunk_bands {format "%s %.1f-%.1f" {*}$band}] ", "]]

proc ::trunk_band_y {name} {
  foreach band $::trunk_bands {
    if {[lindex $band 0] eq $name} {
      return [expr {([lindex $band 1] + [lindex $band 2]) / 2}]
    }
  }
}

# Band of a point: its own band, or the nearest band edge from inside a macro row
proc ::trunk_band_of {y} {
  set best ""
  set best_distance 1e9
  foreach band $::trunk_bands {
    lassign $band name low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Zone of a point along a band: one of six equal spans of the core's width, so that no tree
# below a leaf driver spreads over more than about 460 um
proc ::trunk_zone_of {x} {
  lassign $::trunk_core x0 y0 x1 y1
  expr {min(5, max(0, int(6.0 * ($x - $x0) / ($x1 - $x0))))}
}

# Pin position in um (an SRAM's clock pin lies on its pin edge, far from its centre)
proc ::trunk_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ::trunk_sta_pin {iterm} {
  # Names from the netlist keep their escaped brackets in the database
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    utl::error FLW 911 "Clock trunk: no single pin for [[$iterm getInst] getName]"
  }
  return $pin
}

proc ::trunk_loads {net} {
  lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}
}

proc ::trunk_is_gate {iterm} {
  string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]
}

proc ::trunk_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffer cell of the trunk
set ::trunk_cell sg13g2_buf_16
set ::trunk_repeat 500.0
set ::trunk_leaf_nets {}
set ::trunk_count 0

# A buffer ahead of some loads of a net, at a place
proc ::trunk_buffer {iterms x y kind} {
  set name "clk_trunk_${kind}_$::trunk_count"
  incr ::trunk_count
  insert_buffer -buffer_cell $::trunk_cell -load_pins [lmap iterm $iterms {::trunk_sta_pin $iterm}] \
    -location [list $x $y] -buffer_name $name -net_name "${name}_net"
  # The new buffer drives the loads now; its name may carry a suffix
  set buffer [::trunk_driver [lindex $iterms 0]]
  if {$buffer eq "" || ![string match ${name}* [$buffer getName]]} {
    utl::error FLW 912 "Clock trunk: buffer $name was not inserted"
  }
  # The tree builder skips a net that a timing-repair buffer drives (CTS-0105), and the trunk's
  # buffers are part of the design's clock plan
  $buffer setSourceType NETLIST
  return $buffer
}

proc ::trunk_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# A buffer ahead of some loads, with repeaters every 500 um on the way from the driver at
# (x0, y0): upright first, then along the band
proc ::trunk_route {iterms x0 y0 x y kind} {
  set inst [::trunk_buffer $iterms $x $y $kind]
  set length [expr {abs($y - $y0) + abs($x - $x0)}]
  set repeaters [expr {int(ceil($length / $::trunk_repeat)) - 1}]
  # Each repeater goes in just ahead of the buffer, so they are inserted from the driver's end
  for {set i 1} {$i <= $repeaters} {incr i} {
    set at [expr {$length * $i / ($repeaters + 1)}]
    set upright [expr {abs($y - $y0)}]
    if {$at <= $upright} {
      set rx $x0
      set ry [expr {$y0 + ($y > $y0 ? $at : -$at)}]
    } else {
      set rx [expr {$x0 + ($x > $x0 ? 1 : -1) * ($at - $upright)}]
      set ry $y
    }
    ::trunk_buffer [list [lindex [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]] \
      $rx $ry repeater
  }
  return $inst
}

# Loads grouped by band and zone, as band -> zone -> loads
proc ::trunk_group {iterms} {
  set groups {}
  foreach iterm $iterms {
    lassign [::trunk_pin_xy $iterm] x y
    dict update groups [::trunk_band_of $y] zones {
      dict lappend zones [::trunk_zone_of $x] $iterm
    }
  }
  return $groups
}

proc ::trunk_centre_x {iterms} {
  set sum_x 0.0
  foreach iterm $iterms {
    set sum_x [expr {$sum_x + [lindex [::trunk_pin_xy $iterm] 0]}]
  }
  expr {$sum_x / [llength $iterms]}
}

# Taps of one clock from its band spines
# The spine of each band stands in the root's channel, and a tap at the centre of each zone's
# loads drives that zone's clock gates and, through a leaf driver, its other sinks.
proc ::trunk_taps {root_inst root_x root_y} {
  dict for {band zones} [::trunk_group [::trunk_loads [::trunk_output_net $root_inst]]] {
    set band_y [::trunk_band_y $band]
    set spine [::trunk_route [concat {*}[dict values $zones]] $root_x $root_y $root_x $band_y spine]
    foreach zone [lsort -integer [dict keys $zones]] {
      set iterms [dict get $zones $zone]
      set tap_x [::trunk_centre_x $iterms]
      set tap [::trunk_route $iterms $root_x $band_y $tap_x $band_y tap]
      set sinks [lmap iterm [::trunk_loads [::trunk_output_net $tap]] {if {[::trunk_is_gate $iterm]} continue; set iterm}]
      if {[llength $sinks]} {
        set leaf [::trunk_buffer $sinks $tap_x $band_y leaf]
        lappend ::trunk_leaf_nets [[::trunk_output_net $leaf] getName]
      }
      puts [format "Clock trunk: %s zone %d tap at %.1f, %d loads" $band $zone $tap_x [llength $iterms]]
    }
  }
}

set ::trunk_root_x $gap1_x

# Clock gates
# A gated clock never crosses a macro row. A gate whose sinks lie in more than one band gets a
# copy in each further band, on the same clock and enables, and keeps the band with most of its
# sinks. Only the enable then crosses the rows, and each copy is fed by its own band's tap.
proc ::trunk_clone_gate {inst band iterms} {
  set block [ord::get_db_block]
  set name "[$inst getName]_$band"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set gated [odb::dbNet_create $block "${name}_gclk"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $gated
    } elseif {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated
  }
  $clone setSourceType NETLIST
  return $clone
}

# Each gate or copy stands in its band as near to the root's channel as its sinks' span allows,
# and a buf_16 beside it drives a leaf driver for each zone of its sinks
set gate_copies {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set groups [::trunk_group [::trunk_loads [::trunk_output_net $inst]]]
  set home ""
  set home_count 0
  dict for {band zones} $groups {
    set count [llength [concat {*}[dict values $zones]]]
    if {$count > $home_count} {
      set home $band
      set home_count $count
    }
  }
  dict for {band zones} $groups {
    set copy $inst
    if {$band ne $home} {
      set copy [::trunk_clone_gate $inst $band [concat {*}[dict values $zones]]]
    }
    lappend gate_copies $copy $band $zones
  }
}
global_connect

foreach {inst band zones} $gate_copies {
  set loads [concat {*}[dict values $zones]]
  set xs [lmap iterm $loads {lindex [::trunk_pin_xy $iterm] 0}]
  set gate_x [expr {min(max($::trunk_root_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set gate_y [::trunk_band_y $band]
  $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $inst setPlacementStatus PLACED
  ::trunk_buffer $loads $gate_x $gate_y gate
  foreach zone [lsort -integer [dict keys $zones]] {
    set iterms [dict get $zones $zone]
    set leaf [::trunk_route $iterms $gate_x $gate_y [::trunk_centre_x $iterms] $gate_y leaf]
    lappend ::trunk_leaf_nets [[::trunk_output_net $leaf] getName]
  }
  puts [format "Clock trunk: gate %s in %s at %.1f, %d sinks" [$inst getName] $band $gate_x [llength $loads]]
}

# clk: pin buffer on the north edge, repeaters down the ds/hs gap, root beside row T
proc ::trunk_pin_buffer {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::trunk_core x0 y0 x1 y1
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $x0), $x1)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $y0), $y1)}]
  set name "${port}_port_buffer"
  set loads [::trunk_loads [$block findNet $port]]
  insert_buffer -net $port -buffer_cell $::trunk_cell -location [list $x $y] -buffer_name $name \
    -net_name "${port}_port_net"
  set buffer [::trunk_driver [lindex $loads 0]]
  $buffer setSourceType NETLIST
  list $buffer $x $y
}

lassign [::trunk_pin_buffer clk] pin_buffer pin_x pin_y
set root [::trunk_route [::trunk_loads [::trunk_output_net $pin_buffer]] $pin_x $pin_y $gap1_x $root_y root]
::trunk_taps $root $gap1_x $root_y

# acq_clk: pin buffer on the west edge, taps in the west strip and the ds column
lassign [::trunk_pin_buffer acq_clk] acq_buffer acq_x acq_y
::trunk_taps $acq_buffer $west_x $acq_y

puts "Clock trunk: $::trunk_count buffers, [llength $::trunk_leaf_nets] leaf nets"

# The tool builds the trees below the leaf drivers only. CTS_ARGS replaces the flow's own
# arguments, so the cluster size, diameter and buffer distance are repeated here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $::trunk_leaf_nets]
