// =============================================================================
// scan_flush_tb.sv  Shift-mode flush of the gate-level netlist
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 65536;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Functional inputs are held low, so both resets stay asserted. The shift
  // path must not depend on them.
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [39:0]  op_data = '0;
  logic         l2_fill_valid = 1'b0;
  logic [255:0] l2_fill_data = '0;
  logic         l2_store_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire          op_ready;
  wire          cpl_valid;
  wire  [7:0]   cpl_tag;
  wire          l2_fill_ready;
  wire          l2_store_valid;
  wire  [255:0] l2_store_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  mxu dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_ready       (op_ready),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_ready  (l2_fill_ready),
    .l2_store_valid (l2_store_valid),
    .l2_store_data  (l2_store_data),
    .l2_store_ready (l2_store_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ===========================================================================
  // Clocks, 10 ns in shift
  // ===========================================================================

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // ===========================================================================
  // Shift
  // ===========================================================================

  logic [15:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       response_file;
  int          cycles;
  int          response;

  // Rising edges fall at 5 + 10k ns. Each cycle samples scan_out 2 ns into
  // the low phase, before scan_in changes, so sample k holds the chains
  // after k edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR plusargs stimulus, response and cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR cycles %0d out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN ERROR cannot open %s", response_file);
      $finish;
    end

    #2;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      if (cycle < cycles)
        scan_in = stimulus[cycle];
      #10;
    end

    $fclose(response);
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
