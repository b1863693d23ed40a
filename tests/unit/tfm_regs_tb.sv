// Unit test of tfm_regs
module tfm_regs_tb;

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] GATE_DS = 16'h010;
  localparam logic [15:0] GATE_HS = 16'h014;
  localparam logic [15:0] GATE_MC = 16'h018;
  localparam logic [15:0] GAIN_DS = 16'h020;
  localparam logic [15:0] GAIN_HS = 16'h024;
  localparam logic [15:0] GAIN_MC = 16'h028;
  localparam logic [15:0] THRESHOLD = 16'h02C;
  localparam logic [15:0] TABLE_ADDR = 16'h030;
  localparam logic [15:0] TABLE_DATA = 16'h040;

  logic clk = 1'b0;
  logic rst_out_n = 1'b0;
  logic rst_core_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  logic busy = 1'b0;
  logic frame_done = 1'b0;
  logic framing_error = 1'b0;
  logic acq_reset = 1'b0;

  logic run;
  logic abort;
  logic [8:0] gate_start_ds;
  logic [8:0] gate_start_hs;
  logic [8:0] gate_start_mc;
  logic [15:0] gain_ds;
  logic [15:0] gain_hs;
  logic [15:0] gain_mc;
  logic [15:0] threshold;
  logic cfg_table_en;
  logic cfg_table_we;
  logic [7:0] cfg_table_addr;
  logic [191:0] cfg_table_wdata;
  logic [191:0] cfg_table_rdata = '0;

  tfm_regs dut (
    .clk             (clk),
    .rst_out_n       (rst_out_n),
    .rst_core_n      (rst_core_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .busy            (busy),
    .frame_done      (frame_done),
    .framing_error   (framing_error),
    .acq_reset       (acq_reset),
    .run             (run),
    .abort           (abort),
    .gate_start_ds   (gate_start_ds),
    .gate_start_hs   (gate_start_hs),
    .gate_start_mc   (gate_start_mc),
    .gain_ds         (gain_ds),
    .gain_hs         (gain_hs),
    .gain_mc         (gain_mc),
    .threshold       (threshold),
    .cfg_table_en    (cfg_table_en),
    .cfg_table_we    (cfg_table_we),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .cfg_table_rdata (cfg_table_rdata)
  );

  always #5 clk = ~clk;

  // Table stand-in with the interpolator's two-cycle read
  logic [191:0] table_mem [256];
  logic [191:0] table_out;
  int table_writes = 0;
  int table_reads = 0;

  always @(posedge clk) begin
    if (cfg_table_en && cfg_table_we) begin
      table_mem[cfg_table_addr] <= cfg_table_wdata;
      table_writes++;
    end
    if (cfg_table_en && !cfg_table_we) begin
      table_out <= table_mem[cfg_table_addr];
      table_reads++;
    end
    cfg_table_rdata <= table_out;
  end

  // Abort pulses and table accesses are counted to prove one side effect per request
  int abort_pulses = 0;
  logic abort_seen_last = 1'b0;

  always @(posedge clk) begin
    if (abort) begin
      abort_pulses++;
      if (abort_seen_last) begin
        $display("FAIL: abort high for more than one cycle");
        errors++;
      end
    end
    abort_seen_last <= abort;
  end

  // Host side
  int errors = 0;
  int checks = 0;
  bit paced = 1'b0;
  int worst_latency = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected,
                             input string what);
    check(got === expected, $sformatf("%s read %h expected %h", what, got, expected));
  endtask

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int latency;
    if (paced) begin
      repeat ($urandom_range(0, 4)) @(negedge clk);
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    latency = 0;
    do begin
      @(negedge clk);
      latency++;
    end while (!reg_ack && latency < 20);
    check(latency <= 8, $sformatf("ack after %0d cycles at %h", latency, addr));
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    rdata = reg_rdata;

    // Holding the request longer must neither repeat it nor drop the acknowledge
    if (paced) begin
      repeat ($urandom_range(0, 5)) begin
        @(negedge clk);
        check(reg_ack && reg_rdata === rdata, "ack or rdata changed while reg_req held");
      end
    end
    reg_req = 1'b0;
    reg_we = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    do begin
      @(negedge clk);
    end while (reg_ack);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    access(1'b0, addr, '0, value);
    check_value(value, expected, what);
  endtask

  task automatic pulse(ref logic event_signal);
    @(negedge clk);
    event_signal = 1'b1;
    @(negedge clk);
    event_signal = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_out_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_out_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b1;
  endtask

  task automatic write_table_word(input logic [191:0] word);
    for (int j = 0; j < 6; j++) begin
      write_reg(TABLE_DATA + 16'(4 * j), word[32*j +: 32]);
    end
  endtask

  task automatic expect_table_word(input logic [191:0] word, input string what);
    for (int j = 0; j < 6; j++) begin
      expect_reg(TABLE_DATA + 16'(4 * j), word[32*j +: 32], $sformatf("%s slice %0d", what, j));
    end
  endtask

  task automatic expect_rejected(input bit rejected, input string what);
    logic [31:0] value;
    access(1'b0, STATUS, '0, value);
    check(value[4] == rejected, $sformatf("%s: WRITE_REJECTED is %0d", what, value[4]));
    write_reg(STATUS, 32'h10);
  endtask

  task automatic run_all();
    logic [31:0] value;
    logic [191:0] word;
    logic [191:0] words [4];
    int count;

    // Reset values
    expect_reg(ID, 32'h5446_4D02, "ID");
    expect_reg(CTRL, 32'h0, "CTRL");
    expect_reg(STATUS, 32'h0, "STATUS");
    expect_reg(GATE_DS, 0, "GATE_START_DS");
    expect_reg(GATE_HS, 0, "GATE_START_HS");
    expect_reg(GATE_MC, 0, "GATE_START_MC");
    expect_reg(GAIN_DS, 32'h1000, "GAIN_DS");
    expect_reg(GAIN_HS, 32'h1000, "GAIN_HS");
    expect_reg(GAIN_MC, 32'h1000, "GAIN_MC");
    expect_reg(THRESHOLD, 32'hFFFF, "THRESHOLD");
    expect_reg(TABLE_ADDR, 0, "TABLE_ADDR");

    // Settings with unused bits written as ones
    write_reg(GATE_DS, 32'hFFFF_FE05);
    write_reg(GATE_HS, 32'd256);
    write_reg(GATE_MC, 32'd128);
    write_reg(GAIN_DS, 32'hABCD_1234);
    write_reg(GAIN_HS, 32'h0000_FFFF);
    write_reg(GAIN_MC, 32'h0);
    write_reg(THRESHOLD, 32'h1234_0100);
    expect_reg(GATE_DS, 5, "GATE_START_DS");
    expect_reg(GATE_HS, 256, "GATE_START_HS");
    expect_reg(GATE_MC, 128, "GATE_START_MC");
    expect_reg(GAIN_DS, 32'h1234, "GAIN_DS");
    expect_reg(GAIN_HS, 32'hFFFF, "GAIN_HS");
    expect_reg(GAIN_MC, 32'h0, "GAIN_MC");
    expect_reg(THRESHOLD, 32'h0100, "THRESHOLD");
    check(gate_start_ds == 5 && gate_start_hs == 256 && gate_start_mc == 128, "gate outputs");
    check(gain_ds == 16'h1234 && gain_hs == 16'hFFFF && gain_mc == 0, "gain outputs");
    check(threshold == 16'h0100, "threshold output");
    expect_rejected(1'b0, "legal settings");

    // Gate starts above 256 are refused, judged on the field
    write_reg(GATE_HS, 32'd257);
    expect_rejected(1'b1, "GATE_START 257");
    expect_reg(GATE_HS, 256, "GATE_START_HS after 257");
    write_reg(GATE_DS, 32'h1FF);
    expect_rejected(1'b1, "GATE_START 511");
    expect_reg(GATE_DS, 5, "GATE_START_DS after 511");

    // Unmapped addresses
    write_reg(16'h00C, 32'hFFFF_FFFF);
    write_reg(16'h1004, 32'hFFFF_FFFF);
    expect_reg(16'h00C, 0, "unmapped 0x00C");
    expect_reg(16'h058, 0, "unmapped 0x058");
    expect_reg(16'h1010, 0, "unmapped 0x1010");
    expect_reg(CTRL, 0, "CTRL after unmapped writes");
    expect_reg(GATE_DS, 5, "GATE_START_DS after unmapped writes");
    expect_rejected(1'b0, "unmapped writes");

    // Byte lanes of the address are ignored
    expect_reg(GAIN_DS | 16'h3, 32'h1234, "GAIN_DS at offset 3");

    // Table words, with TABLE_ADDR stepping and wrapping
    write_reg(TABLE_ADDR, 32'hFFFF_FFFE);
    expect_reg(TABLE_ADDR, 32'hFE, "TABLE_ADDR");
    for (int k = 0; k < 4; k++) begin
      words[k] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    count = table_writes;
    write_table_word(words[0]);
    write_table_word(words[1]);
    write_table_word(words[2]);
    check(table_writes == count + 3, $sformatf("%0d table writes for 3 words",
                                               table_writes - count));
    expect_reg(TABLE_ADDR, 32'h01, "TABLE_ADDR after wrap");
    check(table_mem[8'hFE] === words[0] && table_mem[8'hFF] === words[1]
          && table_mem[8'h00] === words[2], "committed table words");
    write_reg(TABLE_ADDR, 32'hFE);
    count = table_reads;
    expect_table_word(words[0], "word 0xFE");
    check(table_reads == count + 6, "one table read per slice read");
    write_reg(TABLE_ADDR, 32'h00);
    expect_table_word(words[2], "word 0x00");
    expect_rejected(1'b0, "table writes");

    // Slice 5 needs slices 0 to 4 since the last commit
    write_reg(TABLE_ADDR, 32'h10);
    count = table_writes;
    write_reg(TABLE_DATA + 16'h14, 32'h5555_5555);
    expect_rejected(1'b1, "slice 5 right after a commit");
    for (int j = 0; j < 4; j++) begin
      write_reg(TABLE_DATA + 16'(4 * j), words[3][32*j +: 32]);
    end
    write_reg(TABLE_DATA + 16'h14, 32'h5555_5555);
    expect_rejected(1'b1, "slice 5 without slice 4");
    check(table_writes == count, "no commit without every slice");
    expect_reg(TABLE_ADDR, 32'h10, "TABLE_ADDR after refused commits");
    write_reg(TABLE_DATA + 16'h10, words[3][159:128]);
    write_reg(TABLE_DATA + 16'h14, words[3][191:160]);
    expect_rejected(1'b0, "slice 5 after slices 0 to 4");
    check(table_writes == count + 1 && table_mem[8'h10] === words[3],
          "staged slices kept across a refused commit");

    // RUN locks settings and tables, CTRL, STATUS and TABLE_ADDR stay writable
    write_reg(TABLE_ADDR, 32'h10);
    write_reg(CTRL, 32'h0000_0101);
    expect_reg(CTRL, 32'h0000_0101, "CTRL with RUN");
    check(run, "run output");
    count = table_writes + table_reads;
    write_reg(GATE_MC, 32'd7);
    expect_rejected(1'b1, "GATE_START with RUN");
    write_reg(GAIN_MC, 32'd7);
    expect_rejected(1'b1, "GAIN with RUN");
    write_reg(THRESHOLD, 32'd7);
    expect_rejected(1'b1, "THRESHOLD with RUN");
    write_reg(TABLE_DATA, 32'd7);
    expect_rejected(1'b1, "TABLE_DATA0 with RUN");
    write_table_word(words[0]);
    expect_rejected(1'b1, "table word with RUN");
    for (int j = 0; j < 6; j++) begin
      expect_reg(TABLE_DATA + 16'(4 * j), 0, "table read with RUN");
    end
    expect_rejected(1'b0, "table reads with RUN");
    write_reg(TABLE_ADDR, 32'h22);
    expect_reg(TABLE_ADDR, 32'h22, "TABLE_ADDR with RUN");
    check(table_writes + table_reads == count, "table port idle with RUN");
    expect_reg(GATE_MC, 128, "GATE_START_MC after refused write");
    expect_reg(GAIN_MC, 0, "GAIN_MC after refused write");
    expect_reg(THRESHOLD, 32'h100, "THRESHOLD after refused write");

    // BUSY alone locks the same way
    write_reg(CTRL, 32'h0);
    busy = 1'b1;
    expect_reg(STATUS, 32'h1, "STATUS with BUSY");
    write_reg(GAIN_HS, 32'd9);
    expect_rejected(1'b1, "GAIN with BUSY");
    write_reg(TABLE_ADDR, 32'h10);
    expect_reg(TABLE_DATA + 16'h8, 0, "table read with BUSY");
    write_table_word(words[1]);
    expect_rejected(1'b1, "table word with BUSY");
    check(table_mem[8'h10] === words[3], "table kept with BUSY");
    busy = 1'b0;
    expect_table_word(words[3], "word 0x10 after BUSY");

    // Refused slices leave no record, so slice 5 right after BUSY is refused
    write_reg(TABLE_DATA + 16'h14, 32'h1);
    expect_rejected(1'b1, "slice 5 after slices refused under BUSY");

    // Abort is a single pulse per request and reads as zero
    count = abort_pulses;
    write_reg(CTRL, 32'h3);
    write_reg(CTRL, 32'h2);
    check(abort_pulses == count + 2, $sformatf("%0d abort pulses for 2 writes",
                                               abort_pulses - count));
    expect_reg(CTRL, 32'h0, "CTRL after abort with RUN cleared");

    // Sticky flags, interrupt enables and the frame count
    pulse(frame_done);
    pulse(framing_error);
    pulse(acq_reset);
    pulse(frame_done);
    expect_reg(STATUS, 32'h0002_000E, "STATUS after events");
    check(!reg_irq, "irq without enables");
    write_reg(CTRL, 32'h0000_0400);
    repeat (2) @(negedge clk);
    check(reg_irq, "irq from ACQ_RESET");
    write_reg(STATUS, 32'h0000_0008);
    repeat (2) @(negedge clk);
    check(!reg_irq, "irq after ACQ_RESET cleared");
    expect_reg(STATUS, 32'h0002_0006, "STATUS after clearing ACQ_RESET");
    write_reg(CTRL, 32'h0000_0F00);
    write_reg(STATUS, 32'h0000_0000);
    expect_reg(STATUS, 32'h0002_0006, "STATUS after writing zero");
    write_reg(STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 32'h0002_0000, "STATUS after clearing all");
    check(!reg_irq, "irq with nothing set");
    write_reg(GATE_DS, 32'd300);
    repeat (2) @(negedge clk);
    check(reg_irq, "irq from WRITE_REJECTED");
    write_reg(CTRL, 32'h0000_0000);
    repeat (2) @(negedge clk);
    check(!reg_irq, "irq with enables cleared");
    write_reg(STATUS, 32'h10);
  endtask

  // A clear in the same cycle as an event must keep the event
  task automatic set_beats_clear();
    logic [31:0] value;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = STATUS;
    reg_wdata = 32'h2;
    // Request sampled at the next edge, served at the one after
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    while (!reg_ack) begin
      @(negedge clk);
    end
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk);
    end
    access(1'b0, STATUS, '0, value);
    check(value[1], "FRAME_DONE set in the cycle of its clear");
    write_reg(STATUS, 32'h2);
    access(1'b0, STATUS, '0, value);
    check(!value[1], "FRAME_DONE cleared");
  endtask

  task automatic frame_count_wraps();
    logic [31:0] value;
    access(1'b0, STATUS, '0, value);
    @(negedge clk);
    frame_done = 1'b1;
    repeat (65536 - 1) @(negedge clk);
    frame_done = 1'b0;
    expect_reg(STATUS, {value[31:16] - 16'd1, 16'h0002}, "FRAME_COUNT after 65535 frames");
    pulse(frame_done);
    expect_reg(STATUS, {value[31:16], 16'h0002}, "FRAME_COUNT after wrapping");
    write_reg(STATUS, 32'h2);
  endtask

  // A request held across a core reset is served once after the release
  task automatic request_across_reset();
    int count;
    int waited;
    write_reg(TABLE_ADDR, 32'h40);
    write_table_word(192'h1);
    count = table_writes;
    for (int j = 0; j < 5; j++) begin
      write_reg(TABLE_DATA + 16'(4 * j), 32'hA0 + j);
    end
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = TABLE_DATA + 16'h14;
    reg_wdata = 32'hA5;
    // The synchronizer asserts the core reset two edges after the port reset
    rst_out_n = 1'b0;
    #1;
    check(!reg_ack && !reg_irq && reg_rdata == 0, "port outputs clear at once in reset");
    repeat (2) @(negedge clk);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!reg_ack, "no ack in reset");
    rst_out_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!reg_ack, "no ack before the core reset ends");
    rst_core_n = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(reg_ack && waited <= 8, "request held across reset is acknowledged");
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk);
    end
    check(table_writes == count, "slice record cleared by the core reset");
    expect_rejected(1'b1, "slice 5 held across reset");
    expect_reg(GAIN_DS, 32'h1000, "GAIN_DS after core reset");
    expect_reg(TABLE_ADDR, 32'h0, "TABLE_ADDR after core reset");
    write_reg(TABLE_ADDR, 32'h40);
    expect_table_word(192'h1, "table kept across core reset");
  endtask

  // The port reset clears reg_ack, reg_rdata and reg_irq without waiting for a clock
  task automatic port_outputs_in_reset();
    write_reg(CTRL, 32'h0000_0100);
    pulse(frame_done);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ID;
    while (!reg_ack) begin
      @(negedge clk);
    end
    check(reg_irq && reg_rdata != 0, "irq and rdata set before the reset");
    #2;
    rst_out_n = 1'b0;
    #1;
    check(!reg_ack && !reg_irq && reg_rdata == 0, "port outputs clear at once in reset");
    reg_req = 1'b0;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_out_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b1;
    expect_reg(CTRL, 32'h0, "CTRL after core reset");
  endtask

  // An access in the first cycle after reset
  task automatic access_after_reset();
    logic [31:0] value;
    core_reset();
    access(1'b0, ID, '0, value);
    check_value(value, 32'h5446_4D02, "ID right after reset");
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_out_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b1;

    paced = 1'b0;
    run_all();
    set_beats_clear();
    core_reset();
    paced = 1'b1;
    run_all();
    frame_count_wraps();
    request_across_reset();
    port_outputs_in_reset();
    paced = 1'b0;
    access_after_reset();

    $display("%0d checks, worst acknowledge %0d cycles", checks, worst_latency);

    // Keep the closing statistics off stdout so the verdict is the last line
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
