# Core and die size from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Netlist areas
# ABC's buffers are removed later in this step, so they do not count
set macro_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
  } elseif {![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    if {[string match sg13g2_dfrbpq_* $name]} {
      incr flop_count
    }
  }
}

# Cell area after placement
# Scan swaps every flop for sg13g2_sdfrbpq_1. Port buffers, shared ties and repair then add
# about 8%, the figure measured on the placed base.
set db [ord::get_db]
set scan_delta [expr {[master_area [$db findMaster sg13g2_sdfrbpq_1] $dbu] - [master_area [$db findMaster sg13g2_dfrbpq_1] $dbu]}]
set placement_growth 0.08
set placed_cell_area [expr {($cell_area + $flop_count * $scan_delta) * (1.0 + $placement_growth)}]

# Core at 53% with a 3:2 die
# The margins are whole tracks across and whole rows upward, 10.08 and 11.34 um. For a 3:2 die
# the core width is then 1.5 h + k with k = 3 * 11.34 - 2 * 10.08, and h solves 1.5 h^2 + k h = area.
set utilization 0.53
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78
set core_target [expr {($macro_area + $placed_cell_area) / $utilization}]
set k [expr {3 * $margin_y - 2 * $margin_x}]
set height [expr {(-$k + sqrt($k * $k + 6.0 * $core_target)) / 3.0}]
set core_height [expr {round($height / $row_height) * $row_height}]
set core_width [expr {round((1.5 * $core_height + $k) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Core sizing: macros %.0f um2, cells %.0f um2 with %d flops, %.0f um2 placed estimate" \
  $macro_area $cell_area $flop_count $placed_cell_area]
puts [format "Core sizing: core %.2f x %.2f um (%.3f mm2, %.1f%% utilization), die %.2f x %.2f um (%.4f:1)" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {100.0 * ($macro_area + $placed_cell_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
