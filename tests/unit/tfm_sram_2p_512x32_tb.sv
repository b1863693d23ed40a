// Unit test of tfm_sram_2p_512x32 on the kit model
module tfm_sram_2p_512x32_tb;

  logic clk = 1'b0;
  logic a_en = 1'b0;
  logic [8:0] a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic b_en = 1'b0;
  logic [8:0] b_addr = '0;
  logic [31:0] b_rdata;
  logic [31:0] shadow [0:511];
  logic [31:0] expected;
  int errors = 0;

  tfm_sram_2p_512x32 dut (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_wdata (a_wdata),
    .b_en    (b_en),
    .b_addr  (b_addr),
    .b_rdata (b_rdata)
  );

  always #5 clk = ~clk;

  initial begin
    // Fill every word
    for (int i = 0; i < 512; i++) begin
      @(negedge clk);
      a_en = 1'b1;
      a_addr = 9'(i);
      a_wdata = $urandom();
      shadow[i] = a_wdata;
    end
    @(negedge clk);
    a_en = 1'b0;

    // Random reads with writes on port A at the same time
    for (int i = 0; i < 2000; i++) begin
      b_en = ($urandom_range(3) != 0);
      b_addr = 9'($urandom());
      a_en = ($urandom_range(1) != 0);
      a_addr = 9'($urandom());
      if (a_en && a_addr == b_addr) begin
        a_addr = a_addr + 9'd1;
      end
      a_wdata = $urandom();
      if (b_en) begin
        expected = shadow[b_addr];
      end
      if (a_en) begin
        shadow[a_addr] = a_wdata;
      end
      @(negedge clk);
      if (b_rdata !== expected) begin
        $display("FAIL: read %0d gave %h, expected %h", i, b_rdata, expected);
        errors++;
      end
    end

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
