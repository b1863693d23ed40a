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
  input  logic        acq_rst_core_n,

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

  localparam int MODES = 3;
  localparam int LANES = 2;
  localparam int DELAY_STAGES = 8;

  // FIFO head
  logic [65:0] head_data;
  logic        head_valid;
  logic        head_pop;
  logic        head_tuser;
  logic        head_tlast;
  logic        write_reset;

  // Framing and consumption state
  logic        frame_open;
  logic [6:0]  pop_beat;
  logic [7:0]  pop_pair;
  logic        start_error;
  logic        beat_full;
  logic [63:0] beat_samples;
  logic [8:0]  sample_count;
  logic        go_held;

  logic        tlast_expected;
  logic        bad_tuser;
  logic        bad_tlast;
  logic        stop;
  logic        beat_free;
  logic        start;
  logic        take;
  logic        drop;
  logic        beat_load;
  logic        consume;
  logic        last_pair;

  // Write pipeline
  logic                   datapath_clk;
  logic                   datapath_enable;
  logic [11:1]            stage_valid;
  logic [15:0]            delay_sample [1:DELAY_STAGES];
  logic [8:0]             delay_index [1:DELAY_STAGES];
  logic                   delay_half [1:DELAY_STAGES];
  logic [15:0]            word_high;
  logic [15:0]            word_low;
  logic                   offset_half;
  logic [9:0]             offset [MODES];
  logic [8:0]             gate_start [MODES];
  logic [31:0]            broadcast_data;
  logic [8:0]             broadcast_addr [MODES];
  logic [MODES-1:0]       broadcast_en;
  (* keep *) logic [31:0] lane_data [LANES];
  (* keep *) logic [8:0]  lane_addr [LANES][MODES];
  (* keep *) logic        lane_en [LANES][MODES];
  (* keep *) logic [31:0] buffer_data [LANES][MODES];
  (* keep *) logic [8:0]  buffer_addr [LANES][MODES];
  (* keep *) logic        buffer_en [LANES][MODES];

  // Input FIFO
  tfm_async_fifo #(.WIDTH(66)) u_fifo (
    .write_clk     (acq_clk),
    .write_rst_n   (acq_rst_out_n),
    .write_close_n (acq_rst_core_n),
    .write_data    ({acq_tuser, acq_tlast, acq_tdata}),
    .write_valid   (acq_tvalid),
    .write_ready   (acq_tready),
    .read_clk      (clk),
    .read_rst_n    (rst_core_n),
    .read_data     (head_data),
    .read_valid    (head_valid),
    .read_pop      (head_pop),
    .write_reset   (write_reset)
  );

  assign head_tuser = head_data[65];
  assign head_tlast = head_data[64];

  // Framing checks at the FIFO head
  assign tlast_expected = pop_beat == 7'd127;
  assign bad_tuser = head_valid & head_tuser & frame_open;
  assign bad_tlast = head_valid & ~head_tuser & frame_open & (head_tlast != tlast_expected);
  assign stop = abort | bad_tuser | bad_tlast | start_error | (write_reset & loading);

  // Beat moves
  assign beat_free = ~beat_full | (consume & (sample_count[1:0] == 2'd3));
  assign start = head_valid & head_tuser & ~frame_open & run & beat_free & ~stop;
  assign take = head_valid & ~head_tuser & frame_open & ~bad_tlast & beat_free & ~stop;
  assign drop = head_valid & ~head_tuser & ~frame_open & ~stop;
  assign beat_load = start | take;
  assign head_pop = start | take | drop | bad_tlast;

  // Sample consumption
  assign consume = beat_full & ~stop & ((sample_count != 9'd0) | go_held | load_go);
  assign pair_begin = consume & (sample_count == 9'd0);
  assign pair_done = consume & (sample_count == 9'd511);
  assign last_pair = pair_index == 8'd255;

  // Events
  assign frame_start = start;
  assign frame_abort = loading & stop;
  assign framing_error = bad_tuser | bad_tlast | start_error;
  assign acq_reset = write_reset;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      go_held <= 1'b0;
    end else begin
      go_held <= ~abort & (go_held | load_go) & ~pair_begin;
    end
  end

  // A tuser beat that also carries tlast starts its frame and is aborted in the next cycle
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_error <= 1'b0;
    end else begin
      start_error <= start & head_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
      loading <= 1'b0;
      pop_beat <= 7'd0;
      pop_pair <= 8'd0;
      beat_full <= 1'b0;
      sample_count <= 9'd0;
      pair_index <= 8'd0;
      pair_half <= 1'b0;
    end else if (frame_abort) begin
      frame_open <= 1'b0;
      loading <= 1'b0;
      beat_full <= 1'b0;
      sample_count <= 9'd0;
      pair_index <= 8'd0;
    end else begin
      if (consume) begin
        sample_count <= sample_count + 9'd1;
      end
      if (pair_done) begin
        pair_index <= pair_index + 8'd1;
        pair_half <= ~pair_half;
      end
      if (pair_done & last_pair) begin
        loading <= 1'b0;
      end

      if (beat_load) begin
        beat_full <= 1'b1;
      end else if (consume & (sample_count[1:0] == 2'd3)) begin
        beat_full <= 1'b0;
      end

      if (start) begin
        frame_open <= 1'b1;
        loading <= 1'b1;
        pop_beat <= 7'd1;
        pop_pair <= 8'd0;
      end else if (take) begin
        pop_beat <= pop_beat + 7'd1;
        if (tlast_expected) begin
          pop_pair <= pop_pair + 8'd1;
        end
        if (tlast_expected & (pop_pair == 8'd255)) begin
          frame_open <= 1'b0;
        end
      end
    end
  end

  // Datapath clock gate
  assign datapath_enable = beat_load | consume | (|stage_valid);

  tfm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_samples <= 64'd0;
    end else if (beat_load) begin
      beat_samples <= head_data[63:0];
    end
  end

  // Write pipeline valid bits
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], consume};
    end
  end

  // Consumed samples wait here until their write slot
  always_ff @(posedge datapath_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int stage = 1; stage <= DELAY_STAGES; stage++) begin
        delay_sample[stage] <= 16'd0;
        delay_index[stage] <= 9'd0;
        delay_half[stage] <= 1'b0;
      end
    end else begin
      delay_sample[1] <= beat_samples[16*sample_count[1:0] +: 16];
      delay_index[1] <= sample_count;
      delay_half[1] <= pair_half;
      for (int stage = 2; stage <= DELAY_STAGES; stage++) begin
        delay_sample[stage] <= delay_sample[stage-1];
        delay_index[stage] <= delay_index[stage-1];
        delay_half[stage] <= delay_half[stage-1];
      end
    end
  end

  // Word and per-mode offset, o = i - G - 1 for the word ending at sample i
  assign gate_start[0] = gate_start_ds;
  assign gate_start[1] = gate_start_hs;
  assign gate_start[2] = gate_start_mc;

  always_ff @(posedge datapath_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_high <= 16'd0;
      word_low <= 16'd0;
      offset_half <= 1'b0;
      for (int mode = 0; mode < MODES; mode++) begin
        offset[mode] <= 10'd0;
      end
    end else begin
      if (stage_valid[DELAY_STAGES]) begin
        word_high <= delay_sample[DELAY_STAGES];
        word_low <= word_high;
      end
      offset_half <= delay_half[DELAY_STAGES];
      for (int mode = 0; mode < MODES; mode++) begin
        offset[mode] <= {1'b0, delay_index[DELAY_STAGES]} + {1'b1, ~gate_start[mode]};
      end
    end
  end

  // Broadcast stage in the loader
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      broadcast_en <= '0;
    end else begin
      for (int mode = 0; mode < MODES; mode++) begin
        broadcast_en[mode] <= stage_valid[9] & (offset[mode][9:8] == 2'd0) & (offset[mode][7:0] != 8'hff);
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      broadcast_data <= 32'd0;
      for (int mode = 0; mode < MODES; mode++) begin
        broadcast_addr[mode] <= 9'd0;
      end
    end else begin
      broadcast_data <= {word_high, word_low};
      for (int mode = 0; mode < MODES; mode++) begin
        broadcast_addr[mode] <= {offset_half, offset[mode][7:0]};
      end
    end
  end

  // One copy per lane row, then one per buffer. Synthesis must not merge these copies, because
  // each is placed next to its own buffer. The keep attributes preserve their names so that the
  // flow can select them.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int mode = 0; mode < MODES; mode++) begin
          lane_en[lane][mode] <= 1'b0;
          buffer_en[lane][mode] <= 1'b0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int mode = 0; mode < MODES; mode++) begin
          lane_en[lane][mode] <= broadcast_en[mode];
          buffer_en[lane][mode] <= lane_en[lane][mode];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[lane] <= 32'd0;
        for (int mode = 0; mode < MODES; mode++) begin
          lane_addr[lane][mode] <= 9'd0;
          buffer_data[lane][mode] <= 32'd0;
          buffer_addr[lane][mode] <= 9'd0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data[lane] <= broadcast_data;
        for (int mode = 0; mode < MODES; mode++) begin
          lane_addr[lane][mode] <= broadcast_addr[mode];
          if (lane_en[lane][mode]) begin
            buffer_data[lane][mode] <= lane_data[lane];
            buffer_addr[lane][mode] <= lane_addr[lane][mode];
          end
        end
      end
    end
  end

  // Buffer ports
  assign sbuf_l0_ds_en = buffer_en[0][0];
  assign sbuf_l0_ds_addr = buffer_addr[0][0];
  assign sbuf_l0_ds_wdata = buffer_data[0][0];
  assign sbuf_l0_hs_en = buffer_en[0][1];
  assign sbuf_l0_hs_addr = buffer_addr[0][1];
  assign sbuf_l0_hs_wdata = buffer_data[0][1];
  assign sbuf_l0_mc_en = buffer_en[0][2];
  assign sbuf_l0_mc_addr = buffer_addr[0][2];
  assign sbuf_l0_mc_wdata = buffer_data[0][2];
  assign sbuf_l1_ds_en = buffer_en[1][0];
  assign sbuf_l1_ds_addr = buffer_addr[1][0];
  assign sbuf_l1_ds_wdata = buffer_data[1][0];
  assign sbuf_l1_hs_en = buffer_en[1][1];
  assign sbuf_l1_hs_addr = buffer_addr[1][1];
  assign sbuf_l1_hs_wdata = buffer_data[1][1];
  assign sbuf_l1_mc_en = buffer_en[1][2];
  assign sbuf_l1_mc_addr = buffer_addr[1][2];
  assign sbuf_l1_mc_wdata = buffer_data[1][2];

endmodule
