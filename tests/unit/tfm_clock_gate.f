rtl/tfm_clock_gate.sv
