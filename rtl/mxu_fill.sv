// =============================================================================
// mxu_fill.sv  L2 fill buffer, two entries
// =============================================================================

module mxu_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [255:0] l2_fill_data,
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         pop
);

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  logic spare_valid;
  logic ready_register;
  logic push;
  logic pop_head;
  logic head_load;
  logic spare_load;

  assign push     = l2_fill_valid && l2_fill_ready;
  assign pop_head = pop && head_valid;

  // The port writes the head directly unless an older beat stays in it.
  // A held second beat moves up when the head pops.
  assign head_load  = spare_valid ? pop_head : push && (!head_valid || pop_head);
  assign spare_load = push && head_valid && !pop_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid     <= 1'b0;
      spare_valid    <= 1'b0;
      ready_register <= 1'b1;
    end
    else begin
      head_valid     <= push || spare_valid || (head_valid && !pop_head);
      spare_valid    <= spare_load || (spare_valid && !pop_head);
      ready_register <= !spare_load && !(spare_valid && !pop_head);
    end
  end

  // The port closes in the first cycle of a reset too, before the flops
  // are cleared, so that no beat is taken and then lost.
  assign l2_fill_ready = ready_register && !rst;

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic         head_clk;
  logic         spare_clk;
  logic [255:0] spare_data;

  mxu_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  mxu_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid)
      head_data <= spare_data;
    else
      head_data <= l2_fill_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= l2_fill_data;
  end

endmodule
