// =============================================================================
// mxu_opreg.sv  Operand register file, three reads, two writes
// =============================================================================

module mxu_opreg #(
  parameter int NREG = 8
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [8*NREG-1:0]   a_select,
  output logic [31:0]         a_data,
  input  logic [NREG-1:0]     b_select,
  output logic [255:0]        b_data,
  input  logic [NREG-1:0]     s_select,
  output logic [255:0]        s_data,
  input  logic                fill_we,
  input  logic [3:0]          fill_addr,
  input  logic [255:0]        fill_data,
  input  logic                move_we,
  input  logic [3:0]          move_addr,
  input  logic [255:0]        move_data
);

  // ===========================================================================
  // Registers and write ports
  // ===========================================================================

  logic [256*NREG-1:0] register_value;

  // Addresses of NREG and above match no register, so such writes are
  // dropped and such reads return zero.
  for (genvar r = 0; r < NREG; r++) begin : g_register
    localparam logic [3:0] INDEX = r;

    logic         fill_hit;
    logic         move_hit;
    logic         register_clk;
    logic [255:0] value_q;

    assign fill_hit = fill_we && fill_addr == INDEX;
    assign move_hit = move_we && move_addr == INDEX;

    mxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_hit || move_hit),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (move_hit)
        value_q <= move_data;
      else
        value_q <= fill_data;
    end

    assign register_value[256*r +: 256] = value_q;

  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  // Each port is an OR of entries masked by a one-hot select, which
  // synthesis can balance across the sliced layout. The A and B selects
  // arrive decoded from flops, bit 8r+g for group g of register r, and the
  // store select bit r for register r.
  always_comb begin
    a_data = '0;
    for (int g = 0; g < 8; g++) begin
      for (int r = 0; r < NREG; r++) begin
        a_data = a_data | ({32{a_select[8*r + g]}} & register_value[256*r + 32*g +: 32]);
      end
    end
  end

  always_comb begin
    b_data = '0;
    for (int r = 0; r < NREG; r++) begin
      b_data = b_data | ({256{b_select[r]}} & register_value[256*r +: 256]);
    end
  end

  always_comb begin
    s_data = '0;
    for (int r = 0; r < NREG; r++) begin
      s_data = s_data | ({256{s_select[r]}} & register_value[256*r +: 256]);
    end
  end

endmodule
