// =============================================================================
// mxu_array.sv  INT8 multiplier array, eight 4-way dot products
// =============================================================================

module mxu_array (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_a,
  input  logic         load_b,
  input  logic [31:0]  a_data,
  input  logic [255:0] b_data,
  output logic [143:0] dot
);

  // ===========================================================================
  // Stage valids
  // ===========================================================================

  logic operand_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end
    else begin
      operand_valid <= load_a;
      product_valid <= operand_valid;
    end
  end

  // ===========================================================================
  // A operand register
  // ===========================================================================

  logic        a_clk;
  logic [31:0] a_q;

  mxu_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (load_a),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_q <= a_data;
  end

  // ===========================================================================
  // Dot product columns
  // ===========================================================================

  // One gate per column and stage keeps each gated clock net inside its
  // column of the array.
  for (genvar j = 0; j < 8; j++) begin : g_column

    logic b_clk;
    logic product_clk;
    logic dot_clk;

    mxu_clock_gate u_gate_b (
      .clk       (clk),
      .enable    (load_b),
      .scan_en   (scan_en),
      .gated_clk (b_clk)
    );

    mxu_clock_gate u_gate_product (
      .clk       (clk),
      .enable    (operand_valid),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    mxu_clock_gate u_gate_dot (
      .clk       (clk),
      .enable    (product_valid),
      .scan_en   (scan_en),
      .gated_clk (dot_clk)
    );

    // B operand group
    logic [31:0] b_q;

    always_ff @(posedge b_clk) begin
      b_q <= b_data[32*j +: 32];
    end

    // Multiply stage
    logic signed [15:0] product_next [4];
    logic signed [15:0] product_q    [4];

    for (genvar k = 0; k < 4; k++) begin : g_element
      logic signed [7:0] a_element;
      logic signed [7:0] b_element;

      assign a_element       = a_q[8*k +: 8];
      assign b_element       = b_q[8*k +: 8];
      assign product_next[k] = a_element * b_element;
    end

    always_ff @(posedge product_clk) begin
      for (int k = 0; k < 4; k++) begin
        product_q[k] <= product_next[k];
      end
    end

    // Dot sum stage
    logic [17:0] product_wide [4];
    logic [17:0] dot_next;
    logic [17:0] dot_q;

    for (genvar k = 0; k < 4; k++) begin : g_extend
      assign product_wide[k] = {{2{product_q[k][15]}}, product_q[k]};
    end

    assign dot_next = product_wide[0] + product_wide[1] + product_wide[2] + product_wide[3];

    always_ff @(posedge dot_clk) begin
      dot_q <= dot_next;
    end

    assign dot[18*j +: 18] = dot_q;

  end

endmodule
