// Top-level testbench of trevally_tfm
`timescale 1ns/1ps

module trevally_tfm_tb;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_GATE_START_DS = 16'h010;
  localparam logic [15:0] ADDR_GAIN_DS = 16'h020;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h02C;
  localparam logic [15:0] ADDR_TABLE_ADDR = 16'h030;
  localparam logic [15:0] ADDR_TABLE_DATA0 = 16'h040;

  localparam logic [31:0] ID_VALUE = 32'h5446_4D02;
  localparam logic [31:0] GAIN_RESET = 32'h0000_1000;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;

  localparam int CTRL_ABORT = 1;
  localparam int CTRL_IE_ACQ_RESET = 10;
  localparam int CTRL_IE_WRITE_REJECTED = 11;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_FRAMING_ERROR = 2;
  localparam int STATUS_ACQ_RESET = 3;
  localparam logic [31:0] STATUS_EVENTS = 32'h0000_001E;

  // Stream sizes
  localparam int BEATS_PER_PAIR = 128;
  localparam int FRAME_BEATS = 256 * BEATS_PER_PAIR;
  localparam int OUT_BEATS = 1024;

  // Figures
  localparam int FRAME_PERIOD_GOAL = 132200;
  localparam int REG_LATENCY_LIMIT = 8;
  localparam int CORE_RESET_EXIT = 5;
  localparam int ACQ_READY_AFTER_RESET = 16;
  localparam int ABORT_LIMIT = 600;
  localparam real ACQ_HALF_PERIOD_NS = 10.0;
  localparam real ACQ_PHASE_NS = 3.183;

  // The port can only show when the last input beat was taken, not when the lanes wrote
  // the last sum. From that beat the bench allows 1,200 clk cycles for the first output beat: the
  // FIFO and synchronizers (under 40), one 512-cycle slot, the read offset, the lane
  // pipeline and fusion's 7 cycles come to about 600, so only a stall shows.
  localparam int FIRST_BEAT_BOUND = 1200;

  // Cases
  localparam int NOMINAL = 0;
  localparam int NOMINAL_B = 1;
  localparam int CHANGED = 2;
  localparam int GATE_EDGES = 3;
  localparam int GAIN_EXTREMES = 4;
  localparam int ALL_FLAGGED = 5;
  localparam int NONE_FLAGGED = 6;
  localparam int ALL_GAIN_BITS = 7;
  localparam int CASES = 8;

  // Stream faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_TLAST = 1;
  localparam int FAULT_LATE_TLAST = 2;

  // Output ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  logic acq_clk = 1'b0;
  logic acq_rst_n = 1'b1;
  logic [63:0] acq_tdata = '0;
  logic acq_tvalid = 1'b0;
  logic acq_tlast = 1'b0;
  logic acq_tuser = 1'b0;
  wire acq_tready;
  wire [31:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  logic out_tready = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  trevally_tfm dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .acq_clk(acq_clk),
    .acq_rst_n(acq_rst_n),
    .acq_tdata(acq_tdata),
    .acq_tvalid(acq_tvalid),
    .acq_tlast(acq_tlast),
    .acq_tuser(acq_tuser),
    .acq_tready(acq_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.696;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ACQ_PHASE_NS);
    forever #(ACQ_HALF_PERIOD_NS) acq_clk = ~acq_clk;
  end

  // Power-up. In the block a reset held low clears the flops as a level. A simulator clears only
  // on a falling edge, and the reset synchronizers' stages may start low and never give one, so
  // flops on a stopped gated clock would keep whatever the start left in them. The bench
  // therefore starts with test_mode high, whose bypass takes both resets straight to the flops,
  // and drops both resets 1 ns in, before the first edge of either clock. power_on lowers
  // test_mode once both synchronizers have taken two edges with their reset low.
  initial begin
    #1.0;
    rst_n = 1'b0;
    acq_rst_n = 1'b0;
  end

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Errors
  int error_count = 0;
  bit checks_armed = 1'b0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.1f ns cycle %0d run %s: %s", $realtime, clk_cycle, test_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // Deterministic generator, so a run repeats exactly under any simulator seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Test data
  string case_names [CASES] = '{"nominal", "nominal_b", "changed", "gate_edges",
                                "gain_extremes", "all_flagged", "none_flagged",
                                "all_gain_bits"};
  logic [63:0] ascan_beats [0:4*FRAME_BEATS-1];
  logic [191:0] table_words [0:3*256-1];
  logic [31:0] case_settings [0:CASES*9-1];
  logic [31:0] expected_beats [0:CASES*OUT_BEATS-1];
  bit ascan_loaded [4] = '{0, 0, 0, 0};
  bit table_loaded [3] = '{0, 0, 0};
  bit case_loaded [CASES] = '{default: 1'b0};

  // A missing file stops the run with a $readmem warning that signoff counts as a failure
  task automatic read_hex_file(input string path, input int kind, input int first, input int last);
    case (kind)
      0: $readmemh(path, ascan_beats, first, last);
      1: $readmemh(path, table_words, first, last);
      2: $readmemh(path, case_settings, first, last);
      default: $readmemh(path, expected_beats, first, last);
    endcase
  endtask

  function automatic logic [31:0] setting(input int case_index, input int item);
    return case_settings[case_index * 9 + item];
  endfunction

  task automatic load_case(input int case_index);
    int ascan_id;
    int table_id;
    if (case_loaded[case_index])
      return;
    read_hex_file($sformatf("tests/cases/%s/settings.hex", case_names[case_index]), 2,
                  case_index * 9, case_index * 9 + 8);
    read_hex_file($sformatf("tests/cases/%s/expected.hex", case_names[case_index]), 3,
                  case_index * OUT_BEATS, case_index * OUT_BEATS + OUT_BEATS - 1);
    ascan_id = int'(setting(case_index, 0));
    table_id = int'(setting(case_index, 1));
    if (ascan_id > 3 || table_id > 2) begin
      report_error($sformatf("case %s names ascan %0d and table %0d", case_names[case_index],
                             ascan_id, table_id));
      finish_run();
    end
    if (!ascan_loaded[ascan_id])
      read_hex_file($sformatf("tests/cases/stimuli/ascan_%0d.hex", ascan_id), 0,
                    ascan_id * FRAME_BEATS, ascan_id * FRAME_BEATS + FRAME_BEATS - 1);
    if (!table_loaded[table_id])
      read_hex_file($sformatf("tests/cases/stimuli/table_%0d.hex", table_id), 1,
                    table_id * 256, table_id * 256 + 255);
    ascan_loaded[ascan_id] = 1'b1;
    table_loaded[table_id] = 1'b1;
    case_loaded[case_index] = 1'b1;
  endtask

  // Output frame expectations, queued when a frame's last input beat is taken
  typedef struct {
    int case_index;
    longint input_done_cycle;
    bit latency_checked;
  } frame_record_t;

  frame_record_t expected_frames [$];
  int frames_received = 0;
  int frames_since_reset = 0;
  longint first_beat_cycles [$];
  int worst_first_beat_latency = 0;

  // Host port, four-phase. Every bench process drives inputs and samples outputs on falling
  // clock edges, half a cycle away from the design's edges, so no order of processes within
  // a time step matters, in RTL or in a zero-delay netlist.
  realtime host_time = -1.0;
  bit reg_read_active = 1'b0;
  int reg_latency_limit = REG_LATENCY_LIMIT;
  int reg_pace_gap = 0;

  task automatic host_sync();
    if ($realtime != host_time)
      @(negedge clk);
    host_time = $realtime;
  endtask

  task automatic idle(input int cycles);
    host_sync();
    repeat (cycles) @(negedge clk);
    host_time = $realtime;
  endtask

  // One process serves every request, so that the handshake code is built once
  bit host_pending = 1'b0;
  bit host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  int host_hold = 0;
  int reg_accesses = 0;

  initial begin
    int waited;
    forever begin
      wait (host_pending);
      host_sync();
      reg_we = host_write;
      reg_addr = host_address;
      reg_wdata = host_wdata;
      reg_req = 1'b1;
      reg_read_active = !host_write;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          report_error($sformatf("no reg_ack for %s of 0x%03h", host_write ? "write" : "read",
                                 host_address));
          finish_run();
        end
      end while (reg_ack !== 1'b1);
      if (waited > reg_latency_limit)
        report_error($sformatf("reg_ack for 0x%03h took %0d cycles", host_address, waited));
      host_rdata = reg_rdata;
      reg_accesses++;
      repeat (host_hold) @(negedge clk);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 50) begin
          report_error($sformatf("reg_ack stuck high after 0x%03h", host_address));
          finish_run();
        end
      end while (reg_ack !== 1'b0);
      reg_read_active = 1'b0;
      host_time = $realtime;
      if (reg_pace_gap > 0)
        idle(random_range(0, reg_pace_gap));
      host_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int hold = 0);
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_hold = hold;
    host_pending = 1'b1;
    wait (!host_pending);
    rdata = host_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = '1);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      report_error($sformatf("read 0x%03h: expected %08h got %08h (mask %08h)", address, expected,
                             rdata, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int max_cycles,
                             input string what);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === value)
        return;
      if (clk_cycle - start > max_cycles) begin
        report_error($sformatf("%s: STATUS[%0d] not %0d after %0d cycles (STATUS %08h)", what,
                               bit_index, value, max_cycles, status));
        return;
      end
      idle(20);
    end
  endtask

  task automatic check_irq(input logic expected, input string what);
    logic [31:0] status;
    logic [31:0] ctrl;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CTRL, ctrl);
    idle(3);
    if (reg_irq !== expected || expected !== |(status[4:1] & ctrl[11:8]))
      report_error($sformatf("%s: reg_irq %b, expected %b, with STATUS %08h and CTRL %08h", what,
                             reg_irq, expected, status, ctrl));
  endtask

  // Register port protocol. reg_req is captured at the rising edge, where it is stable,
  // so the checks see exactly what the design registered.
  logic req_at_edge = 1'b0;
  logic monitor_req = 1'b0;
  logic monitor_ack = 1'b0;
  logic [31:0] monitor_rdata = '0;

  always @(posedge clk)
    req_at_edge <= reg_req;

  always @(negedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        if (reg_ack !== 1'b0)
          report_error("reg_ack not low during core reset");
        if (reg_irq !== 1'b0)
          report_error("reg_irq not low during core reset");
        if (out_tvalid !== 1'b0)
          report_error("out_tvalid not low during core reset");
        monitor_ack = 1'b0;
      end else begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          report_error("reg_ack unknown");
        if (reg_ack === 1'b1 && !monitor_ack && !monitor_req)
          report_error("reg_ack rose without a registered request");
        if (reg_ack === 1'b0 && monitor_ack && req_at_edge)
          report_error("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && monitor_ack && reg_read_active && reg_rdata !== monitor_rdata)
          report_error($sformatf("reg_rdata moved from %08h to %08h while reg_ack was high",
                                 monitor_rdata, reg_rdata));
        if (reg_irq !== 1'b0 && reg_irq !== 1'b1)
          report_error("reg_irq unknown");
        monitor_ack = reg_ack === 1'b1;
      end
      monitor_req = req_at_edge;
      monitor_rdata = reg_rdata;
    end
  end

  // Output monitor and out_tready
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_stretch = 0;
  bit ready_level = 1'b0;
  bit out_pending_valid = 1'b0;
  bit out_pending_ready = 1'b0;
  logic [31:0] out_pending_data = '0;
  logic out_pending_last = 1'b0;
  int out_beat = 0;
  bit first_beat_seen = 1'b0;
  int frame_mismatches = 0;
  int unexpected_beats = 0;

  task automatic take_beat(input logic [31:0] data, input logic last);
    logic [31:0] expected;
    if (expected_frames.size() == 0) begin
      unexpected_beats++;
      if (unexpected_beats <= 3)
        report_error($sformatf("output beat %08h with no frame expected", data));
      return;
    end
    expected = expected_beats[expected_frames[0].case_index * OUT_BEATS + out_beat];
    if (data !== expected) begin
      frame_mismatches++;
      if (frame_mismatches <= 8)
        report_error($sformatf("frame %0d (%s) beat %0d (x %0d, y %0d): expected %08h got %08h",
                               frames_received, case_names[expected_frames[0].case_index],
                               out_beat, out_beat / 32, out_beat % 32, expected, data));
    end
    if (last !== (out_beat == OUT_BEATS - 1))
      report_error($sformatf("frame %0d beat %0d: out_tlast %b", frames_received, out_beat, last));
    out_beat++;
    if (out_beat == OUT_BEATS) begin
      if (frame_mismatches > 8)
        report_error($sformatf("frame %0d: %0d beats wrong in all", frames_received,
                               frame_mismatches));
      $display("frame %0d (%s) received at cycle %0d, %0d beats wrong", frames_received,
               case_names[expected_frames[0].case_index], clk_cycle, frame_mismatches);
      void'(expected_frames.pop_front());
      frames_received++;
      frames_since_reset++;
      out_beat = 0;
      first_beat_seen = 1'b0;
      frame_mismatches = 0;
    end
  endtask

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM:
        return (next_random() % 100) < ready_percent;
      READY_HELD: begin
        if (ready_stretch == 0) begin
          ready_level = !ready_level;
          ready_stretch = ready_level ? random_range(20, 300) : random_range(300, 1500);
        end
        ready_stretch--;
        return ready_level;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    if (!checks_armed || !rst_n) begin
      out_pending_valid = 1'b0;
      if (out_beat != 0) begin
        $display("output frame cut by core reset at beat %0d", out_beat);
        void'(expected_frames.pop_front());
        frame_mismatches = 0;
      end
      out_beat = 0;
      first_beat_seen = 1'b0;
    end else begin
      // Handshake at the last rising edge
      if (out_pending_valid && out_pending_ready)
        take_beat(out_pending_data, out_pending_last);
      else if (out_pending_valid && (out_tvalid !== 1'b1 || out_tdata !== out_pending_data ||
                                     out_tlast !== out_pending_last))
        report_error($sformatf("output beat %0d changed while stalled: %b %08h to %b %08h",
                               out_beat, out_pending_valid, out_pending_data, out_tvalid,
                               out_tdata));
      if (out_tvalid !== 1'b0 && out_tvalid !== 1'b1)
        report_error("out_tvalid unknown");

      // First beat of a frame
      if (out_tvalid === 1'b1 && out_beat == 0 && !first_beat_seen) begin
        first_beat_seen = 1'b1;
        first_beat_cycles.push_back(clk_cycle);
        if (ready_mode == READY_HELD) begin
          ready_level = 1'b0;
          ready_stretch = 600;
        end
        if (expected_frames.size() > 0 && expected_frames[0].latency_checked) begin
          int latency;
          latency = int'(clk_cycle - expected_frames[0].input_done_cycle);
          if (latency > worst_first_beat_latency)
            worst_first_beat_latency = latency;
          if (latency > FIRST_BEAT_BOUND)
            report_error($sformatf("first output beat %0d cycles after the last input beat",
                                   latency));
        end
      end

      out_pending_valid = out_tvalid === 1'b1;
      out_pending_data = out_tdata;
      out_pending_last = out_tlast;
    end
    out_pending_ready = next_ready();
    out_tready <= out_pending_ready;
  end

  // Resets hold the acquisition port closed, then it must open within 16 acq_clk cycles
  int acq_cycles_since_reset = -1;

  always @(negedge acq_clk) begin
    if (checks_armed) begin
      if (!acq_rst_n || !rst_n) begin
        if (acq_tready !== 1'b0)
          report_error("acq_tready not low during reset");
        acq_cycles_since_reset = 0;
      end else if (acq_cycles_since_reset >= 0) begin
        acq_cycles_since_reset++;
        if (acq_tready === 1'b1)
          acq_cycles_since_reset = -1;
        else if (acq_cycles_since_reset > ACQ_READY_AFTER_RESET) begin
          report_error("acq_tready still low 16 acq_clk cycles after reset");
          acq_cycles_since_reset = -1;
        end
      end
    end
  end

  // Acquisition stream driver
  realtime stream_time = -1.0;
  bit stream_stop = 1'b0;
  bit stream_busy = 1'b0;
  int stream_gap_percent = 0;
  int stream_beat = 0;
  int beats_taken = 0;

  task automatic stream_sync();
    if ($realtime != stream_time)
      @(negedge acq_clk);
    stream_time = $realtime;
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last, input logic user,
                           output bit accepted);
    bit ready;
    accepted = 1'b0;
    while (stream_gap_percent > 0 && (next_random() % 100) < stream_gap_percent) begin
      acq_tvalid = 1'b0;
      @(negedge acq_clk);
      if (stream_stop)
        return;
    end
    acq_tdata = data;
    acq_tlast = last;
    acq_tuser = user;
    acq_tvalid = 1'b1;
    do begin
      ready = acq_tready === 1'b1;
      @(negedge acq_clk);
      if (stream_stop && !ready) begin
        acq_tvalid = 1'b0;
        return;
      end
    end while (!ready);
    beats_taken++;
    accepted = 1'b1;
  endtask

  // Stream jobs run back to back in one process. A job sends the first `beats` beats of a
  // case's A-scans, or loose beats without tuser for a negative case. A complete frame without
  // faults is queued for checking once its last beat has been taken.
  typedef struct {
    int case_index;
    int beats;
    int fault;
    int fault_beat;
    bit check;
  } stream_job_t;

  stream_job_t stream_jobs [$];
  int stream_jobs_waiting = 0;

  task automatic queue_frame(input int case_index, input int beats = FRAME_BEATS,
                             input int fault = FAULT_NONE, input int fault_beat = 0,
                             input bit check = 1'b1);
    stream_job_t job;
    job.case_index = case_index;
    job.beats = beats;
    job.fault = fault;
    job.fault_beat = fault_beat;
    job.check = check;
    if (!stream_busy)
      stream_beat = 0;
    stream_jobs.push_back(job);
    stream_jobs_waiting++;
    stream_busy = 1'b1;
  endtask

  task automatic queue_loose_beats(input int beats);
    queue_frame(-1, beats, FAULT_NONE, 0, 1'b0);
  endtask

  initial begin
    stream_job_t job;
    frame_record_t record;
    bit accepted;
    logic last;
    logic [63:0] data;
    int ascan_base;
    forever begin
      wait (stream_jobs_waiting > 0);
      job = stream_jobs.pop_front();
      stream_jobs_waiting--;
      stream_beat = 0;
      stream_sync();
      ascan_base = job.case_index < 0 ? 0 : int'(setting(job.case_index, 0)) * FRAME_BEATS;
      accepted = 1'b1;
      for (int i = 0; i < job.beats && accepted; i++) begin
        last = (i % BEATS_PER_PAIR) == BEATS_PER_PAIR - 1;
        if (i == job.fault_beat && job.fault == FAULT_EARLY_TLAST)
          last = 1'b1;
        if (i == job.fault_beat && job.fault == FAULT_LATE_TLAST)
          last = 1'b0;
        data = ascan_beats[ascan_base + i];
        if (job.case_index < 0) begin
          last = 1'b0;
          data = {16'(i), 16'hDEAD, 16'hBEEF, 16'(next_random())};
        end
        stream_beat = i;
        send_beat(data, last, i == 0 && job.case_index >= 0, accepted);
      end
      acq_tvalid = 1'b0;
      stream_time = $realtime;
      if (!accepted) begin
        stream_jobs.delete();
        stream_jobs_waiting = 0;
      end else if (job.check && job.beats == FRAME_BEATS && job.fault == FAULT_NONE) begin
        record.case_index = job.case_index;
        record.input_done_cycle = clk_cycle;
        record.latency_checked = ready_mode == READY_HIGH;
        expected_frames.push_back(record);
      end
      if (stream_jobs_waiting == 0)
        stream_busy = 1'b0;
    end
  end

  task automatic wait_stream_idle();
    while (stream_busy)
      @(negedge clk);
    host_time = -1.0;
  endtask

  task automatic wait_frames(input int count, input int max_cycles);
    longint start;
    start = clk_cycle;
    while (frames_received < count) begin
      @(negedge clk);
      if (clk_cycle - start > max_cycles) begin
        report_error($sformatf("only %0d of %0d frames after %0d cycles", frames_received,
                               count, max_cycles));
        finish_run();
      end
    end
    host_time = -1.0;
  endtask

  // Set-up
  int table_in_memory = -1;

  task automatic write_table_word(input int table_id, input int address);
    logic [191:0] word;
    word = table_words[table_id * 256 + address];
    for (int j = 0; j < 6; j++)
      reg_write(ADDR_TABLE_DATA0 + 16'(4 * j), word[32 * j +: 32]);
  endtask

  task automatic check_table_word(input int table_id, input int address);
    logic [191:0] word;
    word = table_words[table_id * 256 + address];
    reg_write(ADDR_TABLE_ADDR, 32'(address));
    for (int j = 0; j < 6; j++)
      reg_check(ADDR_TABLE_DATA0 + 16'(4 * j), word[32 * j +: 32]);
  endtask

  task automatic load_table(input int table_id);
    reg_write(ADDR_TABLE_ADDR, 32'd0);
    for (int address = 0; address < 256; address++)
      write_table_word(table_id, address);
    reg_check(ADDR_TABLE_ADDR, 32'd0);
    check_table_word(table_id, 0);
    check_table_word(table_id, 121);
    check_table_word(table_id, 242);
    table_in_memory = table_id;
  endtask

  task automatic write_settings(input int case_index);
    for (int m = 0; m < 3; m++) begin
      reg_write(ADDR_GATE_START_DS + 16'(4 * m), setting(case_index, 2 + m));
      reg_write(ADDR_GAIN_DS + 16'(4 * m), setting(case_index, 5 + m));
    end
    reg_write(ADDR_THRESHOLD, setting(case_index, 8));
  endtask

  task automatic check_settings(input int case_index);
    for (int m = 0; m < 3; m++) begin
      reg_check(ADDR_GATE_START_DS + 16'(4 * m), setting(case_index, 2 + m));
      reg_check(ADDR_GAIN_DS + 16'(4 * m), setting(case_index, 5 + m));
    end
    reg_check(ADDR_THRESHOLD, setting(case_index, 8));
  endtask

  task automatic configure(input int case_index);
    load_case(case_index);
    if (table_in_memory != int'(setting(case_index, 1)))
      load_table(int'(setting(case_index, 1)));
    write_settings(case_index);
  endtask

  task automatic power_on();
    fork
      repeat (3) @(negedge clk);
      repeat (2) @(posedge acq_clk);
    join
    test_mode = 1'b0;
    checks_armed = 1'b1;
    repeat (8) @(negedge clk);
    #(0.31 * period_ns);
    acq_rst_n = 1'b1;
    #(0.27 * period_ns);
    rst_n = 1'b1;
    idle(30);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STATUS_EVENTS);
  endtask

  task automatic set_run(input bit run, input logic [3:0] enables = 4'b0000);
    reg_write(ADDR_CTRL, {20'd0, enables, 7'd0, run});
  endtask

  // BUSY, FRAME_DONE and FRAME_COUNT settle within 4 cycles of the last handshake
  task automatic check_frame_end(input int count);
    idle(3);
    reg_check(ADDR_STATUS, {16'(count), 16'h0002}, 32'hFFFF_0003);
  endtask

  task automatic final_checks();
    idle(20);
    if (expected_frames.size() != 0)
      report_error($sformatf("%0d expected frames never came out", expected_frames.size()));
    if (out_beat != 0)
      report_error($sformatf("output stopped in mid-frame at beat %0d", out_beat));
    reg_check(ADDR_STATUS, {16'(frames_since_reset), 16'd0}, 32'hFFFF_0001);
    $display("%0d register accesses, %0d input beats, %0d frames out, %0d cycles", reg_accesses,
             beats_taken, frames_received, clk_cycle);
    if (worst_first_beat_latency > 0)
      $display("first output beat at most %0d cycles after the last input beat",
               worst_first_beat_latency);
  endtask

  // Runs
  task automatic run_workload();
    longint frame_cycles;
    load_case(NOMINAL);
    load_case(NOMINAL_B);
    for (int item = 1; item < 9; item++)
      if (setting(NOMINAL, item) !== setting(NOMINAL_B, item))
        report_error("nominal and nominal_b differ in settings");
    configure(NOMINAL);
    clear_status();
    set_run(1'b1, 4'b0001);

    queue_frame(NOMINAL);
    queue_frame(NOMINAL_B);
    wait_frames(2, 300000);

    frame_cycles = first_beat_cycles[1] - first_beat_cycles[0];
    $display("FIGURE frame_cycles %0d", frame_cycles);
    if (frame_cycles > FRAME_PERIOD_GOAL)
      report_error($sformatf("frame period %0d cycles, goal %0d", frame_cycles,
                             FRAME_PERIOD_GOAL));
    check_frame_end(2);
    check_irq(1'b1, "after two frames");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_irq(1'b0, "after FRAME_DONE cleared");
  endtask

  // Pulse acq_rst_n alone and count the acq_clk edges from its release to acq_tready high
  task automatic acq_reset_release(input bit test, output int edges);
    @(negedge acq_clk);
    test_mode = test;
    #3.7;
    acq_rst_n = 1'b0;
    repeat (6) @(negedge acq_clk);
    #6.1;
    acq_rst_n = 1'b1;
    count_ready_edges(edges);
    test_mode = 1'b0;
    host_time = -1.0;
  endtask

  // Count the acq_clk edges until acq_tready is high, up to one past the bound
  task automatic count_ready_edges(output int edges);
    edges = 0;
    do begin
      @(negedge acq_clk);
      edges++;
    end while (acq_tready !== 1'b1 && edges <= ACQ_READY_AFTER_RESET);
  endtask

  task automatic run_regs();
    logic [31:0] rdata;
    int func_edges;
    int test_edges;
    int edges;
    logic [31:0] shadow [16];
    logic [191:0] word;
    logic [191:0] stored;

    // Reset values
    load_case(NOMINAL);
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(16'h003, ID_VALUE);
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_STATUS, 32'd0);
    for (int m = 0; m < 3; m++) begin
      reg_check(ADDR_GATE_START_DS + 16'(4 * m), 32'd0);
      reg_check(ADDR_GAIN_DS + 16'(4 * m), GAIN_RESET);
    end
    reg_check(ADDR_THRESHOLD, THRESHOLD_RESET);
    reg_check(ADDR_TABLE_ADDR, 32'd0);
    if (reg_irq !== 1'b0)
      report_error("reg_irq high after reset");
    clear_status();
    reg_check(ADDR_STATUS, 32'd0);

    // Unused addresses and bits
    reg_write(16'h00C, 32'hFFFF_FFFF);
    reg_check(16'h00C, 32'd0);
    reg_write(16'h034, 32'hFFFF_FFFF);
    reg_check(16'h034, 32'd0);
    reg_check(16'h058, 32'd0);
    reg_check(16'hFFFC, 32'd0);
    reg_write(ADDR_GAIN_DS + 16'd4, 32'hFFFF_FFFF);
    reg_check(ADDR_GAIN_DS + 16'd4, 32'h0000_FFFF);
    reg_write(ADDR_THRESHOLD, 32'h1234_5678);
    reg_check(ADDR_THRESHOLD, 32'h0000_5678);
    reg_write(ADDR_TABLE_ADDR, 32'hFFFF_FF05);
    reg_check(ADDR_TABLE_ADDR, 32'h0000_0005);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_check(ADDR_CTRL, 32'h0000_0F00);
    reg_write(ADDR_CTRL, 32'd0);
    reg_check(ADDR_STATUS, 32'd0);

    // Gate start limit
    reg_write(ADDR_GATE_START_DS, 32'd256);
    reg_check(ADDR_GATE_START_DS, 32'd256);
    reg_check(ADDR_STATUS, 32'd0);
    reg_write(ADDR_GATE_START_DS, 32'd257);
    reg_check(ADDR_GATE_START_DS, 32'd256);
    reg_check(ADDR_STATUS, 32'h0000_0010);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_check(ADDR_STATUS, 32'h0000_0010);
    check_irq(1'b0, "WRITE_REJECTED without enable");
    reg_write(ADDR_CTRL, 32'd1 << CTRL_IE_WRITE_REJECTED);
    check_irq(1'b1, "WRITE_REJECTED with enable");
    reg_write(ADDR_STATUS, 32'h0000_0010);
    reg_check(ADDR_STATUS, 32'd0);
    check_irq(1'b0, "WRITE_REJECTED cleared");
    reg_write(ADDR_GATE_START_DS + 16'd8, 32'd511);
    reg_check(ADDR_GATE_START_DS + 16'd8, 32'd0);
    check_irq(1'b1, "WRITE_REJECTED again");
    reg_write(ADDR_CTRL, 32'd0);
    check_irq(1'b0, "enable cleared");
    clear_status();

    // Fastest pace, then random gaps and late request release
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 16; i++)
        shadow[i] = '0;
      for (int m = 0; m < 3; m++) begin
        shadow[m] = 32'(random_range(0, 256));
        shadow[4 + m] = 32'(next_random() & 16'hFFFF);
        reg_write(ADDR_GATE_START_DS + 16'(4 * m), shadow[m]);
        reg_write(ADDR_GAIN_DS + 16'(4 * m), shadow[4 + m]);
      end
      shadow[7] = 32'(next_random() & 16'hFFFF);
      reg_write(ADDR_THRESHOLD, shadow[7]);
      reg_pace_gap = pass == 0 ? 0 : 5;
      for (int i = 0; i < 150; i++) begin
        int pick;
        int hold;
        logic [15:0] address;
        logic [31:0] value;
        pick = random_range(0, 8);
        hold = pass == 0 ? 0 : random_range(0, 3);
        address = pick < 3 ? ADDR_GATE_START_DS + 16'(4 * pick) :
                  pick < 6 ? ADDR_GAIN_DS + 16'(4 * (pick - 3)) :
                  pick == 6 ? ADDR_THRESHOLD : pick == 7 ? ADDR_ID : ADDR_CTRL;
        if (pick < 7 && next_random() % 2 == 0) begin
          value = pick < 3 ? 32'(random_range(0, 256)) : 32'(next_random() & 16'hFFFF);
          reg_access(1'b1, address, value, rdata, hold);
          shadow[pick < 3 ? pick : pick < 6 ? pick + 1 : 7] = value;
        end else begin
          reg_access(1'b0, address, '0, rdata, hold);
          value = pick < 3 ? shadow[pick] : pick < 6 ? shadow[pick + 1] :
                  pick == 6 ? shadow[7] : pick == 7 ? ID_VALUE : 32'd0;
          if (rdata !== value)
            report_error($sformatf("random access %0d: read 0x%03h expected %08h got %08h", i,
                                   address, value, rdata));
        end
      end
      reg_pace_gap = 0;
    end
    reg_check(ADDR_STATUS, 32'd0);

    // Table load, read-back and address wrap
    reg_write(ADDR_TABLE_ADDR, 32'd40);
    for (int address = 40; address < 44; address++)
      write_table_word(0, address);
    reg_check(ADDR_TABLE_ADDR, 32'd44);
    for (int address = 40; address < 44; address++)
      check_table_word(0, address);
    reg_write(ADDR_TABLE_ADDR, 32'd255);
    write_table_word(0, 255);
    reg_check(ADDR_TABLE_ADDR, 32'd0);
    write_table_word(0, 0);
    reg_check(ADDR_TABLE_ADDR, 32'd1);
    check_table_word(0, 255);
    check_table_word(0, 0);
    reg_check(ADDR_STATUS, 32'd0);

    // Slice 5 needs slices 0 to 4 since the last commit. Reads show the stored word, never
    // the staged slices, and the commit goes to TABLE_ADDR as it is at the slice-5 write.
    reg_write(ADDR_TABLE_ADDR, 32'd7);
    write_table_word(0, 7);
    reg_write(ADDR_TABLE_ADDR, 32'd3);
    word = {6{32'hA5A5_0000}} ^ {32'd5, 32'd4, 32'd3, 32'd2, 32'd1, 32'd0};
    reg_write(ADDR_TABLE_DATA0 + 16'd8, 32'h0123_4567);
    for (int j = 0; j < 4; j++)
      reg_write(ADDR_TABLE_DATA0 + 16'(4 * j), word[32 * j +: 32]);
    reg_write(ADDR_TABLE_DATA0 + 16'd20, word[191:160]);
    reg_check(ADDR_STATUS, 32'h0000_0010);
    reg_check(ADDR_TABLE_ADDR, 32'd3);
    clear_status();
    reg_write(ADDR_TABLE_ADDR, 32'd7);
    reg_check(ADDR_TABLE_DATA0, table_words[7][31:0]);
    reg_write(ADDR_TABLE_DATA0 + 16'd16, word[159:128]);
    reg_check(ADDR_TABLE_DATA0 + 16'd16, table_words[7][159:128]);
    reg_write(ADDR_TABLE_DATA0 + 16'd20, word[191:160]);
    reg_check(ADDR_STATUS, 32'd0);
    reg_check(ADDR_TABLE_ADDR, 32'd8);
    reg_write(ADDR_TABLE_ADDR, 32'd7);
    for (int j = 0; j < 6; j++)
      reg_check(ADDR_TABLE_DATA0 + 16'(4 * j), word[32 * j +: 32]);

    // A commit clears the record of written slices
    reg_write(ADDR_TABLE_DATA0 + 16'd20, 32'h0BAD_0BAD);
    reg_check(ADDR_STATUS, 32'h0000_0010);
    reg_check(ADDR_TABLE_ADDR, 32'd7);
    reg_check(ADDR_TABLE_DATA0 + 16'd20, word[191:160]);
    clear_status();

    // Writes while RUN is set
    stored = {6{32'h5A5A_5A5A}} ^ {32'd10, 32'd11, 32'd12, 32'd13, 32'd14, 32'd15};
    reg_write(ADDR_TABLE_ADDR, 32'd9);
    for (int j = 0; j < 5; j++)
      reg_write(ADDR_TABLE_DATA0 + 16'(4 * j), stored[32 * j +: 32]);
    reg_write(ADDR_GAIN_DS, 32'h0000_2000);
    reg_write(ADDR_GATE_START_DS, 32'd12);
    set_run(1'b1);
    reg_check(ADDR_CTRL, 32'h0000_0001);
    reg_write(ADDR_GAIN_DS, 32'h0000_3000);
    reg_write(ADDR_GATE_START_DS, 32'd30);
    reg_write(ADDR_THRESHOLD, 32'h0000_0100);
    reg_check(ADDR_STATUS, 32'h0000_0010, 32'h0000_001E);
    clear_status();
    for (int j = 0; j < 6; j++)
      reg_write(ADDR_TABLE_DATA0 + 16'(4 * j), 32'hDEAD_0000 + 32'(j));
    reg_check(ADDR_STATUS, 32'h0000_0010, 32'h0000_001E);
    clear_status();
    reg_check(ADDR_TABLE_DATA0, 32'd0);
    reg_check(ADDR_STATUS, 32'd0, 32'h0000_001E);
    reg_write(ADDR_TABLE_ADDR, 32'd9);
    reg_check(ADDR_TABLE_ADDR, 32'd9);
    set_run(1'b0);
    reg_check(ADDR_STATUS, 32'd0);
    reg_check(ADDR_GAIN_DS, 32'h0000_2000);
    reg_check(ADDR_GATE_START_DS, 32'd12);
    reg_check(ADDR_THRESHOLD, shadow[7]);
    reg_write(ADDR_TABLE_DATA0 + 16'd20, stored[191:160]);
    reg_check(ADDR_STATUS, 32'd0);
    reg_write(ADDR_TABLE_ADDR, 32'd9);
    for (int j = 0; j < 6; j++)
      reg_check(ADDR_TABLE_DATA0 + 16'(4 * j), stored[32 * j +: 32]);

    // Writes while BUSY with RUN clear, then ABORT
    set_run(1'b1);
    queue_frame(NOMINAL, 300, FAULT_NONE, 0, 1'b0);
    wait_stream_idle();
    reg_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_001F);
    set_run(1'b0);
    idle(100);
    reg_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_001F);
    reg_write(ADDR_GAIN_DS + 16'd8, 32'h0000_0777);
    reg_write(ADDR_TABLE_DATA0, 32'h1111_1111);
    reg_check(ADDR_STATUS, 32'h0000_0011, 32'h0000_001F);
    reg_check(ADDR_TABLE_DATA0, 32'd0);
    clear_status();
    reg_write(ADDR_CTRL, 32'd1 << CTRL_ABORT);
    reg_check(ADDR_CTRL, 32'd0);
    wait_status(STATUS_BUSY, 1'b0, ABORT_LIMIT, "ABORT with RUN clear");
    reg_check(ADDR_GAIN_DS + 16'd8, shadow[6]);
    reg_check(ADDR_STATUS, 32'd0);

    // FRAMING_ERROR from an early tlast
    set_run(1'b1, 4'b0010);
    queue_frame(NOMINAL, 40, FAULT_EARLY_TLAST, 20, 1'b0);
    wait_stream_idle();
    wait_status(STATUS_FRAMING_ERROR, 1'b1, 2000, "early tlast");
    wait_status(STATUS_BUSY, 1'b0, 3000, "early tlast");
    check_irq(1'b1, "FRAMING_ERROR with enable");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    reg_check(ADDR_STATUS, 32'h0000_0004, 32'hFFFF_001F);
    reg_write(ADDR_STATUS, 32'h0000_0004);
    check_irq(1'b0, "FRAMING_ERROR cleared");
    set_run(1'b0);

    // ACQ_RESET from acq_rst_n alone
    reg_write(ADDR_CTRL, 32'd1 << CTRL_IE_ACQ_RESET);
    @(negedge acq_clk);
    #3.7;
    acq_rst_n = 1'b0;
    repeat (5) @(negedge acq_clk);
    reg_check(ADDR_ID, ID_VALUE);
    #6.1;
    acq_rst_n = 1'b1;
    wait_status(STATUS_ACQ_RESET, 1'b1, 200, "acq_rst_n pulse");
    check_irq(1'b1, "ACQ_RESET with enable");
    reg_write(ADDR_CTRL, 32'd0);
    check_irq(1'b0, "ACQ_RESET without enable");
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_check(ADDR_STATUS, 32'd0);

    // With test_mode high the reset ports reach the flops directly, so after an acq_rst_n
    // pulse acq_tready must open sooner than through the synchronizer. scan_en stays low to
    // keep the flops of a stitched netlist out of shift.
    acq_reset_release(1'b0, func_edges);
    acq_reset_release(1'b1, test_edges);
    $display("acq_tready opened %0d acq_clk edges after acq_rst_n rose, %0d with test_mode high",
             func_edges, test_edges);
    if (test_edges >= func_edges)
      report_error($sformatf("acq_tready opened after %0d edges with test_mode high, %0d without",
                             test_edges, func_edges));

    // With test_mode high a reset pulse clears the acquisition side's flops without an edge, so
    // after a pulse between two acq_clk edges acq_tready stays low until the FIFO reopens
    @(negedge acq_clk);
    test_mode = 1'b1;
    #2.0;
    acq_rst_n = 1'b0;
    #3.0;
    acq_rst_n = 1'b1;
    #1.0;
    if (acq_tready !== 1'b0)
      report_error("acq_tready high after an acq_rst_n pulse between two edges with test_mode high");
    test_mode = 1'b0;
    count_ready_edges(edges);
    if (acq_tready !== 1'b1)
      report_error("acq_tready did not reopen after the pulse with test_mode high");
    reg_check(ADDR_STATUS, 32'h0000_0008);
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_check(ADDR_STATUS, 32'd0);

    // Scan mode under core reset bypasses the reset synchronizers and opens the clock gates
    #(0.3 * period_ns);
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    idle(12);
    scan_en = 1'b0;
    test_mode = 1'b0;
    idle(4);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    idle(10);
    check_reset_values();
    reg_check(ADDR_ID, ID_VALUE);
  endtask

  task automatic run_settings();
    logic [31:0] rdata;
    int changed_words [$];
    int table_old;
    int table_new;

    // Frame with nominal settings
    configure(NOMINAL);
    load_case(CHANGED);
    clear_status();
    set_run(1'b1, 4'b0001);
    queue_frame(NOMINAL);
    wait_frames(1, 150000);
    check_frame_end(1);
    reg_check(ADDR_STATUS, 32'h0001_0002, 32'hFFFF_001F);
    check_irq(1'b1, "FRAME_DONE with enable");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_irq(1'b0, "FRAME_DONE cleared");

    // New settings between runs
    set_run(1'b0);
    reg_check(ADDR_STATUS, 32'd0, 32'h0000_001F);
    table_old = int'(setting(NOMINAL, 1));
    table_new = int'(setting(CHANGED, 1));
    for (int address = 0; address < 256; address++)
      if (table_words[table_old * 256 + address] !== table_words[table_new * 256 + address])
        changed_words.push_back(address);
    $display("%0d table words differ between nominal and changed", changed_words.size());
    if (changed_words.size() < 3)
      report_error("changed differs from nominal in fewer than 3 table words");
    foreach (changed_words[i]) begin
      reg_write(ADDR_TABLE_ADDR, 32'(changed_words[i]));
      write_table_word(table_new, changed_words[i]);
    end
    table_in_memory = table_new;
    write_settings(CHANGED);
    check_settings(CHANGED);
    foreach (changed_words[i])
      check_table_word(table_new, changed_words[i]);
    reg_check(ADDR_STATUS, 32'd0, 32'h0000_001F);

    // Frame with changed settings, and writes in mid-stream
    set_run(1'b1);
    queue_frame(CHANGED);
    wait (stream_beat >= 40 * BEATS_PER_PAIR);
    host_time = -1.0;
    reg_write(ADDR_GATE_START_DS, setting(CHANGED, 2) ^ 32'h0000_0011);
    reg_write(ADDR_GAIN_DS + 16'd4, 32'h0000_0123);
    reg_write(ADDR_THRESHOLD, 32'h0000_0001);
    reg_write(ADDR_TABLE_ADDR, 32'(changed_words[0]));
    for (int j = 0; j < 6; j++)
      reg_write(ADDR_TABLE_DATA0 + 16'(4 * j), 32'hFACE_0000 + 32'(j));
    reg_check(ADDR_TABLE_DATA0 + 16'd8, 32'd0);
    reg_check(ADDR_STATUS, 32'h0000_0011, 32'h0000_001F);
    clear_status();
    check_settings(CHANGED);
    wait_stream_idle();

    // RUN clear with the frame still in the lanes
    set_run(1'b0);
    reg_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_001F);
    reg_write(ADDR_GAIN_DS, 32'h0000_0FFF);
    reg_write(ADDR_GATE_START_DS + 16'd8, 32'd3);
    reg_check(ADDR_STATUS, 32'h0000_0011, 32'h0000_001F);
    clear_status();
    check_settings(CHANGED);
    wait_frames(2, 150000);
    check_frame_end(2);
    reg_write(ADDR_TABLE_ADDR, 32'(changed_words[0]));
    reg_read(ADDR_TABLE_DATA0, rdata);
    if (rdata !== table_words[table_new * 256 + changed_words[0]][31:0])
      report_error("rejected table write changed the table");
    reg_check(ADDR_STATUS, 32'h0002_0002, 32'hFFFF_001F);
  endtask

  // Hold a request across a core reset; it must be served once, after the core leaves reset
  task automatic held_across_reset(input bit write, input logic [15:0] address,
                                   input logic [31:0] wdata, input int reset_cycles,
                                   output logic [31:0] rdata);
    int waited;
    host_sync();
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_read_active = !write;
    @(negedge clk);
    #(0.23 * period_ns);
    stream_stop = 1'b1;
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    frames_since_reset = 0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > CORE_RESET_EXIT + REG_LATENCY_LIMIT) begin
        report_error($sformatf("request to 0x%03h held across reset not served within %0d cycles",
                               address, CORE_RESET_EXIT + REG_LATENCY_LIMIT));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do
      @(negedge clk);
    while (reg_ack !== 1'b0);
    reg_read_active = 1'b0;
    host_time = $realtime;
    wait_stream_idle();
    stream_stop = 1'b0;
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_STATUS, 32'd0);
    for (int m = 0; m < 3; m++) begin
      reg_check(ADDR_GATE_START_DS + 16'(4 * m), 32'd0);
      reg_check(ADDR_GAIN_DS + 16'(4 * m), GAIN_RESET);
    end
    reg_check(ADDR_THRESHOLD, THRESHOLD_RESET);
    reg_check(ADDR_TABLE_ADDR, 32'd0);
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    logic [191:0] word;

    configure(NOMINAL);
    clear_status();
    set_run(1'b1);

    // Reset in mid-drain, which loses the rest of the frame
    queue_frame(NOMINAL);
    wait (out_beat >= 300);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    idle(10);
    #(0.5 * period_ns);
    rst_n = 1'b1;
    frames_since_reset = 0;
    idle(20);
    if (frames_received != 0)
      report_error("frame cut by core reset was completed");
    check_reset_values();

    // Read held across a reset during accumulation, with reg_irq high before it
    write_settings(NOMINAL);
    set_run(1'b1, 4'b1111);
    reg_write(ADDR_THRESHOLD, 32'd0);
    check_irq(1'b1, "WRITE_REJECTED before reset");
    queue_frame(NOMINAL);
    wait (stream_beat >= 100 * BEATS_PER_PAIR);
    held_across_reset(1'b0, ADDR_GAIN_DS, '0, 25, rdata);
    if (rdata !== GAIN_RESET)
      report_error($sformatf("read held across reset: GAIN_DS %08h, expected %08h", rdata,
                             GAIN_RESET));
    check_reset_values();
    for (int address = 0; address < 243; address += 40)
      check_table_word(table_in_memory, address);
    if (out_beat != 0 || frames_received != 0)
      report_error("output from a frame cut by core reset");

    // Slice-5 write held across a reset is rejected after it, since the record is cleared.
    // The staged word equals the stored one, so an early commit would change nothing.
    word = table_words[table_in_memory * 256 + 3];
    reg_write(ADDR_TABLE_ADDR, 32'd3);
    for (int j = 0; j < 5; j++)
      reg_write(ADDR_TABLE_DATA0 + 16'(4 * j), word[32 * j +: 32]);
    idle(5);
    held_across_reset(1'b1, ADDR_TABLE_DATA0 + 16'd20, word[191:160], 6, rdata);
    reg_check(ADDR_STATUS, 32'h0000_0010);
    reg_check(ADDR_TABLE_ADDR, 32'd0);
    clear_status();

    // Write raised in the first cycle after the reset ends
    idle(5);
    #(0.2 * period_ns);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    #(0.45 * period_ns);
    rst_n = 1'b1;
    @(negedge clk);
    host_time = $realtime;
    reg_latency_limit = CORE_RESET_EXIT + REG_LATENCY_LIMIT;
    reg_write(ADDR_GAIN_DS, 32'h0000_0ABC);
    reg_latency_limit = REG_LATENCY_LIMIT;
    reg_check(ADDR_GAIN_DS, 32'h0000_0ABC);
    reg_check(ADDR_STATUS, 32'd0);
    check_table_word(table_in_memory, 242);

    // Full frame on the kept tables
    write_settings(NOMINAL);
    set_run(1'b1);
    queue_frame(NOMINAL);
    wait_frames(1, 150000);
    check_frame_end(1);
  endtask

  // Pulse acq_rst_n for 8 acq_clk cycles. ACQ_RESET must be set 6 clk cycles after the
  // fall, without FRAMING_ERROR, and the register port keeps working meanwhile.
  task automatic acq_reset_pulse();
    stream_stop = 1'b1;
    #(7.3);
    acq_rst_n = 1'b0;
    host_time = -1.0;
    idle(6);
    reg_check(ADDR_STATUS, 32'h0000_0008, 32'h0000_000C);
    reg_write(ADDR_STATUS, 32'h0000_0008);
    wait_stream_idle();
    repeat (8) @(negedge acq_clk);
    #(4.9);
    acq_rst_n = 1'b1;
    stream_stop = 1'b0;
    host_time = -1.0;
  endtask

  task automatic run_acq_reset();
    configure(NOMINAL);
    load_case(NOMINAL_B);
    clear_status();
    set_run(1'b1, 4'b0100);

    // Frame loading
    queue_frame(NOMINAL);
    wait (stream_beat >= 60 * BEATS_PER_PAIR);
    acq_reset_pulse();
    wait_status(STATUS_BUSY, 1'b0, ABORT_LIMIT, "acq reset while loading");

    // Frame accumulating, its first beat offered in the first acq_clk cycle after release
    queue_frame(NOMINAL);
    wait_stream_idle();
    idle(100);
    acq_reset_pulse();

    // That frame draining while the next one loads
    queue_frame(NOMINAL_B);
    wait (out_beat >= 200 && frames_received == 0);
    acq_reset_pulse();
    queue_frame(NOMINAL_B);
    wait_frames(2, 300000);
    check_frame_end(2);
  endtask

  task automatic run_framing();
    clear_status();
    configure(NOMINAL);
    load_case(NOMINAL_B);
    stream_gap_percent = 10;
    set_run(1'b1, 4'b0010);

    // Stream stopped in mid-frame, then ABORT
    queue_frame(NOMINAL, 10 * BEATS_PER_PAIR + 30, FAULT_NONE, 0, 1'b0);
    wait_stream_idle();
    idle(600);
    reg_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_001F);
    reg_write(ADDR_CTRL, 32'h0000_0203);
    wait_status(STATUS_BUSY, 1'b0, ABORT_LIMIT, "ABORT of a stopped frame");
    reg_check(ADDR_CTRL, 32'h0000_0201);
    reg_check(ADDR_STATUS, 32'd0, 32'h0000_001F);

    // Early tlast
    queue_frame(NOMINAL_B, 6 * BEATS_PER_PAIR, FAULT_EARLY_TLAST, 4 * BEATS_PER_PAIR + 70, 1'b0);
    wait_stream_idle();
    wait_status(STATUS_FRAMING_ERROR, 1'b1, 2000, "early tlast");
    wait_status(STATUS_BUSY, 1'b0, 3000, "early tlast");
    check_irq(1'b1, "FRAMING_ERROR");
    reg_write(ADDR_STATUS, 32'h0000_0004);

    // Missing tlast on beat 127
    queue_frame(NOMINAL, 4 * BEATS_PER_PAIR, FAULT_LATE_TLAST, 3 * BEATS_PER_PAIR - 1, 1'b0);
    wait_stream_idle();
    wait_status(STATUS_FRAMING_ERROR, 1'b1, 2000, "missing tlast");
    wait_status(STATUS_BUSY, 1'b0, 3000, "missing tlast");
    reg_write(ADDR_STATUS, 32'h0000_0004);

    // Loose beats, then a mid-frame tuser with RUN set
    queue_loose_beats(40);
    queue_frame(NOMINAL_B, 3 * BEATS_PER_PAIR + 17, FAULT_NONE, 0, 1'b0);
    queue_frame(NOMINAL);
    wait_stream_idle();
    wait_status(STATUS_FRAMING_ERROR, 1'b1, 100, "tuser in mid-frame with RUN set");
    reg_write(ADDR_STATUS, 32'h0000_0004);
    wait_frames(1, 160000);

    // Mid-frame tuser with RUN clear waits at the FIFO head
    queue_frame(NOMINAL, 2 * BEATS_PER_PAIR + 5, FAULT_NONE, 0, 1'b0);
    wait_stream_idle();
    set_run(1'b0, 4'b0010);
    reg_check(ADDR_STATUS, 32'h0000_0001, 32'h0000_0005);
    queue_frame(NOMINAL_B);
    wait_status(STATUS_FRAMING_ERROR, 1'b1, 2000, "tuser in mid-frame with RUN clear");
    wait_status(STATUS_BUSY, 1'b0, 3000, "tuser in mid-frame with RUN clear");
    idle(200);
    if (!stream_busy)
      report_error("frame after a mid-frame tuser was taken with RUN clear");
    if (frames_received != 1 || out_beat != 0)
      report_error("output while RUN was clear");
    reg_write(ADDR_STATUS, 32'h0000_0004);
    set_run(1'b1, 4'b0010);
    wait_frames(2, 160000);
    stream_gap_percent = 0;
  endtask

  task automatic run_backpressure(input bit held);
    configure(NOMINAL);
    load_case(NOMINAL_B);
    clear_status();
    stream_gap_percent = 15;
    ready_mode = held ? READY_HELD : READY_RANDOM;
    ready_percent = 45;
    set_run(1'b1);
    queue_frame(NOMINAL_B);
    if (!held)
      queue_frame(NOMINAL);
    wait_frames(held ? 1 : 2, 320000);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_extremes();
    int cases [5] = '{GATE_EDGES, GAIN_EXTREMES, ALL_FLAGGED, NONE_FLAGGED, ALL_GAIN_BITS};
    foreach (cases[i])
      load_case(cases[i]);
    clear_status();
    foreach (cases[i]) begin
      set_run(1'b0);
      wait_status(STATUS_BUSY, 1'b0, 200, "between extreme frames");
      configure(cases[i]);
      set_run(1'b1);
      queue_frame(cases[i]);
      wait_frames(i + 1, 160000);
      check_frame_end(i + 1);
    end
  endtask

  // Watchdog
  int watchdog_cycles = 400000;

  initial begin
    forever begin
      #(1000 * period_ns);
      if (clk_cycle > watchdog_cycles) begin
        report_error($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (error_count > 100) begin
        report_error("too many errors");
        finish_run();
      end
    end
  end

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;
    $display("run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    power_on();

    case (test_name)
      "workload": begin
        watchdog_cycles = 330000;
        run_workload();
      end
      "regs": begin
        watchdog_cycles = 80000;
        run_regs();
      end
      "settings": begin
        watchdog_cycles = 330000;
        run_settings();
      end
      "core_reset": begin
        watchdog_cycles = 400000;
        run_core_reset();
      end
      "acq_reset": begin
        watchdog_cycles = 360000;
        run_acq_reset();
      end
      "framing": begin
        watchdog_cycles = 360000;
        run_framing();
      end
      "backpressure": begin
        watchdog_cycles = 340000;
        run_backpressure(1'b0);
      end
      "backpressure_held": begin
        watchdog_cycles = 200000;
        run_backpressure(1'b1);
      end
      "extremes": begin
        watchdog_cycles = 800000;
        run_extremes();
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    final_checks();
    finish_run();
  end

endmodule
