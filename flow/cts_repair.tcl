# Clock balance and timing repair against the built tree

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# Port budgets count from the mean clock arrival, so the SDC is read again once the tree is final
set ::clock_tree_built 1
source $::env(TFM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
# A hold margin of a few ps was used up by extraction, so repair keeps 0.1 ns
repair_timing -setup_margin 0.3 -hold_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
