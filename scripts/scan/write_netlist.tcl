# Placed netlist and scan chain lengths for the shift simulation
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Loads of a net, looking through buffers and delay cells
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
        [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$output getNet]]
      }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}

# Follow each chain from scan_in through SCD and Q to scan_out
set chains {}
for {set index 0} {$index < 9} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set visited [dict create]
  set end ""
  while {$end eq ""} {
    set next ""
    foreach {kind load} [concat {*}[net_loads $net]] {
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          utl::error FLW 910 "chain $index forks after [llength $flops] flops"
        }
        set next [$load getInst]
      }
    }
    if {$end ne ""} {
      break
    }
    if {$next eq ""} {
      utl::error FLW 911 "chain $index stops after [llength $flops] flops, at net [$net getName]"
    }
    if {[dict exists $visited [$next getName]]} {
      utl::error FLW 912 "chain $index loops back to [$next getName]"
    }
    dict set visited [$next getName] 1
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  lappend chains $flops
  puts "Chain $index: [llength $flops] flops"
}

set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
set file [open $::env(SCAN_LENGTHS) w]
puts $file $lengths
close $file

# Fault for the failing demonstration: two flops in chains 2 and 5 trade their scan inputs,
# in memory only, so the lengths above still describe the database
if {$::env(SCAN_SWAP) ne "0"} {
  set first [lindex $chains 2 100]
  set second [lindex $chains 5 100]
  set first_net [[$first findITerm SCD] getNet]
  set second_net [[$second findITerm SCD] getNet]
  [$first findITerm SCD] disconnect
  [$second findITerm SCD] disconnect
  [$first findITerm SCD] connect $second_net
  [$second findITerm SCD] connect $first_net
  puts "Swapped the scan inputs of [$first getName] and [$second getName]"
}

write_verilog $::env(SCAN_NETLIST)
