// Integration smoke test of trevally_tfm: table load, two frames, beats against a reference
`timescale 1ns/1ps

module trevally_tfm_tb;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] GATE_START [3] = '{16'h010, 16'h014, 16'h018};
  localparam logic [15:0] GAIN [3] = '{16'h020, 16'h024, 16'h028};
  localparam logic [15:0] THRESHOLD = 16'h02C;
  localparam logic [15:0] TABLE_ADDR = 16'h030;
  localparam logic [15:0] TABLE_DATA = 16'h040;
  localparam int FRAMES = 2;

  // Settings of the synthetic frame
  localparam int GATE [3] = '{20, 35, 50};
  localparam logic [15:0] GAIN_VALUE [3] = '{16'h0010, 16'h0018, 16'h0030};
  localparam logic [15:0] THRESHOLD_VALUE = 16'd20;

  logic clk = 1'b0;
  logic acq_clk = 1'b0;
  logic rst_n = 1'b0;
  logic acq_rst_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [63:0] acq_tdata = '0;
  logic acq_tvalid = 1'b0;
  logic acq_tlast = 1'b0;
  logic acq_tuser = 1'b0;
  logic acq_tready;
  logic [31:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tready = 1'b1;
  logic [8:0] scan_out;

  trevally_tfm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .acq_clk    (acq_clk),
    .acq_rst_n  (acq_rst_n),
    .acq_tdata  (acq_tdata),
    .acq_tvalid (acq_tvalid),
    .acq_tlast  (acq_tlast),
    .acq_tuser  (acq_tuser),
    .acq_tready (acq_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // 120 MHz core, 50 MHz acquisition
  always #4.1665 clk = ~clk;
  always #10 acq_clk = ~acq_clk;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Synthetic delays in eighths of a sample and A-scans
  function automatic int leg_delay(input int leg, input int gx, input int gy, input int element);
    return 8 * (30 + 3 * gx + 2 * gy + element + 4 * leg) + (gx + 3 * gy + element + leg) % 8;
  endfunction

  function automatic int sample(input int pair, input int index);
    return ((index * 37 + pair * 11) % 2001) - 1000;
  endfunction

  function automatic logic [191:0] table_word(input int address);
    logic [191:0] word;
    int leg;
    int gy;
    int gx;
    word = '0;
    if (address < 243) begin
      leg = address / 81;
      gy = (address % 81) / 9;
      gx = address % 9;
      for (int element = 0; element < 16; element++) begin
        word[12*element +: 12] = 12'(leg_delay(leg, gx, gy, element));
      end
    end
    return word;
  endfunction

  // Reference frame, bit exact
  longint sums [3][1024];
  logic [31:0] expected [1024];

  function automatic int node_delay(input int mode, input int gx, input int gy, input int tx,
                                    input int rx);
    case (mode)
      0: return leg_delay(0, gx, gy, tx) + leg_delay(0, gx, gy, rx);
      1: return leg_delay(1, gx, gy, tx) + leg_delay(0, gx, gy, rx);
      default: return leg_delay(0, gx, gy, tx) + leg_delay(2, gx, gy, rx);
    endcase
  endfunction

  function automatic int scale(input longint sum, input logic [15:0] gain_value);
    longint product;
    product = (sum * longint'(gain_value)) >>> 12;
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

  task automatic build_reference();
    int tx;
    int rx;
    int acc;
    int delay;
    int offset;
    int s0;
    int s1;
    int scaled [3];
    int winner;
    bit flag [32];
    logic [31:0] beat;
    for (int mode = 0; mode < 3; mode++) begin
      for (int pixel = 0; pixel < 1024; pixel++) begin
        sums[mode][pixel] = 0;
      end
    end
    for (int pair = 0; pair < 256; pair++) begin
      tx = pair / 16;
      rx = pair % 16;
      for (int mode = 0; mode < 3; mode++) begin
        for (int x = 0; x < 32; x++) begin
          for (int y = 0; y < 32; y++) begin
            acc = (4 - x % 4) * (4 - y % 4) * node_delay(mode, x / 4, y / 4, tx, rx)
                  + (x % 4) * (4 - y % 4) * node_delay(mode, x / 4 + 1, y / 4, tx, rx)
                  + (4 - x % 4) * (y % 4) * node_delay(mode, x / 4, y / 4 + 1, tx, rx)
                  + (x % 4) * (y % 4) * node_delay(mode, x / 4 + 1, y / 4 + 1, tx, rx);
            delay = (acc + 8) >> 4;
            offset = delay - 8 * GATE[mode];
            if (offset >= 0 && offset < 2040) begin
              s0 = sample(pair, GATE[mode] + offset / 8);
              s1 = sample(pair, GATE[mode] + offset / 8 + 1);
              sums[mode][32*x+y] += s0 + ((offset % 8) * (s1 - s0) >>> 3);
            end
          end
        end
      end
    end
    for (int x = 0; x < 32; x++) begin
      for (int y = 0; y < 32; y++) begin
        for (int mode = 0; mode < 3; mode++) begin
          scaled[mode] = scale(sums[mode][32*x+y], GAIN_VALUE[mode]);
        end
        if (magnitude(scaled[0]) >= magnitude(scaled[1])
            && magnitude(scaled[0]) >= magnitude(scaled[2])) begin
          winner = 0;
        end else if (magnitude(scaled[1]) >= magnitude(scaled[2])) begin
          winner = 1;
        end else begin
          winner = 2;
        end
        flag[y] = magnitude(scaled[0]) > THRESHOLD_VALUE
                  && magnitude(scaled[2]) > THRESHOLD_VALUE
                  && ((scaled[0] < 0 && scaled[2] > 0) || (scaled[0] > 0 && scaled[2] < 0));
        beat = {13'd0, flag[y], 2'(winner), 16'(scaled[winner])};
        if (y == 31) begin
          for (int r = 31; r >= 0; r--) begin
            if (flag[r]) begin
              beat[19] = 1'b1;
              beat[24:20] = 5'(r);
            end
          end
          for (int r = 0; r < 32; r++) begin
            if (flag[r]) begin
              beat[29:25] = 5'(r);
            end
          end
        end
        expected[32*x+y] = beat;
      end
    end
  endtask

  // Spread of the reference, so that a pass is not a trivial one
  task automatic describe_reference();
    int winners [3] = '{0, 0, 0};
    int candidates = 0;
    int columns = 0;
    for (int beat = 0; beat < 1024; beat++) begin
      winners[expected[beat][17:16]]++;
      candidates += int'(expected[beat][18]);
      columns += int'(expected[beat][19]);
    end
    $display("reference: winners ds %0d hs %0d mc %0d, %0d candidates, %0d flagged columns",
             winners[0], winners[1], winners[2], candidates, columns);
  endtask

  // Register host, fastest legal pace
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!reg_ack && waited < 50);
    check(waited <= 8, $sformatf("ack after %0d cycles", waited));
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk);
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  // Acquisition stream, back to back
  task automatic stream_frames(input int count);
    for (int frame = 0; frame < count; frame++) begin
      for (int pair = 0; pair < 256; pair++) begin
        for (int beat = 0; beat < 128; beat++) begin
          for (int lane = 0; lane < 4; lane++) begin
            acq_tdata[16*lane +: 16] = 16'(sample(pair, 4 * beat + lane));
          end
          acq_tvalid = 1'b1;
          acq_tlast = beat == 127;
          acq_tuser = pair == 0 && beat == 0;
          do begin
            @(posedge acq_clk);
          end while (!acq_tready);
          #1;
        end
      end
    end
    acq_tvalid = 1'b0;
    acq_tlast = 1'b0;
    acq_tuser = 1'b0;
  endtask

  // Output monitor
  int beats = 0;
  int frames_out = 0;
  longint first_beat_at [FRAMES];

  always @(posedge clk) begin
    if (out_tvalid && out_tready) begin
      if (beats % 1024 == 0 && beats / 1024 < FRAMES) begin
        first_beat_at[beats / 1024] = cycle;
      end
      check(out_tlast == (beats % 1024 == 1023), $sformatf("tlast %0d on beat %0d", out_tlast,
                                                           beats));
      check(out_tdata == expected[beats % 1024], $sformatf("beat %0d: %h expected %h", beats,
                                                          out_tdata, expected[beats % 1024]));
      if (out_tlast) begin
        frames_out++;
      end
      beats++;
    end
  end

  initial begin
    logic [31:0] value;
    longint period;
    int waited;

    build_reference();
    describe_reference();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    acq_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Settings and tables
    for (int mode = 0; mode < 3; mode++) begin
      write_reg(GATE_START[mode], GATE[mode]);
      write_reg(GAIN[mode], {16'd0, GAIN_VALUE[mode]});
    end
    write_reg(THRESHOLD, {16'd0, THRESHOLD_VALUE});
    write_reg(TABLE_ADDR, 0);
    for (int address = 0; address < 243; address++) begin
      for (int slice = 0; slice < 6; slice++) begin
        write_reg(TABLE_DATA + 16'(4 * slice), table_word(address)[32*slice +: 32]);
      end
    end
    write_reg(TABLE_ADDR, 100);
    for (int slice = 0; slice < 6; slice++) begin
      read_reg(TABLE_DATA + 16'(4 * slice), value);
      check(value == table_word(100)[32*slice +: 32], $sformatf("table word 100 slice %0d", slice));
    end
    read_reg(STATUS, value);
    check(value == 32'h0, $sformatf("STATUS %h after setup", value));

    // Two frames back to back
    write_reg(CTRL, 32'h0000_0101);
    fork
      stream_frames(FRAMES);
      begin
        waited = 0;
        while (frames_out < FRAMES && waited < 400000) begin
          @(negedge clk);
          waited++;
        end
      end
    join
    write_reg(CTRL, 32'h0000_0100);
    repeat (20) @(negedge clk);

    check(frames_out == FRAMES, $sformatf("%0d frames out", frames_out));
    check(beats == 1024 * FRAMES, $sformatf("%0d beats out", beats));
    period = first_beat_at[1] - first_beat_at[0];
    check(period > 131072 && period <= 132200, $sformatf("frame period %0d cycles", period));
    read_reg(STATUS, value);
    check(value == {16'(FRAMES), 16'h0002}, $sformatf("STATUS %h after the frames", value));
    check(reg_irq, "FRAME_DONE interrupt");
    $display("%0d beats in %0d frames, frame period %0d cycles, %0d checks", beats, frames_out,
             period, checks);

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
