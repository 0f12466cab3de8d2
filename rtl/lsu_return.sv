// Return sequencer

module lsu_return
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_enable,

  // Next lane map entry
  input  logic                          map_valid,
  input  logic [MAP_BITS-1:0]           map_entry,
  output logic                          map_pop,

  // Ring tail
  output logic                          tail_valid,
  output logic [SLOT_BITS-1:0]          tail_bound,

  // Reads
  input  logic [SLOTS-1:0]              slot_valid,
  input  logic [1:0]                    fill_bank,
  input  logic                          claim_valid,
  input  logic [SLOT_BITS-1:0]          claim_index,
  input  logic                          fill,
  input  logic [SLOT_BITS-1:0]          fill_slot,
  output logic                          read_pick,
  output logic [SLOT_BITS-1:0]          read_slot,

  // Read register and skid registers
  output logic                          capture_bank,
  output logic [2:0]                    hold_load,
  output logic [1:0]                    hold_new,

  // Rotate controls
  output logic [3:0]                    rotate_op,
  output logic [LANES*4-1:0]            rotate_word,
  output logic [LANES*2-1:0]            rotate_byte,

  // Staging booking and write port A
  output logic                          load_book_request,
  input  logic                          load_book_ok,
  input  logic [ENTRY_BITS-1:0]         load_book_entry,
  output logic                          load_book,
  output logic                          write_a,
  output logic [ENTRY_BITS-1:0]         write_a_entry,
  output logic [LANES-1:0]              write_a_lanes,
  output logic                          write_a_last,

  // Writeback order
  input  logic                          order_ready,
  output logic                          order_push,
  output logic                          order_store,
  output logic                          order_wait_complete,
  output logic                          order_wait_done,
  output logic                          order_release,
  output logic [ENTRY_BITS-1:0]         order_entry,
  output logic [LANES-1:0]              order_mask,
  output logic [LANES-1:0]              order_fault,

  output logic                          busy
);

  localparam int HEADER = LANE_FIELD_BITS * LANES;

  // Fields that travel with each read
  typedef struct packed {
    logic                               token;
    logic                               store;
    logic                               lines;
    logic [ENTRY_BITS-1:0]              entry;
    logic                               bank;
    logic                               first;
    logic                               last;
    logic [3:0]                         op;
    logic [LANES-1:0]                   served;
    logic [LANES-1:0]                   done;
    logic [LANES-1:0]                   fault;
    logic [LANES*4-1:0]                 word;
    logic [LANES*2-1:0]                 byte_offset;
  } read_t;

  // Entry fields
  logic [SLOT_BITS-1:0]                 lane_slot [LANES];
  logic [LANES-1:0]                     entry_done;
  logic [LANES-1:0]                     entry_fault;
  logic [LANES*4-1:0]                   entry_word;
  logic [LANES*2-1:0]                   entry_byte;
  logic [3:0]                           entry_op;
  logic [4:0]                           entry_lines;
  logic                                 entry_token;

  // Scan state
  logic                                 scan_active;
  logic [LANES-1:0]                     scan_remaining;
  logic [4:0]                           scan_left;
  logic [LANES-1:0]                     source;
  logic [LANES-1:0]                     source_below;
  logic                                 source_seen;
  logic [LANES-1:0]                     lowest;
  logic [SLOT_BITS-1:0]                 slot;
  logic [LANES-1:0]                     served;
  logic [LANES-1:0]                     rest;
  logic [4:0]                           left;
  logic                                 last;
  logic                                 take;

  // Candidate, read pipeline and read register queue
  logic                                 candidate_valid;
  logic [SLOT_BITS-1:0]                 candidate_slot;
  logic                                 candidate_filled;
  logic                                 slot_filled;
  logic                                 candidate_slot_filled;
  read_t                                candidate;
  read_t                                formed;
  logic                                 candidate_go;
  logic                                 candidate_clk;
  logic                                 launch_valid;
  read_t                                launch;
  logic                                 launch_clk;
  logic                                 macro_valid;
  read_t                                macro_read;
  logic                                 macro_clk;
  logic [1:0]                           count;
  read_t                                place [3];
  read_t                                head;
  logic                                 place_clk [3];
  logic [1:0]                           write_position;
  logic                                 push;
  logic                                 pop;
  logic                                 head_valid;
  logic                                 head_first_read;
  logic                                 head_go;
  logic                                 hold;
  logic [ENTRY_BITS-1:0]                current_entry;

  // Unpack the entry
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = map_entry[lane*LANE_FIELD_BITS + FIELD_SLOT +: SLOT_BITS];
      entry_word[lane*4 +: 4] = map_entry[lane*LANE_FIELD_BITS + FIELD_WORD +: 4];
      entry_byte[lane*2 +: 2] = map_entry[lane*LANE_FIELD_BITS + FIELD_BYTE +: 2];
      entry_done[lane] = map_entry[lane*LANE_FIELD_BITS + FIELD_DONE];
      entry_fault[lane] = map_entry[lane*LANE_FIELD_BITS + FIELD_FAULT];
    end
    entry_op = map_entry[HEADER + HEADER_OP +: 4];
    entry_lines = map_entry[HEADER + HEADER_LINES +: 5];
    entry_token = entry_op[OP_STORE] || entry_lines == '0;
  end

  // Take the lowest pending lane and every lane on its slot
  always_comb begin
    source = scan_active ? scan_remaining : entry_done;
    source_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      source_below[lane] = source_seen;
      source_seen = source_seen | source[lane];
    end
    lowest = source & ~source_below;
    slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = slot | ({SLOT_BITS{lowest[lane]}} & lane_slot[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      served[lane] = source[lane] && lane_slot[lane] == slot;
    end
    rest = source & ~served;
    left = scan_active ? scan_left : entry_lines;
    last = entry_token || left <= 5'd1;
  end

  // Form the next candidate
  // The line count in the entry tells the last read early, so the pop of
  // the prefetch buffer does not wait for the slot comparisons.
  assign take = map_valid && (!candidate_valid || candidate_go);
  assign map_pop = take && last;
  assign tail_valid = take && !scan_active;
  assign tail_bound = map_entry[HEADER + HEADER_BOUND +: SLOT_BITS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_active <= 1'b0;
    end else if (take) begin
      scan_active <= !last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      scan_remaining <= rest;
      scan_left <= left - 5'd1;
    end
  end

  always_comb begin
    formed.token = entry_token;
    formed.store = entry_op[OP_STORE];
    formed.lines = entry_lines != '0;
    formed.entry = lane_slot[0][ENTRY_BITS-1:0];
    formed.bank = slot[0];
    formed.first = !scan_active;
    formed.last = last;
    formed.op = entry_op;
    formed.served = served;
    formed.done = entry_done;
    formed.fault = entry_fault;
    formed.word = entry_word;
    formed.byte_offset = entry_byte;
  end

  lsu_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= formed;
    candidate_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
    end else if (take) begin
      candidate_valid <= 1'b1;
    end else if (candidate_go) begin
      candidate_valid <= 1'b0;
    end
  end

  // Follow the candidate's slot bit
  // The flag equals the line buffer's valid bit of the candidate's slot,
  // updated by the same claim and fill, so the pick needs no 128-way select.
  always_comb begin
    slot_filled = slot_valid[slot];
    if (fill && fill_slot == slot) begin
      slot_filled = 1'b1;
    end
    if (claim_valid && claim_index == slot) begin
      slot_filled = 1'b0;
    end
    candidate_slot_filled = candidate_filled;
    if (fill && fill_slot == candidate_slot) begin
      candidate_slot_filled = 1'b1;
    end
    if (claim_valid && claim_index == candidate_slot) begin
      candidate_slot_filled = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      candidate_filled <= slot_filled;
    end else begin
      candidate_filled <= candidate_slot_filled;
    end
  end

  // Pick the candidate
  // A read needs a filled slot and a bank that no fill takes. No pick is made
  // while the read register holds, so the skid registers always have room.
  assign candidate_go = candidate_valid && !hold && (candidate.token || (candidate_filled && !fill_bank[candidate_slot[0]]));
  assign read_pick = candidate_go && !candidate.token;
  assign read_slot = candidate_slot;

  // Follow the read through the macro
  lsu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (candidate_go),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch <= candidate;
  end

  lsu_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    macro_read <= launch;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      launch_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      launch_valid <= candidate_go;
      macro_valid <= launch_valid;
    end
  end

  // Queue reads behind the read register
  assign head = place[0];
  assign push = macro_valid;
  assign head_valid = count != 2'd0;
  assign head_first_read = !head.token && head.first;

  always_comb begin
    if (head.token) begin
      head_go = head_valid && order_ready;
    end else if (head.first) begin
      head_go = head_valid && order_ready && load_book_ok;
    end else begin
      head_go = head_valid;
    end
  end

  assign hold = head_valid && !head_go;
  assign pop = head_go;
  assign write_position = pop ? count - 2'd1 : count;
  assign capture_bank = macro_read.bank;

  // Choose what each place loads
  // A place that loads takes the new read exactly when no older read sits
  // behind it, which the count alone tells. The pick then drives only the
  // gate enables, not the select in front of every line bit.
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      hold_load[position] = (pop && 2'(position + 1) < count) || (push && write_position == 2'(position));
    end
    for (int position = 0; position < 2; position++) begin
      hold_new[position] = count <= 2'(position + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= count - 2'(pop) + 2'(push);
    end
  end

  for (genvar position = 0; position < 3; position++) begin : g_place
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[position]),
      .test_enable (test_enable),
      .gated_clk   (place_clk[position])
    );

    read_t value;

    if (position < 2) begin : g_shift
      always_ff @(posedge place_clk[position]) begin
        value <= hold_new[position] ? macro_read : place[position+1];
      end
    end else begin : g_last
      always_ff @(posedge place_clk[position]) begin
        value <= macro_read;
      end
    end

    assign place[position] = value;
  end

  // Book a staging entry for the first line
  assign load_book_request = head_valid && head_first_read;
  assign load_book = head_go && head_first_read;

  always_ff @(posedge clk) begin
    if (load_book) begin
      current_entry <= load_book_entry;
    end
  end

  // Write the served lanes
  assign write_a = head_go && !head.token;
  assign write_a_entry = head.first ? load_book_entry : current_entry;
  assign write_a_lanes = head.served;
  assign write_a_last = head.last;
  assign rotate_op = head.op;
  assign rotate_word = head.word;
  assign rotate_byte = head.byte_offset;

  // Hand the half-warp to writeback in order
  assign order_push = head_go && (head.token || head.first);
  assign order_store = head.store;
  assign order_wait_complete = !head.token;
  assign order_wait_done = head.store && head.lines;
  assign order_release = !head.token || head.store;
  assign order_entry = head.token ? head.entry : load_book_entry;
  assign order_mask = head.done;
  assign order_fault = head.fault;

  assign busy = scan_active || candidate_valid || launch_valid || macro_valid || head_valid;

endmodule
