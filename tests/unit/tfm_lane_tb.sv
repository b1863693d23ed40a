// Unit test of tfm_lane with one accumulator bank and with two
module tfm_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic done_one;
  logic done_two;
  int   errors_one;
  int   errors_two;

  always #5 clk = ~clk;

  tfm_lane_bench #(.ACC_ADDR_BITS(9)) u_one_bank (
    .clk    (clk),
    .done   (done_one),
    .errors (errors_one)
  );

  tfm_lane_bench #(.ACC_ADDR_BITS(10)) u_two_banks (
    .clk    (clk),
    .done   (done_two),
    .errors (errors_two)
  );

  // Keep the simulator's closing statistics off stdout so the verdict is the last line
  initial begin
    wait (done_one && done_two);
    $c("Verilated::threadContextp()->quiet(true);");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: timeout");
    $c("Verilated::threadContextp()->quiet(true);");
    $finish;
  end

  final begin
    if (done_one && done_two && errors_one + errors_two == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors_one + errors_two);
      $display("UNIT FAIL");
    end
  end

endmodule

// One lane with its sample buffer and banks, a token source and a reference of the sums
module tfm_lane_bench #(
  parameter int ACC_ADDR_BITS = 9
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int BANKS  = 2 ** (ACC_ADDR_BITS - 9);
  localparam int PIXELS = 1 << ACC_ADDR_BITS;

  logic                     rst_n = 1'b0;
  logic                     tok_valid = 1'b0;
  logic [ACC_ADDR_BITS-1:0] tok_pixel = '0;
  logic [12:0]              tok_delay = '0;
  logic                     tok_half = 1'b0;
  logic                     tok_first = 1'b0;
  logic                     tok_last = 1'b0;
  logic [8:0]               gate_start = '0;
  logic                     sbuf_b_en;
  logic [8:0]               sbuf_b_addr;
  logic [31:0]              sbuf_b_rdata;
  logic                     sbuf_a_en = 1'b0;
  logic [8:0]               sbuf_a_addr = '0;
  logic [31:0]              sbuf_a_wdata = '0;
  logic [BANKS-1:0]         acc_a_en;
  logic [8:0]               acc_a_addr;
  logic [31:0]              acc_a_wdata;
  logic [BANKS-1:0]         acc_b_en;
  logic [8:0]               acc_b_addr;
  logic [32*BANKS-1:0]      acc_b_rdata;
  logic                     fusion_rd_en = 1'b0;
  logic [ACC_ADDR_BITS-1:0] fusion_rd_addr = '0;
  logic [31:0]              acc_rdata_q;
  logic                     acc_last_write;

  tfm_lane #(.ACC_ADDR_BITS(ACC_ADDR_BITS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tok_valid      (tok_valid),
    .tok_pixel      (tok_pixel),
    .tok_delay      (tok_delay),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (gate_start),
    .sbuf_b_en      (sbuf_b_en),
    .sbuf_b_addr    (sbuf_b_addr),
    .sbuf_b_rdata   (sbuf_b_rdata),
    .acc_a_en       (acc_a_en),
    .acc_a_addr     (acc_a_addr),
    .acc_a_wdata    (acc_a_wdata),
    .acc_b_en       (acc_b_en),
    .acc_b_addr     (acc_b_addr),
    .acc_b_rdata    (acc_b_rdata),
    .fusion_rd_en   (fusion_rd_en),
    .fusion_rd_addr (fusion_rd_addr),
    .acc_rdata_q    (acc_rdata_q),
    .acc_last_write (acc_last_write)
  );

  tfm_sram_2p_512x32 u_sbuf (
    .clk     (clk),
    .a_en    (sbuf_a_en),
    .a_addr  (sbuf_a_addr),
    .a_wdata (sbuf_a_wdata),
    .b_en    (sbuf_b_en),
    .b_addr  (sbuf_b_addr),
    .b_rdata (sbuf_b_rdata)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tfm_sram_2p_512x32 u_acc (
      .clk     (clk),
      .a_en    (acc_a_en[bank]),
      .a_addr  (acc_a_addr),
      .a_wdata (acc_a_wdata),
      .b_en    (acc_b_en[bank]),
      .b_addr  (acc_b_addr),
      .b_rdata (acc_b_rdata[32*bank +: 32])
    );
  end

  // Reference
  logic signed [15:0] samples [2][512];
  logic signed [23:0] sums [PIXELS];
  int                 order [PIXELS];

  function automatic logic signed [15:0] reference_value(int half, int delay, int gate);
    int offset;
    int s0;
    int s1;
    offset = delay - 8 * gate;
    if (offset < 0 || offset >= 2040) begin
      return '0;
    end
    s0 = samples[half][gate + offset / 8];
    s1 = samples[half][gate + offset / 8 + 1];
    return 16'(s0 + ((offset % 8) * (s1 - s0) >>> 3));
  endfunction

  // Cycle count, sampled on the rising edge as the cycle that ends there
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected sample reads, last write and drain data
  typedef struct {
    int cycle;
    int value;
  } event_t;

  event_t sample_reads [$];
  event_t drain_data [$];
  int     last_write_cycle = -1;
  int     last_write_pixel = 0;
  int     last_writes = 0;
  int     reads_seen = 0;
  int     sums_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sbuf_b_en) begin
        reads_seen++;
        if (sample_reads.size() == 0 || sample_reads[0].cycle != cycle) begin
          $display("FAIL: banks %0d, unexpected sample read of word %0d in cycle %0d", BANKS, sbuf_b_addr, cycle);
          errors++;
        end else begin
          if (int'(sbuf_b_addr) != sample_reads[0].value) begin
            $display("FAIL: banks %0d, sample read of word %0d in cycle %0d, expected %0d",
                     BANKS, sbuf_b_addr, cycle, sample_reads[0].value);
            errors++;
          end
          void'(sample_reads.pop_front());
        end
      end else if (sample_reads.size() > 0 && sample_reads[0].cycle <= cycle) begin
        $display("FAIL: banks %0d, sample read of word %0d missing in cycle %0d",
                 BANKS, sample_reads[0].value, sample_reads[0].cycle);
        errors++;
        void'(sample_reads.pop_front());
      end

      if (acc_last_write) begin
        last_writes++;
        if (cycle != last_write_cycle || acc_a_en == '0
            || int'(acc_a_addr) != last_write_pixel % 512 || acc_a_en[last_write_pixel / 512] !== 1'b1) begin
          $display("FAIL: banks %0d, acc_last_write in cycle %0d, expected %0d with pixel %0d at the pins",
                   BANKS, cycle, last_write_cycle, last_write_pixel);
          errors++;
        end
      end

      if (drain_data.size() > 0 && drain_data[0].cycle == cycle) begin
        sums_checked++;
        if (acc_rdata_q !== 32'(drain_data[0].value)) begin
          if (errors < 20) begin
            $display("FAIL: banks %0d, sum %h in cycle %0d, expected %h", BANKS, acc_rdata_q, cycle,
                     32'(drain_data[0].value));
          end
          errors++;
        end
        void'(drain_data.pop_front());
      end
    end
  end

  // Samples of one pair, with full-scale runs of both signs
  task automatic new_samples(int half);
    for (int index = 0; index < 512; index++) begin
      case ($urandom_range(0, 7))
        0:       samples[half][index] = 16'sh7fff;
        1:       samples[half][index] = 16'sh8000;
        default: samples[half][index] = 16'($urandom);
      endcase
    end
  endtask

  // Writes the gate of one pair into its half as the loader does, one word per cycle
  task automatic load_half(int half, int gate);
    for (int word = 0; word < 255; word++) begin
      @(negedge clk);
      sbuf_a_en = 1'b1;
      sbuf_a_addr = 9'(half * 256 + word);
      sbuf_a_wdata = {samples[half][gate + word + 1], samples[half][gate + word]};
    end
    @(negedge clk);
    sbuf_a_en = 1'b0;
  endtask

  // A delay that lands on a range edge or anywhere from below to above the gate
  function automatic int pick_delay(int gate);
    int delay;
    do begin
      case ($urandom_range(0, 11))
        0:       delay = 8 * gate;
        1:       delay = 8 * gate + 2039;
        2:       delay = 8 * gate - 1;
        3:       delay = 8 * gate + 2040;
        4:       delay = 0;
        5:       delay = 8191;
        6:       delay = $urandom_range(0, 8191);
        default: delay = 8 * gate + $urandom_range(0, 2039);
      endcase
    end while (delay < 0 || delay > 8191);
    return delay;
  endfunction

  // Presents one pair's tokens on consecutive cycles
  task automatic run_pair(int half, int gate, bit first, bit last);
    int pixel;
    int delay;
    int offset;
    for (int index = 0; index < PIXELS; index++) begin
      @(negedge clk);
      pixel = order[index];
      delay = pick_delay(gate);
      offset = delay - 8 * gate;
      tok_valid = 1'b1;
      tok_pixel = ACC_ADDR_BITS'(pixel);
      tok_delay = 13'(delay);
      tok_half = 1'(half);
      tok_first = first;
      tok_last = last && index == PIXELS - 1;
      if (offset >= 0 && offset < 2040) begin
        sample_reads.push_back('{cycle: cycle + 2, value: half * 256 + offset / 8});
      end
      if (first) begin
        sums[pixel] = 24'(reference_value(half, delay, gate));
      end else begin
        sums[pixel] = sums[pixel] + 24'(reference_value(half, delay, gate));
      end
      if (tok_last) begin
        last_write_cycle = cycle + 7;
        last_write_pixel = pixel;
      end
    end
    @(negedge clk);
    tok_valid = 1'b0;
    tok_pixel = ACC_ADDR_BITS'($urandom);
    tok_delay = 13'($urandom);
    tok_first = 1'($urandom);
    tok_last = 1'b0;
  endtask

  // One frame of pairs, back to back or with gaps, the next pair loaded into the other half
  task automatic run_frame(int pairs, int gate, bit gaps);
    int half;
    half = 0;
    gate_start = 9'(gate);
    new_samples(half);
    load_half(half, gate);
    for (int pair = 0; pair < pairs; pair++) begin
      fork
        run_pair(half, gate, pair == 0, pair == pairs - 1);
        if (pair + 1 < pairs) begin
          // Start after the last reads of the pair before, which use that half
          repeat (4) @(negedge clk);
          new_samples(1 - half);
          load_half(1 - half, gate);
        end
      join
      if (gaps) begin
        repeat ($urandom_range(1, 30)) @(negedge clk);
      end
      half = 1 - half;
    end
    repeat (10) @(negedge clk);
  endtask

  // Reads every sum back through the fusion port
  task automatic drain();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      @(negedge clk);
      fusion_rd_en = 1'b1;
      fusion_rd_addr = ACC_ADDR_BITS'(pixel);
      drain_data.push_back('{cycle: cycle + 2, value: int'(sums[pixel])});
    end
    @(negedge clk);
    fusion_rd_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int frames;
    done = 1'b0;
    errors = 0;
    for (int index = 0; index < PIXELS; index++) begin
      order[index] = index;
    end
    order.shuffle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Frames at three gate starts; each later frame must overwrite the sums of the one before
    run_frame(6, 37, 1'b0);
    drain();
    run_frame(4, 256, 1'b1);
    drain();
    run_frame(5, 0, 1'b0);
    drain();
    frames = 3;

    if (sample_reads.size() != 0 || drain_data.size() != 0) begin
      $display("FAIL: banks %0d, %0d sample reads and %0d sums never seen", BANKS, sample_reads.size(),
               drain_data.size());
      errors++;
    end
    if (last_writes != frames) begin
      $display("FAIL: banks %0d, %0d last-write pulses for %0d frames", BANKS, last_writes, frames);
      errors++;
    end
    $display("banks %0d: %0d sample reads, %0d sums checked, %0d last writes, %0d errors",
             BANKS, reads_seen, sums_checked, last_writes, errors);
    done = 1'b1;
  end

endmodule
