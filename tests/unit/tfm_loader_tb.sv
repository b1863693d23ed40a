// Unit test of tfm_loader with its FIFO and both reset synchronizers
`timescale 1ns / 1ps

module tfm_loader_tb;

  localparam int GATE_DS = 0;
  localparam int GATE_HS = 256;
  localparam int GATE_MC = 100;
  localparam int T_WR = 12;

  // Queue entries are read at index 0 before pop_front, because this simulator returns zeros
  // from pop_front for packed structs wider than 64 bits. Queues are only touched from always
  // blocks for the same reason.
  typedef struct packed {
    logic [63:0] data;
    logic        tlast;
    logic        tuser;
    int          tag;
    int          pair;
    int          beat;
  } beat_t;


  // Clocks and resets
  logic clk = 1'b0;
  logic acq_clk = 1'b0;
  logic rst_n = 1'b0;
  logic acq_rst_n = 1'b0;
  logic rst_out_n;
  logic rst_core_n;
  logic acq_rst_out_n;
  logic acq_rst_core_n;
  logic clk_side_hold_n = 1'b1;
  logic loader_rst_n;

  always #4.348 clk = ~clk;
  always #10 acq_clk = ~acq_clk;

  tfm_reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (rst_out_n),
    .rst_core_n (rst_core_n)
  );

  tfm_reset_sync u_reset_acq (
    .clk        (acq_clk),
    .rst_n_in   (acq_rst_n & rst_n),
    .test_mode  (1'b0),
    .rst_out_n  (acq_rst_out_n),
    .rst_core_n (acq_rst_core_n)
  );

  // The clk side can be held in reset longer than the write side, as a slow clk would
  assign loader_rst_n = rst_core_n & clk_side_hold_n;

  // Device under test
  logic [63:0] acq_tdata = '0;
  logic        acq_tvalid = 1'b0;
  logic        acq_tlast = 1'b0;
  logic        acq_tuser = 1'b0;
  logic        acq_tready;
  logic        run = 1'b0;
  logic        abort = 1'b0;
  logic        load_go = 1'b0;
  logic        pair_begin;
  logic        pair_done;
  logic [7:0]  pair_index;
  logic        pair_half;
  logic        frame_start;
  logic        frame_abort;
  logic        loading;
  logic        framing_error;
  logic        acq_reset;
  logic        write_en [2][3];
  logic [8:0]  write_addr [2][3];
  logic [31:0] write_data [2][3];

  tfm_loader dut (
    .clk              (clk),
    .rst_core_n       (loader_rst_n),
    .scan_en          (1'b0),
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
    .gate_start_ds    (9'(GATE_DS)),
    .gate_start_hs    (9'(GATE_HS)),
    .gate_start_mc    (9'(GATE_MC)),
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
    .sbuf_l0_ds_en    (write_en[0][0]),
    .sbuf_l0_ds_addr  (write_addr[0][0]),
    .sbuf_l0_ds_wdata (write_data[0][0]),
    .sbuf_l0_hs_en    (write_en[0][1]),
    .sbuf_l0_hs_addr  (write_addr[0][1]),
    .sbuf_l0_hs_wdata (write_data[0][1]),
    .sbuf_l0_mc_en    (write_en[0][2]),
    .sbuf_l0_mc_addr  (write_addr[0][2]),
    .sbuf_l0_mc_wdata (write_data[0][2]),
    .sbuf_l1_ds_en    (write_en[1][0]),
    .sbuf_l1_ds_addr  (write_addr[1][0]),
    .sbuf_l1_ds_wdata (write_data[1][0]),
    .sbuf_l1_hs_en    (write_en[1][1]),
    .sbuf_l1_hs_addr  (write_addr[1][1]),
    .sbuf_l1_hs_wdata (write_data[1][1]),
    .sbuf_l1_mc_en    (write_en[1][2]),
    .sbuf_l1_mc_addr  (write_addr[1][2]),
    .sbuf_l1_mc_wdata (write_data[1][2])
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Reset race run (+reset_race=N, built by tests/unit/reset_race.sh with the FIFO as yosys's
  // netlist of its RTL). Every flop of that netlist delays its D by race_delay(), drawn again at
  // each trial: up to 8.0 ns, the bound of the crossings and below the clk period, so paths
  // within a domain still meet their edge.
  int  race_trial = 0;
  real race_lead = 0.0;
  bit  race_armed = 1'b0;

  function automatic real race_delay();
    return 0.05 + real'($urandom_range(7950)) / 1000.0;
  endfunction

  // Sample values: a bijection of the sample index within each pair
  function automatic logic [15:0] sample_value(input int tag, input int pair, input int index);
    logic [15:0] sum;
    sum = 16'(tag * 16'h9e37 + pair * 16'h03b1 + index * 16'h02f5);
    return sum ^ {8'(pair), 8'(tag)};
  endfunction

  // Acquisition source
  beat_t source_queue [$];
  beat_t accepted_queue [$];
  int    gap_percent = 0;
  bit    source_hold = 1'b0;
  bit    presenting = 1'b0;

  task automatic push_beat(input int tag, input int pair, input int beat, input bit tuser,
                           input bit tlast);
    beat_t item;
    for (int k = 0; k < 4; k++) begin
      item.data[16*k +: 16] = sample_value(tag, pair, 4 * beat + k);
    end
    item.tlast = tlast;
    item.tuser = tuser;
    item.tag = tag;
    item.pair = pair;
    item.beat = beat;
    source_queue.push_back(item);
  endtask

  // One A-scan of the given length, tlast on beat tlast_beat (-1 for none)
  task automatic push_pair(input int tag, input int pair, input int beats = 128,
                           input int tlast_beat = 127);
    for (int beat = 0; beat < beats; beat++) begin
      push_beat(tag, pair, beat, pair == 0 && beat == 0, beat == tlast_beat);
    end
  endtask

  task automatic push_frame(input int tag, input int pairs = 256);
    for (int pair = 0; pair < pairs; pair++) begin
      push_pair(tag, pair);
    end
  endtask

  always @(posedge acq_clk) begin
    if (!acq_rst_n || source_hold) begin
      presenting = 1'b0;
    end else begin
      if (acq_tvalid && acq_tready) begin
        accepted_queue.push_back(source_queue[0]);
        void'(source_queue.pop_front());
        presenting = 1'b0;
      end
      if (!presenting && source_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        presenting = 1'b1;
      end
    end
    acq_tvalid <= presenting;
    if (presenting) begin
      acq_tdata <= source_queue[0].data;
      acq_tlast <= source_queue[0].tlast;
      acq_tuser <= source_queue[0].tuser;
    end
  end

  // The reset race: at the falling edge before the rising edge that takes beat 8 of pair 0,
  // acq_rst_n is set to fall race_lead ns before that rising edge. The source then sees
  // acq_tready low at that edge, while the FIFO may still announce the beat, complete, as the
  // handshake it met was under way. The FIFO's slot for beat 8 holds beat 0, which has tuser set.
  bit    edge_offered = 1'b0;
  beat_t edge_item;

  always @(negedge acq_clk) begin
    if (race_armed && acq_tvalid && acq_tready && source_queue.size() > 0 &&
        source_queue[0].pair == 0 && source_queue[0].beat == 8) begin
      race_armed = 1'b0;
      edge_item = source_queue[0];
      edge_offered = 1'b1;
      acq_rst_n <= #(10.0 - race_lead) 1'b0;
    end
  end

  // Handshake watch on acq_tready after a reset
  bit     watch_ready = 1'b0;
  bit     ack_seen = 1'b0;
  int     release_edges = 0;
  int     ready_edges [$];

  always @(posedge acq_clk) begin
    if (watch_ready) begin
      if (acq_tready && !ack_seen) begin
        fail("acq_tready high before the clk side acknowledged the reset");
      end
      if (acq_rst_n && rst_n) begin
        release_edges++;
        if (acq_tready) begin
          ready_edges.push_back(release_edges);
          watch_ready = 1'b0;
        end
      end else if (acq_tready) begin
        fail("acq_tready high during reset");
      end
    end
  end

  always @(posedge clk) begin
    if (watch_ready && dut.u_fifo.clear_ack) begin
      ack_seen = 1'b1;
    end
  end

  // Sequencer model
  typedef enum {SEQ_EAGER, SEQ_SLOT, SEQ_STOP} sequencer_mode_t;
  sequencer_mode_t sequencer_mode = SEQ_STOP;
  bit     go_outstanding = 1'b0;
  int     go_delay = 0;
  longint slot_next = 0;
  longint slot_go [$];
  longint begin_cycles [$];
  longint done_cycles [$];
  bit     abort_request = 1'b0;

  // Reference state
  longint cycle = 0;
  int     model_tag = -1;
  int     model_pair = 0;
  int     model_index = 0;
  bit     model_half = 1'b0;
  bit     model_loading = 1'b0;
  bit          expected_en [16][3];
  logic [8:0]  expected_addr [16][3];
  logic [31:0] expected_data [16][3];
  int          pending_writes = 0;
  int     count_start = 0;
  int     count_abort = 0;
  int     count_framing = 0;
  int     count_acq_reset = 0;
  int     count_pairs = 0;
  int     count_writes = 0;
  int     count_frames_loaded = 0;
  int     gates [3] = '{GATE_DS, GATE_HS, GATE_MC};

  task automatic reset_model();
    for (int slot = 0; slot < 16; slot++) begin
      for (int mode = 0; mode < 3; mode++) begin
        expected_en[slot][mode] = 1'b0;
      end
    end
    pending_writes = 0;
    model_tag = -1;
    model_pair = 0;
    model_index = 0;
    model_half = 1'b0;
    model_loading = 1'b0;
    go_outstanding = 1'b0;
  endtask

  // Writes are expected in the slot of their cycle, modulo 16
  task automatic check_write(input int lane, input int mode);
    int slot;
    slot = int'(cycle % 16);
    if (write_en[lane][mode] !== expected_en[slot][mode]) begin
      fail($sformatf("lane %0d mode %0d in cycle %0d: write enable %b, expected %b", lane, mode,
                     cycle, write_en[lane][mode], expected_en[slot][mode]));
    end else if (write_en[lane][mode]) begin
      count_writes++;
      if (write_addr[lane][mode] !== expected_addr[slot][mode] ||
          write_data[lane][mode] !== expected_data[slot][mode]) begin
        fail($sformatf("write lane %0d mode %0d in cycle %0d: %h %h, expected %h %h", lane, mode,
                       cycle, write_addr[lane][mode], write_data[lane][mode],
                       expected_addr[slot][mode], expected_data[slot][mode]));
      end
    end
  endtask

  always @(posedge clk) begin
    beat_t  item;
    int     word;
    int     slot;

    cycle++;
    if (!loader_rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int mode = 0; mode < 3; mode++) begin
          if (write_en[lane][mode]) begin
            fail("write enable during core reset");
          end
        end
      end
      reset_model();
      accepted_queue.delete();
      load_go <= 1'b0;
    end else begin
      // Every pop matches the next accepted beat
      if (dut.head_pop) begin
        if (accepted_queue.size() == 0) begin
          if (edge_offered && dut.head_data === {edge_item.tuser, edge_item.tlast, edge_item.data}) begin
            edge_offered = 1'b0;
          end else begin
            fail($sformatf("FIFO pop of %h with no accepted beat", dut.head_data));
          end
        end else begin
          item = accepted_queue[0];
          void'(accepted_queue.pop_front());
          if (dut.head_data !== {item.tuser, item.tlast, item.data}) begin
            fail($sformatf("FIFO pop gave %h, expected tag %0d pair %0d beat %0d", dut.head_data,
                           item.tag, item.pair, item.beat));
          end
        end
      end
      if (acq_reset) begin
        count_acq_reset++;
        accepted_queue.delete();
      end

      // Frame events
      if (framing_error) begin
        count_framing++;
      end
      if (loading !== model_loading) begin
        fail($sformatf("loading is %b, expected %b", loading, model_loading));
      end
      if (frame_abort) begin
        count_abort++;
        if (!model_loading) begin
          fail("frame_abort with no frame loading");
        end
        model_loading = 1'b0;
        model_pair = 0;
        model_index = 0;
      end

      // Consumed samples and the writes they cause
      if (pair_begin !== (dut.consume && model_index == 0)) begin
        fail("pair_begin mismatch");
      end
      if (pair_done !== (dut.consume && model_index == 511)) begin
        fail("pair_done mismatch");
      end
      if (dut.consume) begin
        if (!model_loading) begin
          fail("sample consumed outside a frame");
        end
        if (pair_index !== 8'(model_pair) || pair_half !== model_half ||
            dut.sample_count !== 9'(model_index)) begin
          fail($sformatf("consumed pair %0d half %b sample %0d, expected %0d %b %0d", pair_index,
                         pair_half, dut.sample_count, model_pair, model_half, model_index));
        end
        if (pair_begin) begin
          if (!go_outstanding && !load_go) begin
            fail("pair began without a go");
          end
          go_outstanding = 1'b0;
        end
        for (int mode = 0; mode < 3; mode++) begin
          word = model_index - 1 - gates[mode];
          if (model_index >= 1 && word >= 0 && word <= 254) begin
            slot = int'((cycle + T_WR) % 16);
            expected_en[slot][mode] = 1'b1;
            expected_addr[slot][mode] = {model_half, 8'(word)};
            expected_data[slot][mode] = {sample_value(model_tag, model_pair, model_index),
                                         sample_value(model_tag, model_pair, model_index - 1)};
            pending_writes++;
          end
        end
        model_index++;
        if (model_index == 512) begin
          model_index = 0;
          model_half = !model_half;
          count_pairs++;
          if (model_pair == 255) begin
            model_loading = 1'b0;
            model_pair = 0;
            count_frames_loaded++;
          end else begin
            model_pair++;
          end
        end
      end

      if (frame_start) begin
        count_start++;
        if (!dut.head_pop || !item.tuser || item.pair != 0 || item.beat != 0) begin
          fail("frame_start without a tuser beat at the head");
        end
        model_tag = item.tag;
        model_loading = 1'b1;
        model_pair = 0;
        model_index = 0;
      end

      // Sample buffer writes
      for (int mode = 0; mode < 3; mode++) begin
        check_write(0, mode);
        check_write(1, mode);
        if (expected_en[cycle % 16][mode]) begin
          pending_writes--;
        end
        expected_en[cycle % 16][mode] = 1'b0;
      end

      // Sequencer: go as soon as the loader holds none, or one every 512 cycles
      if (abort_request) begin
        go_outstanding = 1'b0;
      end
      if (load_go) begin
        go_outstanding = !pair_begin;
      end
      load_go <= 1'b0;
      if (sequencer_mode == SEQ_EAGER && !go_outstanding && !abort_request) begin
        if (go_delay == 0) begin
          load_go <= 1'b1;
          go_outstanding = 1'b1;
          go_delay = $urandom_range(8);
        end else begin
          go_delay--;
        end
      end
      if (sequencer_mode == SEQ_SLOT && pair_begin) begin
        begin_cycles.push_back(cycle);
      end
      if (sequencer_mode == SEQ_SLOT && pair_done) begin
        done_cycles.push_back(cycle);
      end
      if (sequencer_mode == SEQ_SLOT && cycle + 1 == slot_next) begin
        load_go <= 1'b1;
        go_outstanding = 1'b1;
        slot_go.push_back(slot_next);
        slot_next += 512;
      end
      abort <= abort_request;
      abort_request = 1'b0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sample(input int tag, input int pair, input int index);
    while (!(dut.consume && model_tag == tag && model_pair == pair && model_index == index)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    while (source_queue.size() > 0 || accepted_queue.size() > 0 || presenting) begin
      @(posedge clk);
    end
    wait_cycles(40);
  endtask

  task automatic expect_counts(input string phase, input int starts, input int aborts,
                               input int framing, input int acq_resets);
    if (count_start != starts || count_abort != aborts || count_framing != framing ||
        count_acq_reset != acq_resets) begin
      fail($sformatf("%s: frame_start %0d frame_abort %0d framing_error %0d acq_reset %0d, expected %0d %0d %0d %0d",
                     phase, count_start, count_abort, count_framing, count_acq_reset, starts, aborts,
                     framing, acq_resets));
    end
    count_start = 0;
    count_abort = 0;
    count_framing = 0;
    count_acq_reset = 0;
  endtask

  task automatic check_ready_rise(input string phase);
    if (ready_edges.size() != 1) begin
      fail($sformatf("%s: acq_tready did not rise after the reset", phase));
    end else if (ready_edges[0] > 12) begin
      fail($sformatf("%s: acq_tready rose %0d acq_clk edges after the release", phase,
                     ready_edges[0]));
    end
    ready_edges.delete();
  endtask

  // One trial per acquisition reset that meets the push of beat 8 at a lead of its own. Each
  // trial starts a frame and expects it aborted by the reset alone: ACQ_RESET and no
  // FRAMING_ERROR, and every word popped is one that the source offered.
  task automatic reset_race(input int trials);
    int waited;
    for (int trial = 0; trial < trials; trial++) begin
      race_trial++;
      race_lead = race_delay();
      push_pair(100 + trial, 0);
      race_armed = 1'b1;
      waited = 0;
      while (race_armed && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (race_armed) begin
        fail($sformatf("reset race trial %0d: beat 8 was never offered", trial));
        race_armed = 1'b0;
      end
      repeat (7) @(posedge acq_clk);
      source_queue.delete();
      acq_rst_n = 1'b1;
      wait_cycles(100);
      edge_offered = 1'b0;
      expect_counts($sformatf("reset race trial %0d, lead %.3f ns", trial, race_lead), 1, 1, 0, 1);
    end
    $display("reset race: %0d trials, leads of 0.05 to 8.0 ns, %0d errors", trials, errors);
  endtask

  initial begin
    int race_count;
    // Power-up: both resets, a tuser beat waiting from the first cycle after release
    watch_ready = 1'b1;
    ack_seen = 1'b0;
    release_edges = 0;
    run = 1'b1;
    gap_percent = 30;
    push_frame(1);
    wait_cycles(10);
    rst_n = 1'b1;
    acq_rst_n = 1'b1;
    sequencer_mode = SEQ_EAGER;

    if ($value$plusargs("reset_race=%d", race_count)) begin
      while (count_frames_loaded < 1) begin
        @(posedge clk);
      end
      wait_idle();
      expect_counts("nominal", 1, 0, 0, 0);
      gap_percent = 60;
      reset_race(race_count);
      $c("Verilated::threadContextp()->quiet(true);");
      $finish;
    end

    // Nominal frame with random gaps
    while (count_frames_loaded < 1) begin
      @(posedge clk);
    end
    wait_idle();
    check_ready_rise("power-up");
    expect_counts("nominal", 1, 0, 0, 0);

    // An abort after the frame is loaded touches nothing, and cancels the unused go
    sequencer_mode = SEQ_STOP;
    wait_cycles(20);
    abort_request = 1'b1;
    wait_cycles(20);
    expect_counts("abort after load", 0, 0, 0, 0);
    $display("nominal frame: %0d pairs, %0d writes checked", count_pairs, count_writes);

    // Zero bubble with a full FIFO, across a frame boundary
    gap_percent = 0;
    push_frame(2);
    push_frame(3, 6);
    wait_cycles(200);
    if (acq_tready) begin
      fail("FIFO not full before the first go");
    end
    slot_next = cycle + 5;
    sequencer_mode = SEQ_SLOT;
    wait_sample(3, 4, 300);
    sequencer_mode = SEQ_STOP;
    abort_request = 1'b1;
    wait_idle();
    if (slot_go.size() != 261 || begin_cycles.size() != 261 || done_cycles.size() != 260) begin
      fail($sformatf("zero bubble: %0d goes, %0d begins, %0d dones", slot_go.size(),
                     begin_cycles.size(), done_cycles.size()));
    end else begin
      for (int k = 0; k < 260; k++) begin
        if (begin_cycles[k] != slot_go[k] || done_cycles[k] != slot_go[k] + 511) begin
          fail($sformatf("zero bubble: pair %0d go %0d begin %0d done %0d", k, slot_go[k],
                         begin_cycles[k], done_cycles[k]));
        end
      end
    end
    expect_counts("zero bubble", 2, 1, 0, 0);
    $display("zero bubble: %0d slots back to back", begin_cycles.size());

    // Framing errors
    sequencer_mode = SEQ_EAGER;
    gap_percent = 30;
    push_frame(4, 3);
    push_pair(4, 3, 50);
    push_frame(5, 2);
    wait_idle();
    expect_counts("tuser inside a frame", 2, 1, 1, 0);
    push_pair(5, 2, 128, -1);
    push_pair(5, 3);
    wait_idle();
    expect_counts("beat 127 without tlast", 0, 1, 1, 0);
    push_pair(6, 0, 128, 60);
    push_pair(6, 1);
    wait_idle();
    expect_counts("tlast on beat 60", 1, 1, 1, 0);
    push_beat(7, 0, 0, 1'b1, 1'b1);
    push_pair(7, 1);
    wait_idle();
    expect_counts("tuser with tlast", 1, 1, 1, 0);

    // CTRL.ABORT in mid-pair drops beats until the next tuser
    push_frame(8, 3);
    wait_sample(8, 1, 200);
    abort_request = 1'b1;
    wait_idle();
    expect_counts("abort", 1, 1, 0, 0);

    // A tuser beat waits for RUN and fills the FIFO
    @(negedge clk);
    run = 1'b0;
    push_frame(9, 4);
    wait_cycles(400);
    if (acq_tready || count_start != 0) begin
      fail("tuser beat did not wait for RUN");
    end
    @(negedge clk);
    run = 1'b1;

    // Acquisition reset alone in mid-pair, a beat waiting from the first cycle after it
    wait_sample(9, 1, 100);
    acq_rst_n = 1'b0;
    watch_ready = 1'b1;
    ack_seen = 1'b0;
    release_edges = 0;
    source_queue.delete();
    repeat (5) @(posedge acq_clk);
    push_frame(10, 3);
    acq_rst_n = 1'b1;
    wait_sample(10, 1, 100);
    check_ready_rise("acquisition reset");
    expect_counts("acquisition reset", 2, 1, 0, 1);

    // Core reset alone in mid-pair. It clears RUN, so the new tuser beat waits for it.
    @(negedge clk);
    rst_n = 1'b0;
    run = 1'b0;
    source_hold = 1'b1;
    watch_ready = 1'b1;
    ack_seen = 1'b0;
    release_edges = 0;
    wait_cycles(10);
    clk_side_hold_n = 1'b0;
    source_queue.delete();
    push_frame(11, 3);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge acq_clk);
    source_hold = 1'b0;
    wait_cycles(50);
    @(negedge clk);
    clk_side_hold_n = 1'b1;
    release_edges = 0;
    wait_cycles(300);
    @(negedge clk);
    run = 1'b1;
    wait_idle();
    check_ready_rise("core reset");
    expect_counts("core reset", 1, 0, 0, 0);

    if (pending_writes != 0) begin
      fail($sformatf("%0d writes never seen", pending_writes));
    end
    $display("total: %0d pairs, %0d writes checked", count_pairs, count_writes);

    // Keep the simulator's closing statistics off stdout so the verdict is the last line
    $c("Verilated::threadContextp()->quiet(true);");
    $finish;
  end

  final begin
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
  end

endmodule
