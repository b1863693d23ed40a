rtl/tfm_clock_gate.sv
rtl/tfm_sram_1p_256x64.sv
rtl/tfm_delay_interp.sv
rtl/tfm_lane.sv
