// Rotate-and-select network

module lsu_rotate
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic [511:0]                  line,
  input  logic [3:0]                    op,
  input  logic [LANES*4-1:0]            lane_word,
  input  logic [LANES*2-1:0]            lane_byte,
  output logic [32*LANES-1:0]           lane_data
);

  logic [15:0]                          word_select [LANES];
  logic [3:0]                           byte_select [LANES];
  logic [31:0]                          word [LANES];
  logic [15:0]                          half [LANES];
  logic [7:0]                           byte_value [LANES];
  logic                                 extend;

  assign extend = op[OP_SIGNED];

  // Decode the selects once per lane
  // One-hot selects let the word select map to wide AND-OR gates, which is
  // far smaller than a tree of two-input multiplexers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 16; position++) begin
        word_select[lane][position] = lane_word[lane*4 +: 4] == 4'(position);
      end
      for (int position = 0; position < 4; position++) begin
        byte_select[lane][position] = lane_byte[lane*2 +: 2] == 2'(position);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      // Select the word
      word[lane] = '0;
      for (int position = 0; position < 16; position++) begin
        word[lane] = word[lane] | ({32{word_select[lane][position]}} & line[position*32 +: 32]);
      end

      // Extract the halfword and the byte
      half[lane] = ({16{byte_select[lane][2] | byte_select[lane][3]}} & word[lane][31:16]) | ({16{byte_select[lane][0] | byte_select[lane][1]}} & word[lane][15:0]);
      byte_value[lane] = '0;
      for (int position = 0; position < 4; position++) begin
        byte_value[lane] = byte_value[lane] | ({8{byte_select[lane][position]}} & word[lane][position*8 +: 8]);
      end

      // Extend to 32 bits
      case (op[1:0])
        2'd0: lane_data[lane*32 +: 32] = {{24{extend && byte_value[lane][7]}}, byte_value[lane]};
        2'd1: lane_data[lane*32 +: 32] = {{16{extend && half[lane][15]}}, half[lane]};
        default: lane_data[lane*32 +: 32] = word[lane];
      endcase
    end
  end

endmodule
