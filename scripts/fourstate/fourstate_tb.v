// Four-state start-up check of a trevally_tfm netlist
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF_NS = 4.348;
  localparam real ACQ_HALF_NS = 10.0;
  localparam [31:0] ID_VALUE = 32'h5446_4D02;
  localparam IDLE_CYCLES = 300;

  reg clk = 1'bx;
  reg rst_n = 1'bx;
  reg reg_req = 1'bx;
  reg reg_we = 1'bx;
  reg [15:0] reg_addr = 16'bx;
  reg [31:0] reg_wdata = 32'bx;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  reg acq_clk = 1'bx;
  reg acq_rst_n = 1'bx;
  reg [63:0] acq_tdata = 64'bx;
  reg acq_tvalid = 1'bx;
  reg acq_tlast = 1'bx;
  reg acq_tuser = 1'bx;
  wire acq_tready;
  wire [31:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  reg out_tready = 1'bx;
  reg test_mode = 1'bx;
  reg scan_en = 1'bx;
  reg [8:0] scan_in = 9'bx;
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

  integer errors = 0;
  integer cycles = 0;
  reg checking = 1'b0;

  task miss;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("MISS %0.1f ns: %0s", $realtime, what);
    end
  endtask

  function known;
    input value;
    begin
      known = value === 1'b0 || value === 1'b1;
    end
  endfunction

  function [7:0] bit_text;
    input value;
    begin
      bit_text = value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "z" : "x";
    end
  endfunction

  // Control outputs
  always @(negedge clk) begin
    if (rst_n === 1'b1)
      cycles = cycles + 1;
    if (checking) begin
      if (!known(reg_ack)) miss("reg_ack unknown");
      if (!known(reg_irq)) miss("reg_irq unknown");
      if (!known(out_tvalid)) miss("out_tvalid unknown");
      if (!known(out_tlast)) miss("out_tlast unknown");
      if (out_tvalid === 1'b1 && ^out_tdata === 1'bx) miss("out_tdata unknown while valid");
    end
  end

  always @(negedge acq_clk)
    if (checking && !known(acq_tready))
      miss("acq_tready unknown");

  // Clocks start low once the straps are set
  task start_clocks;
    begin
      fork
        forever #(CLK_HALF_NS) clk = ~clk;
        begin
          #(3.1);
          forever #(ACQ_HALF_NS) acq_clk = ~acq_clk;
        end
      join_none
    end
  endtask

  task register_access;
    input write;
    input [15:0] address;
    input [31:0] wdata;
    output [31:0] rdata;
    integer waited;
    begin
      @(negedge clk);
      reg_we = write;
      reg_addr = address;
      reg_wdata = write ? wdata : 32'bx;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 20) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1)
        miss("no reg_ack within 20 cycles");
      rdata = reg_rdata;
      if (!write && ^rdata === 1'bx)
        miss("reg_rdata unknown while reg_ack is high");
      reg_req = 1'b0;
      reg_we = 1'bx;
      reg_addr = 16'bx;
      reg_wdata = 32'bx;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 20) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0)
        miss("reg_ack stuck high");
    end
  endtask

  reg [31:0] rdata;

  initial begin
    // Straps, then both resets with the clocks stopped, so only the asynchronous resets act
    #10;
    test_mode = 1'b0;
    scan_en = 1'b0;
    clk = 1'b0;
    acq_clk = 1'b0;
    #10;
    rst_n = 1'b0;
    acq_rst_n = 1'b0;
    #20;
    if (reg_ack !== 1'b0) miss({"reg_ack is ", bit_text(reg_ack), " in reset, clocks stopped"});
    if (reg_irq !== 1'b0) miss({"reg_irq is ", bit_text(reg_irq), " in reset, clocks stopped"});
    if (out_tvalid !== 1'b0) miss({"out_tvalid is ", bit_text(out_tvalid), " in reset, clocks stopped"});
    if (acq_tready !== 1'b0) miss({"acq_tready is ", bit_text(acq_tready), " in reset, clocks stopped"});

    // The synchronous stage of the core reset needs a few clock edges
    start_clocks;
    repeat (4) @(posedge clk);
    #1;
    checking = 1'b1;
    repeat (8) @(negedge clk);

    // Release at unrelated times, ports idle with only the protocol's data left unknown
    reg_req = 1'b0;
    acq_tvalid = 1'b0;
    out_tready = 1'b1;
    #(2.7);
    acq_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    #(1.9);
    rst_n = 1'b1;

    repeat (60) @(negedge clk);
    register_access(1'b0, 16'h000, 32'b0, rdata);
    if (rdata !== ID_VALUE)
      miss("ID read returned a wrong value");
    register_access(1'b0, 16'h008, 32'b0, rdata);
    if (rdata !== 32'd0)
      miss("STATUS not zero after reset");
    register_access(1'b1, 16'h004, 32'h0000_0F00, rdata);
    register_access(1'b0, 16'h004, 32'b0, rdata);
    if (rdata !== 32'h0000_0F00)
      miss("CTRL read-back differs");
    if (acq_tready !== 1'b1)
      miss("acq_tready not open after reset");
    repeat (IDLE_CYCLES) @(negedge clk);

    if (errors == 0)
      $display("FOURSTATE PASS: no unknown control output in %0d clk cycles after reset", cycles);
    else
      $display("FOURSTATE FAIL: %0d misses", errors);
    $finish;
  end

endmodule
