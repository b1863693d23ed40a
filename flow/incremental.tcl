# Incremental placement and routing after repair on a routed database

# Master and location of every cell
proc ::incr_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Legalize only new and resized cells, with every other cell locked where it stands, and
# return all cells that are new, resized or moved
proc ::incr_legalize {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  lsort -unique $changed
}

# Nets of changed cells lose their wires and are routed again. global_route -start_incremental
# must have run before the changes.
proc ::incr_reroute {changed route_args congestion_report} {
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "Incremental route: [llength $changed] cells changed, [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $congestion_report
  detailed_route {*}$route_args
}

# Each round of diodes needs another pass of the router
proc ::incr_antennas {route_args} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
  }
}
