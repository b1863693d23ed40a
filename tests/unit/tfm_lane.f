rtl/tfm_clock_gate.sv
rtl/tfm_sram_2p_512x32.sv
rtl/tfm_lane.sv
