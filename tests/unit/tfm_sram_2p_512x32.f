rtl/tfm_sram_2p_512x32.sv
