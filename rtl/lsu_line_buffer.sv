// Line buffer

module lsu_line_buffer
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_reset,
  input  logic                          core_reset,
  input  logic                          test_enable,

  // L1 responses
  input  logic                          l1_rsp_valid,
  output logic                          l1_rsp_ready,
  input  logic [SLOT_BITS-1:0]          l1_rsp_id,
  input  logic [511:0]                  l1_rsp_data,

  // New slot waits for its fill
  input  logic                          slot_claim,
  input  logic [SLOT_BITS-1:0]          slot_claim_index,

  // Reads from the return sequencer
  input  logic                          read_pick,
  input  logic [SLOT_BITS-1:0]          read_slot,
  output logic [SLOTS-1:0]              slot_valid,
  output logic [1:0]                    fill_bank,
  output logic                          claim_valid,
  output logic [SLOT_BITS-1:0]          claim_index,
  output logic                          fill,
  output logic [SLOT_BITS-1:0]          fill_slot,

  // Read register and skid registers
  input  logic                          capture_bank,
  input  logic [2:0]                    hold_load,
  input  logic [1:0]                    hold_new,
  output logic [511:0]                  read_line,

  output logic                          event_dropped,
  output logic                          waiting_any
);

  logic                                 response_valid;
  logic [SLOT_BITS-1:0]                 response_id;
  logic [511:0]                         response_data;
  logic                                 response_clk;
  logic [SLOTS-1:0]                     slot_waiting;
  logic [1:0]                           bank_ce;
  logic [1:0]                           bank_we;
  logic [5:0]                           bank_row [2];
  logic [511:0]                         fill_data;
  logic                                 fill_clk;
  logic [255:0]                         bank_low [2];
  logic [255:0]                         bank_high [2];
  logic [511:0]                         macro_line;
  logic [511:0]                         hold [3];
  logic                                 hold_clk [3];

  // Register the response at the edge
  always_ff @(posedge clk) begin
    if (port_reset) begin
      l1_rsp_ready <= 1'b0;
    end else begin
      l1_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= l1_rsp_valid && l1_rsp_ready;
    end
  end

  lsu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (l1_rsp_valid && l1_rsp_ready),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_id <= l1_rsp_id;
    response_data <= l1_rsp_data;
  end

  // Take only responses that a slot waits for
  assign fill = response_valid && slot_waiting[response_id];
  assign event_dropped = response_valid && !slot_waiting[response_id];
  assign fill_slot = response_id;

  // Reads keep off the bank that the response register holds
  assign fill_bank[0] = response_valid && !response_id[0];
  assign fill_bank[1] = response_valid && response_id[0];

  // Register the claim of a new slot
  // The slot bits change one cycle after stage 3 claims the slot, which
  // keeps the 128-way decode out of the reuse loop. The slot's response and
  // its lane map entry both come later than that, so nothing sees the old
  // bits of a claimed slot.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= slot_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_claim) begin
      claim_index <= slot_claim_index;
    end
  end

  // Track the slots
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      slot_waiting <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (claim_valid && claim_index == SLOT_BITS'(slot)) begin
          slot_valid[slot] <= 1'b0;
          slot_waiting[slot] <= 1'b1;
        end else if (fill && response_id == SLOT_BITS'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_waiting[slot] <= 1'b0;
        end
      end
    end
  end

  assign waiting_any = claim_valid || |slot_waiting;

  // Drive the macro input flops
  // The flops sit beside the macro pins. A fill always wins its bank, and
  // the sequencer never picks that bank in the same cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (fill && response_id[0] == 1'(bank)) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b1;
        end else if (read_pick && read_slot[0] == 1'(bank)) begin
          bank_ce[bank] <= 1'b1;
          bank_we[bank] <= 1'b0;
        end else begin
          bank_ce[bank] <= 1'b0;
          bank_we[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fill && response_id[0] == 1'(bank)) begin
        bank_row[bank] <= response_id[SLOT_BITS-1:1];
      end else if (read_pick && read_slot[0] == 1'(bank)) begin
        bank_row[bank] <= read_slot[SLOT_BITS-1:1];
      end
    end
  end

  lsu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= response_data;
  end

  // Instantiate the banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    lsu_sram_64x256 u_low (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_row[bank]),
      .wdata (fill_data[255:0]),
      .rdata (bank_low[bank])
    );

    lsu_sram_64x256 u_high (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_row[bank]),
      .wdata (fill_data[511:256]),
      .rdata (bank_high[bank])
    );
  end

  // Capture each read as it leaves the macro
  // The read register and two skid registers form a shifting queue, so reads
  // already in flight land even while the read register holds.
  assign macro_line = capture_bank ? {bank_high[1], bank_low[1]} : {bank_high[0], bank_low[0]};

  for (genvar place = 0; place < 3; place++) begin : g_hold
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[place]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[place])
    );

    logic [511:0] value;

    if (place < 2) begin : g_shift
      always_ff @(posedge hold_clk[place]) begin
        value <= hold_new[place] ? macro_line : hold[place+1];
      end
    end else begin : g_last
      always_ff @(posedge hold_clk[place]) begin
        value <= macro_line;
      end
    end

    assign hold[place] = value;
  end

  assign read_line = hold[0];

endmodule
