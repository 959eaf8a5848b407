// =============================================================================
// mxu.sv  Andesite-MXU INT8 outer-product matrix engine
// =============================================================================

module mxu #(
  parameter int NREG = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [39:0]  op_data,

  output logic         cpl_valid,
  output logic [7:0]   cpl_tag,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [255:0] l2_fill_data,

  output logic         l2_store_valid,
  input  logic         l2_store_ready,
  output logic [255:0] l2_store_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst;
  logic cfg_rst;

  mxu_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  mxu_reset_sync u_cfg_rst_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // ===========================================================================
  // Register port and counters
  // ===========================================================================

  logic enable;
  logic busy;
  logic event_completion;
  logic event_illegal;
  logic event_conflict;
  logic event_stall;

  mxu_regs #(
    .NREG (NREG)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .busy             (busy),
    .event_completion (event_completion),
    .event_illegal    (event_illegal),
    .event_conflict   (event_conflict),
    .event_stall      (event_stall),
    .enable           (enable)
  );

  // ===========================================================================
  // Scheduler
  // ===========================================================================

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
  logic       load_a;
  logic       load_b;
  logic [8*NREG-1:0] a_select;
  logic [NREG-1:0]   b_select;
  logic       fill_head_valid;
  logic       fill_we;
  logic [3:0] fill_addr;
  logic       fill_pop;
  logic       move_we;
  logic [3:0] move_addr;
  logic       row_done;
  logic [2:0] row_done_trk;
  logic       store_sent;
  logic [2:0] store_sent_trk;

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
    .fill_valid       (fill_head_valid),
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

  // ===========================================================================
  // Operand register file and multiplier array
  // ===========================================================================

  logic [31:0]  a_data;
  logic [255:0] b_data;
  logic [NREG-1:0] store_select;
  logic [255:0] store_data;
  logic [255:0] fill_head_data;
  logic [255:0] move_data;
  logic [143:0] dot;

  mxu_opreg #(
    .NREG (NREG)
  ) u_opreg (
    .clk       (clk),
    .scan_en   (scan_en),
    .a_select  (a_select),
    .a_data    (a_data),
    .b_select  (b_select),
    .b_data    (b_data),
    .s_select  (store_select),
    .s_data    (store_data),
    .fill_we   (fill_we),
    .fill_addr (fill_addr),
    .fill_data (fill_head_data),
    .move_we   (move_we),
    .move_addr (move_addr),
    .move_data (move_data)
  );

  mxu_array u_array (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load_a  (load_a),
    .load_b  (load_b),
    .a_data  (a_data),
    .b_data  (b_data),
    .dot     (dot)
  );

  // ===========================================================================
  // Row path and accumulator banks
  // ===========================================================================

  logic [3:0]    bank_ce;
  logic [3:0]    bank_we;
  logic [23:0]   bank_addr;
  logic [255:0]  bank_wdata;
  logic [1023:0] bank_rdata;
  logic          store_push;
  logic [255:0]  store_push_row;
  logic          store_push_register;
  logic [2:0]    store_push_trk;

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
    .push           (store_push),
    .push_row       (store_push_row),
    .push_register  (store_push_register),
    .push_trk       (store_push_trk),
    .move_we        (move_we),
    .move_addr      (move_addr),
    .move_data      (move_data),
    .done           (row_done),
    .done_trk       (row_done_trk)
  );

  mxu_sram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[5:0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[255:0])
  );

  mxu_sram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[11:6]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[511:256])
  );

  mxu_sram u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[17:12]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[767:512])
  );

  mxu_sram u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[23:18]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1023:768])
  );

  // ===========================================================================
  // L2 ports
  // ===========================================================================

  mxu_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .head_valid    (fill_head_valid),
    .head_data     (fill_head_data),
    .pop           (fill_pop)
  );

  mxu_store u_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .push               (store_push),
    .push_row           (store_push_row),
    .push_register_data (store_data),
    .push_register      (store_push_register),
    .push_trk           (store_push_trk),
    .l2_store_valid     (l2_store_valid),
    .l2_store_ready     (l2_store_ready),
    .l2_store_data      (l2_store_data),
    .sent               (store_sent),
    .sent_trk           (store_sent_trk)
  );

endmodule
