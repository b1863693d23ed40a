// The loader takes acquisition beats through the asynchronous FIFO, checks the framing and
// hands the sequencer one sample per cycle once it has a load_go for the pair. For every
// consumed sample i+1 it forms the word {s[i+1], s[i]} and writes it into the sample buffers
// of each mode at word i - G, twelve cycles later, through a broadcast pipeline whose last
// register stage is one copy per buffer so that it can be placed beside that buffer.
module tfm_loader (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        acq_clk,
  input  logic        acq_rst_out_n,

  input  logic [63:0] acq_tdata,
  input  logic        acq_tvalid,
  input  logic        acq_tlast,
  input  logic        acq_tuser,
  output logic        acq_tready,

  input  logic        run,
  input  logic        abort,
  input  logic [8:0]  gate_start_ds,
  input  logic [8:0]  gate_start_hs,
  input  logic [8:0]  gate_start_mc,

  input  logic        load_go,
  output logic        pair_begin,
  output logic        pair_done,
  output logic [7:0]  pair_index,
  output logic        pair_half,
  output logic        frame_start,
  output logic        frame_abort,
  output logic        loading,
  output logic        framing_error,
  output logic        acq_reset,

  output logic        sbuf_l0_ds_en,
  output logic [8:0]  sbuf_l0_ds_addr,
  output logic [31:0] sbuf_l0_ds_wdata,
  output logic        sbuf_l0_hs_en,
  output logic [8:0]  sbuf_l0_hs_addr,
  output logic [31:0] sbuf_l0_hs_wdata,
  output logic        sbuf_l0_mc_en,
  output logic [8:0]  sbuf_l0_mc_addr,
  output logic [31:0] sbuf_l0_mc_wdata,
  output logic        sbuf_l1_ds_en,
  output logic [8:0]  sbuf_l1_ds_addr,
  output logic [31:0] sbuf_l1_ds_wdata,
  output logic        sbuf_l1_hs_en,
  output logic [8:0]  sbuf_l1_hs_addr,
  output logic [31:0] sbuf_l1_hs_wdata,
  output logic        sbuf_l1_mc_en,
  output logic [8:0]  sbuf_l1_mc_addr,
  output logic [31:0] sbuf_l1_mc_wdata
);

endmodule
