// Unit test of tfm_sram_1p_256x64 on the kit model
module tfm_sram_1p_256x64_tb;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] shadow [0:255];
  logic [63:0] expected;
  int errors = 0;

  tfm_sram_1p_256x64 dut (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always #5 clk = ~clk;

  initial begin
    // Fill every word
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      en = 1'b1;
      we = 1'b1;
      addr = 8'(i);
      wdata = {$urandom(), $urandom()};
      shadow[i] = wdata;
    end

    // Mixed reads, writes and idle cycles; read data holds until the next read
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      en = ($urandom_range(3) != 0);
      we = ($urandom_range(2) == 0);
      addr = 8'($urandom());
      wdata = {$urandom(), $urandom()};
      if (en && !we) begin
        expected = shadow[addr];
      end
      if (en && we) begin
        shadow[addr] = wdata;
      end
      @(posedge clk);
      #1;
      if (i > 0 && rdata !== expected) begin
        $display("FAIL: step %0d rdata %h, expected %h", i, rdata, expected);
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
