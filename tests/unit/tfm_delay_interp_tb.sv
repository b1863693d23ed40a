// Unit test of tfm_delay_interp at two pixel lanes and at one
module tfm_delay_interp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic done_two;
  logic done_one;
  int   errors_two;
  int   errors_one;

  always #5 clk = ~clk;

  tfm_delay_interp_bench #(.PIXEL_LANES(2), .BACK_TO_BACK(14)) u_two (
    .clk    (clk),
    .done   (done_two),
    .errors (errors_two)
  );

  tfm_delay_interp_bench #(.PIXEL_LANES(1), .BACK_TO_BACK(4)) u_one (
    .clk    (clk),
    .done   (done_one),
    .errors (errors_one)
  );

  // Keep the simulator's closing statistics off stdout so the verdict is the last line
  initial begin
    wait (done_two && done_one);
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
    if (done_two && done_one && errors_two + errors_one == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors_two + errors_one);
      $display("UNIT FAIL");
    end
  end

endmodule

// One interpolator with its three table macros, a sequencer model and a checker
module tfm_delay_interp_bench #(
  parameter int PIXEL_LANES  = 2,
  parameter int BACK_TO_BACK = 8
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int PIXEL_BITS = (PIXEL_LANES == 2) ? 9 : 10;
  localparam int SLOT       = 1 << PIXEL_BITS;
  localparam int LATENCY    = 10;
  localparam int READS      = 12 * PIXEL_LANES + (SLOT / 16 - 1) * 6 * PIXEL_LANES;

  logic                      rst_n = 1'b0;
  logic                      slot_start = 1'b0;
  logic [7:0]                slot_pair = '0;
  logic                      slot_half = 1'b0;
  logic                      prefetch_req = 1'b0;
  logic [7:0]                prefetch_pair = '0;
  logic                      prefetch_ready;
  logic                      cfg_table_en = 1'b0;
  logic                      cfg_table_we = 1'b0;
  logic [7:0]                cfg_table_addr = '0;
  logic [191:0]              cfg_table_wdata = '0;
  logic [191:0]              cfg_table_rdata;
  logic                      table_en;
  logic                      table_we;
  logic [7:0]                table_addr;
  logic [191:0]              table_wdata;
  logic [191:0]              table_rdata;
  logic                      tok_valid;
  logic [PIXEL_BITS-1:0]     tok_pixel;
  logic [13*PIXEL_LANES-1:0] tok_ds;
  logic [13*PIXEL_LANES-1:0] tok_hs;
  logic [13*PIXEL_LANES-1:0] tok_mc;
  logic                      tok_half;
  logic                      tok_first;
  logic                      tok_last;

  tfm_delay_interp #(.PIXEL_LANES(PIXEL_LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // A lane on the direct shear delays of lane 0, gate start 0, to time the sample read
  logic       lane_read;
  logic [8:0] lane_read_addr;

  tfm_lane #(.ACC_ADDR_BITS(PIXEL_BITS)) u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tok_valid      (tok_valid),
    .tok_pixel      (tok_pixel),
    .tok_delay      (tok_ds[12:0]),
    .tok_half       (tok_half),
    .tok_first      (tok_first),
    .tok_last       (tok_last),
    .gate_start     (9'd0),
    .sbuf_b_en      (lane_read),
    .sbuf_b_addr    (lane_read_addr),
    .sbuf_b_rdata   (32'd0),
    .acc_a_en       (),
    .acc_a_addr     (),
    .acc_a_wdata    (),
    .acc_b_en       (),
    .acc_b_addr     (),
    .acc_b_rdata    ('0),
    .fusion_rd_en   (1'b0),
    .fusion_rd_addr ('0),
    .acc_rdata_q    (),
    .acc_last_write ()
  );

  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_table
    tfm_sram_1p_256x64 u_table (
      .clk   (clk),
      .en    (table_en),
      .we    (table_we),
      .addr  (table_addr),
      .wdata (table_wdata[64*table_index +: 64]),
      .rdata (table_rdata[64*table_index +: 64])
    );
  end

  // Reference model
  logic [191:0] table_copy [256];

  function automatic int leg_delay(int leg, int gx, int gy, int element);
    logic [191:0] word;
    word = table_copy[81 * leg + 9 * gy + gx];
    return int'(word[12 * element +: 12]);
  endfunction

  function automatic int node_delay(int pair, int mode, int gx, int gy);
    int tx;
    int rx;
    tx = pair / 16;
    rx = pair % 16;
    case (mode)
      0:       return leg_delay(0, gx, gy, tx) + leg_delay(0, gx, gy, rx);
      1:       return leg_delay(1, gx, gy, tx) + leg_delay(0, gx, gy, rx);
      default: return leg_delay(0, gx, gy, tx) + leg_delay(2, gx, gy, rx);
    endcase
  endfunction

  function automatic int pixel_delay(int pair, int mode, int x, int y);
    int gx;
    int gy;
    int wx;
    int wy;
    int sum;
    gx = x / 4;
    gy = y / 4;
    wx = x % 4;
    wy = y % 4;
    sum = (4 - wx) * (4 - wy) * node_delay(pair, mode, gx, gy)
        + wx * (4 - wy) * node_delay(pair, mode, gx + 1, gy)
        + (4 - wx) * wy * node_delay(pair, mode, gx, gy + 1)
        + wx * wy * node_delay(pair, mode, gx + 1, gy + 1);
    return (sum + 8) >> 4;
  endfunction

  // Cycle count, sampled on the rising edge as the cycle that ends there
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected tokens
  typedef struct {
    int cycle;
    int start;
    int pair;
    bit half;
    int index;
  } token_t;

  typedef struct {
    int cycle;
    int start;
    int index;
    bit read;
    int addr;
  } read_t;

  token_t expected [$];
  read_t  lane_reads [$];
  int     read_latency_min = 1 << 30;
  int     read_latency_max = -1;
  int     reads_timed = 0;

  // Token checker
  bit seen [SLOT];
  int tokens = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tok_valid) begin
        if (expected.size() == 0) begin
          $display("FAIL: lanes %0d, token in cycle %0d not expected", PIXEL_LANES, cycle);
          errors++;
        end else begin
          check_token(expected.pop_front());
        end
      end else if (expected.size() > 0 && expected[0].cycle <= cycle) begin
        $display("FAIL: lanes %0d, token %0d of pair %0d missing in cycle %0d",
                 PIXEL_LANES, expected[0].index, expected[0].pair, expected[0].cycle);
        errors++;
        void'(expected.pop_front());
      end
    end
  end

  task automatic check_token(token_t want);
    int x;
    int y;
    int delay [3];
    logic [12:0] got [3];
    tokens++;
    if (want.cycle != cycle) begin
      $display("FAIL: lanes %0d, token %0d of pair %0d in cycle %0d, expected %0d",
               PIXEL_LANES, want.index, want.pair, cycle, want.cycle);
      errors++;
    end
    if (want.index == 0) begin
      seen = '{default: 1'b0};
    end
    if (seen[tok_pixel]) begin
      $display("FAIL: lanes %0d, pixel %0d twice in pair %0d", PIXEL_LANES, tok_pixel, want.pair);
      errors++;
    end
    seen[tok_pixel] = 1'b1;
    if (tok_half !== want.half || tok_first !== (want.pair == 0)
        || tok_last !== (want.pair == 255 && want.index == SLOT - 1)) begin
      $display("FAIL: lanes %0d, pair %0d token %0d flags half %0b first %0b last %0b",
               PIXEL_LANES, want.pair, want.index, tok_half, tok_first, tok_last);
      errors++;
    end
    lane_reads.push_back('{cycle: cycle + 2, start: want.start, index: want.index, read: tok_ds[12:0] < 2040,
                           addr: {tok_half, tok_ds[10:3]}});
    for (int lane = 0; lane < PIXEL_LANES; lane++) begin
      x = 16 * lane + int'(tok_pixel >> 5);
      y = int'(tok_pixel[4:0]);
      got[0] = tok_ds[13 * lane +: 13];
      got[1] = tok_hs[13 * lane +: 13];
      got[2] = tok_mc[13 * lane +: 13];
      for (int mode = 0; mode < 3; mode++) begin
        delay[mode] = pixel_delay(want.pair, mode, x, y);
        if (int'(got[mode]) != delay[mode]) begin
          if (errors < 20) begin
            $display("FAIL: lanes %0d, pair %0d pixel (%0d, %0d) mode %0d delay %0d, expected %0d",
                     PIXEL_LANES, want.pair, x, y, mode, got[mode], delay[mode]);
          end
          errors++;
        end
      end
    end
  endtask

  // Lane read timing
  always @(posedge clk) begin
    if (rst_n) begin
      if (lane_reads.size() > 0 && lane_reads[0].cycle == cycle) begin
        if (lane_read !== lane_reads[0].read || (lane_read && int'(lane_read_addr) != lane_reads[0].addr)) begin
          $display("FAIL: lanes %0d, lane read %0b of word %0d in cycle %0d, expected %0b of word %0d",
                   PIXEL_LANES, lane_read, lane_read_addr, cycle, lane_reads[0].read, lane_reads[0].addr);
          errors++;
        end
        if (lane_read) begin
          reads_timed++;
          read_latency_min = (cycle - lane_reads[0].start - lane_reads[0].index < read_latency_min)
                             ? cycle - lane_reads[0].start - lane_reads[0].index : read_latency_min;
          read_latency_max = (cycle - lane_reads[0].start - lane_reads[0].index > read_latency_max)
                             ? cycle - lane_reads[0].start - lane_reads[0].index : read_latency_max;
        end
        void'(lane_reads.pop_front());
      end else if (lane_read) begin
        $display("FAIL: lanes %0d, lane read in cycle %0d without a token", PIXEL_LANES, cycle);
        errors++;
      end
    end
  end

  // Table reads per slot
  int  window_reads = 0;
  int  window_start = -1;
  int  window_requests = 0;
  int  window_pair = 0;
  int  steady_windows = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_start) begin
        if (window_start >= 0) begin
          report_window(cycle - window_start);
        end
        window_start = cycle;
        window_pair = slot_pair;
        window_reads = 0;
        window_requests = 0;
      end
      if (prefetch_req) begin
        window_requests++;
      end
      if (table_en && !cfg_table_en) begin
        window_reads++;
      end
    end
  end

  task automatic report_window(int length);
    $display("lanes %0d, pair %3d: %0d table reads in a %0d-cycle slot, %0d prefetch requests",
             PIXEL_LANES, window_pair, window_reads, length, window_requests);
    if (window_reads > SLOT) begin
      $display("FAIL: lanes %0d, more table reads than cycles in a slot", PIXEL_LANES);
      errors++;
    end
    if (length == SLOT && window_requests == 1) begin
      steady_windows++;
      if (window_reads != READS) begin
        $display("FAIL: lanes %0d, expected %0d table reads per pair", PIXEL_LANES, READS);
        errors++;
      end
    end
  endtask

  // Stimulus helpers, inputs change on the falling edge
  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic table_write(int address, logic [191:0] word);
    @(negedge clk);
    cfg_table_en = 1'b1;
    cfg_table_we = 1'b1;
    cfg_table_addr = 8'(address);
    cfg_table_wdata = word;
    table_copy[address] = word;
    @(negedge clk);
    cfg_table_en = 1'b0;
    cfg_table_we = 1'b0;
  endtask

  task automatic table_read_check(int address);
    @(negedge clk);
    cfg_table_en = 1'b1;
    cfg_table_we = 1'b0;
    cfg_table_addr = 8'(address);
    @(negedge clk);
    cfg_table_en = 1'b0;
    @(negedge clk);
    if (cfg_table_rdata !== table_copy[address]) begin
      $display("FAIL: lanes %0d, register read of table word %0d returned %h", PIXEL_LANES, address,
               cfg_table_rdata);
      errors++;
    end
  endtask

  function automatic logic [191:0] random_word(int address);
    logic [191:0] word;
    for (int element = 0; element < 16; element++) begin
      word[12 * element +: 12] = 12'($urandom_range(0, 4095));
    end
    // Extremes on the elements that pair 255 and pair 0 use
    if (address < 81 || address >= 162) begin
      word[12 * 15 +: 12] = 12'hfff;
    end else begin
      word[11:0] = 12'h000;
    end
    return word;
  endfunction

  task automatic request_prefetch(int pair);
    prefetch_req = 1'b1;
    prefetch_pair = 8'(pair);
    @(negedge clk);
    prefetch_req = 1'b0;
  endtask

  // Starts a slot in the current cycle and queues its tokens
  task automatic start_slot(int pair, bit half);
    int start;
    start = cycle;
    if (!prefetch_ready) begin
      $display("FAIL: lanes %0d, prefetch of pair %0d not ready at its slot start in cycle %0d",
               PIXEL_LANES, pair, start);
      errors++;
    end
    slot_start = 1'b1;
    slot_pair = 8'(pair);
    slot_half = half;
    for (int index = 0; index < SLOT; index++) begin
      expected.push_back('{cycle: start + LATENCY + index, start: start, pair: pair, half: half, index: index});
    end
  endtask

  task automatic end_slot_start();
    slot_start = 1'b0;
    slot_pair = 8'($urandom);
    slot_half = 1'($urandom);
  endtask

  task automatic wait_prefetch(int pair);
    int start;
    start = cycle;
    while (!prefetch_ready) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        $display("FAIL: lanes %0d, prefetch of pair %0d never ready", PIXEL_LANES, pair);
        errors++;
        break;
      end
    end
  endtask

  // Outputs at their reset values while idle_check is set
  bit idle_check = 1'b0;

  always @(posedge clk) begin
    if (idle_check && (prefetch_ready || table_en || table_we || table_addr != '0 || cfg_table_rdata != '0
                       || tok_valid || tok_pixel != '0 || tok_ds != '0 || tok_hs != '0 || tok_mc != '0
                       || tok_half || tok_first || tok_last)) begin
      $display("FAIL: lanes %0d, an output left its reset value in cycle %0d after a reset", PIXEL_LANES, cycle);
      errors++;
    end
  end

  // Reset in the middle of a slot, asserted and released just after rising edges and held
  // for two of them, as the core reset synchronizer gives it. Table reads and tokens are in
  // flight, and every output must stay at its reset value until the next request.
  task automatic reset_in_slot(int pair, int offset);
    int start;
    request_prefetch(pair);
    wait_prefetch(pair);
    start = cycle;
    start_slot(pair, 1'b1);
    @(negedge clk);
    end_slot_start();
    wait_cycle(start + offset);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    idle_check = 1'b1;
    expected.delete();
    lane_reads.delete();
    window_start = -1;
    @(posedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    idle_check = 1'b0;
  endtask

  // Slots exactly SLOT cycles apart, the next prefetch requested a few cycles into each
  task automatic run_back_to_back(int pairs [], bit first_half);
    int  start;
    bit  half;
    int  delay;
    half = first_half;
    request_prefetch(pairs[0]);
    wait_prefetch(pairs[0]);
    repeat ($urandom_range(1, 20)) @(negedge clk);
    for (int slot = 0; slot < pairs.size(); slot++) begin
      start = cycle;
      start_slot(pairs[slot], half);
      delay = (slot % 4 == 0) ? 0 : $urandom_range(1, 40);
      if (slot + 1 < pairs.size() && delay == 0) begin
        prefetch_req = 1'b1;
        prefetch_pair = 8'(pairs[slot + 1]);
      end
      @(negedge clk);
      end_slot_start();
      prefetch_req = 1'b0;
      if (slot + 1 < pairs.size()) begin
        if (delay > 0) begin
          wait_cycle(start + delay);
          if (slot % 4 == 1) begin
            // A request changed while its reads are in flight
            request_prefetch(8'($urandom));
            repeat ($urandom_range(0, 12)) @(negedge clk);
          end else if (slot % 4 == 2) begin
            // A request changed after it has completed
            request_prefetch(8'($urandom));
            wait_cycle(start + 300);
          end
          request_prefetch(pairs[slot + 1]);
        end
      end
      wait_cycle(start + SLOT);
      half = !half;
    end
  endtask

  initial begin
    int pairs [];
    done = 1'b0;
    errors = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Random tables through the register port, some read back
    for (int address = 0; address < 256; address++) begin
      table_write(address, random_word(address));
    end
    for (int check = 0; check < 16; check++) begin
      table_read_check($urandom_range(0, 255));
    end

    // Back to back from pair 0, then a gap, a table change and back to back up to pair 255
    pairs = new [BACK_TO_BACK];
    pairs[0] = 0;
    for (int slot = 1; slot < BACK_TO_BACK; slot++) begin
      pairs[slot] = $urandom_range(1, 254);
    end
    run_back_to_back(pairs, 1'b0);

    repeat (SLOT + 40) @(negedge clk);
    for (int change = 0; change < 8; change++) begin
      table_write($urandom_range(0, 242), random_word(0));
    end
    for (int check = 0; check < 8; check++) begin
      table_read_check($urandom_range(0, 255));
    end

    // A prefetch replaced while idle
    request_prefetch(17);
    repeat (3) @(negedge clk);
    for (int slot = 0; slot < BACK_TO_BACK / 2; slot++) begin
      pairs[slot] = $urandom_range(0, 254);
    end
    pairs = new [BACK_TO_BACK / 2] (pairs);
    pairs[BACK_TO_BACK / 2 - 1] = 255;
    run_back_to_back(pairs, 1'b1);
    repeat (SLOT + 40) @(negedge clk);

    // Resets at four neighbouring points of the read walk, then a clean restart
    for (int offset = 40; offset < 44; offset++) begin
      reset_in_slot($urandom_range(0, 254), offset);
    end
    pairs = new [2];
    pairs[0] = 0;
    pairs[1] = $urandom_range(1, 254);
    run_back_to_back(pairs, 1'b0);

    repeat (SLOT + 40) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: lanes %0d, %0d tokens never arrived", PIXEL_LANES, expected.size());
      errors++;
    end
    if (steady_windows == 0) begin
      $display("FAIL: lanes %0d, no back-to-back slot was counted", PIXEL_LANES);
      errors++;
    end
    if (reads_timed == 0 || read_latency_min != 12 || read_latency_max != 12) begin
      $display("FAIL: lanes %0d, lane read of slot pixel p from F + %0d + p to F + %0d + p, expected F + 12 + p",
               PIXEL_LANES, read_latency_min, read_latency_max);
      errors++;
    end
    $display("lanes %0d: %0d tokens checked, %0d back-to-back slots at %0d table reads, %0d errors",
             PIXEL_LANES, tokens, steady_windows, READS, errors);
    $display("lanes %0d: %0d lane reads, slot pixel p read at the buffer pins in cycle F + %0d + p",
             PIXEL_LANES, reads_timed, read_latency_max);
    done = 1'b1;
  end

endmodule
