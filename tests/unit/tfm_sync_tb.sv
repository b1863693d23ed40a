// Unit test of tfm_sync
module tfm_sync_tb;

  localparam int WIDTH = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [WIDTH-1:0] d = '1;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history [0:1];
  int errors = 0;

  tfm_sync #(.WIDTH(WIDTH)) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  always #5 clk = ~clk;

  initial begin
    repeat (3) @(negedge clk);
    if (q !== '0) begin
      $display("FAIL: q is %h in reset", q);
      errors++;
    end

    // Two edges of latency
    rst_n = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      history[1] = history[0];
      history[0] = d;
      if (i >= 2 && q !== history[1]) begin
        $display("FAIL: cycle %0d q %h expected %h", i, q, history[1]);
        errors++;
      end
      d = $urandom();
    end

    // Asynchronous clear
    #2;
    rst_n = 1'b0;
    #1;
    if (q !== '0) begin
      $display("FAIL: q is %h after reset assertion", q);
      errors++;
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
