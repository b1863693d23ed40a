# Macro rows, ties, keep-outs and pins of trevally_tfm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Columns and strips
# Three mode columns 100 um apart. What is left of the width goes to the west and east strips in
# the ratio 250:325, since fusion in the east needs more room than the loader in the west.
set sram_width 685.49
set sram_height 219.77
set table_width 784.48
set table_height 118.78
set column_gap 100.0
set columns_width [expr {3 * $sram_width + 2 * $column_gap}]
set west_strip [snap [expr {($core_width - $columns_width) * 250.0 / 575.0}] $site_width]
set column_x(ds) [expr {$core_x0 + $west_strip}]
set column_pitch [expr {ceil(($sram_width + $column_gap) / $site_width) * $site_width}]
set column_x(hs) [expr {$column_x(ds) + $column_pitch}]
set column_x(mc) [expr {$column_x(hs) + $column_pitch}]
set east_strip [expr {$core_x1 - $column_x(mc) - $sram_width}]

# Table row
# Table 0 ends at the ds/hs gap and table 1 starts at the hs column. Table 2 stands 100 um east of
# table 1, so row T can be crossed there too and not only in the strips and the ds/hs gap, which
# the routed base showed full (clock and data nets detoured round row T).
set table_gap 100.0
set table_x(0) [snap [expr {$column_x(ds) + $sram_width - $table_width}] $site_width]
set table_x(1) $column_x(hs)
set table_x(2) [snap [expr {$table_x(1) + $table_width + $table_gap}] $site_width]
set table_west_strip [expr {$table_x(0) - $core_x0}]
set table_east_strip [expr {$core_x1 - $table_x(2) - $table_width}]
if {$table_west_strip < 50.0 || $table_east_strip < 50.0} {
  utl::error FLW 901 [format "Table row leaves %.1f and %.1f um of the strips" $table_west_strip $table_east_strip]
}

# Bands
# Rows A and D sit on the core edges. The remaining height is 18% for each accumulate channel
# and 32% for each centre band, where the lanes' sample fetch and the interpolator go.
set spare_height [expr {$core_height - 4 * $sram_height - $table_height}]
set channel_height [snap [expr {0.18 * $spare_height}] $row_height]
set centre_height [snap [expr {0.32 * $spare_height}] $row_height]
set row_y(D) $core_y0
set row_y(C) [expr {$row_y(D) + $sram_height + $channel_height}]
set row_y(T) [snap [expr {$row_y(C) + $sram_height + $centre_height}] $row_height]
set row_y(B) [snap [expr {$row_y(T) + $table_height + $centre_height}] $row_height]
set row_y(A) [expr {$core_y1 - $sram_height}]
set channel_1 [expr {$row_y(A) - $row_y(B) - $sram_height}]
set centre_low [expr {$row_y(T) - $row_y(C) - $sram_height}]
set centre_up [expr {$row_y(B) - $row_y(T) - $table_height}]

puts [format "Floorplan: strips %.1f west and %.1f east, %.1f and %.1f beside row T" \
  $west_strip $east_strip $table_west_strip $table_east_strip]
puts [format "Floorplan: ch0 %.1f, centre %.1f below and %.1f above row T, ch1 %.1f um" \
  $channel_height $centre_low $centre_up $channel_1]

# Macros
proc find_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_mem$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 902 "No macro u_mem under $wrapper"
}

# Rows A, B and T face their pins south (R0), rows C and D face them north (MX). The macros'
# pin pitch matches no track pitch, so they are placed exactly where the rows put them.
set placements {}
foreach mode {ds hs mc} {
  lappend placements u_acc_l1_$mode $column_x($mode) $row_y(A) R0
  lappend placements u_sbuf_l1_$mode $column_x($mode) $row_y(B) R0
  lappend placements u_sbuf_l0_$mode $column_x($mode) $row_y(C) MX
  lappend placements u_acc_l0_$mode $column_x($mode) $row_y(D) MX
}
foreach index {0 1 2} {
  lappend placements u_table_$index $table_x($index) $row_y(T) R0
}
foreach {wrapper x y orientation} $placements {
  set inst [find_macro $block $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-14s %8.2f %8.2f %s" $wrapper $x $y $orientation]
}

# Tie cells
# Each tie drives at most eight neighbouring pins of one instance, where the flow's tie repair
# would give every tied pin its own tie. That saves about 3,700 cells and leaves the macros'
# pin edges to the hold buffers of the SRAM inputs. A tied port keeps a tie of its own.
set tie_count 0
foreach {master port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set tie_master [[ord::get_db] findMaster $master]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $tie_master} {
      continue
    }
    set net [[$tie findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        dict lappend loads [[$iterm getInst] getName] [list [[$iterm getBBox] xMin] $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend loads [$bterm getName] [list 0 $bterm]
    }
    foreach {owner pins} $loads {
      set pins [lsort -integer -index 0 $pins]
      for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set new_tie [odb::dbInst_create $block $tie_master "tie_$tie_count"]
        set new_net [odb::dbNet_create $block "tie_net_$tie_count"]
        [$new_tie findITerm $port] connect $new_net
        foreach pin [lrange $pins $first [expr {$first + 7}]] {
          set term [lindex $pin 1]
          $term disconnect
          $term connect $new_net
        }
        incr tie_count
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Floorplan: $tie_count tie cells"

# Keep-outs
# 10 um on the pin edge leaves the router room to reach the pins, 5 um elsewhere
set pin_halo 10.0
set halo 5.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $halo}]
  set y0 [expr {double([$box yMin]) / $dbu - $halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $halo}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {$y1 - $halo + $pin_halo}]
  } else {
    set y0 [expr {$y0 + $halo - $pin_halo}]
  }
  create_blockage -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

# Column gaps
# Beside the 2P rows the gaps carry every vertical wire between the bands, so logic there is
# held to 30%, which leaves room mostly for repeaters
foreach {left right} {ds hs hs mc} {
  set x0 [expr {$column_x($left) + $sram_width + $halo}]
  set x1 [expr {$column_x($right) - $halo}]
  foreach row {A B C D} {
    create_blockage -region [list $x0 $row_y($row) $x1 [expr {$row_y($row) + $sram_height}]] -max_density 30
  }
}

# Pins
# Each side gets its ports in one run of evenly spaced pins on the track grid
proc place_run {names layer side edge start pitch} {
  set position $start
  foreach name $names {
    switch $side {
      north - south {set location [list [snap $position 0.48] $edge]}
      west - east {set location [list $edge [snap $position 0.42]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 0.8} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Register port, clock and reset north in the ds/hs gap, clk in its middle
set north [concat [bus reg_addr 16] [bus reg_wdata 32] reg_we reg_req clk rst_n reg_ack reg_irq [bus reg_rdata 32]]
set gap_centre [expr {$column_x(ds) + $sram_width + $column_gap / 2}]
set pitch 0.96
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
place_run $north Metal4 north $die_y1 [expr {$gap_centre - $pitch * ([lsearch $north clk])}] $pitch

# Test pins south in the same gap
set south [concat [bus scan_in 9] test_mode scan_en [bus scan_out 9]]
set pitch 1.92
place_run $south Metal4 south $die_y0 [expr {$gap_centre - $pitch * ([llength $south] - 1) / 2}] $pitch

# Streams west and east, centred on row T
set row_t_centre [expr {$row_y(T) + $table_height / 2}]
set west [concat acq_clk acq_rst_n acq_tvalid acq_tuser acq_tlast acq_tready [bus acq_tdata 64]]
set pitch 1.26
place_run $west Metal3 west $die_x0 [expr {$row_t_centre - $pitch * ([llength $west] - 1) / 2}] $pitch
set east [concat out_tready out_tvalid out_tlast [bus out_tdata 32]]
place_run $east Metal3 east $die_x1 [expr {$row_t_centre - $pitch * ([llength $east] - 1) / 2}] $pitch
