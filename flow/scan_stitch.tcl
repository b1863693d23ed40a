# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of each scan flop, traced back through clock gates and buffers to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set clk_flops {}
set acq_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk {lappend clk_flops [list $x $y $inst]}
    acq_clk {lappend acq_flops [list $x $y $inst]}
    default {utl::error FLW 904 "[$inst getName] is clocked by neither clk nor acq_clk"}
  }
}

# Chain order
# Each chain is a strip of flops sorted by x. It runs up the west half of its strip and back
# down the east half, so both of its ends lie near the south edge and its scan ports.
proc strip_order {flops} {
  set sorted [lsort -integer -index 0 $flops]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Chains 0 to 7 share the clk flops in eight strips of equal count, chain 8 takes acq_clk
set chains {}
set sorted [lsort -integer -index 0 $clk_flops]
set count [llength $sorted]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [strip_order [lrange $sorted $first $last]]
}
lappend chains [strip_order $acq_flops]

# Stitching
proc find_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} {
      return $bterm
    }
  }
  utl::error FLW 905 "No port $name"
}

proc port_buffer {block name bterm} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
foreach chain $chains {
  # A synchronizer's first stage may drive nothing but its second stage outside the chain,
  # so no chain ends on one. Such a flop moves to the start of its chain.
  while {[regexp {meta|release_q\\?\[0\\?\]} [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }

  # scan_in through a port buffer to the first flop
  set scan_in [find_port $block "scan_in\[$index\]"]
  set buffer [port_buffer $block "scan_in_buffer_$index" $scan_in]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $net

  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $net
    }
  }

  # Last flop through a port buffer to scan_out, in place of the tie that the RTL left there
  set scan_out [find_port $block "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 906 "scan_out\[$index\] is driven by [[$iterm getInst] getName], not a tie"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set buffer [port_buffer $block "scan_out_buffer_$index" $scan_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net

  puts "Scan: chain $index has [llength $chain] flops"
  incr index
}
