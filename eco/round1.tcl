# Round 1 of the 120 MHz ECO: driver sizes at the misses
#
# The routed base at 8.333 ns loses its time on weak drivers of long routed nets, so the round
# gives those nets stronger drivers and repairs setup by sizing, as the base's closure does.
# Hold repair adds buffers at the endpoints only.
source [file join [file dirname [info script]] .. flow drivers.tcl]
::strengthen_drivers
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
