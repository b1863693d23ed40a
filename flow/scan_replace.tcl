# Scan flops

# Run ahead of the grid, because scan_replace crashes once the grid exists
scan_replace

# Scan enable
# Every scan flop shifts on scan_en. The scan inputs stay open until the nine chains are
# stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
puts "Scan: $scan_flops scan flops on scan_en, $plain_flops plain flops left"
if {$plain_flops > 0} {
  utl::error FLW 903 "$plain_flops flops have no scan twin"
}
