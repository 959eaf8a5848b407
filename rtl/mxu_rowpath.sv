// =============================================================================
// mxu_rowpath.sv  Row stages M to W, bank ports, accumulators
// =============================================================================

module mxu_rowpath #(
  parameter int NREG = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          row_valid,
  input  logic          row_opa,
  input  logic          row_zero,
  input  logic          row_store_tile,
  input  logic          row_store_reg,
  input  logic          row_move,
  input  logic [4:0]    row_tile,
  input  logic [2:0]    row_index,
  input  logic [3:0]    row_ra,
  input  logic          row_last,
  input  logic          row_fwd,
  input  logic [2:0]    row_trk,

  input  logic [143:0]  dot,

  output logic [3:0]    bank_ce,
  output logic [3:0]    bank_we,
  output logic [23:0]   bank_addr,
  output logic [255:0]  bank_wdata,
  input  logic [1023:0] bank_rdata,

  output logic [NREG-1:0] store_select,

  output logic          push,
  output logic [255:0]  push_row,
  output logic          push_register,
  output logic [2:0]    push_trk,

  output logic          move_we,
  output logic [3:0]    move_addr,
  output logic [255:0]  move_data,

  output logic          done,
  output logic [2:0]    done_trk
);

  // ===========================================================================
  // M stage
  // ===========================================================================

  logic       m_valid;
  logic       m_opa;
  logic       m_zero;
  logic       m_store_tile;
  logic       m_store_reg;
  logic       m_move;
  logic [4:0] m_tile;
  logic [2:0] m_row;
  logic [3:0] m_ra;
  logic       m_last;
  logic       m_fwd;
  logic [2:0] m_trk;

  always_ff @(posedge clk) begin
    if (rst)
      m_valid <= 1'b0;
    else
      m_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    m_opa        <= row_opa;
    m_zero       <= row_zero;
    m_store_tile <= row_store_tile;
    m_store_reg  <= row_store_reg;
    m_move       <= row_move;
    m_tile       <= row_tile;
    m_row        <= row_index;
    m_ra         <= row_ra;
    m_last       <= row_last;
    m_fwd        <= row_fwd;
    m_trk        <= row_trk;
  end

  // ===========================================================================
  // D stage
  // ===========================================================================

  logic [3:0] d_read;
  logic       d_valid;
  logic       d_opa;
  logic       d_zero;
  logic       d_store_tile;
  logic       d_store_reg;
  logic       d_move;
  logic [1:0] d_bank;
  logic [5:0] d_addr;
  logic [3:0] d_ra;
  logic       d_last;
  logic       d_fwd;
  logic [2:0] d_trk;

  // A forwarded row skips the SRAM read
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_read  <= 4'd0;
    end
    else begin
      d_valid <= m_valid;
      for (int b = 0; b < 4; b++) begin
        d_read[b] <= m_valid && (m_opa || m_store_tile || m_move) && !m_fwd && m_row[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    d_opa        <= m_opa;
    d_zero       <= m_zero;
    d_store_tile <= m_store_tile;
    d_store_reg  <= m_store_reg;
    d_move       <= m_move;
    d_bank       <= m_row[1:0];
    d_addr       <= {m_tile, m_row[2]};
    d_ra         <= m_ra;
    d_last       <= m_last;
    d_fwd        <= m_fwd;
    d_trk        <= m_trk;
  end

  // ===========================================================================
  // A stage controls
  // ===========================================================================

  // The row select is one-hot from flops so that the SRAM output meets only
  // an AND-OR before the adders.
  logic [3:0] a_select_bank;
  logic       a_select_forward;
  logic       a_select_store;
  logic       a_add;
  logic       a_load_w;
  logic       a_push;
  logic       a_move;
  logic       a_done;
  logic [3:0] a_write;
  logic [5:0] a_addr;
  logic [3:0] a_ra;
  logic [2:0] a_trk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_select_bank    <= 4'd0;
      a_select_forward <= 1'b0;
      a_select_store   <= 1'b0;
      a_add            <= 1'b0;
      a_load_w         <= 1'b0;
      a_push           <= 1'b0;
      a_move           <= 1'b0;
      a_done           <= 1'b0;
      a_write          <= 4'd0;
    end
    else begin
      a_select_bank    <= d_read;
      a_select_forward <= d_valid && d_fwd;
      a_select_store   <= d_valid && d_store_reg;
      a_add            <= d_valid && d_opa;
      a_load_w         <= d_valid && (d_opa || d_zero || d_move);
      a_push           <= d_valid && (d_store_tile || d_store_reg);
      a_move           <= d_valid && d_move;
      a_done           <= d_valid && (((d_opa || d_zero) && d_last) || d_move);
      for (int b = 0; b < 4; b++) begin
        a_write[b] <= d_valid && (d_opa || d_zero) && d_bank == 2'(b);
      end
    end
  end

  // The store port select is decoded in D, so the A stage starts at the
  // register file's read multiplexers. A number of NREG or more selects
  // nothing and reads zero.
  logic [NREG-1:0] a_store_select;

  always_ff @(posedge clk) begin
    a_addr <= d_addr;
    a_ra   <= d_ra;
    a_trk  <= d_trk;
    for (int r = 0; r < NREG; r++) begin
      a_store_select[r] <= d_ra == 4'(r);
    end
  end

  // ===========================================================================
  // A stage row and accumulate
  // ===========================================================================

  logic [255:0] w_data;
  logic [255:0] base_row;
  logic [255:0] sum_row;

  always_comb begin
    base_row = {256{a_select_forward}} & w_data;
    for (int b = 0; b < 4; b++) begin
      base_row = base_row | ({256{a_select_bank[b]}} & bank_rdata[256*b +: 256]);
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_accumulator
    logic [31:0] addend;

    assign addend              = {{14{dot[18*j+17]}}, dot[18*j +: 18]} & {32{a_add}};
    assign sum_row[32*j +: 32] = base_row[32*j +: 32] + addend;
  end

  // Register STORE reads the store port in its A stage. Its data is
  // selected in the store queue, next to the register file, so that it
  // never crosses to the row path and back.
  assign store_select  = a_store_select;
  assign push          = a_push;
  assign push_row      = base_row;
  assign push_register = a_select_store;
  assign push_trk      = a_trk;

  // ===========================================================================
  // W register
  // ===========================================================================

  logic w_clk;

  mxu_clock_gate u_gate_w (
    .clk       (clk),
    .enable    (a_load_w),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= sum_row;
  end

  // ===========================================================================
  // W stage
  // ===========================================================================

  logic [3:0] w_write;
  logic       w_move;
  logic       w_done;
  logic [5:0] w_addr;
  logic [3:0] w_ra;
  logic [2:0] w_trk;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_write <= 4'd0;
      w_move  <= 1'b0;
      w_done  <= 1'b0;
    end
    else begin
      w_write <= a_write;
      w_move  <= a_move;
      w_done  <= a_done;
    end
  end

  always_ff @(posedge clk) begin
    w_addr <= a_addr;
    w_ra   <= a_ra;
    w_trk  <= a_trk;
  end

  assign move_we   = w_move;
  assign move_addr = w_ra;
  assign move_data = w_data;
  assign done      = w_done;
  assign done_trk  = w_trk;

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  // A bank is written from the W stage or read from the D stage, never both
  assign bank_wdata = w_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b]          = w_write[b] || d_read[b];
      bank_we[b]          = w_write[b];
      bank_addr[6*b +: 6] = w_write[b] ? w_addr : d_addr;
    end
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((w_write & d_read) == 4'd0);
      assert (!(a_select_forward && (a_select_bank != 4'd0)));
    end
  end

endmodule
