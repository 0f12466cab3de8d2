// Issue intake

module lsu_issue
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          port_reset,
  input  logic                          core_reset,
  input  logic                          test_enable,
  input  logic                          issue_enable,

  // Issue port
  input  logic                          iss_valid,
  output logic                          iss_ready,
  input  logic [3:0]                    iss_op,
  input  logic [ADDRESS_BITS-1:0]       iss_base,
  input  logic [32*LANES-1:0]           iss_offset,
  input  logic [1:0]                    iss_scale,
  input  logic [LANES-1:0]              iss_mask,
  input  logic [32*LANES-1:0]           iss_data,

  // Intake register to stage 1
  output logic [3:0]                    main_op,
  output logic [ADDRESS_BITS-1:0]       main_base,
  output logic [32*LANES-1:0]           main_offset,
  output logic [1:0]                    main_scale,
  output logic [LANES-1:0]              main_mask,
  output logic [32*LANES-1:0]           main_data,
  input  logic                          agu_ready,
  input  logic                          store_book_ok,
  output logic                          agu_load,
  output logic                          store_waiting,

  output logic                          accepted,
  output logic                          busy
);

  localparam int WIDTH = 4 + ADDRESS_BITS + 32*LANES + 2 + LANES + 32*LANES;

  logic                                 main_valid;
  logic                                 skid_valid;
  logic [WIDTH-1:0]                     skid;
  logic [WIDTH-1:0]                     main;
  logic [WIDTH-1:0]                     port;
  logic                                 main_free;
  logic                                 main_load;
  logic                                 skid_load;
  logic                                 skid_valid_next;
  logic                                 main_clk;
  logic                                 skid_clk;

  assign port = {iss_op, iss_base, iss_offset, iss_scale, iss_mask, iss_data};
  assign accepted = iss_valid && iss_ready;

  // Move the intake register into stage 1
  // A store also needs a staging entry for its data.
  assign agu_load = main_valid && agu_ready && (!main_op[OP_STORE] || store_book_ok);
  assign main_free = !main_valid || agu_load;
  assign store_waiting = main_valid && main_op[OP_STORE];
  assign main_load = main_free && (skid_valid || accepted);
  assign skid_load = accepted && !main_free;

  // Track the two entries
  // iss_ready is only high while the skid entry is empty, so an accepted
  // half-warp always finds a place.
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !main_free;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid || accepted;
      end
    end
  end

  // Drive the ready flop
  always_ff @(posedge clk) begin
    if (port_reset) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= issue_enable && !skid_valid_next;
    end
  end

  // Gate the entries
  lsu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  lsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // Load the entries
  always_ff @(posedge main_clk) begin
    main <= skid_valid ? skid : port;
  end

  always_ff @(posedge skid_clk) begin
    skid <= port;
  end

  assign {main_op, main_base, main_offset, main_scale, main_mask, main_data} = main;
  assign busy = main_valid || skid_valid;

endmodule
