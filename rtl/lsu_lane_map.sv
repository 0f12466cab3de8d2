// Lane map FIFO and prefetch buffer

module lsu_lane_map
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_enable,

  // Entries from stage 3
  output logic                          map_ready,
  input  logic                          map_push,
  input  logic [3:0]                    map_op,
  input  logic [ENTRY_BITS-1:0]         map_entry,
  input  logic [4:0]                    map_lines,
  input  logic [SLOT_BITS-1:0]          map_bound,
  input  logic [LANES*4-1:0]            map_word,
  input  logic [LANES*2-1:0]            map_byte,
  input  logic [LANES-1:0]              map_done,
  input  logic [LANES-1:0]              map_fault,
  input  logic [LANES*4-1:0]            map_leader,
  input  logic [LANES*SLOT_BITS-1:0]    map_slot,

  // Next entry for the return sequencer
  output logic                          next_valid,
  output logic [MAP_BITS-1:0]           next_entry,
  input  logic                          next_pop,

  output logic                          busy
);

  localparam int HEADER = LANE_FIELD_BITS * LANES;

  // Stage 3 results as pushed
  typedef struct packed {
    logic [3:0]                         op;
    logic [ENTRY_BITS-1:0]              entry;
    logic [4:0]                         lines;
    logic [SLOT_BITS-1:0]               bound;
    logic [LANES*4-1:0]                 word;
    logic [LANES*2-1:0]                 byte_offset;
    logic [LANES-1:0]                   done;
    logic [LANES-1:0]                   fault;
    logic [LANES*4-1:0]                 leader;
    logic [LANES*SLOT_BITS-1:0]         slot;
  } pushed_t;

  // Input queue of two
  pushed_t                              waiting [2];
  pushed_t                              incoming;
  logic [1:0]                           waiting_count;
  logic                                 waiting_clk [2];
  logic [1:0]                           waiting_load;
  logic                                 drain;

  // Composition
  logic [SLOT_BITS-1:0]                 lane_slot [LANES];
  logic [MAP_BITS-1:0]                  composed;

  // FIFO in the macro
  logic [6:0]                           fifo_count;
  logic [5:0]                           write_pointer;
  logic [5:0]                           read_pointer;
  logic                                 macro_ce;
  logic                                 macro_we;
  logic [5:0]                           macro_row;
  logic [MAP_BITS-1:0]                  macro_wdata;
  logic [MAP_BITS-1:0]                  macro_rdata;
  logic                                 wdata_clk;

  // Prefetch buffer
  logic [MAP_BITS-1:0]                  prefetch [3];
  logic [1:0]                           prefetch_count;
  logic [2:0]                           prefetch_write;
  logic [2:0]                           prefetch_read;
  logic                                 prefetch_clk [3];
  logic [2:0]                           prefetch_load;
  logic [MAP_BITS-1:0]                  arrival;
  logic                                 arrive;
  logic                                 read_launch;
  logic                                 read_macro;
  logic                                 in_flight;
  logic [2:0]                           places_taken;
  logic                                 read;
  logic                                 bypass;
  logic                                 write;

  // Queue stage 3 results
  // Two places let stage 3 see a registered ready while the drain depends
  // on this cycle's pop.
  always_comb begin
    incoming.op = map_op;
    incoming.entry = map_entry;
    incoming.lines = map_lines;
    incoming.bound = map_bound;
    incoming.word = map_word;
    incoming.byte_offset = map_byte;
    incoming.done = map_done;
    incoming.fault = map_fault;
    incoming.leader = map_leader;
    incoming.slot = map_slot;
  end

  assign map_ready = waiting_count != 2'd2;

  always_comb begin
    waiting_load[0] = (drain && waiting_count == 2'd2) || (map_push && (waiting_count == 2'd0 || (waiting_count == 2'd1 && drain)));
    waiting_load[1] = map_push && ((waiting_count == 2'd1 && !drain) || (waiting_count == 2'd2 && drain));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting_count <= '0;
    end else begin
      waiting_count <= waiting_count - 2'(drain) + 2'(map_push);
    end
  end

  for (genvar position = 0; position < 2; position++) begin : g_waiting
    pushed_t value;

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (waiting_load[position]),
      .test_enable (test_enable),
      .gated_clk   (waiting_clk[position])
    );

    if (position == 0) begin : g_head
      always_ff @(posedge waiting_clk[position]) begin
        value <= (waiting_count == 2'd2) ? waiting[1] : incoming;
      end
    end else begin : g_tail
      always_ff @(posedge waiting_clk[position]) begin
        value <= incoming;
      end
    end

    assign waiting[position] = value;
  end

  // Take the fields of the front entry
  logic [3:0]                           front_op;
  logic [ENTRY_BITS-1:0]                front_entry;
  logic [4:0]                           front_lines;
  logic [SLOT_BITS-1:0]                 front_bound;
  logic [LANES*4-1:0]                   front_word;
  logic [LANES*2-1:0]                   front_byte_offset;
  logic [LANES-1:0]                     front_done;
  logic [LANES-1:0]                     front_fault;
  logic [LANES*4-1:0]                   front_leader;
  logic [LANES*SLOT_BITS-1:0]           front_slot;

  assign {front_op, front_entry, front_lines, front_bound, front_word, front_byte_offset, front_done, front_fault, front_leader, front_slot} = waiting[0];

  // Give each lane the slot of its bucket leader
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (front_leader[lane*4 +: 4] == 4'(other)) begin
          lane_slot[lane] = lane_slot[lane] | front_slot[other*SLOT_BITS +: SLOT_BITS];
        end
      end
    end
    if (front_op[OP_STORE]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_slot[lane] = '0;
      end
      lane_slot[0] = SLOT_BITS'(front_entry);
    end
  end

  // Compose the entry
  always_comb begin
    composed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      composed[lane*LANE_FIELD_BITS + FIELD_SLOT +: SLOT_BITS] = lane_slot[lane];
      composed[lane*LANE_FIELD_BITS + FIELD_WORD +: 4] = front_word[lane*4 +: 4];
      composed[lane*LANE_FIELD_BITS + FIELD_BYTE +: 2] = front_byte_offset[lane*2 +: 2];
      composed[lane*LANE_FIELD_BITS + FIELD_DONE] = front_done[lane];
      composed[lane*LANE_FIELD_BITS + FIELD_FAULT] = front_fault[lane];
    end
    composed[HEADER + HEADER_BOUND +: SLOT_BITS] = front_bound;
    composed[HEADER + HEADER_LINES +: 5] = front_lines;
    composed[HEADER + HEADER_OP +: 4] = front_op;
  end

  // Share the macro port
  // A refill read is started whenever a place will be free, counting reads
  // in flight, and wins over a write. The bypass is taken only while the
  // FIFO is empty with no read in flight, which keeps the entries in order.
  // An entry that finds the FIFO empty with reads in flight waits for them
  // rather than enter the FIFO, else the FIFO would never empty again and
  // every entry would take the port twice.
  assign places_taken = 3'(prefetch_count) + 3'(read_launch) + 3'(read_macro) - 3'(next_pop);
  assign in_flight = read_launch || read_macro;
  assign read = fifo_count != '0 && places_taken < 3'd3;
  assign bypass = waiting_count != 2'd0 && fifo_count == '0 && !in_flight && places_taken < 3'd3;
  assign write = waiting_count != 2'd0 && !read && fifo_count != 7'(MAP_DEPTH) && (fifo_count != '0 || (!in_flight && places_taken == 3'd3));
  assign drain = bypass || write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      read_launch <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 7'(write) - 7'(read);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      macro_ce <= read || write;
      macro_we <= write;
      read_launch <= read;
      read_macro <= read_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      macro_row <= read_pointer;
    end else if (write) begin
      macro_row <= write_pointer;
    end
  end

  lsu_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    macro_wdata <= composed;
  end

  lsu_sram_64x256 u_macro (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_row),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Fill the prefetch buffer
  // The buffer is a ring with one-hot pointers. An arrival is written at
  // the write pointer and never shifted, so the pop of the return sequencer
  // moves only the read pointer and selects no data.
  assign arrive = read_macro || bypass;
  assign arrival = read_macro ? macro_rdata : composed;

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      prefetch_load[position] = arrive && prefetch_write[position];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefetch_count <= '0;
      prefetch_write <= 3'b001;
      prefetch_read <= 3'b001;
    end else begin
      prefetch_count <= prefetch_count - 2'(next_pop) + 2'(arrive);
      if (arrive) begin
        prefetch_write <= {prefetch_write[1:0], prefetch_write[2]};
      end
      if (next_pop) begin
        prefetch_read <= {prefetch_read[1:0], prefetch_read[2]};
      end
    end
  end

  for (genvar position = 0; position < 3; position++) begin : g_prefetch
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_load[position]),
      .test_enable (test_enable),
      .gated_clk   (prefetch_clk[position])
    );

    logic [MAP_BITS-1:0] value;

    always_ff @(posedge prefetch_clk[position]) begin
      value <= arrival;
    end

    assign prefetch[position] = value;
  end

  // Read the oldest entry
  always_comb begin
    next_entry = '0;
    for (int position = 0; position < 3; position++) begin
      next_entry = next_entry | ({MAP_BITS{prefetch_read[position]}} & prefetch[position]);
    end
  end

  assign next_valid = prefetch_count != 2'd0;
  assign busy = waiting_count != 2'd0 || fifo_count != '0 || read_launch || read_macro || next_valid;

endmodule
