// Store data and line assembly

module lsu_store
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          test_enable,

  // Store data into write port B
  input  logic [1:0]                    main_size,
  input  logic [32*LANES-1:0]           main_data,
  output logic [32*LANES-1:0]           write_b_data,

  // Front of the request queue and the stages behind it
  input  logic [QUEUE_BITS-1:0]         front_word,
  input  logic                          assemble,
  input  logic                          send,

  // Read port B
  output logic [ENTRY_BITS-1:0]         place_read_entry,
  input  logic [LANES*4-1:0]            place_read_word,
  input  logic [LANES*4-1:0]            place_read_enable,
  input  logic [LANES*4-1:0]            place_read_bucket,
  output logic [ENTRY_BITS-1:0]         read_b_entry,
  input  logic [32*LANES-1:0]           read_b_data,

  // L1 write data register
  output logic [63:0]                   l1_req_be,
  output logic [511:0]                  l1_req_data
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0]                     lane_on_line;
  logic [15:0]                          lane_word [LANES];
  logic [LANES-1:0]                     byte_candidate [64];
  logic [LANE_BITS-1:0]                 winner_lane [64];
  logic [63:0]                          byte_enable;
  logic                                 assembly_clk;
  logic [ENTRY_BITS-1:0]                assembly_entry;
  logic [LANE_BITS-1:0]                 assembly_lane [64];
  logic [63:0]                          assembly_enable;
  logic [LANES-1:0]                     byte_winner [64];
  logic [511:0]                         line_data;
  logic                                 output_clk;
  logic                                 enable_clk;

  // Repeat the low byte or halfword across the word
  // The byte enables then pick the right copy, so no shift is needed.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (main_size)
        2'd0: write_b_data[lane*32 +: 32] = {4{main_data[lane*32 +: 8]}};
        2'd1: write_b_data[lane*32 +: 32] = {2{main_data[lane*32 +: 16]}};
        default: write_b_data[lane*32 +: 32] = main_data[lane*32 +: 32];
      endcase
    end
  end

  // Read the placement of the front store
  assign place_read_entry = front_word[QUEUE_SLOT +: ENTRY_BITS];

  // Select the lanes of this line
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_on_line[lane] = front_word[QUEUE_WRITE] && place_read_bucket[lane*4 +: 4] == front_word[QUEUE_BUCKET +: 4];
      for (int position = 0; position < 16; position++) begin
        lane_word[lane][position] = place_read_word[lane*4 +: 4] == 4'(position);
      end
    end
  end

  // Find the highest lane writing each byte
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        byte_candidate[position][lane] = lane_on_line[lane] && lane_word[lane][position / 4] && place_read_enable[lane*4 + position % 4];
      end
      winner_lane[position] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (byte_candidate[position][lane]) begin
          winner_lane[position] = LANE_BITS'(lane);
        end
      end
      byte_enable[position] = |byte_candidate[position];
    end
  end

  // Register the byte lanes with the assembly stage
  lsu_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assemble),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_entry <= front_word[QUEUE_SLOT +: ENTRY_BITS];
    for (int position = 0; position < 64; position++) begin
      assembly_lane[position] <= winner_lane[position];
    end
    assembly_enable <= byte_enable;
  end

  // Read the store's data
  assign read_b_entry = assembly_entry;

  // Gather the winning bytes
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        byte_winner[position][lane] = assembly_lane[position] == LANE_BITS'(lane);
      end
      line_data[position*8 +: 8] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        line_data[position*8 +: 8] = line_data[position*8 +: 8] | ({8{byte_winner[position][lane]}} & read_b_data[lane*32 + (position % 4)*8 +: 8]);
      end
    end
  end

  // Drive the L1 write data register
  // The register loads with the request register, and a read carries no
  // byte enables. Both registers are clock gated, so l1_req_ready drives two
  // gate enables instead of a tree to every flop.
  lsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l1_req_data <= line_data;
  end

  lsu_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (send || core_reset),
    .test_enable (test_enable),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (core_reset) begin
      l1_req_be <= '0;
    end else begin
      l1_req_be <= assembly_enable;
    end
  end

endmodule
