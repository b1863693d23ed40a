# Placed standard cells of trevally_tfm with their centres, decaps included, for decap_map.py

read_db $::env(TFM_MAP_DB)
set block [ord::get_db_block]

set out [open $::env(TFM_MAP_OUT) w]
puts $out "instance\tmaster\tx_um\ty_um"
set rows 0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $master_name]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] $master_name $x $y]
  incr rows
  if {[string match sg13g2_decap_* $master_name]} {
    incr decaps
  }
}
close $out

if {$rows == 0} {
  error "no standard cell in $::env(TFM_MAP_DB)"
}
puts "decap_map: $rows cells ($decaps decaps) written to $::env(TFM_MAP_OUT)"
