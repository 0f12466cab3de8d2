// SRAM macro model, 64 rows of 256 bits

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] rows [64];

  // Write or read one row
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end else begin
        rd_out <= rows[addr_in];
      end
    end
  end

endmodule
