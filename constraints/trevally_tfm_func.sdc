# Trevally-TFM functional mode

# The 120 MHz ECO view sets clk_period to 8.333 before this file is read
if {![info exists clk_period]} {
  set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 8.696}]
}
set acq_period 20.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Held low in functional operation. The flow leaves it free, so that placement and hold
  # repair also see the shift paths.
  set_case_analysis 0 [get_ports test_mode]
  # Held low in functional operation, left free in the flow for the same reason
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the scan inputs outside a shift, and with scan_en low no flop reads them
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set acq_ref [at_mean_arrival acq_clk]

# Test inputs in the flow
# The flow times the test inputs like scan ports, so that repair buffers the fanout of scan_en
# and test_mode as a tree and the first flop of each chain has a constrained scan input
if {![info exists ::env(SIGNOFF_MODE)]} {
  set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$clk_ref -max [expr {0.2 * $clk_period}] $clk_test_inputs
  set_input_delay {*}$clk_ref -min 0.0 $clk_test_inputs
  set_input_delay {*}$acq_ref -max [expr {0.2 * $acq_period}] [get_ports {scan_in[8]}]
  set_input_delay {*}$acq_ref -min 0.0 [get_ports {scan_in[8]}]
}

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$clk_ref -max [expr {0.5 * $clk_period}] $reg_inputs
set_input_delay {*}$clk_ref -min 0.0 $reg_inputs
set_output_delay {*}$clk_ref -max [expr {0.5 * $clk_period}] $reg_outputs
set_output_delay {*}$clk_ref -min 0.0 $reg_outputs

# Output stream
set_input_delay {*}$clk_ref -max [expr {0.4 * $clk_period}] [get_ports out_tready]
set_input_delay {*}$clk_ref -min 0.0 [get_ports out_tready]
set out_ports [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_output_delay {*}$clk_ref -max [expr {0.4 * $clk_period}] $out_ports
set_output_delay {*}$clk_ref -min 0.0 $out_ports

# Acquisition stream
set acq_inputs [get_ports {acq_tdata[*] acq_tvalid acq_tlast acq_tuser}]
set_input_delay {*}$acq_ref -max 9.0 $acq_inputs
set_input_delay {*}$acq_ref -min 0.0 $acq_inputs
set_output_delay {*}$acq_ref -max 9.0 [get_ports acq_tready]
set_output_delay {*}$acq_ref -min 0.0 [get_ports acq_tready]

# Scan outputs
# Only the tester reads scan_out, and only in scan shift, so in functional operation each one
# keeps a bound from its chain's last flop in place of a port budget
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and acq_rst_n are asserted without a clock and released through two-flop synchronizers,
# so their paths get a bound in place of an input budget
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n acq_rst_n}]
# No hold check on the reset ports, because the synchronizers take the release at any time
set_false_path -hold -from [get_ports {rst_n acq_rst_n}]

# Clock domain crossings
# clk and acq_clk are asynchronous, and only Gray pointers, held FIFO words and the reset
# handshake cross, each through a synchronizer. Both directions are bounded to 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks acq_clk]
# Crossings into clk get the same bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks acq_clk] -to [get_clocks clk]
# Hold is cut on the crossings, because a synchronizer takes the data at any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks acq_clk]
# Same for crossings into clk
set_false_path -hold -from [get_clocks acq_clk] -to [get_clocks clk]
