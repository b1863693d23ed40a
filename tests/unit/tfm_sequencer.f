rtl/tfm_sequencer.sv
