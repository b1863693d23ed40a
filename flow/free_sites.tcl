# Free sites of the placed rows, for the cells that the flow places by hand

# Free stretches of every row, as a dict from row to a list of {x0 x1} in database units,
# snapped to the row's sites. Placed cells, macros and hard blockages take their sites. With
# soft set, partial blockages count as taken too, so that the column gaps keep their room.
proc ::free_sites {soft} {
  set block [ord::get_db_block]
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Taken stretches
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density == 0 || $density >= 100 || $soft} {
      lappend boxes [$blockage getBBox]
    }
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows_at]]
  foreach box $boxes {
    set first [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
    for {set y $first} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $rows_at $y]} continue
      foreach row [dict get $rows_at $y] {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Stretches between them
  set free [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set stretches {}
    set x [$row_box xMin]
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    foreach span $spans {
      lassign $span start end
      set start [expr {min($start, [$row_box xMax])}]
      set low [expr {[$row_box xMin] + ($x - [$row_box xMin] + $site - 1) / $site * $site}]
      set high [expr {[$row_box xMin] + ($start - [$row_box xMin]) / $site * $site}]
      if {$high > $low} {
        lappend stretches [list $low $high]
      }
      set x [expr {max($x, $end)}]
    }
    dict set free $row $stretches
  }
  return $free
}

# A new cell of master at x in row, fixed where it is put
proc ::place_cell {name master row x} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}
