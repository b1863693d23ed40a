// Accumulator lane for one mode. Each pixel token's delay is turned into a gate offset, the
// sample pair at that offset is read from the sample buffer and interpolated, and the result
// is added into the pixel's sum with a read on bank port B and a write on port A. Tokens
// arrive two cycles before the sample read reaches the buffer pins, and the write follows the
// read by five cycles. Fusion borrows port B after the frame to drain the sums.
module tfm_lane #(
  parameter  int ACC_ADDR_BITS = 9,
  localparam int BANKS         = 2 ** (ACC_ADDR_BITS - 9)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Pixel tokens and gate start
  input  logic                     tok_valid,
  input  logic [ACC_ADDR_BITS-1:0] tok_pixel,
  input  logic [12:0]              tok_delay,
  input  logic                     tok_half,
  input  logic                     tok_first,
  input  logic                     tok_last,
  input  logic [8:0]               gate_start,

  // Sample buffer port B
  output logic                     sbuf_b_en,
  output logic [8:0]               sbuf_b_addr,
  input  logic [31:0]              sbuf_b_rdata,

  // Accumulator banks, bank i holds pixels i*512 to i*512+511
  output logic [BANKS-1:0]         acc_a_en,
  output logic [8:0]               acc_a_addr,
  output logic [31:0]              acc_a_wdata,
  output logic [BANKS-1:0]         acc_b_en,
  output logic [8:0]               acc_b_addr,
  input  logic [32*BANKS-1:0]      acc_b_rdata,

  // Fusion drain
  input  logic                     fusion_rd_en,
  input  logic [ACC_ADDR_BITS-1:0] fusion_rd_addr,
  output logic [31:0]              acc_rdata_q,
  output logic                     acc_last_write
);

  function automatic int bank_of(logic [ACC_ADDR_BITS-1:0] address);
    return (BANKS == 2) ? int'(address[ACC_ADDR_BITS-1]) : 0;
  endfunction

  logic gated_clk;
  logic gate_enable;

  tfm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Token register at the lane inputs
  logic                     in_valid;
  logic [ACC_ADDR_BITS-1:0] in_pixel;
  logic [12:0]              in_delay;
  logic                     in_half;
  logic                     in_first;
  logic                     in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_pixel <= '0;
      in_delay <= '0;
      in_half  <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= tok_valid;
      in_pixel <= tok_pixel;
      in_delay <= tok_delay;
      in_half  <= tok_half;
      in_first <= tok_first;
      in_last  <= tok_last;
    end
  end

  // Gate offset and range check
  logic signed [13:0] offset;
  logic               in_range;

  assign offset   = $signed({1'b0, in_delay}) - $signed({2'b00, gate_start, 3'b000});
  assign in_range = offset >= 0 && offset < 14'sd2040;

  // Valid flags and sideband, one per stage after the input register
  logic [4:0]                    valid;
  logic [4:0][ACC_ADDR_BITS-1:0] pixel;
  logic [3:0][2:0]               fraction;
  logic [3:0]                    sample_ok;
  logic [4:0]                    first;
  logic [4:0]                    last;
  logic                          write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      sbuf_b_en  <= 1'b0;
      write_last <= 1'b0;
    end else begin
      valid      <= {valid[3:0], in_valid};
      sbuf_b_en  <= in_valid && in_range;
      write_last <= valid[4] && last[4];
    end
  end

  // Sample read address and sideband
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sbuf_b_addr <= '0;
      pixel       <= '0;
      fraction    <= '0;
      sample_ok   <= '0;
      first       <= '0;
      last        <= '0;
    end else begin
      sbuf_b_addr <= {in_half, offset[10:3]};
      pixel       <= {pixel[3:0], in_pixel};
      fraction    <= {fraction[2:0], offset[2:0]};
      sample_ok   <= {sample_ok[2:0], in_range};
      first       <= {first[3:0], in_first};
      last        <= {last[3:0], in_last};
    end
  end

  // Sample capture at the buffer outputs
  logic [31:0] sample_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word <= '0;
    end else begin
      sample_word <= sbuf_b_rdata;
    end
  end

  // Linear interpolation between the two samples
  logic signed [15:0] sample_low;
  logic signed [16:0] sample_step;
  logic signed [19:0] step_product;
  logic signed [15:0] value;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_low  <= '0;
      sample_step <= '0;
    end else begin
      sample_low  <= sample_word[15:0];
      sample_step <= $signed(sample_word[31:16]) - $signed(sample_word[15:0]);
    end
  end

  assign step_product = $signed({1'b0, fraction[3]}) * sample_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (sample_ok[3]) begin
      value <= sample_low + 16'(step_product >>> 3);
    end else begin
      value <= '0;
    end
  end

  // Accumulator read, at the pins while the sample word is captured
  logic [BANKS-1:0]      lane_b_en;
  logic [8:0]            lane_b_addr;
  logic [BANKS-1:0]      fusion_bank;
  logic [1:0][BANKS-1:0] bank_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_b_en <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_b_en[bank] <= valid[1] && !first[1] && bank == bank_of(pixel[1]);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_b_addr <= '0;
    end else begin
      lane_b_addr <= pixel[1][8:0];
    end
  end

  // Fusion takes port B on the input side of the pins
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fusion_bank[bank] = fusion_rd_en && bank == bank_of(fusion_rd_addr);
    end
  end

  assign acc_b_en   = fusion_rd_en ? fusion_bank : lane_b_en;
  assign acc_b_addr = fusion_rd_en ? fusion_rd_addr[8:0] : lane_b_addr;

  // Bank capture, loaded on every enabled cycle
  logic [32*BANKS-1:0] bank_word;
  logic                fusion_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_word <= '0;
    end else begin
      bank_word <= acc_b_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fusion_pending <= 1'b0;
      bank_select    <= '0;
    end else begin
      fusion_pending <= fusion_rd_en;
      bank_select[0] <= acc_b_en;
      bank_select[1] <= bank_select[0];
    end
  end

  always_comb begin
    acc_rdata_q = bank_word[31:0];
    for (int bank = 1; bank < BANKS; bank++) begin
      if (bank_select[1][bank]) begin
        acc_rdata_q = bank_word[32*bank +: 32];
      end
    end
  end

  // Add and write back, pair 0 overwrites
  logic signed [23:0] sum;
  logic [BANKS-1:0]   write_bank;

  assign sum = first[4] ? 24'(value) : $signed(acc_rdata_q[23:0]) + 24'(value);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_bank[bank] = valid[4] && bank == bank_of(pixel[4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_en <= '0;
    end else begin
      acc_a_en <= write_bank;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_addr  <= '0;
      acc_a_wdata <= '0;
    end else begin
      acc_a_addr  <= pixel[4][8:0];
      acc_a_wdata <= {{8{sum[23]}}, sum};
    end
  end

  assign acc_last_write = write_last;

  // Gate enable from free-running control state
  assign gate_enable = in_valid || valid != '0 || fusion_pending;

endmodule
