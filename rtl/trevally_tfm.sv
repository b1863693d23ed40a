// Trevally-TFM imaging engine.
// Every memory wrapper and unit sits directly in this module under the name the floorplan
// looks for, so the lane count is chosen by parameter-dependent wiring rather than by
// generate scopes. With one lane, the lane-1 units and sample buffers are left without loads
// and synthesis removes them, and the lane-1 bank wrappers hold the upper half of lane 0.
module trevally_tfm #(
  parameter int PIXEL_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic [63:0] acq_tdata,
  input  logic        acq_tvalid,
  input  logic        acq_tlast,
  input  logic        acq_tuser,
  output logic        acq_tready,
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LANE0_ADDR_BITS = (PIXEL_LANES == 2) ? 9 : 10;
  localparam int LANE0_BANKS = (PIXEL_LANES == 2) ? 1 : 2;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic rst_out_n;
  logic rst_core_n;
  logic acq_rst_in_n;
  logic acq_rst_out_n;
  logic acq_rst_core_n;

  assign acq_rst_in_n = acq_rst_n & rst_n;

  tfm_reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_out_n),
    .rst_core_n (rst_core_n)
  );

  tfm_reset_sync u_reset_acq (
    .clk        (acq_clk),
    .rst_n_in   (acq_rst_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (acq_rst_out_n),
    .rst_core_n (acq_rst_core_n)
  );

  // Registers
  logic         run;
  logic         abort;
  logic [8:0]   gate_start_ds;
  logic [8:0]   gate_start_hs;
  logic [8:0]   gate_start_mc;
  logic [15:0]  gain_ds;
  logic [15:0]  gain_hs;
  logic [15:0]  gain_mc;
  logic [15:0]  threshold;
  logic         cfg_table_en;
  logic         cfg_table_we;
  logic [7:0]   cfg_table_addr;
  logic [191:0] cfg_table_wdata;
  logic [191:0] cfg_table_rdata;
  logic         busy;
  logic         frame_done;
  logic         framing_error;
  logic         acq_reset;

  tfm_regs #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_regs (
    .clk             (clk),
    .rst_out_n       (rst_out_n),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .busy            (busy),
    .frame_done      (frame_done),
    .framing_error   (framing_error),
    .acq_reset       (acq_reset),
    .run             (run),
    .abort           (abort),
    .gate_start_ds   (gate_start_ds),
    .gate_start_hs   (gate_start_hs),
    .gate_start_mc   (gate_start_mc),
    .gain_ds         (gain_ds),
    .gain_hs         (gain_hs),
    .gain_mc         (gain_mc),
    .threshold       (threshold),
    .cfg_table_en    (cfg_table_en),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .cfg_table_rdata (cfg_table_rdata)
  );

  // Loader and sample-buffer write ports, lane then mode (ds, hs, mc)
  logic        load_go;
  logic        pair_begin;
  logic        pair_done;
  logic [7:0]  pair_index;
  logic        pair_half;
  logic        frame_start;
  logic        frame_abort;
  logic        loading;
  logic        sbuf_a_en [2][3];
  logic [8:0]  sbuf_a_addr [2][3];
  logic [31:0] sbuf_a_wdata [2][3];

  tfm_loader u_loader (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .acq_clk          (acq_clk),
    .acq_rst_out_n    (acq_rst_out_n),
    .acq_rst_core_n   (acq_rst_core_n),
    .acq_tdata        (acq_tdata),
    .acq_tvalid       (acq_tvalid),
    .acq_tlast        (acq_tlast),
    .acq_tuser        (acq_tuser),
    .acq_tready       (acq_tready),
    .run              (run),
    .abort            (abort),
    .gate_start_ds    (gate_start_ds),
    .gate_start_hs    (gate_start_hs),
    .gate_start_mc    (gate_start_mc),
    .load_go          (load_go),
    .pair_begin       (pair_begin),
    .pair_done        (pair_done),
    .pair_index       (pair_index),
    .pair_half        (pair_half),
    .frame_start      (frame_start),
    .frame_abort      (frame_abort),
    .loading          (loading),
    .framing_error    (framing_error),
    .acq_reset        (acq_reset),
    .sbuf_l0_ds_en    (sbuf_a_en[0][0]),
    .sbuf_l0_ds_addr  (sbuf_a_addr[0][0]),
    .sbuf_l0_ds_wdata (sbuf_a_wdata[0][0]),
    .sbuf_l0_hs_en    (sbuf_a_en[0][1]),
    .sbuf_l0_hs_addr  (sbuf_a_addr[0][1]),
    .sbuf_l0_hs_wdata (sbuf_a_wdata[0][1]),
    .sbuf_l0_mc_en    (sbuf_a_en[0][2]),
    .sbuf_l0_mc_addr  (sbuf_a_addr[0][2]),
    .sbuf_l0_mc_wdata (sbuf_a_wdata[0][2]),
    .sbuf_l1_ds_en    (sbuf_a_en[1][0]),
    .sbuf_l1_ds_addr  (sbuf_a_addr[1][0]),
    .sbuf_l1_ds_wdata (sbuf_a_wdata[1][0]),
    .sbuf_l1_hs_en    (sbuf_a_en[1][1]),
    .sbuf_l1_hs_addr  (sbuf_a_addr[1][1]),
    .sbuf_l1_hs_wdata (sbuf_a_wdata[1][1]),
    .sbuf_l1_mc_en    (sbuf_a_en[1][2]),
    .sbuf_l1_mc_addr  (sbuf_a_addr[1][2]),
    .sbuf_l1_mc_wdata (sbuf_a_wdata[1][2])
  );

  // Sequencer
  logic       slot_start;
  logic [7:0] slot_pair;
  logic       slot_half;
  logic       prefetch_req;
  logic [7:0] prefetch_pair;
  logic       prefetch_ready;
  logic       acc_last_write;
  logic       fuse_enable;
  logic       reads_done;
  logic       frame_sent;

  tfm_sequencer #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .abort          (abort),
    .busy           (busy),
    .frame_done     (frame_done),
    .load_go        (load_go),
    .pair_begin     (pair_begin),
    .pair_done      (pair_done),
    .pair_index     (pair_index),
    .pair_half      (pair_half),
    .frame_start    (frame_start),
    .frame_abort    (frame_abort),
    .loading        (loading),
    .slot_start     (slot_start),
    .slot_pair      (slot_pair),
    .slot_half      (slot_half),
    .prefetch_req   (prefetch_req),
    .prefetch_pair  (prefetch_pair),
    .prefetch_ready (prefetch_ready),
    .acc_last_write (acc_last_write),
    .fuse_enable    (fuse_enable),
    .reads_done     (reads_done),
    .frame_sent     (frame_sent)
  );

  // Interpolator and delay tables
  logic                        table_en;
  logic                        table_we;
  logic [7:0]                  table_addr;
  logic [191:0]                table_wdata;
  logic [191:0]                table_rdata;
  logic                        tok_valid;
  logic [LANE0_ADDR_BITS-1:0]  tok_pixel;
  logic [13*PIXEL_LANES-1:0]   tok_ds;
  logic [13*PIXEL_LANES-1:0]   tok_hs;
  logic [13*PIXEL_LANES-1:0]   tok_mc;
  logic                        tok_half;
  logic                        tok_first;
  logic                        tok_last;

  tfm_delay_interp #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_interp (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .slot_pair       (slot_pair),
    .slot_half       (slot_half),
    .prefetch_req    (prefetch_req),
    .prefetch_pair   (prefetch_pair),
    .prefetch_ready  (prefetch_ready),
    .cfg_table_en    (cfg_table_en),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .cfg_table_rdata (cfg_table_rdata),
    .table_en        (table_en),
    .table_we        (table_we),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .tok_valid       (tok_valid),
    .tok_pixel       (tok_pixel),
    .tok_ds          (tok_ds),
    .tok_hs          (tok_hs),
    .tok_mc          (tok_mc),
    .tok_half        (tok_half),
    .tok_first       (tok_first),
    .tok_last        (tok_last)
  );

  tfm_sram_1p_256x64 u_table_0 (
    .clk   (clk),
    .en    (table_en),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata[63:0]),
    .rdata (table_rdata[63:0])
  );

  tfm_sram_1p_256x64 u_table_1 (
    .clk   (clk),
    .en    (table_en),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata[127:64]),
    .rdata (table_rdata[127:64])
  );

  tfm_sram_1p_256x64 u_table_2 (
    .clk   (clk),
    .en    (table_en),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata[191:128]),
    .rdata (table_rdata[191:128])
  );

  // Lane inputs, mode order ds, hs, mc
  logic [8:0]  gate_start [3];
  logic [12:0] lane0_delay [3];
  logic [12:0] lane1_delay [3];
  logic        lane1_tok_valid;
  logic [8:0]  lane1_tok_pixel;

  assign gate_start[0] = gate_start_ds;
  assign gate_start[1] = gate_start_hs;
  assign gate_start[2] = gate_start_mc;
  assign lane0_delay[0] = tok_ds[12:0];
  assign lane0_delay[1] = tok_hs[12:0];
  assign lane0_delay[2] = tok_mc[12:0];

  // Sample-buffer read ports
  logic        sbuf_b_en [2][3];
  logic [8:0]  sbuf_b_addr [2][3];
  logic [31:0] sbuf_b_rdata [2][3];

  // Accumulator ports of the lanes, and of the six bank wrappers
  logic [LANE0_BANKS-1:0]    lane0_acc_a_en [3];
  logic [8:0]                lane0_acc_a_addr [3];
  logic [31:0]               lane0_acc_a_wdata [3];
  logic [LANE0_BANKS-1:0]    lane0_acc_b_en [3];
  logic [8:0]                lane0_acc_b_addr [3];
  logic [32*LANE0_BANKS-1:0] lane0_acc_b_rdata [3];
  logic                      lane1_acc_a_en [3];
  logic [8:0]                lane1_acc_a_addr [3];
  logic [31:0]               lane1_acc_a_wdata [3];
  logic                      lane1_acc_b_en [3];
  logic [8:0]                lane1_acc_b_addr [3];
  logic [31:0]               lane1_acc_b_rdata [3];
  logic                      bank_a_en [2][3];
  logic [8:0]                bank_a_addr [2][3];
  logic [31:0]               bank_a_wdata [2][3];
  logic                      bank_b_en [2][3];
  logic [8:0]                bank_b_addr [2][3];
  logic [31:0]               bank_b_rdata [2][3];

  // Fusion drain port
  logic [PIXEL_LANES-1:0]     fusion_rd_en;
  logic [LANE0_ADDR_BITS-1:0] fusion_rd_addr;
  logic                       lane1_fusion_rd_en;
  logic [31:0]                lane0_acc_rdata [3];
  logic [31:0]                lane1_acc_rdata [3];
  logic [32*PIXEL_LANES-1:0]  fusion_ds_rdata;
  logic [32*PIXEL_LANES-1:0]  fusion_hs_rdata;
  logic [32*PIXEL_LANES-1:0]  fusion_mc_rdata;
  logic                       lane_last_write [2][3];

  assign acc_last_write = lane_last_write[0][0];

  // Lane-count wiring
  if (PIXEL_LANES == 2) begin : g_two_lanes
    assign lane1_tok_valid = tok_valid;
    assign lane1_tok_pixel = tok_pixel;
    assign lane1_delay[0] = tok_ds[25:13];
    assign lane1_delay[1] = tok_hs[25:13];
    assign lane1_delay[2] = tok_mc[25:13];
    assign lane1_fusion_rd_en = fusion_rd_en[1];
    assign fusion_ds_rdata = {lane1_acc_rdata[0], lane0_acc_rdata[0]};
    assign fusion_hs_rdata = {lane1_acc_rdata[1], lane0_acc_rdata[1]};
    assign fusion_mc_rdata = {lane1_acc_rdata[2], lane0_acc_rdata[2]};
    for (genvar mode = 0; mode < 3; mode++) begin : g_mode
      assign bank_a_en[0][mode] = lane0_acc_a_en[mode][0];
      assign bank_a_addr[0][mode] = lane0_acc_a_addr[mode];
      assign bank_a_wdata[0][mode] = lane0_acc_a_wdata[mode];
      assign bank_b_en[0][mode] = lane0_acc_b_en[mode][0];
      assign bank_b_addr[0][mode] = lane0_acc_b_addr[mode];
      assign lane0_acc_b_rdata[mode] = bank_b_rdata[0][mode];
      assign bank_a_en[1][mode] = lane1_acc_a_en[mode];
      assign bank_a_addr[1][mode] = lane1_acc_a_addr[mode];
      assign bank_a_wdata[1][mode] = lane1_acc_a_wdata[mode];
      assign bank_b_en[1][mode] = lane1_acc_b_en[mode];
      assign bank_b_addr[1][mode] = lane1_acc_b_addr[mode];
      assign lane1_acc_b_rdata[mode] = bank_b_rdata[1][mode];
    end
  end else begin : g_one_lane
    assign lane1_tok_valid = 1'b0;
    assign lane1_tok_pixel = '0;
    assign lane1_delay = '{default: '0};
    assign lane1_fusion_rd_en = 1'b0;
    assign fusion_ds_rdata = lane0_acc_rdata[0];
    assign fusion_hs_rdata = lane0_acc_rdata[1];
    assign fusion_mc_rdata = lane0_acc_rdata[2];
    for (genvar mode = 0; mode < 3; mode++) begin : g_mode
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_a_en[bank][mode] = lane0_acc_a_en[mode][bank];
        assign bank_a_addr[bank][mode] = lane0_acc_a_addr[mode];
        assign bank_a_wdata[bank][mode] = lane0_acc_a_wdata[mode];
        assign bank_b_en[bank][mode] = lane0_acc_b_en[mode][bank];
        assign bank_b_addr[bank][mode] = lane0_acc_b_addr[mode];
      end
      assign lane0_acc_b_rdata[mode] = {bank_b_rdata[1][mode], bank_b_rdata[0][mode]};
      assign lane1_acc_b_rdata[mode] = '0;
    end
  end

  // Lane 0
  tfm_lane #(
    .ACC_ADDR_BITS (LANE0_ADDR_BITS)
  ) u_lane_l0_ds (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tok_valid      (tok_valid),
    .tok_pixel      (tok_pixel),
    .tok_delay      (lane0_delay[0]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start[0]),
    .sbuf_b_en      (sbuf_b_en[0][0]),
    .sbuf_b_addr    (sbuf_b_addr[0][0]),
    .sbuf_b_rdata   (sbuf_b_rdata[0][0]),
    .acc_a_en       (lane0_acc_a_en[0]),
    .acc_a_addr     (lane0_acc_a_addr[0]),
    .acc_a_wdata    (lane0_acc_a_wdata[0]),
    .acc_b_en       (lane0_acc_b_en[0]),
    .acc_b_addr     (lane0_acc_b_addr[0]),
    .acc_b_rdata    (lane0_acc_b_rdata[0]),
    .fusion_rd_en   (fusion_rd_en[0]),
    .fusion_rd_addr (fusion_rd_addr),
    .acc_rdata_q    (lane0_acc_rdata[0]),
    .acc_last_write (lane_last_write[0][0])
  );

  tfm_lane #(
    .ACC_ADDR_BITS (LANE0_ADDR_BITS)
  ) u_lane_l0_hs (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tok_valid      (tok_valid),
    .tok_pixel      (tok_pixel),
    .tok_delay      (lane0_delay[1]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start[1]),
    .sbuf_b_en      (sbuf_b_en[0][1]),
    .sbuf_b_addr    (sbuf_b_addr[0][1]),
    .sbuf_b_rdata   (sbuf_b_rdata[0][1]),
    .acc_a_en       (lane0_acc_a_en[1]),
    .acc_a_addr     (lane0_acc_a_addr[1]),
    .acc_a_wdata    (lane0_acc_a_wdata[1]),
    .acc_b_en       (lane0_acc_b_en[1]),
    .acc_b_addr     (lane0_acc_b_addr[1]),
    .acc_b_rdata    (lane0_acc_b_rdata[1]),
    .fusion_rd_en   (fusion_rd_en[0]),
    .fusion_rd_addr (fusion_rd_addr),
    .acc_rdata_q    (lane0_acc_rdata[1]),
    .acc_last_write (lane_last_write[0][1])
  );

  tfm_lane #(
    .ACC_ADDR_BITS (LANE0_ADDR_BITS)
  ) u_lane_l0_mc (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tok_valid      (tok_valid),
    .tok_pixel      (tok_pixel),
    .tok_delay      (lane0_delay[2]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start[2]),
    .sbuf_b_en      (sbuf_b_en[0][2]),
    .sbuf_b_addr    (sbuf_b_addr[0][2]),
    .sbuf_b_rdata   (sbuf_b_rdata[0][2]),
    .acc_a_en       (lane0_acc_a_en[2]),
    .acc_a_addr     (lane0_acc_a_addr[2]),
    .acc_a_wdata    (lane0_acc_a_wdata[2]),
    .acc_b_en       (lane0_acc_b_en[2]),
    .acc_b_addr     (lane0_acc_b_addr[2]),
    .acc_b_rdata    (lane0_acc_b_rdata[2]),
    .fusion_rd_en   (fusion_rd_en[0]),
    .fusion_rd_addr (fusion_rd_addr),
    .acc_rdata_q    (lane0_acc_rdata[2]),
    .acc_last_write (lane_last_write[0][2])
  );

  // Lane 1, without loads when there is one lane
  tfm_lane #(
    .ACC_ADDR_BITS (9)
  ) u_lane_l1_ds (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tok_valid      (lane1_tok_valid),
    .tok_pixel      (lane1_tok_pixel),
    .tok_delay      (lane1_delay[0]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start[0]),
    .sbuf_b_en      (sbuf_b_en[1][0]),
    .sbuf_b_addr    (sbuf_b_addr[1][0]),
    .sbuf_b_rdata   (sbuf_b_rdata[1][0]),
    .acc_a_en       (lane1_acc_a_en[0]),
    .acc_a_addr     (lane1_acc_a_addr[0]),
    .acc_a_wdata    (lane1_acc_a_wdata[0]),
    .acc_b_en       (lane1_acc_b_en[0]),
    .acc_b_addr     (lane1_acc_b_addr[0]),
    .acc_b_rdata    (lane1_acc_b_rdata[0]),
    .fusion_rd_en   (lane1_fusion_rd_en),
    .fusion_rd_addr (fusion_rd_addr[8:0]),
    .acc_rdata_q    (lane1_acc_rdata[0]),
    .acc_last_write (lane_last_write[1][0])
  );

  tfm_lane #(
    .ACC_ADDR_BITS (9)
  ) u_lane_l1_hs (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tok_valid      (lane1_tok_valid),
    .tok_pixel      (lane1_tok_pixel),
    .tok_delay      (lane1_delay[1]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start[1]),
    .sbuf_b_en      (sbuf_b_en[1][1]),
    .sbuf_b_addr    (sbuf_b_addr[1][1]),
    .sbuf_b_rdata   (sbuf_b_rdata[1][1]),
    .acc_a_en       (lane1_acc_a_en[1]),
    .acc_a_addr     (lane1_acc_a_addr[1]),
    .acc_a_wdata    (lane1_acc_a_wdata[1]),
    .acc_b_en       (lane1_acc_b_en[1]),
    .acc_b_addr     (lane1_acc_b_addr[1]),
    .acc_b_rdata    (lane1_acc_b_rdata[1]),
    .fusion_rd_en   (lane1_fusion_rd_en),
    .fusion_rd_addr (fusion_rd_addr[8:0]),
    .acc_rdata_q    (lane1_acc_rdata[1]),
    .acc_last_write (lane_last_write[1][1])
  );

  tfm_lane #(
    .ACC_ADDR_BITS (9)
  ) u_lane_l1_mc (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .tok_valid      (lane1_tok_valid),
    .tok_pixel      (lane1_tok_pixel),
    .tok_delay      (lane1_delay[2]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start[2]),
    .sbuf_b_en      (sbuf_b_en[1][2]),
    .sbuf_b_addr    (sbuf_b_addr[1][2]),
    .sbuf_b_rdata   (sbuf_b_rdata[1][2]),
    .acc_a_en       (lane1_acc_a_en[2]),
    .acc_a_addr     (lane1_acc_a_addr[2]),
    .acc_a_wdata    (lane1_acc_a_wdata[2]),
    .acc_b_en       (lane1_acc_b_en[2]),
    .acc_b_addr     (lane1_acc_b_addr[2]),
    .acc_b_rdata    (lane1_acc_b_rdata[2]),
    .fusion_rd_en   (lane1_fusion_rd_en),
    .fusion_rd_addr (fusion_rd_addr[8:0]),
    .acc_rdata_q    (lane1_acc_rdata[2]),
    .acc_last_write (lane_last_write[1][2])
  );

  // Sample buffers
  tfm_sram_2p_512x32 u_sbuf_l0_ds (
    .clk     (clk),
    .a_en    (sbuf_a_en[0][0]),
    .a_addr  (sbuf_a_addr[0][0]),
    .a_wdata (sbuf_a_wdata[0][0]),
    .b_en    (sbuf_b_en[0][0]),
    .b_addr  (sbuf_b_addr[0][0]),
    .b_rdata (sbuf_b_rdata[0][0])
  );

  tfm_sram_2p_512x32 u_sbuf_l0_hs (
    .clk     (clk),
    .a_en    (sbuf_a_en[0][1]),
    .a_addr  (sbuf_a_addr[0][1]),
    .a_wdata (sbuf_a_wdata[0][1]),
    .b_en    (sbuf_b_en[0][1]),
    .b_addr  (sbuf_b_addr[0][1]),
    .b_rdata (sbuf_b_rdata[0][1])
  );

  tfm_sram_2p_512x32 u_sbuf_l0_mc (
    .clk     (clk),
    .a_en    (sbuf_a_en[0][2]),
    .a_addr  (sbuf_a_addr[0][2]),
    .a_wdata (sbuf_a_wdata[0][2]),
    .b_en    (sbuf_b_en[0][2]),
    .b_addr  (sbuf_b_addr[0][2]),
    .b_rdata (sbuf_b_rdata[0][2])
  );

  tfm_sram_2p_512x32 u_sbuf_l1_ds (
    .clk     (clk),
    .a_en    (sbuf_a_en[1][0]),
    .a_addr  (sbuf_a_addr[1][0]),
    .a_wdata (sbuf_a_wdata[1][0]),
    .b_en    (sbuf_b_en[1][0]),
    .b_addr  (sbuf_b_addr[1][0]),
    .b_rdata (sbuf_b_rdata[1][0])
  );

  tfm_sram_2p_512x32 u_sbuf_l1_hs (
    .clk     (clk),
    .a_en    (sbuf_a_en[1][1]),
    .a_addr  (sbuf_a_addr[1][1]),
    .a_wdata (sbuf_a_wdata[1][1]),
    .b_en    (sbuf_b_en[1][1]),
    .b_addr  (sbuf_b_addr[1][1]),
    .b_rdata (sbuf_b_rdata[1][1])
  );

  tfm_sram_2p_512x32 u_sbuf_l1_mc (
    .clk     (clk),
    .a_en    (sbuf_a_en[1][2]),
    .a_addr  (sbuf_a_addr[1][2]),
    .a_wdata (sbuf_a_wdata[1][2]),
    .b_en    (sbuf_b_en[1][2]),
    .b_addr  (sbuf_b_addr[1][2]),
    .b_rdata (sbuf_b_rdata[1][2])
  );

  // Accumulator banks
  tfm_sram_2p_512x32 u_acc_l0_ds (
    .clk     (clk),
    .a_en    (bank_a_en[0][0]),
    .a_addr  (bank_a_addr[0][0]),
    .a_wdata (bank_a_wdata[0][0]),
    .b_en    (bank_b_en[0][0]),
    .b_addr  (bank_b_addr[0][0]),
    .b_rdata (bank_b_rdata[0][0])
  );

  tfm_sram_2p_512x32 u_acc_l0_hs (
    .clk     (clk),
    .a_en    (bank_a_en[0][1]),
    .a_addr  (bank_a_addr[0][1]),
    .a_wdata (bank_a_wdata[0][1]),
    .b_en    (bank_b_en[0][1]),
    .b_addr  (bank_b_addr[0][1]),
    .b_rdata (bank_b_rdata[0][1])
  );

  tfm_sram_2p_512x32 u_acc_l0_mc (
    .clk     (clk),
    .a_en    (bank_a_en[0][2]),
    .a_addr  (bank_a_addr[0][2]),
    .a_wdata (bank_a_wdata[0][2]),
    .b_en    (bank_b_en[0][2]),
    .b_addr  (bank_b_addr[0][2]),
    .b_rdata (bank_b_rdata[0][2])
  );

  tfm_sram_2p_512x32 u_acc_l1_ds (
    .clk     (clk),
    .a_en    (bank_a_en[1][0]),
    .a_addr  (bank_a_addr[1][0]),
    .a_wdata (bank_a_wdata[1][0]),
    .b_en    (bank_b_en[1][0]),
    .b_addr  (bank_b_addr[1][0]),
    .b_rdata (bank_b_rdata[1][0])
  );

  tfm_sram_2p_512x32 u_acc_l1_hs (
    .clk     (clk),
    .a_en    (bank_a_en[1][1]),
    .a_addr  (bank_a_addr[1][1]),
    .a_wdata (bank_a_wdata[1][1]),
    .b_en    (bank_b_en[1][1]),
    .b_addr  (bank_b_addr[1][1]),
    .b_rdata (bank_b_rdata[1][1])
  );

  tfm_sram_2p_512x32 u_acc_l1_mc (
    .clk     (clk),
    .a_en    (bank_a_en[1][2]),
    .a_addr  (bank_a_addr[1][2]),
    .a_wdata (bank_a_wdata[1][2]),
    .b_en    (bank_b_en[1][2]),
    .b_addr  (bank_b_addr[1][2]),
    .b_rdata (bank_b_rdata[1][2])
  );

  // Fusion
  tfm_fusion #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_fusion (
    .clk            (clk),
    .rst_out_n      (rst_out_n),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .acc_last_write (acc_last_write),
    .fuse_enable    (fuse_enable),
    .reads_done     (reads_done),
    .frame_sent     (frame_sent),
    .gain_ds        (gain_ds),
    .gain_hs        (gain_hs),
    .gain_mc        (gain_mc),
    .threshold      (threshold),
    .rd_en          (fusion_rd_en),
    .rd_addr        (fusion_rd_addr),
    .ds_rdata       (fusion_ds_rdata),
    .hs_rdata       (fusion_hs_rdata),
    .mc_rdata       (fusion_mc_rdata),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready)
  );

endmodule
