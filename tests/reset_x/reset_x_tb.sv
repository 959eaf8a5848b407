// =============================================================================
// reset_x_tb.sv  Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real CFG_PERIOD = 5.0;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES      = 150;
  localparam int MAX_REPORTS      = 20;

  localparam logic [2:0] OPCODE_OPA   = 3'd1;
  localparam logic [2:0] OPCODE_ZERO  = 3'd2;
  localparam logic [2:0] OPCODE_LOAD  = 3'd3;
  localparam logic [2:0] OPCODE_STORE = 3'd4;
  localparam logic [2:0] OPCODE_MOVE  = 3'd5;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [39:0]  op_data = '0;
  logic         cpl_valid;
  logic [7:0]   cpl_tag;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         l2_fill_valid = 1'b0;
  logic         l2_fill_ready;
  logic [255:0] l2_fill_data = '0;
  logic         l2_store_valid;
  logic         l2_store_ready = 1'b0;
  logic [255:0] l2_store_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mxu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_data   (l2_fill_data),
    .l2_store_valid (l2_store_valid),
    .l2_store_ready (l2_store_ready),
    .l2_store_data  (l2_store_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The configuration clock starts off the compute clock's edges, so the two
  // drift against each other as asynchronous clocks do.
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #0.37;
    forever #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;
  end

  // ===========================================================================
  // Cycle counts
  // ===========================================================================

  int edges = 0;
  int cfg_edges = 0;
  int completions = 0;
  int fill_beats = 0;
  int store_beats = 0;
  int unknowns = 0;
  logic checking = 1'b0;
  int checked_cycles = 0;
  int checked_cfg_cycles = 0;

  always @(posedge clk)
    edges = edges + 1;

  always @(posedge cfg_clk)
    cfg_edges = cfg_edges + 1;

  // ===========================================================================
  // Output checks
  // ===========================================================================

  task automatic report_unknown(input string name, input logic [255:0] value, input int width);
    unknowns = unknowns + 1;
    if (unknowns <= MAX_REPORTS)
      $display("XCHECK X %s %0d'b%0b at %0t ps, clk cycle %0d after release", name, width,
               value[15:0], $realtime, checked_cycles);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if ((^op_ready) === 1'bx)
        report_unknown("op_ready", op_ready, 1);
      if ((^cpl_valid) === 1'bx)
        report_unknown("cpl_valid", cpl_valid, 1);
      if (cpl_valid === 1'b1 && (^cpl_tag) === 1'bx)
        report_unknown("cpl_tag", cpl_tag, 8);
      if ((^l2_fill_ready) === 1'bx)
        report_unknown("l2_fill_ready", l2_fill_ready, 1);
      if ((^l2_store_valid) === 1'bx)
        report_unknown("l2_store_valid", l2_store_valid, 1);
      if ((^scan_out) === 1'bx)
        report_unknown("scan_out", scan_out, 16);
    end
  end

  // Transfers are counted at the edge that makes them
  always @(posedge clk) begin
    if (cpl_valid === 1'b1)
      completions = completions + 1;
    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1)
      fill_beats = fill_beats + 1;
    if (l2_store_valid === 1'b1 && l2_store_ready === 1'b1)
      store_beats = store_beats + 1;
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      checked_cfg_cycles = checked_cfg_cycles + 1;
      if ((^reg_ack) === 1'bx)
        report_unknown("reg_ack", reg_ack, 1);
      if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx)
        report_unknown("reg_rdata", reg_rdata, 32);
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic [39:0] make_op(input logic [2:0] opcode, input int tag, input int tile,
                                          input int row, input int ra, input int rb, input logic src);
    logic [39:0] op;
    op        = '0;
    op[2:0]   = opcode;
    op[10:3]  = tag[7:0];
    op[15:11] = tile[4:0];
    op[18:16] = row[2:0];
    op[22:19] = ra[3:0];
    op[26:23] = rb[3:0];
    op[27]    = src;
    return op;
  endfunction

  task automatic fail(input string text);
    $display("XCHECK ERROR %s at %0t ps", text, $realtime);
    $finish;
  endtask

  task automatic issue(input logic [39:0] op);
    int waited;
    op_valid = 1'b1;
    op_data  = op;
    waited   = 0;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 300)
        fail("op_ready never rose");
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  // One fill beat, offered until it is taken
  task automatic fill(input logic [255:0] data);
    int waited;
    l2_fill_valid = 1'b1;
    l2_fill_data  = data;
    waited        = 0;
    while (l2_fill_ready !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 300)
        fail("l2_fill_ready never rose");
    end
    @(negedge clk);
    l2_fill_valid = 1'b0;
  endtask

  // Four-phase register access on the configuration clock
  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > 100)
        fail($sformatf("no reg_ack for address 'h%03h", address));
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    waited    = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > 100)
        fail("reg_ack stayed high");
    end
  endtask

  // Store port ready in a fixed pattern, so beats wait in the queue
  always @(negedge clk)
    l2_store_ready = checking && (edges % 7) < 4;

  int issued = 0;
  int register_reads = 0;
  logic [31:0] read_value;

  initial begin
    #(CLK_PERIOD * 20000);
    fail("watchdog");
  end

  initial begin
    $timeformat(-12, 0, "", 0);

    // Both resets at their minimum length, then released
    wait (edges >= CLK_RESET_CYCLES && cfg_edges >= CFG_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    fork
      begin
        issue(make_op(OPCODE_LOAD, 1, 0, 0, 0, 0, 1'b0));
        issue(make_op(OPCODE_LOAD, 2, 0, 0, 1, 0, 1'b0));
        issue(make_op(OPCODE_ZERO, 3, 2, 0, 0, 0, 1'b0));
        issue(make_op(OPCODE_OPA, 4, 2, 0, 0, 1, 1'b0));
        issue(make_op(OPCODE_STORE, 5, 2, 0, 0, 0, 1'b0));
        issue(make_op(OPCODE_STORE, 6, 0, 0, 1, 0, 1'b1));
        issue(make_op(OPCODE_MOVE, 7, 2, 1, 3, 0, 1'b0));
        issue(make_op(3'd0, 8, 0, 0, 0, 0, 1'b0));
        issue(make_op(OPCODE_LOAD, 9, 0, 0, 15, 0, 1'b0));
        issue(make_op(OPCODE_OPA, 10, 2, 0, 3, 1, 1'b0));
        issue(make_op(OPCODE_STORE, 11, 2, 7, 0, 0, 1'b0));
        issued = 11;
      end
      begin
        fill({8{32'h01fe7f80}});
        fill({8{32'h02030405}});
        fill({8{32'h0a0b0c0d}});
      end
      begin
        register_access(1'b0, 12'h000, 32'h0, read_value);
        register_access(1'b0, 12'h004, 32'h0, read_value);
        register_access(1'b1, 12'h000, 32'h1, read_value);
        register_access(1'b0, 12'h008, 32'h0, read_value);
        register_access(1'b0, 12'h010, 32'h0, read_value);
        register_reads = 4;
      end
    join

    repeat (300) @(negedge clk);
    if (completions != issued)
      fail($sformatf("%0d of %0d ops completed", completions, issued));
    if (store_beats != 3 || fill_beats != 3)
      fail($sformatf("%0d of 3 fill and %0d of 3 store beats taken", fill_beats, store_beats));

    $display("XCHECK DONE cycles %0d cfg_cycles %0d ops %0d completions %0d fill %0d store %0d reads %0d unknowns %0d",
             checked_cycles, checked_cfg_cycles, issued, completions, fill_beats, store_beats,
             register_reads, unknowns);
    $finish;
  end

endmodule
