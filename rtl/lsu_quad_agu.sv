// Quad address unit

module lsu_quad_agu
  import lsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_enable,

  // Half-warp in the intake register
  input  logic                      load,
  input  logic [1:0]                size,
  input  logic [ADDRESS_BITS-1:0]   base,
  input  logic [4*32-1:0]           offset,
  input  logic [1:0]                scale,
  input  logic [3:0]                mask,

  // Stage 1 register
  output logic [4*LINE_BITS-1:0]    lane_line,
  output logic [4*4-1:0]            lane_word,
  output logic [4*2-1:0]            lane_byte,
  output logic [3:0]                lane_done,
  output logic [3:0]                lane_fault
);

  logic                             gated_clk;
  logic [ADDRESS_BITS-1:0]          address [4];
  logic [ADDRESS_BITS-1:0]          extended [4];
  logic [3:0]                       misaligned;

  // Form the lane addresses
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      extended[lane] = {{(ADDRESS_BITS-32){offset[lane*32+31]}}, offset[lane*32 +: 32]};
      address[lane] = base + (extended[lane] << scale);
    end
  end

  // Check alignment
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (size)
        2'd0: misaligned[lane] = 1'b0;
        2'd1: misaligned[lane] = address[lane][0];
        2'd2: misaligned[lane] = address[lane][1:0] != 2'd0;
        default: misaligned[lane] = 1'b1;
      endcase
    end
  end

  // Gate the register
  lsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Register the lane fields
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_line[lane*LINE_BITS +: LINE_BITS] <= address[lane][ADDRESS_BITS-1:6];
      lane_word[lane*4 +: 4] <= address[lane][5:2];
      lane_byte[lane*2 +: 2] <= address[lane][1:0];
      lane_done[lane] <= mask[lane] && !misaligned[lane];
      lane_fault[lane] <= mask[lane] && misaligned[lane];
    end
  end

endmodule
