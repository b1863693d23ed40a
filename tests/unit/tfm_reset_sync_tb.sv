// Unit test of tfm_reset_sync
module tfm_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic rst_core_n;
  int errors = 0;

  tfm_reset_sync dut (
    .clk        (clk),
    .rst_n_in   (rst_n_in),
    .test_mode  (test_mode),
    .rst_out_n  (rst_out_n),
    .rst_core_n (rst_core_n)
  );

  always #5 clk = ~clk;

  task automatic check(input logic out_expected, input logic core_expected, input string step);
    if (rst_out_n !== out_expected || rst_core_n !== core_expected) begin
      $display("FAIL: %s: rst_out_n %b rst_core_n %b, expected %b %b", step, rst_out_n, rst_core_n,
               out_expected, core_expected);
      errors++;
    end
  endtask

  initial begin
    repeat (6) @(negedge clk);
    check(1'b0, 1'b0, "power-up reset");

    // Release: two edges for rst_out_n, two more for rst_core_n
    rst_n_in = 1'b1;
    @(negedge clk);
    check(1'b0, 1'b0, "release edge 1");
    @(negedge clk);
    check(1'b1, 1'b0, "release edge 2");
    @(negedge clk);
    check(1'b1, 1'b0, "release edge 3");
    @(negedge clk);
    check(1'b1, 1'b1, "release edge 4");

    // Assertion: rst_out_n at once, rst_core_n on the second edge after it
    #2;
    rst_n_in = 1'b0;
    #1;
    check(1'b0, 1'b1, "assertion");
    @(negedge clk);
    check(1'b0, 1'b1, "assertion edge 1");
    @(negedge clk);
    check(1'b0, 1'b0, "assertion edge 2");

    // Short pulse between edges still reaches both outputs
    rst_n_in = 1'b1;
    repeat (6) @(negedge clk);
    check(1'b1, 1'b1, "released again");
    #1;
    rst_n_in = 1'b0;
    #1;
    rst_n_in = 1'b1;
    #1;
    check(1'b0, 1'b1, "short pulse");
    repeat (2) @(negedge clk);
    check(1'b1, 1'b0, "short pulse edge 2");
    repeat (2) @(negedge clk);
    check(1'b1, 1'b1, "short pulse edge 4");

    // Scan bypass
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #1;
    check(1'b0, 1'b0, "bypass low");
    rst_n_in = 1'b1;
    #1;
    check(1'b1, 1'b1, "bypass high");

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
