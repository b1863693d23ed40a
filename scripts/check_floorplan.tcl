# Floorplan and scan check of a placed trevally_tfm
#
# Reads the database named by TFM_CHECK_DB (.odb, or .def with the kit's LEFs) and exits with 1
# on any miss. TFM_REQUIRE_CHAINS=1 also fails a netlist whose chains are not stitched.

set root [file normalize [file join [file dirname [info script]] ..]]
set path $::env(TFM_CHECK_DB)
if {[file extension $path] eq ".def"} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_def $path
} else {
  read_db $path
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok label} {
  global misses
  if {$ok} {
    puts "PASS  $label"
  } else {
    puts "MISS  $label"
    incr misses
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_list {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($die_ratio / 1.5 - 1.0) <= 0.02}] [format "outline %.2f x %.2f um, ratio %.4f (3:2 within 2%%)" \
  [microns [$die dx]] [microns [$die dy]] $die_ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The target holds the placed design. The tree, hold repair and antenna diodes add about two
# points by the end, so a routed database (TFM_CHECK_ROUTED=1) only reports its figure.
if {[info exists ::env(TFM_CHECK_ROUTED)] && $::env(TFM_CHECK_ROUTED)} {
  puts [format "NOTE  utilization %.1f%% of the core after routing, the 53%% target is held on the placed database" $utilization]
} else {
  result [expr {abs($utilization - 53.0) <= 2.0}] [format "utilization %.1f%% of the core, macros included (53 +- 2)" $utilization]
}

# Macro rows
# Row and orientation follow from the wrapper name
set expected {
  u_acc_l1 A R0
  u_sbuf_l1 B R0
  u_table T R0
  u_sbuf_l0 C MX
  u_acc_l0 D MX
}
set found 0
foreach inst $macros {
  if {![regexp {^(u_(?:acc|sbuf)_l[01])_(ds|hs|mc)[./]u_mem$|^(u_table)_([012])[./]u_mem$} [$inst getName] -> group column table index]} {
    result 0 "macro [$inst getName] has no place in the row stack"
    continue
  }
  if {$table ne ""} {
    set group $table
    set column $index
  }
  set row [lindex $expected [expr {[lsearch $expected $group] + 1}]]
  set orientation [lindex $expected [expr {[lsearch $expected $group] + 2}]]
  set box [$inst getBBox]
  set row_y($row,$column) [microns [$box yMin]]
  set left($group,$column) [microns [$box xMin]]
  set right($group,$column) [microns [$box xMax]]
  result [expr {[$inst getOrient] eq $orientation}] "[$inst getName] row $row orientation [$inst getOrient] (want $orientation)"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside "[$inst getName] inside the core"
  incr found
}
result [expr {$found == 15}] "$found of 15 macros in the row stack"

# Rows stack from D at the bottom to A at the top, each at one height
set previous -1.0
foreach row {D C T B A} {
  set heights {}
  foreach key [array names row_y "$row,*"] {
    lappend heights $row_y($key)
  }
  if {![llength $heights]} {
    continue
  }
  set heights [lsort -unique -real $heights]
  result [expr {[llength $heights] == 1 && [lindex $heights 0] > $previous}] "row $row at [join $heights {, }] um, above the row below"
  set previous [lindex $heights 0]
}

# Columns line up through rows A to D, 100 um apart
foreach column {ds hs mc} {
  set edges {}
  foreach group {u_acc_l1 u_sbuf_l1 u_sbuf_l0 u_acc_l0} {
    if {[info exists left($group,$column)]} {
      lappend edges $left($group,$column)
    }
  }
  set edges [lsort -unique -real $edges]
  result [expr {[llength $edges] == 1}] "column $column at x [join $edges {, }] um"
  set column_x($column) [lindex $edges 0]
}
set sram_width [expr {$right(u_acc_l0,ds) - $left(u_acc_l0,ds)}]
foreach {west east} {ds hs hs mc} {
  set gap [expr {$column_x($east) - $column_x($west) - $sram_width}]
  result [expr {abs($gap - 100.0) <= 1.0}] [format "gap %s/%s %.2f um (100)" $west $east $gap]
}

# Table 0 ends at the ds/hs gap, and table 2 stands about 100 um east of table 1, which gives row T
# a crossing between them
result [expr {abs($right(u_table,0) - $column_x(ds) - $sram_width) <= 0.5}] "table 0 ends at the ds/hs gap"
result [expr {abs($left(u_table,1) - $column_x(hs)) <= 0.5}] "table 1 starts at the hs column"
set table_gap [expr {$left(u_table,2) - $right(u_table,1)}]
result [expr {abs($table_gap - 100.0) <= 1.0}] [format "table 1/2 gap %.2f um (100)" $table_gap]

# No two macros overlap
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
      puts "      [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {$overlaps == 0}] "$overlaps macro overlaps"

# Keep-outs
# Each macro needs a hard placement blockage reaching 5 um past it and 10 um past its pin edge,
# and no cell may sit in one
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  }
}
set missing 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_south [expr {[$inst getOrient] ne "MX"}]
  set need_x0 [expr {max([$box xMin] - 5 * $dbu, [$core xMin])}]
  set need_x1 [expr {min([$box xMax] + 5 * $dbu, [$core xMax])}]
  set need_y0 [expr {max([$box yMin] - ($pin_south ? 10 : 5) * $dbu, [$core yMin])}]
  set need_y1 [expr {min([$box yMax] + ($pin_south ? 5 : 10) * $dbu, [$core yMax])}]
  set covered 0
  foreach cover $hard {
    if {[$cover xMin] <= $need_x0 && [$cover yMin] <= $need_y0 && [$cover xMax] >= $need_x1 && [$cover yMax] >= $need_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    incr missing
    puts "      no keep-out around [$inst getName]"
  }
}
result [expr {$missing == 0}] "keep-outs around all [llength $macros] macros"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach cover $hard {
    if {[$box xMin] < [$cover xMax] && [$cover xMin] < [$box xMax] && [$box yMin] < [$cover yMax] && [$cover yMin] < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] in a keep-out at [box_list $box]"
      }
      break
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside keep-outs"

# Pin sides and layers
# reg_*, clk and rst_n north in the ds/hs gap, acq_* west, out_* east, test pins south
set gap_x0 [expr {($column_x(ds) + $sram_width) * $dbu}]
set gap_x1 [expr {$column_x(hs) * $dbu}]
set wrong 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    reg_* - clk - rst_n {set side north}
    acq_* {set side west}
    out_* {set side east}
    default {set side south}
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr unplaced
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      switch $side {
        north {set ok [expr {[$shape yMax] == [$die yMax] && $x >= $gap_x0 && $x <= $gap_x1}]}
        south {set ok [expr {[$shape yMin] == [$die yMin]}]}
        west {set ok [expr {[$shape xMin] == [$die xMin]}]}
        east {set ok [expr {[$shape xMax] == [$die xMax]}]}
      }
      if {!$ok || $layer ni {Metal3 Metal4}} {
        incr wrong
        if {$wrong <= 5} {
          puts "      $name on $layer at [microns $x] [microns $y], want $side"
        }
      }
    }
  }
}
result [expr {$unplaced == 0}] "$unplaced signal ports without a pin"
result [expr {$wrong == 0}] "$wrong pins off their side or off Metal3/Metal4"

# Routing layers
# The flow routes signals on Metal1 to Metal5, and nothing of the block may be on TopMetal2
set settings [open $root/flow/fastroute.tcl]
set text [read $settings]
close $settings
set layers_ok [regexp {set_routing_layers -signal Metal([1-5])-Metal([1-5])\M} $text]
result $layers_ok "global routing confined to Metal1..Metal5 (flow/fastroute.tcl)"

set top_shapes 0
set high_signal 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set routed 1
  }
}

# Signal wires are read from the DEF that the flow writes beside a routed database, because
# the database's wires have no shape list in Tcl
if {[info exists routed]} {
  set def_path [file rootname $path].def
  if {[file extension $path] eq ".def"} {
    set def_path $path
  }
  if {![file exists $def_path]} {
    result 0 "signal wires above Metal5 not read: no DEF beside $path"
  } else {
    set def [open $def_path]
    set in_nets 0
    while {[gets $def line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        break
      } elseif {$in_nets} {
        incr high_signal [regexp -all {\m(TopMetal1|TopMetal2)\M} $line]
      }
    }
    close $def
    result [expr {$in_nets == 1}] "signal wires read from [file tail $def_path]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
result [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"
result [expr {$high_signal == 0}] "$high_signal signal wire shapes above Metal5"

# Scan
# Every flop is a scan flop with its enable on scan_en, through buffers at most
result [expr {$plain_flops == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, $plain_flops plain flops"

proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set off_enable 0
set stitched 0
foreach inst $flops {
  if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
    incr off_enable
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
result [expr {$off_enable == 0}] "$off_enable scan flops with SCE off scan_en"

# Chains run from scan_in[i] to scan_out[i] once stitched
if {$stitched == 0} {
  set required [expr {[info exists ::env(TFM_REQUIRE_CHAINS)] && $::env(TFM_REQUIRE_CHAINS)}]
  if {$required} {
    result 0 "scan chains stitched"
  } else {
    puts "SKIP  scan chains not stitched yet, chain count not checked"
  }
} else {
  set chains 0
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set iterm ""
    set net [$port getNet]
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        incr length
        if {$length == 1} {
          set tail [$inst getName]
        }
        set net [[$inst findITerm SCD] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    set reaches [expr {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"}]
    result $reaches "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flops"
    incr chains $reaches
    lappend lengths $length
    if {$length > 0} {
      result [expr {![regexp {meta|release_q\\?\[0\\?\]} $tail]}] "chain $chain ends on $tail, not on a synchronizer's first stage"
    }
  }
  result [expr {$chains == 9}] "$chains of 9 chains complete"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {$shortest >= 0.9 * $longest}] "chains of $shortest to $longest flops, balanced within 10%"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
