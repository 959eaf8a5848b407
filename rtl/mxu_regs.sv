// =============================================================================
// mxu_regs.sv  Register port handshake, control and counters
// =============================================================================

module mxu_regs #(
  parameter int NREG = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        busy,
  input  logic        event_completion,
  input  logic        event_illegal,
  input  logic        event_conflict,
  input  logic        event_stall,
  output logic        enable
);

  localparam logic [11:0] ADDRESS_CTRL     = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h004;
  localparam logic [11:0] ADDRESS_OPCOUNT  = 12'h008;
  localparam logic [11:0] ADDRESS_ILLEGAL  = 12'h00C;
  localparam logic [11:0] ADDRESS_CONFLICT = 12'h010;
  localparam logic [11:0] ADDRESS_STALL    = 12'h014;

  // ===========================================================================
  // Configuration side
  // ===========================================================================

  logic        request_level;
  logic        request_sync;
  logic        ack_level;
  logic        ack_sync;
  logic        access;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_hold;
  logic        cfg_start;
  logic        cfg_answer;
  logic        cfg_finish;

  mxu_sync u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // A new request waits until the previous acknowledge has fallen
  logic ack_register;

  assign cfg_start  = !request_level && !ack_register && reg_req && !ack_sync;
  assign cfg_answer = request_level && ack_sync;
  assign cfg_finish = ack_register && !reg_req && !ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_level <= 1'b0;
      ack_register  <= 1'b0;
    end
    else begin
      if (cfg_start)
        request_level <= 1'b1;
      else if (cfg_answer)
        request_level <= 1'b0;
      if (cfg_answer)
        ack_register <= 1'b1;
      else if (cfg_finish)
        ack_register <= 1'b0;
    end
  end

  // The acknowledge is withheld in the first cycle of a reset too, before
  // the flop is cleared. A read answered at that edge may still load
  // reg_rdata, as the interface specification allows.
  assign reg_ack = ack_register && !cfg_rst;

  // Held request and answer, without reset so that a reset never tears them
  logic held_clk;
  logic answer_clk;

  mxu_clock_gate u_gate_held (
    .clk       (cfg_clk),
    .enable    (cfg_start && !cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  mxu_clock_gate u_gate_answer (
    .clk       (cfg_clk),
    .enable    (cfg_answer && !held_we && !cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= read_hold;
  end

  // ===========================================================================
  // Compute side
  // ===========================================================================

  mxu_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (request_sync)
  );

  // The held fields are stable from the request edge until the acknowledge
  // returns, so they are used here without their own synchronizer.
  assign access = request_sync && !ack_level;

  always_ff @(posedge clk) begin
    if (rst)
      ack_level <= 1'b0;
    else
      ack_level <= request_sync;
  end

  logic write_ctrl;

  assign write_ctrl = access && held_we && held_addr == ADDRESS_CTRL;

  // ===========================================================================
  // Control register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      enable <= 1'b1;
    else if (write_ctrl)
      enable <= held_wdata[0];
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter_value [COUNTERS];

  assign counter_event[0] = event_completion;
  assign counter_event[1] = event_illegal;
  assign counter_event[2] = event_conflict;
  assign counter_event[3] = event_stall;

  // Counters sit at consecutive words from OPCOUNT. A write in the same
  // cycle as an event wins and the event is lost.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    localparam logic [11:0] ADDRESS = ADDRESS_OPCOUNT + 12'(4 * c);

    logic        counter_write;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_write = access && held_we && held_addr == ADDRESS;

    mxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || counter_write || counter_event[c]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= 32'd0;
      else if (counter_write)
        count <= held_wdata;
      else
        count <= count + 32'd1;
    end

    assign counter_value[c] = count;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (held_addr)
      ADDRESS_CTRL     : read_value = {31'd0, enable};
      ADDRESS_STATUS   : read_value = {20'd0, 4'(NREG), 7'd0, busy};
      ADDRESS_OPCOUNT  : read_value = counter_value[0];
      ADDRESS_ILLEGAL  : read_value = counter_value[1];
      ADDRESS_CONFLICT : read_value = counter_value[2];
      ADDRESS_STALL    : read_value = counter_value[3];
      default          : read_value = 32'd0;
    endcase
  end

  mxu_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (access && !held_we),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
