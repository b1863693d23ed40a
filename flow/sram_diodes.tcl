# Antenna diodes at the SRAM inputs
#
# The macros' LEF gives their input gates no antenna model the router can use, and a gate inside
# an SRAM is protected only by a diode that its partial net reaches on the lowest metals. Every
# driven input therefore gets an sg13g2_antennanp right beside its pin, in the first free site
# outside the pin keep-out, and each tie net one beside the middle of its pins. The router then
# joins the diode on Metal2 next to the pin.

source [file join [file dirname [info script]] free_sites.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set pin_halo [expr {round(10.0 * $dbu)}]
set search_rows 6
set free [::free_sites 0]

# Inputs of every macro, by net
set targets {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  switch [$sram getOrient] {
    R0 { set side south }
    MX { set side north }
    default { utl::error FLW 940 "SRAM diodes: [$sram getName] faces neither south nor north" }
  }
  set nets [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin [$iterm getBBox]
    dict lappend nets [$net getName] [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }

  # A tie net joins up to eight neighbouring pins, so one diode in their middle serves them all
  dict for {net_name xs} $nets {
    set net [$block findNet $net_name]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      set xs [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    }
    foreach x $xs {
      lappend targets [list $net $x $side $box]
    }
  }
}

# Nearest free site on the pin side, rows outward from the keep-out
set count 0
set worst 0
foreach target $targets {
  lassign $target net pin_x side box
  if {$side eq "south"} {
    set edge [expr {[$box yMin] - $pin_halo}]
  } else {
    set edge [expr {[$box yMax] + $pin_halo}]
  }
  set best ""
  dict for {row stretches} $free {
    set row_box [$row getBBox]
    if {$side eq "south"} {
      set distance [expr {$edge - [$row_box yMax]}]
    } else {
      set distance [expr {[$row_box yMin] - $edge}]
    }
    if {$distance < 0 || $distance >= $search_rows * [$row_box dy]} continue
    set site [[$row getSite] getWidth]
    set index 0
    foreach stretch $stretches {
      lassign $stretch low high
      if {$high - $low >= $diode_width} {
        set x [expr {$low + max(0, min($high - $diode_width - $low, $pin_x - $diode_width / 2 - $low)) / $site * $site}]
        set cost [expr {abs($x + $diode_width / 2 - $pin_x) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "SRAM diodes: no free site within $search_rows rows of a pin of [$net getName]"
  }
  lassign $best cost row index x
  set diode [::place_cell "sram_diode_$count" $diode_master $row $x]
  [$diode findITerm A] connect $net
  set worst [expr {max($worst, $cost)}]

  # The site is taken
  set stretches [dict get $free $row]
  lassign [lindex $stretches $index] low high
  set parts {}
  if {$x > $low} {
    lappend parts [list $low $x]
  }
  if {$high > $x + $diode_width} {
    lappend parts [list [expr {$x + $diode_width}] $high]
  }
  dict set free $row [lreplace $stretches $index $index {*}$parts]
  incr count
}
global_connect
puts [format "SRAM diodes: %d placed, farthest %.1f um from its pin" $count [expr {double($worst) / $dbu}]]
