// Staging register file

module lsu_staging
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_enable,

  // Store booking at the end of stage 1, applied a cycle later
  output logic                          store_book_ok,
  output logic [ENTRY_BITS-1:0]         store_book_entry,
  input  logic                          store_waiting,
  input  logic                          store_book,

  // Load booking at the read register
  input  logic                          load_book_request,
  output logic                          load_book_ok,
  output logic [ENTRY_BITS-1:0]         load_book_entry,
  input  logic                          load_book,

  // Write port A, return network
  input  logic                          write_a,
  input  logic [ENTRY_BITS-1:0]         write_a_entry,
  input  logic [LANES-1:0]              write_a_lanes,
  input  logic [32*LANES-1:0]           write_a_data,
  input  logic                          write_a_last,

  // Write port B, store intake
  input  logic [32*LANES-1:0]           write_b_data,

  // Store placement
  input  logic                          place_write,
  input  logic [ENTRY_BITS-1:0]         place_entry,
  input  logic [LANES*4-1:0]            place_word,
  input  logic [LANES*4-1:0]            place_enable,
  input  logic [LANES*4-1:0]            place_bucket,

  // Read port A, writeback
  input  logic [ENTRY_BITS-1:0]         read_a_entry,
  output logic [32*LANES-1:0]           read_a_data,

  // Read port B, line assembly
  input  logic [ENTRY_BITS-1:0]         read_b_entry,
  output logic [32*LANES-1:0]           read_b_data,
  input  logic [ENTRY_BITS-1:0]         place_read_entry,
  output logic [LANES*4-1:0]            place_read_word,
  output logic [LANES*4-1:0]            place_read_enable,
  output logic [LANES*4-1:0]            place_read_bucket,

  // Entry state
  input  logic                          store_done,
  input  logic [ENTRY_BITS-1:0]         store_done_entry,
  input  logic                          release_entry,
  input  logic [ENTRY_BITS-1:0]         release_index,
  output logic [ENTRIES-1:0]            entry_complete,
  output logic [ENTRIES-1:0]            entry_done
);

  localparam int GROUPS = LANES / 4;

  logic [ENTRIES-1:0]                   booked;
  logic [ENTRIES-1:0]                   store_held;
  logic [ENTRIES-1:0]                   pending;
  logic [ENTRIES-1:0]                   free;
  logic [ENTRIES-1:0]                   lower_free;
  logic [ENTRIES-1:0]                   upper_free;
  logic                                 lower_seen;
  logic                                 upper_seen;
  logic [ENTRIES-1:0]                   lowest_free;
  logic [ENTRIES-1:0]                   highest_free;
  logic [2:0]                           free_count;
  logic [2:0]                           store_count;
  logic                                 store_write;
  logic [31:0]                          data [ENTRIES][LANES];
  logic [3:0]                           word [ENTRIES][LANES];
  logic [3:0]                           enable [ENTRIES][LANES];
  logic [3:0]                           bucket [ENTRIES][LANES];
  logic                                 group_clk [ENTRIES][GROUPS];
  logic                                 group_load [ENTRIES][GROUPS];

  // Find free entries
  // A load takes the lowest free entry and a store the highest, so both can
  // book in one cycle whenever two are free. A store booked in the previous
  // cycle is not in the booked bits yet, so it counts as booked and held.
  always_comb begin
    free = ~booked & ~pending;
    free_count = '0;
    store_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + 3'(free[entry]);
      store_count = store_count + 3'(store_held[entry] | pending[entry]);
    end
    lower_seen = 1'b0;
    upper_seen = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lower_free[entry] = lower_seen;
      lower_seen = lower_seen | free[entry];
      upper_free[ENTRIES-1-entry] = upper_seen;
      upper_seen = upper_seen | free[ENTRIES-1-entry];
    end
    lowest_free = free & ~lower_free;
    highest_free = free & ~upper_free;
    load_book_entry = '0;
    store_book_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lowest_free[entry]) begin
        load_book_entry = ENTRY_BITS'(entry);
      end
      if (highest_free[entry]) begin
        store_book_entry = ENTRY_BITS'(entry);
      end
    end
  end

  // Limit stores to three entries
  // A load that waits for an entry at the read register keeps the last free
  // one, so a load can always return.
  assign load_book_ok = free_count != 3'd0;
  assign store_book_ok = store_count < 3'(STORE_ENTRY_LIMIT) && (free_count >= 3'd2 || (free_count == 3'd1 && !load_book_request));

  // Write a waiting store's data ahead of its booking
  // Port B writes the entry that the store would book in every cycle that it
  // waits, so the data write does not wait for the stall chain from stage 3.
  // The entry is free and no load books it in the same cycle, so the early
  // writes touch nothing in use, and the last one is made as the store books.
  assign store_write = store_waiting && store_book_ok;

  // Hold a store's booking for one cycle
  // The booking comes at the end of the stall chain from stage 3, so it only
  // loads this flop, and the entry state takes it from here a cycle later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        pending[entry] <= store_book && store_book_entry == ENTRY_BITS'(entry);
      end
    end
  end

  // Track the entry state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      booked <= '0;
      store_held <= '0;
      entry_complete <= '0;
      entry_done <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (load_book && load_book_entry == ENTRY_BITS'(entry)) begin
          booked[entry] <= 1'b1;
          entry_complete[entry] <= 1'b0;
        end else if (pending[entry]) begin
          booked[entry] <= 1'b1;
          store_held[entry] <= 1'b1;
          entry_done[entry] <= 1'b0;
        end else if (release_entry && release_index == ENTRY_BITS'(entry)) begin
          booked[entry] <= 1'b0;
          store_held[entry] <= 1'b0;
        end
        if (write_a && write_a_last && write_a_entry == ENTRY_BITS'(entry)) begin
          entry_complete[entry] <= 1'b1;
        end
        if (store_done && store_done_entry == ENTRY_BITS'(entry)) begin
          entry_done[entry] <= 1'b1;
        end
      end
    end
  end

  // Gate each entry by groups of four lanes
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_load[entry][group] = (write_a && write_a_entry == ENTRY_BITS'(entry) && |write_a_lanes[group*4 +: 4]) || (store_write && store_book_entry == ENTRY_BITS'(entry)) || (place_write && place_entry == ENTRY_BITS'(entry));

      lsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load[entry][group]),
        .test_enable (test_enable),
        .gated_clk   (group_clk[entry][group])
      );

      logic [31:0] group_data [4];
      logic [3:0]  group_word [4];
      logic [3:0]  group_enable [4];
      logic [3:0]  group_bucket [4];

      logic [3:0]  take_a;
      logic [3:0]  take_b;
      logic [3:0]  keep;

      // Choose each lane's source
      // The group's clock runs for any write, so lanes that are not written
      // recirculate their value.
      always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
          take_b[lane] = store_write && store_book_entry == ENTRY_BITS'(entry);
          take_a[lane] = write_a && write_a_entry == ENTRY_BITS'(entry) && write_a_lanes[group*4+lane] && !take_b[lane];
          keep[lane] = !take_a[lane] && !take_b[lane];
        end
      end

      // Write the group's lanes
      always_ff @(posedge group_clk[entry][group]) begin
        for (int lane = 0; lane < 4; lane++) begin
          group_data[lane] <= ({32{take_b[lane]}} & write_b_data[(group*4+lane)*32 +: 32]) | ({32{take_a[lane]}} & write_a_data[(group*4+lane)*32 +: 32]) | ({32{keep[lane]}} & group_data[lane]);
          if (place_write && place_entry == ENTRY_BITS'(entry)) begin
            group_word[lane] <= place_word[(group*4+lane)*4 +: 4];
            group_enable[lane] <= place_enable[(group*4+lane)*4 +: 4];
            group_bucket[lane] <= place_bucket[(group*4+lane)*4 +: 4];
          end
        end
      end

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign data[entry][group*4+lane] = group_data[lane];
        assign word[entry][group*4+lane] = group_word[lane];
        assign enable[entry][group*4+lane] = group_enable[lane];
        assign bucket[entry][group*4+lane] = group_bucket[lane];
      end
    end
  end

  // Read the ports
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_a_data[lane*32 +: 32] = '0;
      read_b_data[lane*32 +: 32] = '0;
      place_read_word[lane*4 +: 4] = '0;
      place_read_enable[lane*4 +: 4] = '0;
      place_read_bucket[lane*4 +: 4] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        read_a_data[lane*32 +: 32] = read_a_data[lane*32 +: 32] | ({32{read_a_entry == ENTRY_BITS'(entry)}} & data[entry][lane]);
        read_b_data[lane*32 +: 32] = read_b_data[lane*32 +: 32] | ({32{read_b_entry == ENTRY_BITS'(entry)}} & data[entry][lane]);
        place_read_word[lane*4 +: 4] = place_read_word[lane*4 +: 4] | ({4{place_read_entry == ENTRY_BITS'(entry)}} & word[entry][lane]);
        place_read_enable[lane*4 +: 4] = place_read_enable[lane*4 +: 4] | ({4{place_read_entry == ENTRY_BITS'(entry)}} & enable[entry][lane]);
        place_read_bucket[lane*4 +: 4] = place_read_bucket[lane*4 +: 4] | ({4{place_read_entry == ENTRY_BITS'(entry)}} & bucket[entry][lane]);
      end
    end
  end

endmodule
