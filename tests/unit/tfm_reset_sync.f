rtl/tfm_reset_sync.sv
