// =============================================================================
// mxu_tb.sv  Self-checking testbench of the matrix engine
// =============================================================================

`timescale 1ns/1ps

module mxu_tb;

  // ===========================================================================
  // Case commands
  // ===========================================================================

  // A command word holds the code in bits 7:0, then fields p (31:8),
  // a (63:32), b (95:64) and c (127:96).
  localparam int CMD_OP           = 8'h01;
  localparam int CMD_IDLE         = 8'h02;
  localparam int CMD_WRITE        = 8'h03;
  localparam int CMD_READ         = 8'h04;
  localparam int CMD_DELAY        = 8'h05;
  localparam int CMD_STORE_READY  = 8'h06;
  localparam int CMD_RESET        = 8'h07;
  localparam int CMD_REG_RESET    = 8'h08;
  localparam int CMD_STALL_MARK   = 8'h09;
  localparam int CMD_STALL_CHECK  = 8'h0A;
  localparam int CMD_MEASURE      = 8'h0B;
  localparam int CMD_FIGURE       = 8'h0C;
  localparam int CMD_DRAIN_MARK   = 8'h0D;
  localparam int CMD_DRAIN_CHECK  = 8'h0E;
  localparam int CMD_WATCHDOG     = 8'h0F;
  localparam int CMD_END          = 8'h10;
  localparam int CMD_BEATS_WITHIN = 8'h11;
  localparam int CMD_REPEAT       = 8'h12;
  localparam int CMD_RATE_MARK    = 8'h13;
  localparam int CMD_RATE_CHECK   = 8'h14;
  localparam int CMD_FILL_MARK    = 8'h15;
  localparam int CMD_FILLS_WITHIN = 8'h16;
  localparam int CMD_REQUEST_HOLD = 8'h17;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_FILLS    = 2048;
  localparam int MAX_STORES   = 2048;

  localparam int ENABLE_OFF     = 0;
  localparam int ENABLE_ON      = 1;
  localparam int ENABLE_UNKNOWN = 2;

  localparam logic [11:0] ADDR_CTRL  = 12'h000;
  localparam logic [11:0] ADDR_STALL = 12'h014;

  localparam int TRACKER    = 8;
  localparam int QUEUE      = 4;
  localparam int FILL_SLOTS = 2;

  // ===========================================================================
  // Ports
  // ===========================================================================

  // Set where declared, so a random start of the bench's own variables
  // makes no clock edge or reset release at time 0
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         op_valid;
  logic         op_ready;
  logic [39:0]  op_data;
  logic         cpl_valid;
  logic [7:0]   cpl_tag;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [255:0] l2_fill_data;
  logic         l2_store_valid;
  logic         l2_store_ready;
  logic [255:0] l2_store_data;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [127:0] command_mem [0:MAX_COMMANDS-1];
  logic [255:0] fill_mem    [0:MAX_FILLS-1];
  logic [263:0] store_mem   [0:MAX_STORES-1];

  string test_name;
  real   period_ns;
  real   cfg_period_ns;

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  typedef struct {
    logic [7:0] tag;
    bit         is_store;
    bit         is_load;
    bit         is_opa;
    bit         queued;
    longint     store_seq;
  } accepted_t;

  typedef struct {
    int  command;
    int  fill;
    int  store;
    bit  fill_pushed;
  } drive_t;

  typedef struct {
    int     fill;
    longint due;
  } fill_t;

  accepted_t accepted_q[$];
  int        expected_beat_q[$];
  longint    beat_cycle_q[$];
  longint    completion_cycle_q[$];
  drive_t    drive_q[$];
  fill_t     fill_q[$];

  longint cycle;
  longint stores_accepted;
  longint beats_done;
  longint completions;
  longint last_completion_cycle;
  longint watchdog_cycles;

  // fill port balance, relative to the last compute reset
  longint loads_accepted;
  longint loads_completed;
  longint fills_done;
  longint loads_accepted_before;
  bit     fill_room_before;

  // op port and reset state
  int     outstanding_before;
  int     queued_before;
  int     compute_low_edges;
  int     cfg_low_edges;
  longint compute_quiet_cycles;
  longint cfg_quiet_edges;
  bit     compute_in_reset;
  bit     cfg_in_reset;
  bit     compute_live;
  bit     cfg_live;
  int     enable_state;
  longint enable_on_cycle;
  bit     enable_pending;
  int     compute_resets;
  int     cfg_resets;

  // store port protocol
  bit           store_held;
  logic [255:0] store_held_data;

  // op driver
  int     next_fill;
  int     next_store;
  drive_t current;
  bit     loaded;
  bit     presenting;
  int     gap_left;
  bit     op_taken;
  bit     fill_taken;

  // store ready pattern
  int ready_mode;
  int ready_percent;
  int ready_hold;

  // counted figures
  longint stall_sure;
  longint stall_maybe;
  longint stall_mark_sure;
  longint stall_mark_maybe;
  logic [31:0] stall_base;
  bit     measuring;
  longint measure_first;
  longint measure_opas;
  longint drain_mark;
  longint rate_mark;
  longint fills_total;
  bit     fill_mark_armed;
  longint fill_mark_edge;
  longint fill_mark_count;

  // register port requester
  bit           reg_busy;
  bit           reg_done;
  bit           reg_is_read;
  logic [31:0]  reg_result;
  realtime      reg_ack_time;
  bit           ack_before;
  logic [31:0]  rdata_before;
  bit           enable_write;
  longint       transfer_cycles;
  int           request_hold;

  // ===========================================================================
  // Failure and finish
  // ===========================================================================

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    period_ns = 1.111;
    cfg_period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    real high;
    #0.4;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  // cfg_clk starts at an odd phase so its edges drift against clk
  initial begin
    #1.737;
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // ===========================================================================
  // Initial values
  // ===========================================================================

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    l2_store_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    stores_accepted = 0;
    beats_done = 0;
    completions = 0;
    last_completion_cycle = 0;
    watchdog_cycles = 2000000;
    loads_accepted = 0;
    loads_completed = 0;
    fills_done = 0;
    loads_accepted_before = 0;
    fill_room_before = 1'b0;
    outstanding_before = 0;
    queued_before = 0;
    compute_low_edges = 0;
    cfg_low_edges = 0;
    compute_quiet_cycles = 0;
    cfg_quiet_edges = 0;
    compute_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    compute_live = 1'b0;
    cfg_live = 1'b0;
    enable_state = ENABLE_UNKNOWN;
    enable_on_cycle = 0;
    enable_pending = 1'b0;
    compute_resets = 0;
    cfg_resets = 0;
    store_held = 1'b0;
    store_held_data = '0;
    current = '{command: 0, fill: -1, store: -1, fill_pushed: 1'b0};
    loaded = 1'b0;
    presenting = 1'b0;
    gap_left = 0;
    op_taken = 1'b0;
    fill_taken = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    ready_hold = 0;
    stall_sure = 0;
    stall_maybe = 0;
    stall_mark_sure = 0;
    stall_mark_maybe = 0;
    stall_base = '0;
    measuring = 1'b0;
    measure_first = -1;
    measure_opas = 0;
    drain_mark = 0;
    rate_mark = 0;
    fills_total = 0;
    fill_mark_armed = 1'b0;
    fill_mark_edge = -1;
    fill_mark_count = 0;
    reg_busy = 1'b0;
    reg_done = 1'b0;
    reg_is_read = 1'b0;
    reg_result = '0;
    reg_ack_time = 0;
    ack_before = 1'b0;
    rdata_before = '0;
    enable_write = 1'b0;
    transfer_cycles = 0;
    request_hold = 0;
  end

  // ===========================================================================
  // Compute-side monitor
  // ===========================================================================

  // Every port is sampled at the rising edge of its clock, and the testbench
  // drives its inputs at the falling edge, so a gated clock inside the design
  // never sees an input change at its own edge.
  always @(posedge clk) begin
    bit           op_take;
    bit           fill_take;
    bit           store_take;
    accepted_t    record;
    int           index;
    logic [255:0] expected;
    logic [255:0] mask;
    int           outstanding;
    int           queued;
    string        where;

    cycle++;
    op_take = op_valid && op_ready;
    fill_take = l2_fill_valid && l2_fill_ready;
    store_take = l2_store_valid && l2_store_ready;
    op_taken = op_take;
    fill_taken = fill_take;

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));

    // The domain is in reset from the third edge that samples rst_n low
    // to the second edge that samples it high.
    if (!rst_n) begin
      compute_low_edges++;
      compute_quiet_cycles = 0;
    end else begin
      if (compute_low_edges > 0)
        compute_flush();
      compute_low_edges = 0;
      compute_quiet_cycles++;
    end
    compute_in_reset = rst_n ? compute_quiet_cycles <= 2 : compute_low_edges >= 3;

    if (!compute_live) begin
      op_taken = 1'b0;
      fill_taken = 1'b0;
    end else begin

      // no port takes a transfer while in reset
      if (compute_in_reset) begin
        if (rst_n)
          where = $sformatf("at clk edge %0d that samples rst_n high", compute_quiet_cycles);
        else
          where = $sformatf("at clk edge %0d that samples rst_n low", compute_low_edges);
        if (op_ready)
          fail({"op_ready high in compute reset, ", where});
        if (l2_fill_ready)
          fail({"l2_fill_ready high in compute reset, ", where});
        if (l2_store_valid)
          fail({"l2_store_valid high in compute reset, ", where});
        if (cpl_valid)
          fail({"cpl_valid high in compute reset, ", where});
      end

      if (fill_take)
        fills_total++;

      // store beats in STORE order
      if (store_held && !compute_in_reset) begin
        if (!l2_store_valid)
          fail("l2_store_valid dropped before its transfer");
        else if (l2_store_data !== store_held_data)
          fail("l2_store_data changed before its transfer");
      end
      if (store_take) begin
        if (expected_beat_q.size() == 0)
          fail($sformatf("store beat with no STORE outstanding: %h", l2_store_data));
        index = expected_beat_q.pop_front();
        expected = store_mem[index][255:0];
        for (int word_index = 0; word_index < 8; word_index++)
          mask[32*word_index +: 32] = {32{store_mem[index][256 + word_index]}};
        if (((l2_store_data ^ expected) & mask) != '0)
          fail($sformatf("store beat %0d: expected %h mask %h, seen %h", index, expected, mask, l2_store_data));
        beats_done++;
        beat_cycle_q.push_back(cycle);
      end
      store_held = l2_store_valid && !l2_store_ready;
      store_held_data = l2_store_data;

      // completions in acceptance order
      if (cpl_valid) begin
        if (accepted_q.size() == 0)
          fail($sformatf("completion with tag %h and no op outstanding", cpl_tag));
        record = accepted_q.pop_front();
        if (cpl_tag !== record.tag)
          fail($sformatf("completion tag %h, expected %h", cpl_tag, record.tag));
        if (record.is_store && beats_done <= record.store_seq)
          fail($sformatf("STORE with tag %h completed before its beat was transferred", record.tag));
        if (record.is_load)
          loads_completed++;
        completions++;
        last_completion_cycle = cycle;
        completion_cycle_q.push_back(cycle);
      end

      // op acceptance
      if (op_take) begin
        if (enable_state == ENABLE_OFF)
          fail("op accepted after ENABLE was cleared");
        record.tag = op_data[10:3];
        record.is_store = (op_data[2:0] == 3'd4);
        record.is_load = (op_data[2:0] == 3'd3);
        record.is_opa = (op_data[2:0] == 3'd1);
        record.queued = !command_mem[current.command][94];
        record.store_seq = stores_accepted;
        if (!presenting)
          fail("op accepted while the testbench offered none");
        if (record.is_store) begin
          expected_beat_q.push_back(current.store);
          stores_accepted++;
        end
        if (record.is_load) begin
          loads_accepted++;
          if (fill_mark_armed) begin
            fill_mark_armed = 1'b0;
            fill_mark_edge = cycle;
            fill_mark_count = fills_total;
          end
        end
        accepted_q.push_back(record);
        if (measuring) begin
          if (measure_first < 0)
            measure_first = cycle;
          if (record.is_opa)
            measure_opas++;
        end
      end
      outstanding = accepted_q.size();
      if (outstanding > TRACKER)
        fail($sformatf("%0d ops accepted and not completed", outstanding));
      queued = 0;
      foreach (accepted_q[slot])
        queued += int'(accepted_q[slot].queued);

      // Outstanding ops bound the queue and the tracker from above, so
      // op_ready must be high while both bounds leave room.
      if (enable_state == ENABLE_ON && !compute_in_reset && !op_ready &&
          queued_before < QUEUE && outstanding_before < TRACKER)
        fail($sformatf("op_ready low with %0d ops outstanding, %0d of them queued, and ENABLE set%s",
                       outstanding_before, queued_before,
                       compute_quiet_cycles <= 8 ? $sformatf(", at clk edge %0d that samples rst_n high", compute_quiet_cycles) : ""));
      if (op_valid && !op_ready && !compute_in_reset) begin
        if (enable_state == ENABLE_ON)
          stall_sure++;
        else if (enable_state != ENABLE_OFF)
          stall_maybe++;
      end
      outstanding_before = outstanding;
      queued_before = queued;

      // fill buffer holds two beats, and takes one whenever a place is free
      if (fill_take)
        fills_done++;
      if (fills_done - loads_accepted_before > FILL_SLOTS)
        fail($sformatf("l2_fill port took %0d beats ahead of the LOADs", fills_done - loads_accepted_before));
      if (!compute_in_reset && !l2_fill_ready && fill_room_before)
        fail($sformatf("l2_fill_ready low with a free place in the fill buffer%s",
                       compute_quiet_cycles <= 8 ? $sformatf(", at clk edge %0d that samples rst_n high", compute_quiet_cycles) : ""));
      loads_accepted_before = loads_accepted;
      fill_room_before = fills_done - loads_completed < FILL_SLOTS;

      if (enable_pending && cycle >= enable_on_cycle) begin
        enable_state = ENABLE_ON;
        enable_pending = 1'b0;
      end
    end
  end

  // A compute reset discards every accepted op and buffered beat.
  task automatic compute_flush();
    accepted_q.delete();
    expected_beat_q.delete();
    stores_accepted = beats_done;
    loads_accepted = 0;
    loads_completed = 0;
    fills_done = 0;
    loads_accepted_before = 0;
    fill_room_before = 1'b1;
    outstanding_before = 0;
    queued_before = 0;
    store_held = 1'b0;
    stall_mark_sure = stall_sure;
    stall_mark_maybe = stall_maybe;
    stall_base = '0;
    enable_state = enable_write ? ENABLE_UNKNOWN : ENABLE_ON;
    enable_pending = 1'b0;
    compute_live = 1'b1;
  endtask

  // ===========================================================================
  // Op driver
  // ===========================================================================

  always @(negedge clk) begin
    logic [127:0] word;

    if (presenting && op_taken) begin
      presenting = 1'b0;
      op_valid = 1'b0;
    end
    if (!presenting && !loaded && drive_q.size() > 0) begin
      current = drive_q.pop_front();
      word = command_mem[current.command];
      gap_left = int'(word[79:64]);
      if (current.fill >= 0 && !current.fill_pushed) begin
        fill_q.push_back('{fill: current.fill, due: cycle + longint'(word[93:80])});
        current.fill_pushed = 1'b1;
      end
      loaded = 1'b1;
    end
    if (!presenting && loaded) begin
      if (gap_left == 0) begin
        word = command_mem[current.command];
        op_data = {word[15:8], word[63:32]};
        op_valid = 1'b1;
        presenting = 1'b1;
        loaded = 1'b0;
      end else
        gap_left--;
    end
    if (!presenting) begin
      op_valid = 1'b0;
      op_data = {$urandom, $urandom};
    end
  end

  // ===========================================================================
  // L2 fill side: beats in LOAD order after their latency
  // ===========================================================================

  always @(negedge clk) begin
    if (l2_fill_valid && fill_taken) begin
      void'(fill_q.pop_front());
      l2_fill_valid = 1'b0;
    end
    if (!l2_fill_valid && fill_q.size() > 0 && cycle >= fill_q[0].due) begin
      l2_fill_valid = 1'b1;
      l2_fill_data = fill_mem[fill_q[0].fill];
    end
    if (!l2_fill_valid)
      l2_fill_data = {8{$urandom}};
  end

  // ===========================================================================
  // L2 store side: back-pressure pattern
  // ===========================================================================

  always @(negedge clk) begin
    case (ready_mode)
      0: l2_store_ready = 1'b1;
      1: l2_store_ready = ($urandom_range(99) < ready_percent);
      default: begin
        l2_store_ready = 1'b0;
        if (ready_hold > 0)
          ready_hold--;
        else
          ready_mode = 1;
      end
    endcase
  end

  // ===========================================================================
  // Configuration-side monitor
  // ===========================================================================

  logic        ack_seen;
  logic        ack_previous;
  logic        request_seen;
  bit          rdata_known;
  logic [31:0] rdata_last;
  bit          read_open;

  initial begin
    ack_seen = 1'b0;
    ack_previous = 1'b0;
    request_seen = 1'b0;
    rdata_known = 1'b0;
    rdata_last = '0;
    read_open = 1'b0;
  end

  always @(posedge cfg_clk) begin
    string where;

    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_quiet_edges = 0;
    end else begin
      if (cfg_low_edges > 0)
        cfg_live = 1'b1;
      cfg_low_edges = 0;
      cfg_quiet_edges++;
    end
    cfg_in_reset = cfg_rst_n ? cfg_quiet_edges <= 2 : cfg_low_edges >= 3;

    if (cfg_live) begin
      if (cfg_in_reset && reg_ack) begin
        if (cfg_rst_n)
          where = $sformatf("at cfg_clk edge %0d that samples cfg_rst_n high", cfg_quiet_edges);
        else
          where = $sformatf("at cfg_clk edge %0d that samples cfg_rst_n low", cfg_low_edges);
        fail({"reg_ack high in configuration reset, ", where});
      end
      if (!cfg_in_reset && cfg_low_edges == 0) begin
        if (reg_ack && !ack_seen && !reg_req)
          fail("reg_ack rose with no request");
        if (!reg_ack && ack_seen && request_seen)
          fail("reg_ack fell while reg_req was still high");
      end

      // reg_rdata changes only where a read is acknowledged, also across
      // writes and both resets. A read answered at the second edge that
      // samples cfg_rst_n low may load it with its acknowledge withheld, so
      // the new value is accepted where the third edge samples it.
      if (reg_ack && !ack_previous && reg_is_read) begin
        rdata_last = reg_rdata;
        rdata_known = 1'b1;
      end else if (cfg_low_edges == 3 && read_open && !reg_ack) begin
        rdata_last = reg_rdata;
        rdata_known = 1'b1;
      end else if (rdata_known && reg_rdata !== rdata_last)
        fail($sformatf("reg_rdata changed from %h to %h with no read acknowledged", rdata_last, reg_rdata));
    end

    // read requested and not yet acknowledged
    if (reg_ack || cfg_low_edges > 3)
      read_open = 1'b0;
    else if (reg_req && cfg_low_edges == 0)
      read_open = !reg_we;
    ack_seen = reg_ack && !cfg_in_reset;
    ack_previous = reg_ack;
    request_seen = reg_req;
  end

  // ===========================================================================
  // Register port requester
  // ===========================================================================

  // The access ends early when a configuration reset takes the requester too.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int resets_at_start;
    int compute_resets_at_start;
    int wait_cycles;
    longint start_cycle;

    resets_at_start = cfg_resets;
    compute_resets_at_start = compute_resets;
    reg_busy = 1'b1;
    reg_done = 1'b0;
    reg_is_read = !write;
    reg_ack_time = 0;
    @(negedge cfg_clk);
    if (write && address == ADDR_CTRL && !(data[0] && enable_state == ENABLE_ON)) begin
      enable_state = ENABLE_UNKNOWN;
      enable_pending = 1'b0;
      enable_write = 1'b1;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    start_cycle = cycle;

    wait_cycles = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_resets != resets_at_start) begin
        if (write && address == ADDR_CTRL)
          enable_state = ENABLE_UNKNOWN;
        enable_write = 1'b0;
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      wait_cycles++;
      if (wait_cycles > 400)
        fail($sformatf("no reg_ack for the access to %h", address));
    end
    reg_result = reg_rdata;
    reg_ack_time = $realtime;
    reg_done = 1'b1;
    // A compute reset may have set ENABLE again after a write of 0.
    if (write && address == ADDR_CTRL) begin
      if (data[0]) begin
        enable_pending = 1'b1;
        enable_on_cycle = cycle + 4;
      end else if (compute_resets == compute_resets_at_start)
        enable_state = ENABLE_OFF;
      else
        enable_state = ENABLE_UNKNOWN;
    end
    enable_write = 1'b0;

    // A slow requester keeps reg_req high for a while after the acknowledge,
    // and the engine must hold reg_ack and perform nothing more.
    @(negedge cfg_clk);
    for (int held = 0; held < request_hold && cfg_resets == resets_at_start; held++)
      @(negedge cfg_clk);
    if (cfg_resets == resets_at_start) begin
      reg_req = 1'b0;
      reg_addr = $urandom;
      reg_wdata = $urandom;
      reg_we = $urandom;
    end
    wait_cycles = 0;
    while (cfg_resets == resets_at_start) begin
      @(posedge cfg_clk);
      if (!reg_ack)
        break;
      wait_cycles++;
      if (wait_cycles > 400)
        fail($sformatf("reg_ack stayed high after the access to %h", address));
    end
    if (cfg_resets == resets_at_start && compute_resets == compute_resets_at_start && request_hold == 0 &&
        cycle - start_cycle > transfer_cycles)
      transfer_cycles = cycle - start_cycle;
    reg_busy = 1'b0;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Ops and fill beats stay offered through the reset, so that the first
  // edges may take some and the later ones must take none. They are
  // withdrawn as the pin rises, as by an L2 side reset with the engine.
  task automatic compute_pulse(input real length_ns);
    rst_n = 1'b0;
    enable_state = ENABLE_UNKNOWN;
    enable_pending = 1'b0;
    compute_resets++;
    #(length_ns);
    rst_n = 1'b1;
    op_valid = 1'b0;
    presenting = 1'b0;
    loaded = 1'b0;
    drive_q.delete();
    l2_fill_valid = 1'b0;
    fill_q.delete();
  endtask

  task automatic config_pulse(input real length_ns);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    cfg_resets++;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  // Both pulses start at a time off every clock edge.
  task automatic pulse_resets(input bit compute, input bit configuration, input int stagger_cycles,
                              input real compute_ns, input real config_ns);
    real compute_at;
    real config_at;
    compute_at = (stagger_cycles < 0) ? -stagger_cycles * period_ns : 0.0;
    config_at = (stagger_cycles > 0) ? stagger_cycles * period_ns : 0.0;
    @(posedge clk);
    #(period_ns * 0.3);
    fork
      if (compute) begin
        #(compute_at);
        compute_pulse(compute_ns);
      end
      if (configuration) begin
        #(config_at);
        config_pulse(config_ns);
      end
    join
  endtask

  // ===========================================================================
  // Command interpreter
  // ===========================================================================

  function automatic bit idle();
    return drive_q.size() == 0 && !loaded && !presenting && accepted_q.size() == 0 &&
           expected_beat_q.size() == 0 && fill_q.size() == 0 && !l2_fill_valid;
  endfunction

  task automatic wait_idle(input longint limit);
    longint waited;
    waited = 0;
    while (!idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("not idle after %0d cycles: %0d ops queued, %0d outstanding, %0d beats expected, %0d fill beats waiting",
                       limit, drive_q.size() + int'(loaded) + int'(presenting), accepted_q.size(),
                       expected_beat_q.size(), fill_q.size()));
    end
  endtask

  task automatic enqueue(input int index);
    logic [127:0] word;
    drive_t       entry;
    int           opcode;
    word = command_mem[index];
    opcode = int'(word[34:32]);
    entry.command = index;
    entry.fill = (opcode == 3) ? next_fill : -1;
    entry.store = (opcode == 4) ? next_store : -1;
    entry.fill_pushed = 1'b0;
    if (opcode == 3)
      next_fill++;
    if (opcode == 4)
      next_store++;
    drive_q.push_back(entry);

    // An early beat goes out now, after those of every LOAD queued ahead.
    if (word[95] && opcode == 3) begin
      if (loaded && current.fill >= 0 && !current.fill_pushed) begin
        fill_q.push_back('{fill: current.fill, due: cycle});
        current.fill_pushed = 1'b1;
      end
      foreach (drive_q[slot]) begin
        if (drive_q[slot].fill >= 0 && !drive_q[slot].fill_pushed) begin
          fill_q.push_back('{fill: drive_q[slot].fill, due: cycle + longint'(command_mem[drive_q[slot].command][93:80])});
          drive_q[slot].fill_pushed = 1'b1;
        end
      end
    end
  endtask

  task automatic check_read(input logic [31:0] seen, input logic [127:0] word, input logic [11:0] address);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] other;
    bit          other_allowed;
    expected = word[63:32];
    mask = word[95:64];
    other = word[127:96];
    other_allowed = word[24] && !(word[25] && ack_before);
    if (((seen ^ expected) & mask) == '0)
      return;
    if (other_allowed && ((seen ^ other) & mask) == '0)
      return;
    if (other_allowed)
      fail($sformatf("register %h read %h, expected %h or %h (mask %h)", address, seen, expected, other, mask));
    else
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, seen, expected, mask));
  endtask

  task automatic reg_reset(input logic [127:0] word);
    bit          compute;
    bit          configuration;
    int          offset;
    bit          write;
    logic [11:0] address;
    realtime     reset_time;
    int          waited;

    compute = word[8];
    configuration = word[9];
    offset = int'(word[31:16]);
    write = word[44];
    address = word[43:32];
    fork
      reg_access(write, address, word[95:64]);
    join_none
    wait (reg_req === 1'b1);
    repeat (offset) @(posedge clk);
    #(period_ns * 0.3);
    reset_time = $realtime;
    fork
      if (compute)
        compute_pulse(40.0);
      if (configuration)
        config_pulse(40.0);
    join
    waited = 0;
    while (reg_busy) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 800)
        fail($sformatf("register access to %h did not end after the reset", address));
    end
    ack_before = reg_done && reg_ack_time < reset_time;
    if (compute && !configuration && !reg_done)
      fail($sformatf("register access to %h that met a compute reset did not complete", address));
    if (reg_done && !write) begin
      if (reg_result !== word[127:96] && !(compute && !ack_before && reg_result === word[95:64]))
        fail($sformatf("register %h read %h across the reset, expected %h%s", address, reg_result, word[127:96],
                       compute ? $sformatf(" or %h", word[95:64]) : ""));
    end
  endtask

  initial begin
    int           index;
    logic [127:0] word;
    int           code;
    longint       delta;
    longint       low;
    longint       high;
    logic [31:0]  difference;
    real          cpi;

    next_fill = 0;
    next_store = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ops";
    $readmemh({"tests/cases/", test_name, "/commands.hex"}, command_mem);
    $readmemh({"tests/cases/", test_name, "/fill.hex"}, fill_mem);
    $readmemh({"tests/cases/", test_name, "/store.hex"}, store_mem);
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // power-up reset of both domains
    #60.3;
    rst_n = 1'b1;
    #3.1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    index = 0;
    while (1) begin
      word = command_mem[index];
      code = int'(word[7:0]);
      case (code)
        CMD_OP:
          enqueue(index);
        CMD_REPEAT: begin
          index++;
          repeat (int'(word[31:8]))
            enqueue(index);
        end
        CMD_IDLE:
          wait_idle(longint'(word[63:32]));
        CMD_WRITE:
          reg_access(1'b1, word[19:8], word[63:32]);
        CMD_READ: begin
          reg_access(1'b0, word[19:8], '0);
          if (!reg_done)
            fail($sformatf("read of %h was dropped", word[19:8]));
          check_read(reg_result, word, word[19:8]);
        end
        CMD_DELAY:
          repeat (int'(word[63:32])) @(posedge clk);
        CMD_STORE_READY: begin
          ready_percent = int'(word[63:32]);
          ready_hold = int'(word[95:64]);
          ready_mode = int'(word[11:8]);
        end
        CMD_RESET:
          begin
            repeat (int'(word[63:32])) @(posedge clk);
            pulse_resets(word[8], word[9], int'($signed(word[31:16])),
                         real'(word[95:64]) / 1000.0, real'(word[127:96]) / 1000.0);
          end
        CMD_REG_RESET:
          reg_reset(word);
        CMD_STALL_MARK: begin
          stall_mark_sure = stall_sure;
          stall_mark_maybe = stall_maybe;
          stall_base = word[63:32];
        end
        CMD_STALL_CHECK: begin
          reg_access(1'b0, ADDR_STALL, '0);
          difference = reg_result - stall_base;
          delta = longint'(difference);
          low = stall_sure - stall_mark_sure;
          high = low + stall_maybe - stall_mark_maybe;
          if (delta < low || delta > high)
            fail($sformatf("STALL counted %0d cycles, the port showed %0d to %0d", delta, low, high));
          if (low < longint'(word[63:32]))
            fail($sformatf("only %0d stall cycles at the op port, the case needs %0d", low, word[63:32]));
        end
        CMD_MEASURE: begin
          measuring = 1'b1;
          measure_first = -1;
          measure_opas = 0;
        end
        CMD_FIGURE: begin
          measuring = 1'b0;
          if (measure_opas == 0)
            fail("no OPA in the measured workload");
          cpi = real'(last_completion_cycle - measure_first) / real'(measure_opas);
          $display("workload: %0d OPAs in %0d cycles", measure_opas, last_completion_cycle - measure_first);
          $display("FIGURE cpi %0.2f", cpi);
          if (cpi > real'(word[63:32]) / 100.0)
            fail($sformatf("%0.2f cycles per OPA, limit %0.2f", cpi, real'(word[63:32]) / 100.0));
        end
        CMD_DRAIN_MARK:
          drain_mark = beats_done;
        CMD_RATE_MARK:
          rate_mark = completions;
        CMD_RATE_CHECK: begin
          low = rate_mark;
          high = rate_mark + longint'(word[63:32]) - 1;
          if (completion_cycle_q.size() <= high)
            fail("fewer completions than the rate check needs");
          delta = completion_cycle_q[high] - completion_cycle_q[low];
          $display("%0d completions %0d cycles apart", word[63:32], delta);
          if (delta > longint'(word[95:64]))
            fail($sformatf("%0d completions took %0d cycles from first to last, limit %0d", word[63:32], delta, word[95:64]));
        end
        CMD_DRAIN_CHECK: begin
          if (beat_cycle_q.size() < drain_mark + 8)
            fail("tile drain: fewer than 8 beats after the mark");
          delta = beat_cycle_q[drain_mark + 7] - beat_cycle_q[drain_mark] + 1;
          $display("tile drain: 8 beats in %0d cycles", delta);
          if (delta > longint'(word[63:32]))
            fail($sformatf("tile drain took %0d cycles for 8 beats, limit %0d", delta, word[63:32]));
        end
        CMD_WATCHDOG:
          watchdog_cycles = longint'(word[63:32]);
        CMD_FILL_MARK: begin
          fill_mark_armed = 1'b1;
          fill_mark_edge = -1;
        end
        CMD_REQUEST_HOLD:
          request_hold = int'(word[63:32]);
        CMD_FILLS_WITHIN: begin
          delta = 0;
          while (fill_mark_edge < 0 || fills_total - fill_mark_count < longint'(word[63:32])) begin
            if (fill_mark_edge >= 0 && cycle >= fill_mark_edge + longint'(word[95:64]))
              fail($sformatf("%0d of %0d fill beats within %0d cycles of the LOAD accepted at cycle %0d",
                             fills_total - fill_mark_count, word[63:32], word[95:64], fill_mark_edge));
            @(negedge clk);
            delta++;
            if (delta > 2000)
              fail("no LOAD accepted after the fill mark");
          end
        end
        CMD_BEATS_WITHIN: begin
          delta = 0;
          while (beats_done - drain_mark < longint'(word[63:32])) begin
            @(negedge clk);
            delta++;
            if (delta > longint'(word[95:64]))
              fail($sformatf("%0d of %0d store beats within %0d cycles", beats_done - drain_mark, word[63:32], word[95:64]));
          end
        end
        CMD_END: begin
          wait_idle(100000);
          repeat (20) @(posedge clk);
          $display("%0d ops completed, %0d store beats, %0d cycles", completions, beats_done, cycle);
          $display("longest register transfer %0d clk cycles", transfer_cycles);
          $display("BENCH PASS");
          $finish;
        end
        default:
          fail($sformatf("unknown command %h at line %0d of the case", code, index));
      endcase
      index++;
      if (index >= MAX_COMMANDS)
        fail("case has no end command");
    end
  end

endmodule
