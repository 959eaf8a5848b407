// =============================================================================
// latency_tb.sv  Issue-to-first-bank-write latency harness
// =============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real CFG_PERIOD = 5.0;

  localparam logic [2:0] OPCODE_OPA  = 3'd1;
  localparam logic [2:0] OPCODE_ZERO = 3'd2;
  localparam logic [2:0] OPCODE_LOAD = 3'd3;

  localparam int TILE = 3;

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
  logic         l2_fill_valid = 1'b1;
  logic         l2_fill_ready;
  logic [255:0] l2_fill_data = {8{32'h01020304}};
  logic         l2_store_valid;
  logic         l2_store_ready = 1'b1;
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

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;

  // ===========================================================================
  // Edge count and bank writes
  // ===========================================================================

  // Bank pins are sampled in the middle of the cycle, so a write seen there
  // takes place at the next rising edge.
  int edges = 0;
  int cfg_edges = 0;
  int completions = 0;
  int write_count = 0;
  int write_edge [0:1023];
  int write_bank [0:1023];
  int write_addr [0:1023];

  always @(posedge clk)
    edges = edges + 1;

  always @(posedge cfg_clk)
    cfg_edges = cfg_edges + 1;

  task automatic note_write(input int bank, input logic ce, input logic we, input logic [5:0] addr);
    if (ce === 1'b1 && we === 1'b1 && write_count < 1024) begin
      write_edge[write_count] = edges + 1;
      write_bank[write_count] = bank;
      write_addr[write_count] = addr;
      write_count = write_count + 1;
    end
  endtask

  always @(negedge clk) begin
    note_write(0, dut.u_bank0.u_ram.ce_in, dut.u_bank0.u_ram.we_in, dut.u_bank0.u_ram.addr_in);
    note_write(1, dut.u_bank1.u_ram.ce_in, dut.u_bank1.u_ram.we_in, dut.u_bank1.u_ram.addr_in);
    note_write(2, dut.u_bank2.u_ram.ce_in, dut.u_bank2.u_ram.we_in, dut.u_bank2.u_ram.addr_in);
    note_write(3, dut.u_bank3.u_ram.ce_in, dut.u_bank3.u_ram.we_in, dut.u_bank3.u_ram.addr_in);
    if (cpl_valid === 1'b1)
      completions = completions + 1;
  end

  // ===========================================================================
  // Op port
  // ===========================================================================

  function automatic logic [39:0] make_op(input logic [2:0] opcode, input int tag, input int tile,
                                          input int ra, input int rb);
    logic [39:0] op;
    op        = '0;
    op[2:0]   = opcode;
    op[10:3]  = tag[7:0];
    op[15:11] = tile[4:0];
    op[22:19] = ra[3:0];
    op[26:23] = rb[3:0];
    return op;
  endfunction

  // Leaves op_valid high and returns in the cycle after the accepting edge,
  // so a following call issues back to back.
  task automatic issue(input logic [39:0] op, output int accepted);
    int waited;
    op_valid = 1'b1;
    op_data  = op;
    waited   = 0;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 200)
        fail("op_ready never rose");
    end
    accepted = edges + 1;
    @(negedge clk);
  endtask

  task automatic wait_idle(input int expected);
    int waited;
    op_valid = 1'b0;
    waited   = 0;
    while (completions < expected) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 400)
        fail($sformatf("%0d of %0d completions", completions, expected));
    end
    repeat (10) @(negedge clk);
  endtask

  // First bank write after an accepting edge, skipping a number of writes
  task automatic first_write(input int accepted, input int skip, input int bank, input int addr,
                             input string what, output int latency);
    int index;
    int waited;
    int later;
    index = -1;
    waited = 0;
    while (index < 0) begin
      later = 0;
      for (int i = 0; i < write_count; i++)
        if (write_edge[i] > accepted && index < 0) begin
          if (later == skip)
            index = i;
          later = later + 1;
        end
      if (index < 0) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > 200)
          fail({"no bank write for ", what});
      end
    end
    if (write_bank[index] != bank || write_addr[index] != addr)
      fail($sformatf("first write of %s went to bank %0d address %0d, expected bank %0d address %0d",
                     what, write_bank[index], write_addr[index], bank, addr));
    latency = write_edge[index] - accepted;
  endtask

  task automatic fail(input string text);
    $display("LATENCY ERROR %s at %0t ps", text, $realtime);
    $finish;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int issued = 0;
  int accepted_first;
  int accepted_second;
  int zero_latency;
  int opa_latency;
  int first_latency;
  int second_latency;

  initial begin
    #(CLK_PERIOD * 20000);
    fail("watchdog");
  end

  initial begin
    $timeformat(-12, 0, "", 0);

    // Both resets held past their minimum of 16 clk and 8 cfg_clk cycles
    wait (edges >= 40 && cfg_edges >= 10);
    @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Operands for the OPAs, one fill beat each
    issue(make_op(OPCODE_LOAD, 1, 0, 0, 0), accepted_first);
    issue(make_op(OPCODE_LOAD, 2, 0, 1, 0), accepted_first);
    issued = 2;
    wait_idle(issued);

    issue(make_op(OPCODE_ZERO, 3, TILE, 0, 0), accepted_first);
    op_valid = 1'b0;
    issued = issued + 1;
    first_write(accepted_first, 0, 0, TILE * 2, "ZERO", zero_latency);
    wait_idle(issued);

    issue(make_op(OPCODE_OPA, 4, TILE, 0, 1), accepted_first);
    op_valid = 1'b0;
    issued = issued + 1;
    first_write(accepted_first, 0, 0, TILE * 2, "OPA", opa_latency);
    wait_idle(issued);

    // Back to back into one tile: the second OPA's first row follows the
    // eight rows of the first
    issue(make_op(OPCODE_OPA, 5, TILE, 0, 1), accepted_first);
    issue(make_op(OPCODE_OPA, 6, TILE, 0, 1), accepted_second);
    op_valid = 1'b0;
    issued = issued + 2;
    first_write(accepted_first, 0, 0, TILE * 2, "first OPA", first_latency);
    first_write(accepted_first, 8, 0, TILE * 2, "second OPA", second_latency);
    second_latency = second_latency - (accepted_second - accepted_first);
    wait_idle(issued);

    $display("LATENCY zero_idle %0d", zero_latency);
    $display("LATENCY opa_idle %0d", opa_latency);
    $display("LATENCY opa_back_to_back %0d %0d %0d", second_latency, accepted_second - accepted_first,
             second_latency + (accepted_second - accepted_first) - first_latency);
    $display("LATENCY DONE");
    $finish;
  end

endmodule
