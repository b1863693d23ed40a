rtl/tfm_sram_1p_256x64.sv
