// Line sort network

module lsu_sort
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,

  // Stage 1 register
  input  logic                          agu_load,
  output logic                          agu_ready,
  input  logic [3:0]                    agu_op,
  input  logic [ENTRY_BITS-1:0]         agu_entry,
  input  logic [LANES*LINE_BITS-1:0]    lane_line,
  input  logic [LANES-1:0]              lane_done,

  // Window as it stands
  input  logic [WINDOW-1:0]             window_valid,
  input  logic [WINDOW*LINE_BITS-1:0]   window_line,
  input  logic [WINDOW*SLOT_BITS-1:0]   window_slot,

  // Results to stage 3
  output logic                          sort_valid,
  input  logic                          sort_ready,
  output logic [3:0]                    sort_op,
  output logic [ENTRY_BITS-1:0]         sort_entry,
  output logic [LANES*4-1:0]            sort_leader,
  output logic [LANES-1:0]              sort_first,
  output logic [LANES*WINDOW-1:0]       sort_match,
  output logic [LANES*SLOT_BITS-1:0]    sort_match_slot,

  output logic                          busy
);

  localparam int NEAR_BITS = 30;

  logic                                 stage_valid;
  logic [3:0]                           stage_op;
  logic [ENTRY_BITS-1:0]                stage_entry;
  logic [LINE_BITS-1:0]                 line [LANES];
  logic [LANES-1:0]                     same [LANES];
  logic [LANES-1:0]                     earlier;
  logic [WINDOW-1:0]                    match [LANES];

  // Hold the stage 1 header
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else if (agu_ready) begin
      stage_valid <= agu_load;
    end
  end

  always_ff @(posedge clk) begin
    if (agu_load) begin
      stage_op <= agu_op;
      stage_entry <= agu_entry;
    end
  end

  assign agu_ready = !stage_valid || sort_ready;

  // Compare every lane with every lower lane
  // Lanes of one half-warp share the base, so their addresses differ by less
  // than 2**35 and address bits 35:6 alone decide whether two lanes share a
  // line. Each comparator is therefore 30 bits wide, not 42.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line[lane] = lane_line[lane*LINE_BITS +: LINE_BITS];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          same[lane][other] = lane_done[other] && line[lane][NEAR_BITS-1:0] == line[other][NEAR_BITS-1:0];
        end else begin
          same[lane][other] = 1'b0;
        end
      end
    end
  end

  // Find each lane's bucket leader
  // The leader is the lowest completing lane on the same line.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      earlier[lane] = |same[lane];
      sort_first[lane] = lane_done[lane] && !earlier[lane];
      sort_leader[lane*4 +: 4] = 4'(lane);
      for (int other = LANES - 1; other >= 0; other--) begin
        if (same[lane][other]) begin
          sort_leader[lane*4 +: 4] = 4'(other);
        end
      end
    end
  end

  // Compare every lane with the window
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sort_match_slot[lane*SLOT_BITS +: SLOT_BITS] = '0;
      for (int position = 0; position < WINDOW; position++) begin
        match[lane][position] = window_valid[position] && line[lane] == window_line[position*LINE_BITS +: LINE_BITS];
        if (match[lane][position]) begin
          sort_match_slot[lane*SLOT_BITS +: SLOT_BITS] = sort_match_slot[lane*SLOT_BITS +: SLOT_BITS] | window_slot[position*SLOT_BITS +: SLOT_BITS];
        end
      end
      sort_match[lane*WINDOW +: WINDOW] = match[lane];
    end
  end

  assign sort_valid = stage_valid;
  assign sort_op = stage_op;
  assign sort_entry = stage_entry;
  assign busy = stage_valid;

endmodule
