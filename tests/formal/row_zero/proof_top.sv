// =============================================================================
// proof_top.sv  Free inputs and a toggling clock for the miter
// =============================================================================

module proof_top;

  // Clock toggles on every solver step, so one cycle takes two steps
  logic clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) logic          rst;
  (* anyseq *) logic          scan_en;
  (* anyseq *) logic          enable;
  (* anyseq *) logic          op_valid;
  (* anyseq *) logic [39:0]   op_data;
  (* anyseq *) logic          fill_valid;
  (* anyseq *) logic          store_sent;
  (* anyseq *) logic [2:0]    store_sent_trk;
  (* anyseq *) logic [143:0]  dot;
  (* anyseq *) logic [1023:0] bank_rdata;

  logic trigger;

  miter u_miter (
    .in_clk            (clk),
    .in_rst            (rst),
    .in_scan_en        (scan_en),
    .in_enable         (enable),
    .in_op_valid       (op_valid),
    .in_op_data        (op_data),
    .in_fill_valid     (fill_valid),
    .in_store_sent     (store_sent),
    .in_store_sent_trk (store_sent_trk),
    .in_dot            (dot),
    .in_bank_rdata     (bank_rdata),
    .trigger           (trigger)
  );

endmodule
