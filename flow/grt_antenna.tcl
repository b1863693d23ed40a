# Antenna repair and decap cells on the global routes

# A ratio margin of 30% leaves room for the detailed router's detours, so that the loop after
# detailed routing seldom has to run again
repair_antennas -iterations 5 -ratio_margin 30

# Decap cells in the free sites
source [file join [file dirname [info script]] decap.tcl]
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
