// Unit test of tfm_clock_gate
module tfm_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int errors = 0;
  int pulses = 0;

  tfm_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Count gated edges over eight cycles with the given controls
  task automatic expect_pulses(input logic gate, input logic test, input int expected);
    @(negedge clk);
    enable = gate;
    test_enable = test;
    pulses = 0;
    repeat (8) @(negedge clk);
    if (pulses != expected) begin
      $display("FAIL: enable %0b test_enable %0b gave %0d edges, expected %0d", gate, test, pulses, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    expect_pulses(1'b0, 1'b0, 0);
    expect_pulses(1'b1, 1'b0, 8);
    expect_pulses(1'b0, 1'b1, 8);
    expect_pulses(1'b0, 1'b0, 0);

    // Enable dropped while clk is high must not cut the pulse short
    @(posedge clk);
    enable = 1'b1;
    #1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL: gated clock rose in mid-cycle");
      errors++;
    end
    @(negedge clk);
    @(posedge clk);
    #1;
    enable = 1'b0;
    #2;
    if (gated_clk !== 1'b1) begin
      $display("FAIL: gated pulse cut short");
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
