// =============================================================================
// row_pair.sv  Scheduler and row path as wired in mxu
// =============================================================================

module row_pair (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          op_valid,
  input  logic [39:0]   op_data,
  input  logic          fill_valid,
  input  logic          store_sent,
  input  logic [2:0]    store_sent_trk,
  input  logic [143:0]  dot,
  input  logic [1023:0] bank_rdata,

  output logic          op_ready,
  output logic          cpl_valid,
  output logic [7:0]    cpl_tag,
  output logic          load_a,
  output logic          load_b,
  output logic [95:0]   a_select,
  output logic [11:0]   b_select,
  output logic          fill_we,
  output logic [3:0]    fill_addr,
  output logic          fill_pop,
  output logic          busy,
  output logic          event_completion,
  output logic          event_illegal,
  output logic          event_conflict,
  output logic          event_stall,
  output logic [3:0]    bank_ce,
  output logic [3:0]    bank_we,
  output logic [23:0]   bank_addr,
  output logic [255:0]  bank_wdata,
  output logic [11:0]   store_select,
  output logic          push,
  output logic [255:0]  push_row,
  output logic          push_register,
  output logic [2:0]    push_trk,
  output logic          move_we,
  output logic [3:0]    move_addr,
  output logic [255:0]  move_data,
  output logic          row_done,
  output logic [2:0]    row_done_trk
);

  // NREG as set in mxu
  localparam int NREG = 12;

  logic       row_valid;
  logic       row_opa;
  logic       row_zero;
  logic       row_store_tile;
  logic       row_store_reg;
  logic       row_move;
  logic [4:0] row_tile;
  logic [2:0] row_index;
  logic [3:0] row_ra;
  logic       row_last;
  logic       row_fwd;
  logic [2:0] row_trk;

  mxu_sched #(
    .NREG (NREG)
  ) u_sched (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (enable),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_data          (op_data),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .row_valid        (row_valid),
    .row_opa          (row_opa),
    .row_zero         (row_zero),
    .row_store_tile   (row_store_tile),
    .row_store_reg    (row_store_reg),
    .row_move         (row_move),
    .row_tile         (row_tile),
    .row_index        (row_index),
    .row_ra           (row_ra),
    .row_last         (row_last),
    .row_fwd          (row_fwd),
    .row_trk          (row_trk),
    .load_a           (load_a),
    .load_b           (load_b),
    .a_select         (a_select),
    .b_select         (b_select),
    .fill_valid       (fill_valid),
    .fill_we          (fill_we),
    .fill_addr        (fill_addr),
    .fill_pop         (fill_pop),
    .move_we          (move_we),
    .move_addr        (move_addr),
    .row_done         (row_done),
    .row_done_trk     (row_done_trk),
    .store_sent       (store_sent),
    .store_sent_trk   (store_sent_trk),
    .busy             (busy),
    .event_completion (event_completion),
    .event_illegal    (event_illegal),
    .event_conflict   (event_conflict),
    .event_stall      (event_stall)
  );

  mxu_rowpath #(
    .NREG (NREG)
  ) u_rowpath (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_opa        (row_opa),
    .row_zero       (row_zero),
    .row_store_tile (row_store_tile),
    .row_store_reg  (row_store_reg),
    .row_move       (row_move),
    .row_tile       (row_tile),
    .row_index      (row_index),
    .row_ra         (row_ra),
    .row_last       (row_last),
    .row_fwd        (row_fwd),
    .row_trk        (row_trk),
    .dot            (dot),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .store_select   (store_select),
    .push           (push),
    .push_row       (push_row),
    .push_register  (push_register),
    .push_trk       (push_trk),
    .move_we        (move_we),
    .move_addr      (move_addr),
    .move_data      (move_data),
    .done           (row_done),
    .done_trk       (row_done_trk)
  );

endmodule
