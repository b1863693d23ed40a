# Trevally-TFM scan shift mode

set shift_period 50.0

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name acq_clk -period $shift_period [get_ports acq_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Held high through the whole shift, which also bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Held high through the whole shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set acq_ref [at_mean_arrival acq_clk]
set port_budget [expr {0.2 * $shift_period}]

# Scan chains
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_ref -max $port_budget $clk_scan_inputs
set_input_delay {*}$clk_ref -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_ref -max $port_budget $clk_scan_outputs
set_output_delay {*}$clk_ref -min 0.0 $clk_scan_outputs
set_input_delay {*}$acq_ref -max $port_budget [get_ports {scan_in[8]}]
set_input_delay {*}$acq_ref -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$acq_ref -max $port_budget [get_ports {scan_out[8]}]
set_output_delay {*}$acq_ref -min 0.0 [get_ports {scan_out[8]}]

# Functional ports on clk
set clk_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] out_tready}]
set clk_outputs [get_ports {reg_ack reg_rdata[*] reg_irq out_tdata[*] out_tvalid out_tlast}]
set_input_delay {*}$clk_ref -max $port_budget $clk_inputs
set_input_delay {*}$clk_ref -min 0.0 $clk_inputs
set_output_delay {*}$clk_ref -max $port_budget $clk_outputs
set_output_delay {*}$clk_ref -min 0.0 $clk_outputs

# Functional ports on acq_clk
set acq_inputs [get_ports {acq_tdata[*] acq_tvalid acq_tlast acq_tuser}]
set_input_delay {*}$acq_ref -max $port_budget $acq_inputs
set_input_delay {*}$acq_ref -min 0.0 $acq_inputs
set_output_delay {*}$acq_ref -max $port_budget [get_ports acq_tready]
set_output_delay {*}$acq_ref -min 0.0 [get_ports acq_tready]

# Asynchronous resets
# With test_mode high the reset ports reach the flops directly and stay released while shifting,
# so they keep the same bound as in functional mode in place of an input budget
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n acq_rst_n}]
# No hold check on the reset ports, because they do not change during a shift
set_false_path -hold -from [get_ports {rst_n acq_rst_n}]

# Clock domain crossings
# The chains keep clk and acq_clk apart, and the functional crossings still go through
# synchronizers, so both directions keep the 8.0 ns bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks acq_clk]
# Crossings into clk get the same bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks acq_clk] -to [get_clocks clk]
# Hold is cut on the crossings, because the two shift clocks are not aligned to each other
set_false_path -hold -from [get_clocks clk] -to [get_clocks acq_clk]
# Same for crossings into clk
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks clk]
