rtl/tfm_clock_gate.sv
rtl/tfm_regs.sv
