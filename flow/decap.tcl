# Decap cells
#
# Placed before detailed routing, since decap cells put in after routing broke the kit's Metal1
# rules. Every stretch of free sites keeps four sites free at each end, beside the cells that
# bound it, for larger sizes, and 14 sites after every six decap_8, room for a buf_8 of the
# later repairs and the 120 MHz rounds. The column gaps' partial blockages stay free for
# repeaters.

source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set large [[ord::get_db] findMaster sg13g2_decap_8]
set small [[ord::get_db] findMaster sg13g2_decap_4]
set margin_sites 4
set run_length 6
set room_sites 14
set free [::free_sites 1]

set placed(large) 0
set placed(small) 0
set free_area 0
dict for {row stretches} $free {
  set site [[$row getSite] getWidth]
  set margin [expr {$margin_sites * $site}]
  set room [expr {$room_sites * $site}]
  foreach stretch $stretches {
    lassign $stretch low high
    set free_area [expr {$free_area + ($high - $low) * [[$row getBBox] dy]}]
    set x [expr {$low + $margin}]
    set end [expr {$high - $margin}]
    set run 0
    while {1} {
      if {$run == $run_length} {
        set x [expr {$x + $room}]
        set run 0
      }
      if {$x + [$large getWidth] <= $end} {
        set size large
        set master $large
      } elseif {$x + [$small getWidth] <= $end} {
        set size small
        set master $small
      } else {
        break
      }
      ::place_cell "decap_[expr {$placed(large) + $placed(small)}]" $master $row $x
      set x [expr {$x + [$master getWidth]}]
      incr placed($size)
      incr run
    }
  }
}
global_connect

set decap_area [expr {($placed(large) * [$large getWidth] + $placed(small) * [$small getWidth]) * double([$large getHeight])}]
puts [format "Decap: %d decap_8 and %d decap_4, %.3f mm2, %.1f%% of the free area outside partial blockages" \
  $placed(large) $placed(small) [expr {$decap_area / $dbu / $dbu / 1e6}] [expr {100.0 * $decap_area / $free_area}]]
