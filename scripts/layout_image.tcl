# Small layout picture of a trevally_tfm database

read_db $::env(TFM_IMAGE_DB)

# Cells, macros and pins only, since the supply straps would cover the die
set view {}
foreach {control visible} {
  Layers/* false
  Nets/* false
  Instances/* true
  Shape\ Types/Pins true
  Misc/Instances/Blockages true
  Misc/Scale\ bar true
  Misc/Detailed\ view true
} {
  lappend view -display_option [list $control $visible]
}

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 700.0}] {*}$view $::env(TFM_IMAGE)
