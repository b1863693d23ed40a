// Reset synchronizer with a further synchronous stage for engine state
module tfm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_core_n
);

  logic [1:0] release_q;
  logic [1:0] core_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // These two flops have no reset pin on purpose. rst_core_n then asserts and releases on a
  // clock edge, so the SRAM pin flops it clears never move inside the macro hold window.
  always_ff @(posedge clk) begin
    core_q <= {core_q[0], release_q[1]};
  end

  // Scan bypass
  assign rst_out_n = test_mode ? rst_n_in : release_q[1];
  assign rst_core_n = test_mode ? rst_n_in : core_q[1];

endmodule
