// Fusion and column tracker.
// After a live frame's last accumulate write we read the three banks of the owning lane in
// column-major order, scale each mode by its gain in two multiplier stages, keep the value
// of largest magnitude and flag crack-tip candidates. Reads are issued against credits for a
// small beat FIFO, so the datapath never stalls and only the two-entry skid buffer at the
// port sees out_tready.
module tfm_fusion #(
  parameter  int PIXEL_LANES = 2,
  parameter  int CREDITS     = 8,
  localparam int ADDR_BITS   = (PIXEL_LANES == 2) ? 9 : 10
) (
  input  logic                      clk,
  input  logic                      rst_out_n,
  input  logic                      rst_core_n,
  input  logic                      scan_en,

  // Frame hand-over
  input  logic                      acc_last_write,
  input  logic                      fuse_enable,
  output logic                      reads_done,
  output logic                      frame_sent,

  // Settings
  input  logic [15:0]               gain_ds,
  input  logic [15:0]               gain_hs,
  input  logic [15:0]               gain_mc,
  input  logic [15:0]               threshold,

  // Lane drain port, lane l on bits 32l+31:32l
  output logic [PIXEL_LANES-1:0]    rd_en,
  output logic [ADDR_BITS-1:0]      rd_addr,
  input  logic [32*PIXEL_LANES-1:0] ds_rdata,
  input  logic [32*PIXEL_LANES-1:0] hs_rdata,
  input  logic [32*PIXEL_LANES-1:0] mc_rdata,

  // Output stream
  output logic [31:0]               out_tdata,
  output logic                      out_tvalid,
  output logic                      out_tlast,
  input  logic                      out_tready
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int FIFO_BITS   = $clog2(CREDITS);
  localparam int BEAT_BITS   = 31;

  // Read issue
  logic                   start;
  logic                   reading;
  logic [9:0]             read_count;
  logic [9:0]             read_index;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   move;
  logic                   issue_lane;

  assign start = acc_last_write && fuse_enable;
  assign read_index = reading ? read_count : 10'd0;
  assign issue = (start || reading) && credits != '0;
  assign issue_lane = (PIXEL_LANES == 2) ? read_index[9] : 1'b0;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reading <= 1'b0;
      read_count <= '0;
      rd_en <= '0;
      rd_addr <= '0;
      reads_done <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_count <= '0;
      end
      if (issue) begin
        read_count <= read_index + 10'd1;
        if (read_index == 10'd1023) begin
          reading <= 1'b0;
        end
      end
      for (int lane = 0; lane < PIXEL_LANES; lane++) begin
        rd_en[lane] <= issue && issue_lane == lane[0];
      end
      if (issue) begin
        rd_addr <= read_index[ADDR_BITS-1:0];
      end
      reads_done <= issue && read_index == 10'd1023;
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(move);
    end
  end

  // Datapath clock gate, open from the cycle of the frame's last accumulate write
  logic fusion_clk;
  logic skid_valid;
  logic gate_enable;

  assign gate_enable = start || reading || credits != CREDIT_BITS'(CREDITS) || skid_valid;

  tfm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (fusion_clk)
  );

  // Read valid and lane select until the bank data arrives
  logic [2:0] read_valid;
  logic [2:0] read_lane;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= '0;
      read_lane <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
      read_lane <= {read_lane[1:0], issue_lane};
    end
  end

  // Settings copied next to the multipliers, because the register block sits across the die
  logic [15:0] gain_q [3];
  logic [15:0] threshold_q;

  always_ff @(posedge fusion_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gain_q <= '{default: '0};
      threshold_q <= '0;
    end else begin
      gain_q[0] <= gain_ds;
      gain_q[1] <= gain_hs;
      gain_q[2] <= gain_mc;
      threshold_q <= threshold;
    end
  end

  // Sum capture from the owning lane
  logic signed [23:0] sum_q [3];
  logic               sum_valid;
  logic [31:0]        lane_word [3];

  always_comb begin
    lane_word[0] = ds_rdata[31:0];
    lane_word[1] = hs_rdata[31:0];
    lane_word[2] = mc_rdata[31:0];
    if (PIXEL_LANES == 2 && read_lane[2]) begin
      lane_word[0] = ds_rdata[32*PIXEL_LANES-1 -: 32];
      lane_word[1] = hs_rdata[32*PIXEL_LANES-1 -: 32];
      lane_word[2] = mc_rdata[32*PIXEL_LANES-1 -: 32];
    end
  end

  always_ff @(posedge fusion_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_q <= '{default: '0};
    end else begin
      for (int mode = 0; mode < 3; mode++) begin
        sum_q[mode] <= lane_word[mode][23:0];
      end
    end
  end

  // Multiplier stage 1. The sixteen rows of sum x gain are reduced to two by carry-save
  // adders written out here, because synthesis maps a plain multiply to a chain of row
  // adders. Each row carries its sign bit inverted and one constant row takes back the
  // offset, so no row needs sign extension.
  localparam int PRODUCT_BITS = 41;
  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS+1] = '{17, 12, 8, 6, 4, 3, 2};

  typedef logic [PRODUCT_BITS-1:0] row_t;

  // Sum of -2^(23+j) over the sixteen rows, modulo 2^41
  localparam row_t SIGN_CORRECTION = (row_t'(1) << 40) | (row_t'(1) << 39) | (row_t'(1) << 23);

  function automatic logic [2*PRODUCT_BITS-1:0] reduce_rows(logic signed [23:0] sum,
                                                           logic [15:0] gain);
    row_t rows [17];
    row_t next [17];
    row_t a;
    row_t b;
    row_t c;
    int groups;

    for (int row = 0; row < 16; row++) begin
      rows[row] = row_t'({~(gain[row] & sum[23]), {23{gain[row]}} & sum[22:0]}) << row;
    end
    rows[16] = SIGN_CORRECTION;

    for (int level = 0; level < LEVELS; level++) begin
      groups = ROWS[level] / 3;
      next = '{default: '0};
      for (int group = 0; group < groups; group++) begin
        a = rows[3*group];
        b = rows[3*group+1];
        c = rows[3*group+2];
        next[2*group] = a ^ b ^ c;
        next[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 0; rest < ROWS[level] % 3; rest++) begin
        next[2*groups+rest] = rows[3*groups+rest];
      end
      rows = next;
    end

    return {rows[1], rows[0]};
  endfunction

  row_t carry_save [3][2];
  logic [2*PRODUCT_BITS-1:0] tree_out [3];

  always_comb begin
    for (int mode = 0; mode < 3; mode++) begin
      tree_out[mode] = reduce_rows(sum_q[mode], gain_q[mode]);
    end
  end

  always_ff @(posedge fusion_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int mode = 0; mode < 3; mode++) begin
        carry_save[mode][0] <= '0;
        carry_save[mode][1] <= '0;
      end
    end else begin
      for (int mode = 0; mode < 3; mode++) begin
        carry_save[mode][0] <= tree_out[mode][PRODUCT_BITS-1:0];
        carry_save[mode][1] <= tree_out[mode][2*PRODUCT_BITS-1:PRODUCT_BITS];
      end
    end
  end

  // Multiplier stage 2, add, shift and saturate
  logic signed [40:0] product [3];
  logic signed [28:0] shifted [3];
  logic signed [15:0] scaled [3];

  always_comb begin
    for (int mode = 0; mode < 3; mode++) begin
      product[mode] = carry_save[mode][0] + carry_save[mode][1];
      shifted[mode] = product[mode][40:12];
    end
  end

  always_ff @(posedge fusion_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scaled <= '{default: '0};
    end else begin
      for (int mode = 0; mode < 3; mode++) begin
        if (shifted[mode] > 29'sd32767) begin
          scaled[mode] <= 16'sd32767;
        end else if (shifted[mode] < -29'sd32768) begin
          scaled[mode] <= -16'sd32768;
        end else begin
          scaled[mode] <= shifted[mode][15:0];
        end
      end
    end
  end

  logic [1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      sum_valid <= read_valid[2];
      stage_valid <= {stage_valid[0], sum_valid};
    end
  end

  // Select and flag
  logic        select_valid;
  logic [16:0] magnitude [3];
  logic [1:0]  winner;
  logic [15:0] fused;
  logic        candidate;

  assign select_valid = stage_valid[1];

  always_comb begin
    for (int mode = 0; mode < 3; mode++) begin
      magnitude[mode] = scaled[mode][15] ? 17'(-{scaled[mode][15], scaled[mode]})
                                         : {1'b0, scaled[mode]};
    end
  end

  always_comb begin
    if (magnitude[0] >= magnitude[1] && magnitude[0] >= magnitude[2]) begin
      winner = 2'd0;
    end else if (magnitude[1] >= magnitude[2]) begin
      winner = 2'd1;
    end else begin
      winner = 2'd2;
    end
  end

  assign fused = scaled[winner];
  assign candidate = magnitude[0] > {1'b0, threshold_q} && magnitude[2] > {1'b0, threshold_q}
                     && scaled[0][15] != scaled[2][15];

  // Column tracker
  logic       tracker_clk;
  logic [9:0] beat_count;
  logic [4:0] row;
  logic       column_any;
  logic [4:0] first_row;
  logic [4:0] last_row;
  logic       any_before;
  logic       any_next;
  logic [4:0] first_next;
  logic [4:0] last_next;

  tfm_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  assign row = beat_count[4:0];
  assign any_before = column_any && row != 5'd0;
  assign any_next = any_before || candidate;
  assign first_next = any_before ? first_row : (candidate ? row : 5'd0);
  assign last_next = candidate ? row : (any_before ? last_row : 5'd0);

  always_ff @(posedge tracker_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_count <= '0;
      column_any <= 1'b0;
      first_row <= '0;
      last_row <= '0;
    end else begin
      beat_count <= beat_count + 10'd1;
      column_any <= any_next;
      first_row <= first_next;
      last_row <= last_next;
    end
  end

  // Beat, with the column report on row 31 and tlast in bit 30
  logic [BEAT_BITS-1:0] beat;
  logic                 column_end;

  assign column_end = row == 5'd31;
  assign beat = {beat_count == 10'd1023,
                 column_end ? {last_next, first_next, any_next} : 11'd0,
                 candidate, winner, fused};

  // Beat FIFO, sized by the credits so it never overflows
  logic [BEAT_BITS-1:0] fifo [CREDITS];
  logic [FIFO_BITS-1:0] fifo_read;
  logic [FIFO_BITS-1:0] fifo_write;
  logic [CREDIT_BITS-1:0] fifo_count;
  logic                 fifo_empty;
  logic                 push;
  logic                 pop;
  logic                 skid_in_valid;
  logic [BEAT_BITS-1:0] skid_in;

  assign fifo_empty = fifo_count == '0;
  assign skid_in_valid = !fifo_empty || select_valid;
  assign skid_in = fifo_empty ? beat : fifo[fifo_read];
  assign move = skid_in_valid && !skid_valid;
  assign pop = move && !fifo_empty;
  assign push = select_valid && !(move && fifo_empty);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (pop) begin
        fifo_read <= FIFO_BITS'((int'(fifo_read) + 1) % CREDITS);
      end
      if (push) begin
        fifo_write <= FIFO_BITS'((int'(fifo_write) + 1) % CREDITS);
      end
      fifo_count <= fifo_count + CREDIT_BITS'(push) - CREDIT_BITS'(pop);
    end
  end

  always_ff @(posedge fusion_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo <= '{default: '0};
    end else if (push) begin
      fifo[fifo_write] <= beat;
    end
  end

  // Two-entry skid buffer, the only logic on out_tready
  logic [BEAT_BITS-1:0] out_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 out_free;

  assign out_free = !out_tvalid || out_tready;

  always_ff @(posedge clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_tvalid <= 1'b0;
    end else if (out_free) begin
      out_tvalid <= move || skid_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_valid <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (move) begin
        skid_valid <= 1'b1;
      end
      frame_sent <= out_tvalid && out_tready && out_beat[BEAT_BITS-1];
    end
  end

  always_ff @(posedge fusion_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_beat <= '0;
      skid_beat <= '0;
    end else begin
      if (out_free) begin
        out_beat <= skid_valid ? skid_beat : skid_in;
      end
      if (!skid_valid) begin
        skid_beat <= skid_in;
      end
    end
  end

  assign out_tdata = {2'b00, out_beat[29:0]};
  assign out_tlast = out_beat[BEAT_BITS-1];

  // First beat no later than 7 cycles after the edge that performs the last write
  logic [3:0] latency_count;
  logic       latency_armed;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      latency_armed <= 1'b0;
      latency_count <= '0;
    end else if (start) begin
      latency_armed <= 1'b1;
      latency_count <= '0;
    end else if (latency_armed) begin
      assert (out_tvalid || latency_count < 4'd7)
        else $error("tfm_fusion: first beat later than 7 cycles after the last accumulate write");
      if (out_tvalid) begin
        latency_armed <= 1'b0;
      end else begin
        latency_count <= latency_count + 4'd1;
      end
    end
  end

endmodule
