// =============================================================================
// mxu_reset_sync.sv  Reset pin synchronizer, active-high output
// =============================================================================

module mxu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;

  // The scan flops have no asynchronous reset, so the pin is sampled like
  // any other asynchronous input and rst follows it two edges later.
  always_ff @(posedge clk) begin
    first_stage <= !rst_n;
    rst         <= first_stage;
  end

endmodule
