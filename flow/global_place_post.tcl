# After global placement

# Read-data buffers
# Released to detailed placement and repair, which may size them but keep them by their pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match table_read_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
