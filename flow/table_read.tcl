# Read-data buffers at the tables' pin edges
#
# A table's read word is captured anywhere in the centre band, up to about 600 um from its pin,
# and the macro's read-data pins allow only 64 fF. Each A_DOUT pin therefore gets a buf_4 in the
# first row outside the pin keep-out, right below the pin, held there through global placement.
# flow/global_place_post.tcl releases them to detailed placement and repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_halo 10.0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_width [$buffer_master getWidth]

proc ::table_pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set count 0
foreach table [$block getInsts] {
  if {![[$table getMaster] isBlock] || ![regexp {^u_table_(\d)[./]u_mem$} [$table getName] -> index]} continue
  if {[$table getOrient] ne "R0"} {
    utl::error FLW 920 "Table read buffers: [$table getName] does not face south"
  }

  # Row below the keep-out
  set limit [expr {[[$table getBBox] yMin] - round($pin_halo * $dbu)}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMax] <= $limit && ($row eq "" || [$box yMax] > [[$row getBBox] yMax])} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 921 "Table read buffers: no row below [$table getName]"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]

  set pins [lmap iterm [$table getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    list [::table_pin_x $iterm] $iterm
  }]
  set next_x [$row_box xMin]
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x iterm
    set bit [regsub {.*\[(\d+)\]$} [[$iterm getMTerm] getName] {\1}]
    set name "table_read_${index}_$bit"
    set x [expr {max($next_x, [$row_box xMin] + ($pin_x - $buffer_width / 2 - [$row_box xMin]) / $site * $site)}]
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 -buffer_name $name \
      -net_name "${name}_net" -location [list [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $table} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "" || ![string match ${name}* [$buffer getName]]} {
      utl::error FLW 922 "Table read buffers: $name was not inserted"
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
    set next_x [expr {$x + $buffer_width}]
    incr count
  }
}
puts "Table read buffers: $count"
if {$count != 192} {
  utl::error FLW 923 "Table read buffers: $count of 192 read-data pins buffered"
}
