rtl/tfm_sync.sv
rtl/tfm_reset_sync.sv
rtl/tfm_clock_gate.sv
rtl/tfm_async_fifo.sv
rtl/tfm_loader.sv
