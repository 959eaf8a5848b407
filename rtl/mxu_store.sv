// =============================================================================
// mxu_store.sv  L2 store queue, six entries
// =============================================================================

module mxu_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_row,
  input  logic [255:0] push_register_data,
  input  logic         push_register,
  input  logic [2:0]   push_trk,
  output logic         l2_store_valid,
  input  logic         l2_store_ready,
  output logic [255:0] l2_store_data,
  output logic         sent,
  output logic [2:0]   sent_trk
);

  localparam int DEPTH = 5;

  // ===========================================================================
  // Transfer
  // ===========================================================================

  logic [2:0]   head_tracker;
  logic [255:0] push_data;
  logic         valid_register;

  assign push_data = push_register ? push_register_data : push_row;

  // The port closes in the first cycle of a reset too, before the flops
  // are cleared, so that no beat is given while the queue is dropped.
  assign l2_store_valid = valid_register && !rst;
  assign sent           = l2_store_valid && l2_store_ready;
  assign sent_trk       = head_tracker;

  // ===========================================================================
  // Queue control
  // ===========================================================================

  // The head register drives the port. Five more entries wait behind it in
  // a ring, and a beat skips the ring when the ring is empty and the head is
  // free at that edge.
  logic       head_free;
  logic       ring_empty;
  logic       head_load;
  logic       ring_pop;
  logic       ring_push;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] ring_count;
  logic [2:0] read_pointer_next;
  logic [2:0] write_pointer_next;

  assign head_free  = !valid_register || l2_store_ready;
  assign ring_empty = ring_count == 3'd0;
  assign head_load  = head_free && (!ring_empty || push);
  assign ring_pop   = head_free && !ring_empty;
  assign ring_push  = push && !(head_free && ring_empty);

  assign read_pointer_next  = read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
  assign write_pointer_next = write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_register <= 1'b0;
      read_pointer   <= 3'd0;
      write_pointer  <= 3'd0;
      ring_count     <= 3'd0;
    end
    else begin
      valid_register <= head_load || !head_free;
      if (ring_pop)
        read_pointer <= read_pointer_next;
      if (ring_push)
        write_pointer <= write_pointer_next;
      ring_count <= ring_count + 3'(ring_push) - 3'(ring_pop);
    end
  end

  // ===========================================================================
  // Ring entries
  // ===========================================================================

  logic [DEPTH-1:0][255:0] ring_data;
  logic [DEPTH-1:0][2:0]   ring_tracker;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam logic [2:0] INDEX = e;

    logic         entry_clk;
    logic [255:0] data_q;
    logic [2:0]   tracker_q;

    mxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_push && write_pointer == INDEX),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q    <= push_data;
      tracker_q <= push_trk;
    end

    assign ring_data[e]    = data_q;
    assign ring_tracker[e] = tracker_q;
  end

  // ===========================================================================
  // Head register
  // ===========================================================================

  logic         head_clk;
  logic [255:0] ring_head_data;
  logic [2:0]   ring_head_tracker;

  always_comb begin
    ring_head_data    = '0;
    ring_head_tracker = '0;
    for (int e = 0; e < DEPTH; e++) begin
      ring_head_data    = ring_head_data | ({256{read_pointer == 3'(e)}} & ring_data[e]);
      ring_head_tracker = ring_head_tracker | ({3{read_pointer == 3'(e)}} & ring_tracker[e]);
    end
  end

  mxu_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring_empty) begin
      l2_store_data <= push_data;
      head_tracker  <= push_trk;
    end
    else begin
      l2_store_data <= ring_head_data;
      head_tracker  <= ring_head_tracker;
    end
  end

endmodule
