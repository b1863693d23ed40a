rtl/tfm_sync.sv
