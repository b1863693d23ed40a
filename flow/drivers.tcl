# Stronger drivers for routed nets over their slew or capacitance limit
#
# Buffering a routed net along its Steiner tree puts the buffers where the router then detours,
# and the closure trial showed buf_1 fanout buffers on 400 fF of wire. A net over its limit
# therefore keeps its route and gets a stronger driver. A buffer or inverter is swapped for its
# x8 size, and any other driver gets a buf_8 beside it. Ties and SRAMs keep their nets.
#
# Nets within 10% of a standard cell's limit are taken too, because the nets of changed cells are
# routed again and antenna diodes add to their load. The tighter limits are set for the design
# after the report at the library's own limits, and they stay for the rest of the session.
proc ::strengthen_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set_max_capacitance 0.27 [current_design]
  set_max_transition 2.25 [current_design]
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]

  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name port]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [set net [[$inst findITerm $port] getNet]] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$net getName] $iterm
      }
    }
  }

  set swapped 0
  set buffered 0
  dict for {net_name iterm} $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* $master] || [regexp {_(8|16)$} $master]} continue
    if {[regexp {^sg13g2_(buf|inv)_[124]$} $master -> kind]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      incr swapped
    } else {
      set box [$iterm getBBox]
      insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 -buffer_name drive_boost -net_name drive_boost_net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      incr buffered
    }
  }
  puts "Drivers: [dict size $drivers] nets over their limits, $swapped drivers sized to x8, $buffered given a buf_8"
}
