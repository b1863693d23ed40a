// Unit test of tfm_sequencer against small models of the loader, interpolator, lanes and fusion
module tfm_sequencer_tb;

  localparam int T_RD = 12;
  localparam int T_WR = 12;
  localparam int LAST_WRITE_DELAY = 528;

  logic clk = 1'b0;
  logic rst_core_n = 1'b0;

  logic abort = 1'b0;
  logic busy;
  logic frame_done;
  logic load_go;
  logic pair_begin;
  logic pair_done;
  logic [7:0] pair_index;
  logic pair_half;
  logic frame_start;
  logic frame_abort;
  logic loading;
  logic slot_start;
  logic [7:0] slot_pair;
  logic slot_half;
  logic prefetch_req;
  logic [7:0] prefetch_pair;
  logic prefetch_ready;
  logic acc_last_write;
  logic fuse_enable;
  logic reads_done;
  logic frame_sent;

  tfm_sequencer dut (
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

  // Loader model: the go rule, one sample per cycle while the stream has data
  logic run = 1'b1;
  logic stream_on = 1'b1;
  logic stream_stall = 1'b0;
  logic framing_fault = 1'b0;
  logic go_held;
  logic [8:0] sample_count;
  logic consume;
  logic stop;
  int frame_id = 0;

  assign stop = abort || framing_fault;
  assign consume = loading && stream_on && !stream_stall && !stop
                   && (sample_count != 9'd0 || go_held || load_go);
  assign pair_begin = consume && sample_count == 9'd0;
  assign pair_done = consume && sample_count == 9'd511;
  assign frame_start = !loading && run && stream_on && !stop;
  assign frame_abort = loading && stop;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      go_held <= 1'b0;
      loading <= 1'b0;
      sample_count <= '0;
      pair_index <= '0;
      pair_half <= 1'b0;
    end else begin
      go_held <= !abort && (go_held || load_go) && !pair_begin;
      if (frame_abort) begin
        loading <= 1'b0;
        sample_count <= '0;
        pair_index <= '0;
      end else begin
        if (frame_start) begin
          loading <= 1'b1;
        end
        if (consume) begin
          sample_count <= sample_count + 9'd1;
        end
        if (pair_done) begin
          pair_index <= pair_index + 8'd1;
          pair_half <= !pair_half;
          if (pair_index == 8'd255) begin
            loading <= 1'b0;
          end
        end
      end
    end
  end

  // Interpolator model: the first-cell nodes land some cycles after the request
  int prefetch_latency = 40;
  int prefetch_wait = 0;
  logic [7:0] prefetched_pair;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prefetch_ready <= 1'b0;
      prefetch_wait <= 0;
    end else if (prefetch_req) begin
      prefetch_ready <= 1'b0;
      prefetch_wait <= prefetch_latency;
      prefetched_pair <= prefetch_pair;
    end else begin
      if (prefetch_wait > 0) begin
        prefetch_wait <= prefetch_wait - 1;
      end
      if (slot_start) begin
        prefetch_ready <= 1'b0;
      end else if (prefetch_wait == 1) begin
        prefetch_ready <= 1'b1;
      end
    end
  end

  // Lane model: slot 255 ends in one acc_last_write
  longint last_write_at [$];

  always @(posedge clk) begin
    if (slot_start && slot_pair == 8'd255) begin
      last_write_at.push_back(cycle + LAST_WRITE_DELAY);
    end
  end

  assign acc_last_write = last_write_at.size() > 0 && last_write_at[0] == cycle;

  always @(posedge clk) begin
    if (acc_last_write) begin
      void'(last_write_at.pop_front());
    end
  end

  // Fusion model: 1,024 reads, then the last beat after a configurable hold
  int drain_hold = 8;
  longint fusion_started = -1;
  int fused_frames = 0;

  assign reads_done = fusion_started >= 0 && cycle == fusion_started + 1024;
  assign frame_sent = fusion_started >= 0 && cycle == fusion_started + 1024 + drain_hold;

  always @(posedge clk) begin
    if (acc_last_write && fuse_enable) begin
      check(fusion_started < 0 || cycle > fusion_started + 1024 + drain_hold,
            "fusion started while a drain was in progress");
      fusion_started <= cycle;
      fused_frames++;
    end
  end

  // Cycle counter and schedule checks
  longint slot_at = -1000;
  longint slot_pair_done_at = -1;
  longint pair_done_at [256];
  longint read_busy_until [2] = '{-1, -1};
  logic [7:0] half_pair [2];
  logic half_complete [2] = '{1'b0, 1'b0};
  logic slot_pending_ready;
  longint reads_done_at = -1;
  longint frame_slot0_at = -1;
  longint frame_period = 0;
  int slots = 0;
  int bubbles = 0;
  bit sustained = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_pending_ready <= prefetch_ready;
    if (reads_done) begin
      reads_done_at <= cycle;
    end

    // A go never meets a go already held
    if (load_go) begin
      check(!go_held, "load_go while the loader holds an unused go");
    end

    // Loader writes a half only after the last read of the slot that used it
    if (pair_begin) begin
      check(cycle + 1 + T_WR > read_busy_until[pair_half],
            $sformatf("pair %0d writes half %0d before its last read", pair_index, pair_half));
      half_pair[pair_half] <= pair_index;
      half_complete[pair_half] <= 1'b0;
    end
    if (pair_done) begin
      half_complete[pair_half] <= 1'b1;
      pair_done_at[pair_index] <= cycle;
      check(half_pair[pair_half] == pair_index, "pair index changed within a pair");
    end

    if (slot_start) begin
      slots++;
      check(slot_pending_ready, "slot started without prefetch_ready");
      check(prefetched_pair == slot_pair, $sformatf("slot %0d with nodes of pair %0d",
                                                   slot_pair, prefetched_pair));
      check(cycle - slot_at >= 512, $sformatf("slot %0d only %0d cycles after the previous",
                                             slot_pair, cycle - slot_at));
      check(half_complete[slot_half] && half_pair[slot_half] == slot_pair,
            $sformatf("slot %0d starts before its pair is in half %0d", slot_pair, slot_half));
      check(pair_done_at[slot_pair] + T_WR < cycle + T_RD, "last write lands after first read");
      if (sustained && slot_pair != 8'd0 && cycle - slot_at != 512) begin
        bubbles++;
      end
      if (sustained) begin
        check(load_go, $sformatf("no load_go with slot %0d", slot_pair));
      end
      if (slot_pair == 8'd0) begin
        check(last_write_at.size() == 0, "slot 0 before the last write of the frame before");
        check(fusion_started < 0 || cycle > fusion_started + 1024, "slot 0 before fusion read out");
        if (frame_slot0_at >= 0) begin
          frame_period = cycle - frame_slot0_at;
        end
        frame_slot0_at <= cycle;
      end
      slot_at <= cycle;
      read_busy_until[slot_half] <= cycle + T_RD + 511;
    end
  end

  // BUSY must cover every frame from the cycle after frame_start to its last beat
  int frames_done = 0;
  logic busy_before = 1'b0;
  longint busy_fell_at = -1;
  longint last_done_at = -1;

  always @(posedge clk) begin
    if (frame_done) begin
      frames_done++;
      last_done_at <= cycle;
    end
    if (busy_before && !busy) begin
      busy_fell_at <= cycle;
    end
    busy_before <= busy;
  end

  task automatic core_reset();
    rst_core_n = 1'b0;
    last_write_at.delete();
    fusion_started = -1;
    fused_frames = 0;
    slot_at = -1000;
    read_busy_until = '{-1, -1};
    half_complete = '{1'b0, 1'b0};
    reads_done_at = -1;
    frame_slot0_at = -1;
    repeat (3) @(negedge clk);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
  endtask

  task automatic framing_error();
    @(negedge clk);
    framing_fault = 1'b1;
    @(negedge clk);
    framing_fault = 1'b0;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_slot(input int pair);
    while (!(slot_start && slot_pair == 8'(pair))) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(input string what, input int limit);
    int waited = 0;
    while (busy && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(!busy, $sformatf("%s: BUSY still set after %0d cycles", what, limit));
  endtask

  task automatic expect_fused(input int count, input string what);
    check(fused_frames == count, $sformatf("%s: %0d frames fused, expected %0d", what,
                                           fused_frames, count));
  endtask

  initial begin
    int fused_before;
    int done_before;
    run = 1'b0;
    repeat (3) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (5) @(negedge clk);
    check(!busy, "BUSY while idle");
    check(go_held, "loader holds a go while idle");

    // Three frames back to back, zero bubble inside every frame
    run = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(busy, "BUSY in the cycle after frame_start");
    sustained = 1'b1;
    while (fused_frames < 3) begin
      @(negedge clk);
      check(busy, "BUSY dropped during streaming");
    end
    run = 1'b0;
    while (frames_done < 3) begin
      @(negedge clk);
    end
    check(frame_period > 131072 && frame_period <= 132200,
          $sformatf("frame period %0d cycles", frame_period));
    $display("sustained: %0d slots, %0d bubbles, frame period %0d cycles", slots, bubbles,
             frame_period);
    check(bubbles == 0, $sformatf("%0d bubbles between slots", bubbles));
    sustained = 1'b0;

    // The last frame started while RUN was set finishes after RUN is cleared
    wait_idle("end of run", 300000);
    fused_before = fused_frames;
    done_before = frames_done;
    $display("after run: %0d fused, %0d sent", fused_frames, frames_done);

    // BUSY falls on the edge that reports the last beat through FRAME_DONE
    wait_cycles(2);
    check(frames_done == fused_frames, "frames fused but not sent");
    check(busy_fell_at == last_done_at + 1, $sformatf("BUSY fell at %0d, last frame_done at %0d",
                                                      busy_fell_at, last_done_at));

    // Abort in mid-frame: no slot or fusion for it, idle once the slot tail is over
    core_reset();
    run = 1'b1;
    wait_for_slot(40);
    wait_cycles(100);
    pulse_abort();
    run = 1'b0;
    wait_idle("abort in mid-frame", 2000);
    wait_cycles(2000);
    expect_fused(0, "abort in mid-frame");

    // A stream that stops in mid-frame holds BUSY until ABORT
    run = 1'b1;
    wait_for_slot(10);
    stream_on = 1'b0;
    run = 1'b0;
    wait_cycles(3000);
    check(busy, "BUSY with a stopped stream");
    pulse_abort();
    wait_idle("stopped stream", 2000);
    stream_on = 1'b1;

    // A frame after the aborts runs and is fused
    run = 1'b1;
    wait_for_slot(0);
    run = 1'b0;
    wait_idle("frame after aborts", 300000);
    expect_fused(1, "frame after aborts");

    // Abort while pair 255 waits for its slot or runs in it
    core_reset();
    run = 1'b1;
    wait_for_slot(255);
    run = 1'b0;
    wait_cycles(10);
    pulse_abort();
    wait_idle("abort in slot 255", 2000);
    wait_cycles(100);
    expect_fused(0, "abort in slot 255");

    // Slot 0 after an aborted slot 255 waits for that slot's acc_last_write
    run = 1'b1;
    wait_for_slot(255);
    wait_cycles(5);
    pulse_abort();
    wait_for_slot(0);
    check(last_write_at.size() == 0, "slot 0 before the aborted frame's last write");
    run = 1'b0;
    wait_idle("frame after abort in slot 255", 300000);
    expect_fused(1, "frame after abort in slot 255");

    // Abort during a drain: the drain finishes, the next frame is dropped
    core_reset();
    drain_hold = 300;
    done_before = frames_done;
    run = 1'b1;
    wait (fusion_started >= 0);
    wait_cycles(500);
    check(loading, "next frame loading during the drain");
    pulse_abort();
    run = 1'b0;
    wait_idle("abort in a drain", 5000);
    check(frames_done == done_before + 1, "drain in progress finished after abort");
    expect_fused(1, "abort in a drain");
    drain_hold = 8;

    // A framing error in mid-frame drops that frame only
    core_reset();
    run = 1'b1;
    wait_for_slot(77);
    wait_cycles(30);
    framing_error();
    wait_for_slot(0);
    run = 1'b0;
    wait_idle("framing error in mid-frame", 300000);
    expect_fused(1, "framing error in mid-frame");

    // A framing error in the next frame leaves the loaded frame alone
    core_reset();
    run = 1'b1;
    wait_for_slot(255);
    wait_cycles(3);
    check(loading, "next frame loading during slot 255");
    framing_error();
    run = 1'b0;
    wait_idle("framing error in the next frame", 300000);
    expect_fused(1, "framing error in the next frame");

    // Same while pair 255 still waits for its slot
    core_reset();
    run = 1'b1;
    wait (pair_done && pair_index == 8'd255);
    @(negedge clk);
    framing_error();
    run = 1'b0;
    wait_idle("framing error with pair 255 pending", 300000);
    expect_fused(1, "framing error with pair 255 pending");

    // A slow prefetch holds the slot back, and a framing error then drops the waiting pair
    core_reset();
    run = 1'b1;
    wait (pair_done && pair_index == 8'd50);
    prefetch_latency = 700;
    wait (pair_done && pair_index == 8'd51);
    check(slot_pair == 8'd50, "slot 51 started before its prefetch");
    wait_cycles(5);
    framing_error();
    prefetch_latency = 40;
    wait_cycles(3);
    run = 1'b0;
    wait (slot_start);
    check(slot_pair == 8'd0, $sformatf("slot %0d of a dropped frame started", slot_pair));
    wait_idle("framing error with a waiting pair", 300000);
    expect_fused(1, "framing error with a waiting pair");

    // A framing error while pair 255 waits for its slot leaves that frame alone
    core_reset();
    run = 1'b1;
    wait (pair_done && pair_index == 8'd254);
    prefetch_latency = 700;
    wait (pair_done && pair_index == 8'd255);
    wait_cycles(5);
    check(loading, "next frame loading with pair 255 waiting");
    framing_error();
    run = 1'b0;
    prefetch_latency = 40;
    wait_idle("framing error with pair 255 waiting", 300000);
    expect_fused(1, "framing error with pair 255 waiting");

    // Abort while idle changes nothing
    pulse_abort();
    wait_cycles(10);
    check(!busy, "BUSY after an idle abort");
    check(go_held, "loader holds a go after an idle abort");

    // Stalls in the stream only delay the slots
    core_reset();
    run = 1'b1;
    fork
      begin
        while (fused_frames < 1) begin
          @(negedge clk);
          stream_stall = $urandom_range(0, 3) == 0;
        end
        stream_stall = 1'b0;
      end
    join
    // The next frame had begun before RUN was cleared, so it finishes too
    run = 1'b0;
    wait_idle("stalled stream", 400000);
    expect_fused(2, "stalled stream");

    $display("%0d checks", checks);
    $c("Verilated::threadContextp()->quiet(true);");
    $finish;
  end

  // Watchdog
  initial begin
    repeat (4000000) @(posedge clk);
    $display("FAIL: watchdog");
    errors++;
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
