// Unit test of tfm_fusion
module tfm_fusion_tb;

  logic clk = 1'b0;
  logic rst_out_n = 1'b0;
  logic rst_core_n = 1'b0;

  logic acc_last_write = 1'b0;
  logic fuse_enable = 1'b0;
  logic reads_done;
  logic frame_sent;
  logic [15:0] gain [3] = '{16'h1000, 16'h1000, 16'h1000};
  logic [15:0] threshold = 16'hFFFF;
  logic [1:0] rd_en;
  logic [8:0] rd_addr;
  logic [63:0] ds_rdata;
  logic [63:0] hs_rdata;
  logic [63:0] mc_rdata;
  logic [31:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tready = 1'b1;

  tfm_fusion dut (
    .clk            (clk),
    .rst_out_n      (rst_out_n),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .acc_last_write (acc_last_write),
    .fuse_enable    (fuse_enable),
    .reads_done     (reads_done),
    .frame_sent     (frame_sent),
    .gain_ds        (gain[0]),
    .gain_hs        (gain[1]),
    .gain_mc        (gain[2]),
    .threshold      (threshold),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .ds_rdata       (ds_rdata),
    .hs_rdata       (hs_rdata),
    .mc_rdata       (mc_rdata),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Banks: sums[mode][beat], read through a lane-like path with data two cycles after rd_en
  logic signed [23:0] sums [3][1024];
  logic [31:0] bank_out [2][3];
  logic [31:0] bank_q [2][3];
  int next_read = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rd_en[lane]) begin
        for (int mode = 0; mode < 3; mode++) begin
          bank_out[lane][mode] <= 32'(sums[mode][{lane[0], rd_addr}]);
        end
      end
      bank_q[lane] <= bank_out[lane];
    end
    if (rd_en != 2'b00) begin
      check(rd_en != 2'b11, "both lanes read at once");
      check({rd_en[1], rd_addr} == 10'(next_read),
            $sformatf("read lane %0d addr %0d, expected beat %0d", rd_en[1], rd_addr, next_read));
      next_read = (next_read + 1) % 1024;
    end
  end

  assign ds_rdata = {bank_q[1][0], bank_q[0][0]};
  assign hs_rdata = {bank_q[1][1], bank_q[0][1]};
  assign mc_rdata = {bank_q[1][2], bank_q[0][2]};

  // The datapath clock gate is open a cycle ahead of every read
  logic gate_open_before = 1'b0;

  always @(posedge clk) begin
    if (rd_en != 2'b00) begin
      check(gate_open_before, "read without the clock gate open the cycle before");
    end
    gate_open_before <= dut.gate_enable;
  end

  // Reference arithmetic
  function automatic int scale(input logic signed [23:0] sum, input logic [15:0] gain_value);
    longint product;
    product = (longint'(sum) * longint'(gain_value)) >>> 12;
    if (product > 32767) begin
      return 32767;
    end
    if (product < -32768) begin
      return -32768;
    end
    return int'(product);
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  logic [31:0] expected [$];
  int frames_expected = 0;

  // One loop over the frame, so that Verilator keeps it rolled at every call
  task automatic expect_frame();
    int scaled [3];
    logic [31:0] beat;
    int winner;
    int y;
    bit flag;
    bit any;
    int first;
    int last;
    for (int index = 0; index < 1024; index++) begin
      y = index % 32;
      if (y == 0) begin
        any = 1'b0;
        first = 0;
        last = 0;
      end
      for (int mode = 0; mode < 3; mode++) begin
        scaled[mode] = scale(sums[mode][index], gain[mode]);
      end
      if (magnitude(scaled[0]) >= magnitude(scaled[1])
          && magnitude(scaled[0]) >= magnitude(scaled[2])) begin
        winner = 0;
      end else if (magnitude(scaled[1]) >= magnitude(scaled[2])) begin
        winner = 1;
      end else begin
        winner = 2;
      end
      flag = magnitude(scaled[0]) > threshold && magnitude(scaled[2]) > threshold
             && ((scaled[0] < 0 && scaled[2] > 0) || (scaled[0] > 0 && scaled[2] < 0));
      if (flag) begin
        if (!any) begin
          first = y;
        end
        any = 1'b1;
        last = y;
      end
      beat = {13'd0, flag, 2'(winner), 16'(scaled[winner])};
      if (y == 31) begin
        beat[19] = any;
        beat[24:20] = 5'(first);
        beat[29:25] = 5'(last);
      end
      expected.push_back(beat);
    end
    frames_expected++;
  endtask

  // Output monitor: order, tlast, AXI stability, rate and latency
  int beats_seen = 0;
  int frames_seen = 0;
  int sent_pulses = 0;
  int done_pulses = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data;
  logic held_last;
  longint write_cycle = -1;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  int worst_latency = 0;
  int beat_in_frame = 0;
  logic [31:0] want;

  always @(posedge clk) begin
    if (rst_out_n) begin
      if (held_valid) begin
        check(out_tvalid && out_tdata == held_data && out_tlast == held_last,
              "beat changed while out_tready was low");
      end
      held_valid <= out_tvalid && !out_tready;
      held_data <= out_tdata;
      held_last <= out_tlast;
      if (out_tvalid && write_cycle >= 0 && first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
        check(cycle - write_cycle <= 7,
              $sformatf("first beat %0d cycles after the last write edge", cycle - write_cycle));
        if (int'(cycle - write_cycle) > worst_latency) begin
          worst_latency = int'(cycle - write_cycle);
        end
      end
      if (out_tvalid && out_tready) begin
        want = expected.size() > 0 ? expected.pop_front() : 32'hDEAD_BEEF;
        check(out_tdata == want, $sformatf("beat %0d: %h expected %h", beat_in_frame, out_tdata,
                                           want));
        check(out_tlast == (beat_in_frame == 1023), $sformatf("tlast %0d on beat %0d",
                                                             out_tlast, beat_in_frame));
        beats_seen++;
        last_beat_cycle = cycle;
        beat_in_frame = (beat_in_frame + 1) % 1024;
        if (out_tlast) begin
          frames_seen++;
        end
      end
      if (frame_sent) begin
        sent_pulses++;
      end
      if (reads_done) begin
        done_pulses++;
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Frame start: acc_last_write for one cycle, the write is performed at the next edge
  task automatic last_write(input bit live);
    @(negedge clk);
    acc_last_write = 1'b1;
    fuse_enable = live;
    @(negedge clk);
    acc_last_write = 1'b0;
    if (live) begin
      write_cycle = cycle;
      first_beat_cycle = -1;
    end
  endtask

  task automatic wait_frames(input int count, input int limit);
    int waited = 0;
    while (frames_seen < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(frames_seen >= count, $sformatf("frame %0d not sent within %0d cycles", count, limit));
  endtask

  // Sum patterns
  function automatic logic signed [23:0] random_sum();
    int bits;
    bits = $urandom_range(1, 24);
    return 24'($signed(32'($urandom()) >>> (32 - bits)));
  endfunction

  task automatic fill_random();
    for (int mode = 0; mode < 3; mode++) begin
      for (int beat = 0; beat < 1024; beat++) begin
        sums[mode][beat] = random_sum();
      end
    end
  endtask

  // Ties, saturation and flags with unity gains: scaled equals the sum within 16 bits
  task automatic fill_edges();
    int value;
    int choice;
    for (int beat = 0; beat < 1024; beat++) begin
      value = $urandom_range(0, 40000);
      choice = $urandom_range(0, 9);
      for (int mode = 0; mode < 3; mode++) begin
        sums[mode][beat] = 24'($urandom_range(0, 1) ? value : -value);
      end
      case (choice)
        0: sums[1][beat] = -sums[0][beat];
        1: sums[2][beat] = sums[1][beat];
        2: sums[0][beat] = 24'sd32767;
        3: begin
          sums[0][beat] = 24'sd32767;
          sums[2][beat] = -24'sd32768;
        end
        4: begin
          sums[0][beat] = -24'sd32768;
          sums[1][beat] = 24'sd40000;
        end
        5: sums[0][beat] = 24'sd8388607;
        6: sums[2][beat] = -24'sd8388608;
        7: sums[1][beat] = 24'sd0;
        default: ;
      endcase
    end
  endtask

  // Flags by column: none, row 0 only, row 31 only, rows 3 to 9, every row
  task automatic fill_flags();
    bit flagged;
    int x;
    int y;
    for (int beat = 0; beat < 1024; beat++) begin
      x = beat / 32;
      y = beat % 32;
      case (x % 5)
        0: flagged = 1'b0;
        1: flagged = y == 0;
        2: flagged = y == 31;
        3: flagged = y >= 3 && y <= 9;
        default: flagged = 1'b1;
      endcase
      sums[0][beat] = flagged ? 24'sd500 : 24'sd50;
      sums[1][beat] = 24'(-beat);
      sums[2][beat] = flagged ? -24'sd501 : 24'sd700;
      if (x % 7 == 6 && flagged) begin
        // Same sign on both modes never flags
        sums[2][beat] = 24'sd501;
      end
      if (x % 7 == 5 && flagged) begin
        // A magnitude equal to the threshold does not exceed it
        sums[0][beat] = 24'(threshold);
      end
      if (x % 11 == 10 && flagged) begin
        sums[2][beat] = -24'(threshold);
      end
    end
  endtask

  // Backpressure patterns
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: out_tready = 1'b1;
      1: out_tready = 1'b0;
      2: out_tready = $urandom_range(0, 1);
      3: out_tready = $urandom_range(0, 9) == 0;
      default: out_tready = $urandom_range(0, 9) != 0;
    endcase
  end

  task automatic run_frame(input string name, input int pattern, input bit full_rate);
    int start_seen;
    if (pattern == 0) begin
      fill_random();
    end else if (pattern == 1) begin
      fill_edges();
    end else begin
      fill_flags();
    end
    expect_frame();
    start_seen = frames_seen;
    last_write(1'b1);
    wait_frames(start_seen + 1, 20000);
    if (full_rate) begin
      check(last_beat_cycle - first_beat_cycle == 1023,
            $sformatf("%s: 1024 beats over %0d cycles", name, last_beat_cycle - first_beat_cycle + 1));
    end
    repeat (5) @(negedge clk);
    $display("%s: %0d frames, %0d beats", name, frames_seen, beats_seen);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_out_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk);

    // Full rate with unity and random gains
    run_frame("unity gains", 0, 1'b1);
    gain = '{16'hFFFF, 16'h0001, 16'h0000};
    threshold = 16'd0;
    run_frame("extreme gains", 0, 1'b1);
    for (int k = 0; k < 4; k++) begin
      gain = '{16'($urandom()), 16'($urandom()), 16'($urandom())};
      threshold = 16'($urandom_range(0, 2000));
      run_frame("random gains", 0, 1'b1);
    end
    gain = '{16'h1000, 16'h1000, 16'h1000};
    threshold = 16'd100;
    run_frame("ties and saturation", 1, 1'b1);
    threshold = 16'd400;
    run_frame("column flags", 2, 1'b1);
    threshold = 16'd0;
    run_frame("ties with threshold 0", 1, 1'b1);

    // A frame that is not live is never fused
    begin
      int beats_before;
      beats_before = beats_seen;
      last_write(1'b0);
      repeat (50) @(negedge clk);
      check(beats_seen == beats_before && !out_tvalid, "beats from a frame that is not live");
    end

    // Backpressure held, then random
    ready_mode = 1;
    gain = '{16'h0800, 16'h2000, 16'h1000};
    threshold = 16'd300;
    fill_random();
    expect_frame();
    last_write(1'b1);
    repeat (400) @(negedge clk);
    check(out_tvalid, "out_tvalid held while out_tready is low");
    ready_mode = 2;
    wait_frames(frames_seen + 1, 20000);
    ready_mode = 3;
    run_frame("ready one in ten", 2, 1'b0);
    ready_mode = 4;
    run_frame("ready nine in ten", 1, 1'b0);
    ready_mode = 2;
    run_frame("ready random", 0, 1'b0);

    // Next frame's last write while the previous frame still waits at the port
    begin
      int start_seen;
      int done_before;
      start_seen = frames_seen;
      ready_mode = 0;
      fill_random();
      expect_frame();
      done_before = done_pulses;
      last_write(1'b1);
      while (done_pulses == done_before) begin
        @(negedge clk);
      end
      ready_mode = 1;
      repeat (4) @(negedge clk);
      check(frames_seen == start_seen, "frame sent before the hold");
      fill_edges();
      expect_frame();
      last_write(1'b1);
      repeat (100) @(negedge clk);
      ready_mode = 4;
      wait_frames(start_seen + 2, 40000);
    end

    repeat (3) @(negedge clk);
    check(sent_pulses == frames_seen, $sformatf("%0d frame_sent pulses for %0d frames",
                                                sent_pulses, frames_seen));
    check(done_pulses == frames_expected, $sformatf("%0d reads_done pulses for %0d frames",
                                                    done_pulses, frames_expected));
    check(expected.size() == 0, $sformatf("%0d beats never sent", expected.size()));

    // Port reset clears out_tvalid at once, and a frame after reset is sent in full
    ready_mode = 1;
    fill_random();
    last_write(1'b1);
    repeat (20) @(negedge clk);
    #2;
    rst_out_n = 1'b0;
    #1;
    check(!out_tvalid, "out_tvalid in reset");
    repeat (2) @(negedge clk);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_out_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b1;
    beat_in_frame = 0;
    next_read = 0;
    expected.delete();
    ready_mode = 0;
    run_frame("after reset", 0, 1'b1);

    $display("%0d checks, %0d frames, worst first-beat latency %0d cycles", checks, frames_seen,
             worst_latency);
    $c("Verilated::threadContextp()->quiet(true);");
    $finish;
  end

  final begin
    if (errors == 0 && checks > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
  end

endmodule
