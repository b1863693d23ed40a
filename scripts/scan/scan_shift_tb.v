// Scan shift through all nine chains of the stitched trevally_tfm netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 25.0;
  localparam CHAINS = 9;
  localparam MAX_CYCLES = 4096;
  localparam EXTRA_CYCLES = 256;

  reg clk = 1'b0;
  reg acq_clk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire acq_tready;
  wire [31:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;

  // Shift mode: both resets high and every other input held at 0
  trevally_tfm dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .acq_clk(acq_clk),
    .acq_rst_n(1'b1),
    .acq_tdata(64'd0),
    .acq_tvalid(1'b0),
    .acq_tlast(1'b0),
    .acq_tuser(1'b0),
    .acq_tready(acq_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  reg seen [0:CHAINS-1][0:MAX_CYCLES-1];
  reg [15:0] lfsr [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer source;
  integer cycle;
  integer delay;
  integer found;
  integer wrong;
  integer broken;
  integer longest;

  // Shift cycles
  // Each chain gets its own pseudo-random stream, so a chain that shows a neighbour's bits,
  // or its own bits a cycle early or late, is told apart from a good one.
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), found) || found < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = found;
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 ^ (16'd4099 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d flops", MAX_CYCLES - EXTRA_CYCLES);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      acq_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      acq_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
    end

    // A bit shifted in at edge k leaves the chain's last flop after edge k + length - 1
    broken = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong = 0;
      for (cycle = length[chain] - 1; cycle < cycles; cycle = cycle + 1)
        if (seen[chain][cycle] !== pattern[chain][cycle - length[chain] + 1])
          wrong = wrong + 1;
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, pattern out after exactly %0d shifts", chain,
                 length[chain], length[chain]);
      end else begin
        broken = broken + 1;
        found = 0;
        for (source = 0; source < CHAINS && found == 0; source = source + 1)
          for (delay = 1; delay < cycles - 32 && found == 0; delay = delay + 1) begin
            wrong = 0;
            for (cycle = delay - 1; cycle < cycles && wrong == 0; cycle = cycle + 1)
              if (seen[chain][cycle] !== pattern[source][cycle - delay + 1])
                wrong = 1;
            if (wrong == 0) begin
              found = delay;
              $display("chain %0d: %0d flops expected, pattern of chain %0d out after %0d shifts",
                       chain, length[chain], source, delay);
            end
          end
        if (found == 0)
          $display("chain %0d: %0d flops expected, no whole pattern seen at scan_out[%0d]", chain,
                   length[chain], chain);
      end
    end

    if (broken == 0)
      $display("SCAN PASS: all 9 chains shift their pattern after exactly their length (%0d cycles)",
               cycles);
    else
      $display("SCAN FAIL: %0d of 9 chains broken or misordered", broken);
    $finish;
  end

endmodule
