// Clock gate

module lsu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Instantiate the kit's gate
  // A modelled latch would open on the same edge as the flops behind it, and
  // a simulator may then leak the new enable into that cycle, so the cell is used.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
