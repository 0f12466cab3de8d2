// Slot allocator and reuse window

module lsu_alloc
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_enable,
  input  logic                          cfg_reuse,

  // Stage 2 results
  input  logic                          sort_valid,
  output logic                          sort_ready,
  input  logic [3:0]                    sort_op,
  input  logic [ENTRY_BITS-1:0]         sort_entry,
  input  logic [LANES*LINE_BITS-1:0]    sort_line,
  input  logic [LANES*4-1:0]            sort_word,
  input  logic [LANES*2-1:0]            sort_byte,
  input  logic [LANES-1:0]              sort_done,
  input  logic [LANES-1:0]              sort_fault,
  input  logic [LANES*4-1:0]            sort_leader,
  input  logic [LANES-1:0]              sort_first,
  input  logic [LANES*WINDOW-1:0]       sort_match,
  input  logic [LANES*SLOT_BITS-1:0]    sort_match_slot,

  // Window as it stands
  output logic [WINDOW-1:0]             window_valid,
  output logic [WINDOW*LINE_BITS-1:0]   window_line,
  output logic [WINDOW*SLOT_BITS-1:0]   window_slot,

  // Lane map entry
  input  logic                          map_ready,
  output logic                          map_push,
  output logic [3:0]                    map_op,
  output logic [ENTRY_BITS-1:0]         map_entry,
  output logic [4:0]                    map_lines,
  output logic [SLOT_BITS-1:0]          map_bound,
  output logic [LANES*4-1:0]            map_word,
  output logic [LANES*2-1:0]            map_byte,
  output logic [LANES-1:0]              map_done,
  output logic [LANES-1:0]              map_fault,
  output logic [LANES*4-1:0]            map_leader,
  output logic [LANES*SLOT_BITS-1:0]    map_slot,

  // Request queue
  input  logic                          queue_ready,
  output logic                          queue_push,
  output logic [QUEUE_BITS-1:0]         queue_word,

  // New slot waits for its fill
  output logic                          slot_claim,
  output logic [SLOT_BITS-1:0]          slot_claim_index,

  // Ring tail from the return sequencer
  input  logic                          tail_valid,
  input  logic [SLOT_BITS-1:0]          tail_bound,

  // Store placement
  output logic                          place_write,
  output logic [ENTRY_BITS-1:0]         place_entry,
  output logic [LANES*4-1:0]            place_word,
  output logic [LANES*4-1:0]            place_enable,
  output logic [LANES*4-1:0]            place_bucket,

  // Events and state
  output logic [4:0]                    event_reuse_hits,
  output logic [4:0]                    event_faulted_lanes,
  output logic                          busy
);

  localparam int AGE_LIMIT = SLOTS - 2 * LANES - 1;

  // Tell whether at most one lane is set
  function automatic logic at_most_one(input logic [LANES-1:0] lanes);
    logic seen;
    at_most_one = 1'b1;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (seen && lanes[lane]) begin
        at_most_one = 1'b0;
      end
      seen = seen | lanes[lane];
    end
  endfunction

  // Stage 3 register
  logic                                 held_clk;
  logic                                 held_valid;
  logic                                 held_first;
  logic [LANES-1:0]                     held_remaining;
  logic                                 held_lines_single;
  logic                                 held_remaining_single;
  logic [3:0]                           held_op;
  logic [ENTRY_BITS-1:0]                held_entry;
  logic [LINE_BITS-1:0]                 held_line [LANES];
  logic [3:0]                           held_word [LANES];
  logic [1:0]                           held_byte [LANES];
  logic [LANES-1:0]                     held_done;
  logic [LANES-1:0]                     held_fault;
  logic [3:0]                           held_leader [LANES];
  logic [LANES-1:0]                     held_first_lane;
  logic [WINDOW-1:0]                    held_match [LANES];
  logic [SLOT_BITS-1:0]                 held_match_slot [LANES];

  // Window
  logic [WINDOW-1:0]                    entry_valid;
  logic [LINE_BITS-1:0]                 entry_line [WINDOW];
  logic [SLOT_BITS-1:0]                 entry_slot [WINDOW];
  logic [WINDOW-1:0]                    entry_older [WINDOW];

  // Previous cycle's window change
  logic                                 last_insert;
  logic [WINDOW-1:0]                    last_position;
  logic [LINE_BITS-1:0]                 last_line;
  logic [SLOT_BITS-1:0]                 last_slot;
  logic [WINDOW-1:0]                    last_changed;

  // Slot ring
  logic [SLOT_BITS:0]                   head;
  logic [SLOT_BITS:0]                   tail;

  // Loop signals
  logic [WINDOW-1:0]                    corrected_match [LANES];
  logic [SLOT_BITS-1:0]                 corrected_slot [LANES];
  logic [LANES-1:0]                     lane_same;
  logic [LANES-1:0]                     lane_hit;
  logic [LANES-1:0]                     request_mask;
  logic [LANES-1:0]                     request_first;
  logic [LANES-1:0]                     request_rest;
  logic [LANES-1:0]                     request_below;
  logic                                 request_seen;
  logic                                 request_any;
  logic [LINE_BITS-1:0]                 request_line;
  logic [3:0]                           request_lane;
  logic                                 is_store;
  logic                                 is_flush;
  logic [4:0]                           line_count;
  logic [SLOT_BITS:0]                   used_after;
  logic                                 slots_free;
  logic                                 slots_ok;
  logic [SLOT_BITS-1:0]                 bucket_slot [LANES];
  logic [SLOT_BITS-1:0]                 held_slot [LANES];
  logic [SLOT_BITS-1:0]                 held_bound;
  logic [LANES-1:0]                     lane_hit_load;
  logic                                 go;
  logic                                 done;
  logic                                 load_request;
  logic                                 insert;
  logic                                 flush;
  logic [WINDOW-1:0]                    invalidate;
  logic [WINDOW-1:0]                    victim;
  logic [WINDOW-1:0]                    free_entry;
  logic [WINDOW-1:0]                    free_first;
  logic [WINDOW-1:0]                    free_below;
  logic                                 free_seen;
  logic [WINDOW-1:0]                    oldest;
  logic [SLOT_BITS-1:0]                 oldest_slot;
  logic [SLOT_BITS-1:0]                 oldest_age;
  logic                                 expire;
  logic [SLOT_BITS-1:0]                 bound;
  logic [SLOT_BITS-1:0]                 tail_step;
  logic [LANES-1:0]                     hit_event;
  logic [LANES-1:0]                     fault_event;

  assign is_store = held_op[OP_STORE];
  assign is_flush = held_op == OP_FLUSH;

  // Correct the held matches by last cycle's change
  // A match on an entry that changed last cycle is dropped, and a lane whose
  // line entered last cycle matches its new position. Both are stored back
  // while stage 3 waits, so a dropped match never returns.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_same[lane] = last_insert && held_line[lane] == last_line;
      corrected_match[lane] = held_match[lane] & ~last_changed;
      if (lane_same[lane]) begin
        corrected_match[lane] = corrected_match[lane] | last_position;
      end
      if (!cfg_reuse) begin
        corrected_match[lane] = '0;
      end
      corrected_slot[lane] = lane_same[lane] ? last_slot : held_match_slot[lane];
      lane_hit[lane] = |corrected_match[lane];
    end
  end

  // Pick this cycle's requests
  always_comb begin
    if (!held_first) begin
      request_mask = held_remaining;
    end else if (is_store) begin
      request_mask = held_first_lane;
    end else begin
      request_mask = held_first_lane & ~lane_hit;
    end
  end

  // Take the lowest requesting lane
  always_comb begin
    request_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      request_below[lane] = request_seen;
      request_seen = request_seen | request_mask[lane];
    end
    request_first = request_mask & ~request_below;
    request_rest = request_mask & ~request_first;
    request_any = |request_mask;
  end

  // Select the requested line
  always_comb begin
    request_line = '0;
    request_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      request_line = request_line | ({LINE_BITS{request_first[lane]}} & held_line[lane]);
      request_lane = request_lane | ({4{request_first[lane]}} & 4'(lane));
    end
  end

  // Count the lines of the held half-warp
  always_comb begin
    line_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      line_count = line_count + 5'(held_first_lane[lane]);
    end
  end

  // Check free slots a cycle ahead
  // A load starts only with room for LANES new lines, which keeps the check
  // to one registered bit. The count assumes the head steps in this cycle and
  // uses the tail before any step, so it never overstates the room.
  assign used_after = head - tail + 1'b1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slots_free <= 1'b1;
    end else begin
      slots_free <= used_after <= (SLOT_BITS+1)'(SLOTS - LANES);
    end
  end

  assign slots_ok = is_store || slots_free;

  // Decide whether stage 3 moves
  // The lane map entry is pushed in the last cycle, once every new line has
  // its slot. Whether the half-warp has one line, or one line left, is kept
  // in flops, which keeps stage 3's ready short on its way to the intake.
  always_comb begin
    if (held_first) begin
      go = held_valid && map_ready && queue_ready && slots_ok;
      done = go && held_lines_single;
    end else begin
      go = held_valid && queue_ready && (map_ready || !held_remaining_single);
      done = go && held_remaining_single;
    end
  end

  assign sort_ready = !held_valid || done;

  // Form the window action
  assign load_request = go && !is_store && request_any;
  assign insert = load_request && cfg_reuse;
  assign flush = !cfg_reuse || (go && held_first && is_flush);

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      invalidate[position] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        invalidate[position] = invalidate[position] | (held_first_lane[lane] & corrected_match[lane][position]);
      end
      invalidate[position] = (invalidate[position] && go && held_first && is_store) || (expire && oldest[position]);
    end
  end

  // Choose the entry to replace
  // A free entry is taken first, so a line leaves only once four are held.
  always_comb begin
    free_entry = ~entry_valid;
    free_seen = 1'b0;
    for (int position = 0; position < WINDOW; position++) begin
      free_below[position] = free_seen;
      free_seen = free_seen | free_entry[position];
    end
    free_first = free_entry & ~free_below;
    for (int position = 0; position < WINDOW; position++) begin
      oldest[position] = entry_valid[position];
      for (int other = 0; other < WINDOW; other++) begin
        if (other != position) begin
          oldest[position] = oldest[position] && (!entry_valid[other] || entry_older[position][other]);
        end
      end
    end
    victim = (|free_entry) ? free_first : oldest;
  end

  // Find the oldest window slot for the ring bound
  always_comb begin
    oldest_slot = '0;
    for (int position = 0; position < WINDOW; position++) begin
      oldest_slot = oldest_slot | ({SLOT_BITS{oldest[position]}} & entry_slot[position]);
    end
    bound = (|entry_valid) ? oldest_slot : head[SLOT_BITS-1:0];
  end

  // Expire the oldest line
  // A line leaves the window when the line read 127 - 2 x LANES places after
  // it takes its slot. Every bound then lies within that distance of the
  // head, so the tail always leaves room for the next LANES lines and a
  // window line can never pin the ring.
  assign oldest_age = head[SLOT_BITS-1:0] - oldest_slot;
  assign expire = load_request && (|entry_valid) && oldest_age >= SLOT_BITS'(AGE_LIMIT);

  // Track the slot of every bucket
  // A hit takes its window slot in the first cycle and a new line takes the
  // head in the cycle of its request.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_first[lane] && !is_store) begin
        bucket_slot[lane] = head[SLOT_BITS-1:0];
      end else if (held_first) begin
        bucket_slot[lane] = corrected_slot[lane];
      end else begin
        bucket_slot[lane] = held_slot[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      for (int lane = 0; lane < LANES; lane++) begin
        held_slot[lane] <= bucket_slot[lane];
      end
    end
    if (go && held_first) begin
      held_bound <= bound;
    end
  end

  // Update the window
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      last_insert <= 1'b0;
      last_changed <= '0;
    end else begin
      for (int position = 0; position < WINDOW; position++) begin
        if (flush) begin
          entry_valid[position] <= 1'b0;
        end else if (insert && victim[position]) begin
          entry_valid[position] <= 1'b1;
        end else if (invalidate[position]) begin
          entry_valid[position] <= 1'b0;
        end
      end
      last_insert <= insert;
      if (flush) begin
        last_changed <= '1;
      end else begin
        last_changed <= invalidate | (insert ? victim : '0);
      end
    end
  end

  // Write the inserted line
  always_ff @(posedge clk) begin
    for (int position = 0; position < WINDOW; position++) begin
      if (insert && victim[position]) begin
        entry_line[position] <= request_line;
        entry_slot[position] <= head[SLOT_BITS-1:0];
      end
    end
    last_position <= victim;
    last_line <= request_line;
    last_slot <= head[SLOT_BITS-1:0];
  end

  // Age the entries
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int position = 0; position < WINDOW; position++) begin
        entry_older[position] <= '0;
      end
    end else if (insert) begin
      for (int position = 0; position < WINDOW; position++) begin
        for (int other = 0; other < WINDOW; other++) begin
          if (victim[position]) begin
            entry_older[position][other] <= 1'b0;
          end else if (victim[other]) begin
            entry_older[position][other] <= 1'b1;
          end
        end
      end
    end
  end

  // Step the ring
  assign tail_step = tail_bound - tail[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (load_request) begin
        head <= head + 1'b1;
      end
      if (tail_valid) begin
        tail <= tail + (SLOT_BITS+1)'(tail_step);
      end
    end
  end

  // Track the held half-warp
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
    end else if (sort_ready) begin
      held_valid <= sort_valid;
      held_first <= 1'b1;
    end else if (go) begin
      held_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sort_ready && go) begin
      held_remaining <= request_rest;
      held_remaining_single <= at_most_one(request_rest);
    end
  end

  // Load the half-warp's fields
  // The fields are clock gated, so stage 3's ready drives one gate enable
  // rather than a select in front of every flop.
  lsu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (sort_ready),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_op <= sort_op;
    held_entry <= sort_entry;
    held_done <= sort_done;
    held_fault <= sort_fault;
    held_first_lane <= sort_first;
    held_lines_single <= at_most_one(sort_first);
    for (int lane = 0; lane < LANES; lane++) begin
      held_line[lane] <= sort_line[lane*LINE_BITS +: LINE_BITS];
      held_word[lane] <= sort_word[lane*4 +: 4];
      held_byte[lane] <= sort_byte[lane*2 +: 2];
      held_leader[lane] <= sort_leader[lane*4 +: 4];
    end
  end

  // Keep the corrected matches
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sort_ready) begin
        held_match[lane] <= sort_match[lane*WINDOW +: WINDOW];
        held_match_slot[lane] <= sort_match_slot[lane*SLOT_BITS +: SLOT_BITS];
      end else begin
        held_match[lane] <= corrected_match[lane];
        held_match_slot[lane] <= corrected_slot[lane];
      end
    end
  end

  // Drive the window outputs
  always_comb begin
    window_valid = entry_valid;
    for (int position = 0; position < WINDOW; position++) begin
      window_line[position*LINE_BITS +: LINE_BITS] = entry_line[position];
      window_slot[position*SLOT_BITS +: SLOT_BITS] = entry_slot[position];
    end
  end

  // Push the lane map entry
  assign map_push = done;
  assign map_op = held_op;
  assign map_entry = held_entry;
  assign map_lines = line_count;
  assign map_bound = held_first ? bound : held_bound;
  assign map_done = held_done;
  assign map_fault = held_fault;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      map_word[lane*4 +: 4] = held_word[lane];
      map_byte[lane*2 +: 2] = held_byte[lane];
      map_leader[lane*4 +: 4] = held_leader[lane];
      map_slot[lane*SLOT_BITS +: SLOT_BITS] = bucket_slot[lane];
      lane_hit_load[lane] = held_first_lane[lane] && lane_hit[lane] && !is_store;
    end
  end

  // Push the request
  assign queue_push = go && request_any;

  always_comb begin
    queue_word = '0;
    queue_word[QUEUE_WRITE] = is_store;
    queue_word[QUEUE_LAST] = request_rest == '0;
    queue_word[QUEUE_LINE +: LINE_BITS] = request_line;
    if (is_store) begin
      queue_word[QUEUE_BUCKET +: 4] = request_lane;
      queue_word[QUEUE_SLOT +: ENTRY_BITS] = held_entry;
    end else begin
      queue_word[QUEUE_SLOT +: SLOT_BITS] = head[SLOT_BITS-1:0];
    end
  end

  assign slot_claim = load_request;
  assign slot_claim_index = head[SLOT_BITS-1:0];

  // Write the store placement
  assign place_write = go && held_first && is_store;
  assign place_entry = held_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      place_word[lane*4 +: 4] = held_word[lane];
      place_bucket[lane*4 +: 4] = held_leader[lane];
      case (held_op[1:0])
        2'd0: place_enable[lane*4 +: 4] = 4'b0001 << held_byte[lane];
        2'd1: place_enable[lane*4 +: 4] = held_byte[lane][1] ? 4'b1100 : 4'b0011;
        default: place_enable[lane*4 +: 4] = 4'b1111;
      endcase
      if (!held_done[lane]) begin
        place_enable[lane*4 +: 4] = 4'b0000;
      end
    end
  end

  // Count reuse hits and faulted lanes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_event <= '0;
      fault_event <= '0;
    end else begin
      hit_event <= (go && held_first) ? lane_hit_load : '0;
      fault_event <= (sort_ready && sort_valid) ? sort_fault : '0;
    end
  end

  always_comb begin
    event_reuse_hits = '0;
    event_faulted_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      event_reuse_hits = event_reuse_hits + 5'(hit_event[lane]);
      event_faulted_lanes = event_faulted_lanes + 5'(fault_event[lane]);
    end
  end

  assign busy = held_valid;

endmodule
