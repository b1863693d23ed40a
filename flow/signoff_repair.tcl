# Last repair of the base, at sign-off's corners and parasitics
#
# The flow's own repair after routing reads a nominal extraction, and sign-off reads 12% more
# wire capacitance at the slow corner. Routed nets keep their routes here: drivers are sized up
# or given a buf_8, and setup is repaired by sizing alone, because buffers placed on a Steiner
# tree were routed round the macro rows in the closure trial. Only hold repair adds buffers,
# which stand at their endpoints.
source [file join [file dirname [info script]] drivers.tcl]
::strengthen_drivers
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
