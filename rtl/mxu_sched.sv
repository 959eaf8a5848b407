// =============================================================================
// mxu_sched.sv  Op queue, row sequencer and completion tracker
// =============================================================================

module mxu_sched #(
  parameter int NREG = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [39:0] op_data,

  output logic        cpl_valid,
  output logic [7:0]  cpl_tag,

  output logic        row_valid,
  output logic        row_opa,
  output logic        row_zero,
  output logic        row_store_tile,
  output logic        row_store_reg,
  output logic        row_move,
  output logic [4:0]  row_tile,
  output logic [2:0]  row_index,
  output logic [3:0]  row_ra,
  output logic        row_last,
  output logic        row_fwd,
  output logic [2:0]  row_trk,

  output logic        load_a,
  output logic        load_b,
  output logic [8*NREG-1:0] a_select,
  output logic [NREG-1:0]   b_select,

  input  logic        fill_valid,
  output logic        fill_we,
  output logic [3:0]  fill_addr,
  output logic        fill_pop,

  input  logic        move_we,
  input  logic [3:0]  move_addr,
  input  logic        row_done,
  input  logic [2:0]  row_done_trk,
  input  logic        store_sent,
  input  logic [2:0]  store_sent_trk,

  output logic        busy,
  output logic        event_completion,
  output logic        event_illegal,
  output logic        event_conflict,
  output logic        event_stall
);

  localparam int DEPTH   = 4;
  localparam int TRACKER = 8;
  localparam int CREDITS = 6;

  localparam logic [2:0] OPCODE_OPA   = 3'd1;
  localparam logic [2:0] OPCODE_ZERO  = 3'd2;
  localparam logic [2:0] OPCODE_LOAD  = 3'd3;
  localparam logic [2:0] OPCODE_STORE = 3'd4;
  localparam logic [2:0] OPCODE_MOVE  = 3'd5;

  localparam logic [3:0] REGISTER_LIMIT = 4'(NREG);

  // Queue entry fields
  localparam int FIELD_LOAD       = 0;
  localparam int FIELD_OPA        = 1;
  localparam int FIELD_ZERO       = 2;
  localparam int FIELD_STORE_TILE = 3;
  localparam int FIELD_STORE_REG  = 4;
  localparam int FIELD_MOVE       = 5;
  localparam int FIELD_TILE       = 6;
  localparam int FIELD_ROW        = 11;
  localparam int FIELD_RA         = 14;
  localparam int FIELD_RB         = 18;
  localparam int FIELD_TRK        = 22;
  localparam int ENTRY_BITS       = 25;

  // ===========================================================================
  // Op decode
  // ===========================================================================

  logic [2:0] op_opcode;
  logic [7:0] op_tag;
  logic [4:0] op_tile;
  logic [2:0] op_row;
  logic [3:0] op_ra;
  logic [3:0] op_rb;
  logic       op_src;

  assign op_opcode = op_data[2:0];
  assign op_tag    = op_data[10:3];
  assign op_tile   = op_data[15:11];
  assign op_row    = op_data[18:16];
  assign op_ra     = op_data[22:19];
  assign op_rb     = op_data[26:23];
  assign op_src    = op_data[27];

  logic op_opa;
  logic op_zero;
  logic op_load;
  logic op_store_tile;
  logic op_store_reg;
  logic op_move;
  logic op_reserved;
  logic ra_out_of_range;
  logic rb_out_of_range;
  logic op_illegal;
  logic op_skip;

  assign op_opa        = op_opcode == OPCODE_OPA;
  assign op_zero       = op_opcode == OPCODE_ZERO;
  assign op_load       = op_opcode == OPCODE_LOAD;
  assign op_store_tile = op_opcode == OPCODE_STORE && !op_src;
  assign op_store_reg  = op_opcode == OPCODE_STORE && op_src;
  assign op_move       = op_opcode == OPCODE_MOVE;
  assign op_reserved   = !(op_opa || op_zero || op_load || op_opcode == OPCODE_STORE || op_move);

  assign ra_out_of_range = op_ra >= REGISTER_LIMIT;
  assign rb_out_of_range = op_rb >= REGISTER_LIMIT;

  assign op_illegal = op_reserved
                   || (op_opa && (ra_out_of_range || rb_out_of_range))
                   || ((op_load || op_store_reg || op_move) && ra_out_of_range);

  // A reserved op or a MOVE to a missing register has no effect, so it never
  // enters the queue and its tracker entry is done at acceptance.
  assign op_skip = op_reserved || (op_move && ra_out_of_range);

  logic accept;
  logic enqueue;

  assign accept  = op_valid && op_ready;
  assign enqueue = accept && !op_skip;

  logic [ENTRY_BITS-1:0] new_entry;
  logic [2:0]            tracker_tail_index;

  // OPA and ZERO start at row 0, so their row field is cleared here
  always_comb begin
    new_entry                   = '0;
    new_entry[FIELD_LOAD]       = op_load;
    new_entry[FIELD_OPA]        = op_opa;
    new_entry[FIELD_ZERO]       = op_zero;
    new_entry[FIELD_STORE_TILE] = op_store_tile;
    new_entry[FIELD_STORE_REG]  = op_store_reg;
    new_entry[FIELD_MOVE]       = op_move;
    new_entry[FIELD_TILE +: 5]  = op_tile;
    new_entry[FIELD_ROW +: 3]   = (op_opa || op_zero) ? 3'd0 : op_row;
    new_entry[FIELD_RA +: 4]    = op_ra;
    new_entry[FIELD_RB +: 4]    = op_rb;
    new_entry[FIELD_TRK +: 3]   = tracker_tail_index;
  end

  // ===========================================================================
  // Op queue
  // ===========================================================================

  // Valid entries are packed from slot 0, oldest first
  logic [DEPTH-1:0]      queue_valid;
  logic [ENTRY_BITS-1:0] queue_entry [DEPTH];

  logic [DEPTH-1:0] queue_load;
  logic [DEPTH-1:0] queue_uses_a;
  logic [DEPTH-1:0] queue_uses_b;
  logic [DEPTH-1:0] queue_store;
  logic [DEPTH-1:0] queue_reads;
  logic [4:0]       queue_tile [DEPTH];
  logic [2:0]       queue_row [DEPTH];
  logic [3:0]       queue_ra [DEPTH];
  logic [3:0]       queue_rb [DEPTH];

  // A row-path op uses ra as A, store source or MOVE destination
  for (genvar i = 0; i < DEPTH; i++) begin : g_fields
    assign queue_load[i]   = queue_entry[i][FIELD_LOAD];
    assign queue_uses_a[i] = queue_entry[i][FIELD_OPA] || queue_entry[i][FIELD_STORE_REG] || queue_entry[i][FIELD_MOVE];
    assign queue_uses_b[i] = queue_entry[i][FIELD_OPA];
    assign queue_store[i]  = queue_entry[i][FIELD_STORE_TILE] || queue_entry[i][FIELD_STORE_REG];
    assign queue_reads[i]  = queue_entry[i][FIELD_OPA] || queue_entry[i][FIELD_STORE_TILE] || queue_entry[i][FIELD_MOVE];
    assign queue_tile[i]   = queue_entry[i][FIELD_TILE +: 5];
    assign queue_row[i]    = queue_entry[i][FIELD_ROW +: 3];
    assign queue_ra[i]     = queue_entry[i][FIELD_RA +: 4];
    assign queue_rb[i]     = queue_entry[i][FIELD_RB +: 4];
  end

  // Oldest row-path op and oldest LOAD
  logic [DEPTH-1:0] head_select;
  logic [DEPTH-1:0] load_select;
  logic             row_seen;
  logic             load_seen;

  always_comb begin
    row_seen  = 1'b0;
    load_seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = queue_valid[i] && !queue_load[i] && !row_seen;
      load_select[i] = queue_valid[i] && queue_load[i] && !load_seen;
      row_seen       = row_seen || (queue_valid[i] && !queue_load[i]);
      load_seen      = load_seen || (queue_valid[i] && queue_load[i]);
    end
  end

  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] load_entry;

  always_comb begin
    head_entry = '0;
    load_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({ENTRY_BITS{head_select[i]}} & queue_entry[i]);
      load_entry = load_entry | ({ENTRY_BITS{load_select[i]}} & queue_entry[i]);
    end
  end

  logic       head_opa;
  logic       head_zero;
  logic       head_store_tile;
  logic       head_store_reg;
  logic       head_move;
  logic [4:0] head_tile;
  logic [2:0] head_row;
  logic [3:0] head_ra;
  logic [3:0] head_rb;
  logic [2:0] head_trk;
  logic       head_store;
  logic       head_writes;
  logic [3:0] load_ra;
  logic [2:0] load_trk;

  assign head_opa        = head_entry[FIELD_OPA];
  assign head_zero       = head_entry[FIELD_ZERO];
  assign head_store_tile = head_entry[FIELD_STORE_TILE];
  assign head_store_reg  = head_entry[FIELD_STORE_REG];
  assign head_move       = head_entry[FIELD_MOVE];
  assign head_tile       = head_entry[FIELD_TILE +: 5];
  assign head_row        = head_entry[FIELD_ROW +: 3];
  assign head_ra         = head_entry[FIELD_RA +: 4];
  assign head_rb         = head_entry[FIELD_RB +: 4];
  assign head_trk        = head_entry[FIELD_TRK +: 3];
  assign head_store      = head_store_tile || head_store_reg;
  assign head_writes     = head_opa || head_zero;
  assign load_ra         = load_entry[FIELD_RA +: 4];
  assign load_trk        = load_entry[FIELD_TRK +: 3];

  // ===========================================================================
  // Start conditions
  // ===========================================================================

  // Every check is made for each slot and then picked by the one-hot
  // selects, which keeps the compares off the select path.
  logic [NREG-1:0]  pending;
  logic [15:0]      pending_any;
  logic [2:0]       store_credits;
  logic             sequence_valid;
  logic             sequence_opa;
  logic [4:0]       sequence_tile;
  logic [2:0]       sequence_row;
  logic [3:0]       sequence_ra;
  logic [2:0]       sequence_trk;
  logic             lane_valid;
  logic [3:0]       lane_ra;
  logic [2:0]       lane_trk;
  logic             store_read_valid;
  logic [3:0]       store_read_ra;
  logic             older_write_valid;
  logic [1:0]       older_write_bank;
  logic             last_writes;
  logic [DEPTH-1:0] row_blocked;
  logic [DEPTH-1:0] row_conflict;
  logic [DEPTH-1:0] row_forward;
  logic [DEPTH-1:0] load_blocked;

  assign pending_any = 16'(pending);
  assign last_writes = row_valid && (row_opa || row_zero);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      row_blocked[i]  = (queue_uses_a[i] && pending_any[queue_ra[i]])
                     || (queue_uses_b[i] && pending_any[queue_rb[i]])
                     || (queue_store[i] && store_credits == 3'd0);
      load_blocked[i] = pending_any[queue_ra[i]]
                     || (sequence_valid && sequence_opa && sequence_ra == queue_ra[i])
                     || (row_valid && row_store_reg && row_ra == queue_ra[i])
                     || (store_read_valid && store_read_ra == queue_ra[i]);

      // An op never passes an older LOAD of its registers, and a LOAD
      // never passes an older row-path op that uses its register.
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i && queue_valid[j] && queue_load[j]) begin
          row_blocked[i] = row_blocked[i]
                        || (queue_uses_a[i] && queue_ra[j] == queue_ra[i])
                        || (queue_uses_b[i] && queue_ra[j] == queue_rb[i]);
        end
        if (j < i && queue_valid[j] && !queue_load[j]) begin
          load_blocked[i] = load_blocked[i]
                         || (queue_uses_a[j] && queue_ra[j] == queue_ra[i])
                         || (queue_uses_b[j] && queue_rb[j] == queue_ra[i]);
        end
      end

      // Rule 1 against the row picked two edges back, rule 2 against the
      // row picked one edge back
      row_conflict[i] = queue_reads[i] && older_write_valid && older_write_bank == queue_row[i][1:0];
      row_forward[i]  = queue_reads[i] && last_writes && row_tile == queue_tile[i] && row_index == queue_row[i];
    end
  end

  // Rows of one op never meet in a bank or a row, so only a starting op is
  // checked. One LOAD runs at a time because the fill head is only known
  // valid until it pops.
  logic [DEPTH-1:0] head_ready_select;
  logic [DEPTH-1:0] start_select;
  logic [DEPTH-1:0] load_start_select;
  logic             conflict;
  logic             forward;
  logic             start;
  logic             load_start;
  logic             pick;

  assign head_ready_select = {DEPTH{!sequence_valid}} & head_select & ~row_blocked;
  assign start_select      = head_ready_select & ~row_conflict;
  assign load_start_select = {DEPTH{fill_valid && !lane_valid}} & load_select & ~load_blocked;

  assign conflict   = |(head_ready_select & row_conflict);
  assign forward    = |(head_select & row_forward);
  assign start      = |start_select;
  assign load_start = |load_start_select;
  assign pick       = sequence_valid || start;

  // ===========================================================================
  // Row sequencer
  // ===========================================================================

  // Holds the remaining rows of OPA and ZERO
  logic sequence_load;
  logic sequence_clk;

  assign sequence_load = start && head_writes;

  always_ff @(posedge clk) begin
    if (rst)
      sequence_valid <= 1'b0;
    else if (sequence_valid)
      sequence_valid <= sequence_row != 3'd7;
    else
      sequence_valid <= sequence_load;
  end

  always_ff @(posedge clk) begin
    if (sequence_valid)
      sequence_row <= sequence_row + 3'd1;
    else
      sequence_row <= 3'd1;
  end

  mxu_clock_gate u_gate_sequence (
    .clk       (clk),
    .enable    (sequence_load),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    sequence_opa  <= head_opa;
    sequence_tile <= head_tile;
    sequence_ra   <= head_ra;
    sequence_trk  <= head_trk;
  end

  // ===========================================================================
  // R-stage row registers
  // ===========================================================================

  logic       row_clk;
  logic       row_first;

  // Operand register selects are decoded in S and registered, so the R
  // stage starts at the read multiplexers of the register file.
  logic [3:0]          next_ra;
  logic [2:0]          next_row;
  logic [8*NREG-1:0]   next_a_select;
  logic [NREG-1:0]     next_b_select;

  assign next_ra  = sequence_valid ? sequence_ra : head_ra;
  assign next_row = sequence_valid ? sequence_row : head_row;

  for (genvar r = 0; r < NREG; r++) begin : g_select
    localparam logic [3:0] INDEX = r;

    for (genvar g = 0; g < 8; g++) begin : g_group
      localparam logic [2:0] GROUP = g;

      assign next_a_select[8*r + g] = next_ra == INDEX && next_row == GROUP;
    end

    assign next_b_select[r] = head_rb == INDEX;
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_valid <= 1'b0;
    else
      row_valid <= pick;
  end

  mxu_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (pick),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (sequence_valid) begin
      row_opa        <= sequence_opa;
      row_zero       <= !sequence_opa;
      row_store_tile <= 1'b0;
      row_store_reg  <= 1'b0;
      row_move       <= 1'b0;
      row_tile       <= sequence_tile;
      row_index      <= sequence_row;
      row_ra         <= sequence_ra;
      row_first      <= 1'b0;
      row_last       <= sequence_row == 3'd7;
      row_fwd        <= 1'b0;
      row_trk        <= sequence_trk;
    end
    else begin
      row_opa        <= head_opa;
      row_zero       <= head_zero;
      row_store_tile <= head_store_tile;
      row_store_reg  <= head_store_reg;
      row_move       <= head_move;
      row_tile       <= head_tile;
      row_index      <= head_row;
      row_ra         <= head_ra;
      row_first      <= 1'b1;
      row_last       <= !head_writes;
      row_fwd        <= forward;
      row_trk        <= head_trk;
    end
    a_select <= next_a_select;
    b_select <= next_b_select;
  end

  assign load_a = row_valid && row_opa;
  assign load_b = row_valid && row_opa && row_first;

  // Rows picked two edges back, for the bank check and the store read
  always_ff @(posedge clk) begin
    if (rst) begin
      older_write_valid <= 1'b0;
      store_read_valid  <= 1'b0;
    end
    else begin
      older_write_valid <= row_valid && (row_opa || row_zero);
      store_read_valid  <= row_valid && row_store_reg;
    end
  end

  always_ff @(posedge clk) begin
    older_write_bank <= row_index[1:0];
    store_read_ra    <= row_ra;
  end

  // ===========================================================================
  // LOAD lane
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      lane_valid <= 1'b0;
    else
      lane_valid <= load_start;
  end

  always_ff @(posedge clk) begin
    lane_ra  <= load_ra;
    lane_trk <= load_trk;
  end

  assign fill_we   = lane_valid;
  assign fill_addr = lane_ra;
  assign fill_pop  = lane_valid;

  // ===========================================================================
  // Pending writes
  // ===========================================================================

  logic [NREG-1:0] pending_set;
  logic [NREG-1:0] pending_clear;

  always_comb begin
    for (int r = 0; r < NREG; r++) begin
      pending_set[r]   = (start && head_move && head_ra == 4'(r)) || (load_start && load_ra == 4'(r));
      pending_clear[r] = (move_we && move_addr == 4'(r)) || (lane_valid && lane_ra == 4'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending <= '0;
    else
      pending <= (pending & ~pending_clear) | pending_set;
  end

  // ===========================================================================
  // Store credits
  // ===========================================================================

  logic credit_take;

  assign credit_take = start && head_store;

  always_ff @(posedge clk) begin
    if (rst)
      store_credits <= 3'(CREDITS);
    else
      store_credits <= store_credits - 3'(credit_take) + 3'(store_sent);
  end

  // ===========================================================================
  // Queue update
  // ===========================================================================

  // An entry moves down by the number of entries freed below it, at most
  // one row-path op and one LOAD.
  logic [DEPTH-1:0] queue_keep;
  logic [DEPTH-1:0] freed_one_below;
  logic [DEPTH-1:0] freed_two_below;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] queue_insert;
  logic [DEPTH-1:0] queue_valid_next;
  logic             row_freed;
  logic             load_freed;

  always_comb begin
    row_freed  = 1'b0;
    load_freed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      freed_one_below[i] = row_freed ^ load_freed;
      freed_two_below[i] = row_freed && load_freed;
      queue_keep[i]      = queue_valid[i] && !start_select[i] && !load_start_select[i];
      row_freed          = row_freed || start_select[i];
      load_freed         = load_freed || load_start_select[i];
    end
  end

  always_comb begin
    if (start && load_start)
      kept_valid = queue_valid >> 2;
    else if (start || load_start)
      kept_valid = queue_valid >> 1;
    else
      kept_valid = queue_valid;
  end

  assign queue_insert = {DEPTH{enqueue}} & ~kept_valid & {kept_valid[DEPTH-2:0], 1'b1};
  assign queue_valid_next = kept_valid | queue_insert;

  always_ff @(posedge clk) begin
    if (rst)
      queue_valid <= '0;
    else
      queue_valid <= queue_valid_next;
  end

  // Entries move down over freed slots, and the new op lands behind them
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    localparam int SOURCE_ONE = i + 1 < DEPTH ? i + 1 : i;
    localparam int SOURCE_TWO = i + 2 < DEPTH ? i + 2 : i;

    logic                  shift_one;
    logic                  shift_two;
    logic                  slot_load;
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    if (i + 1 < DEPTH) begin : g_one
      assign shift_one = queue_keep[SOURCE_ONE] && freed_one_below[SOURCE_ONE];
    end
    else begin : g_one_none
      assign shift_one = 1'b0;
    end

    if (i + 2 < DEPTH) begin : g_two
      assign shift_two = queue_keep[SOURCE_TWO] && freed_two_below[SOURCE_TWO];
    end
    else begin : g_two_none
      assign shift_two = 1'b0;
    end

    assign slot_load = queue_insert[i] || shift_one || shift_two;

    mxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (queue_insert[i])
        entry_q <= new_entry;
      else if (shift_one)
        entry_q <= queue_entry[SOURCE_ONE];
      else
        entry_q <= queue_entry[SOURCE_TWO];
    end

    assign queue_entry[i] = entry_q;
  end

  // ===========================================================================
  // Completion tracker
  // ===========================================================================

  logic [3:0]         tracker_head;
  logic [3:0]         tracker_tail;
  logic [TRACKER-1:0] tracker_done;
  logic [7:0]         tracker_tag [TRACKER];
  logic [TRACKER-1:0] tracker_illegal;
  logic [2:0]         tracker_head_index;
  logic               tracker_empty;
  logic               retire;

  assign tracker_tail_index = tracker_tail[2:0];
  assign tracker_head_index = tracker_head[2:0];
  assign tracker_empty      = tracker_head == tracker_tail;
  assign retire             = !tracker_empty && tracker_done[tracker_head_index];

  logic [TRACKER-1:0] done_set;

  always_comb begin
    for (int e = 0; e < TRACKER; e++) begin
      done_set[e] = (row_done && row_done_trk == 3'(e))
                 || (lane_valid && lane_trk == 3'(e))
                 || (store_sent && store_sent_trk == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_head <= 4'd0;
      tracker_tail <= 4'd0;
      tracker_done <= '0;
    end
    else begin
      tracker_head <= tracker_head + 4'(retire);
      tracker_tail <= tracker_tail + 4'(accept);
      for (int e = 0; e < TRACKER; e++) begin
        if (accept && tracker_tail_index == 3'(e))
          tracker_done[e] <= op_skip;
        else
          tracker_done[e] <= tracker_done[e] || done_set[e];
      end
    end
  end

  for (genvar e = 0; e < TRACKER; e++) begin : g_tracker
    logic entry_clk;

    mxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && tracker_tail_index == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [7:0] tag_q;
    logic       illegal_q;

    always_ff @(posedge entry_clk) begin
      tag_q     <= op_tag;
      illegal_q <= op_illegal;
    end

    assign tracker_tag[e]     = tag_q;
    assign tracker_illegal[e] = illegal_q;
  end

  // Completion port
  logic cpl_illegal;

  logic cpl_valid_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_register <= 1'b0;
      cpl_tag            <= 8'd0;
      cpl_illegal        <= 1'b0;
    end
    else begin
      cpl_valid_register <= retire;
      if (retire) begin
        cpl_tag     <= tracker_tag[tracker_head_index];
        cpl_illegal <= tracker_illegal[tracker_head_index];
      end
    end
  end

  // ===========================================================================
  // Op port ready
  // ===========================================================================

  logic [3:0] tracker_count_next;
  logic       queue_full_next;
  logic       tracker_full_next;

  assign tracker_count_next = tracker_tail + 4'(accept) - tracker_head - 4'(retire);
  assign queue_full_next    = queue_valid_next[DEPTH-1];
  assign tracker_full_next  = tracker_count_next == 4'(TRACKER);

  logic ready_register;

  // The ready flop resets to 1 so that the port opens at the first edge after
  // the reset ends.
  always_ff @(posedge clk) begin
    if (rst)
      ready_register <= 1'b1;
    else
      ready_register <= enable && !queue_full_next && !tracker_full_next;
  end

  // Both port flops are masked by the synchronized reset, because they are
  // cleared only one edge after it rises, and a transfer at that edge would
  // be lost with the rest of the domain.
  assign op_ready  = ready_register && !rst;
  assign cpl_valid = cpl_valid_register && !rst;

  // ===========================================================================
  // Status and events
  // ===========================================================================

  assign busy             = !tracker_empty || cpl_valid;
  assign event_completion = cpl_valid;
  assign event_illegal    = cpl_valid && cpl_illegal;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_conflict <= 1'b0;
      event_stall    <= 1'b0;
    end
    else begin
      event_conflict <= conflict;
      event_stall    <= enable && op_valid && !op_ready;
    end
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && tracker_tail - tracker_head == 4'(TRACKER)));
      assert (!(enqueue && kept_valid[DEPTH-1]));
      assert ((queue_valid & (queue_valid + 1'b1)) == '0);
      assert (!(credit_take && store_credits == 3'd0));
      assert (store_credits + 3'(store_sent) <= 3'(CREDITS) + 3'(credit_take));
      assert (!(sequence_valid && sequence_opa && older_write_valid && older_write_bank == sequence_row[1:0]));
      assert (!(load_start && !fill_valid));
      assert (!(store_sent && tracker_empty));
    end
  end

endmodule
