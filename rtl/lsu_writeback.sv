// Writeback

module lsu_writeback
  import lsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                          clk,
  input  logic                          port_reset,
  input  logic                          core_reset,
  input  logic                          test_enable,

  // Half-warps in issue order
  output logic                          order_ready,
  input  logic                          order_push,
  input  logic                          order_store,
  input  logic                          order_wait_complete,
  input  logic                          order_wait_done,
  input  logic                          order_release,
  input  logic [ENTRY_BITS-1:0]         order_entry,
  input  logic [LANES-1:0]              order_mask,
  input  logic [LANES-1:0]              order_fault,

  // Staging file
  input  logic [ENTRIES-1:0]            entry_complete,
  input  logic [ENTRIES-1:0]            entry_done,
  output logic [ENTRY_BITS-1:0]         read_a_entry,
  input  logic [32*LANES-1:0]           read_a_data,
  output logic                          release_entry,
  output logic [ENTRY_BITS-1:0]         release_index,

  // Writeback port
  output logic                          wb_valid,
  input  logic                          wb_ready,
  output logic                          wb_store,
  output logic [LANES-1:0]              wb_mask,
  output logic [LANES-1:0]              wb_fault,
  output logic [32*LANES-1:0]           wb_data,

  output logic                          busy
);

  localparam int DEPTH = 4;

  // One beat description
  typedef struct packed {
    logic                               store;
    logic                               wait_complete;
    logic                               wait_done;
    logic                               release_entry;
    logic [ENTRY_BITS-1:0]              entry;
    logic [LANES-1:0]                   mask;
    logic [LANES-1:0]                   fault;
  } order_t;

  order_t                               queue [DEPTH];
  order_t                               head;
  order_t                               incoming;
  logic [LANES-1:0]                     head_mask;
  logic [1:0]                           read_pointer;
  logic [1:0]                           write_pointer;
  logic [2:0]                           count;
  logic                                 head_ready;
  logic                                 output_free;
  logic                                 take;
  logic [32*LANES-1:0]                  beat_data;
  logic                                 data_clk;

  assign order_ready = count != 3'(DEPTH);
  assign head = queue[read_pointer];
  assign head_mask = head.mask;

  // Queue the descriptions
  assign incoming = {order_store, order_wait_complete, order_wait_done, order_release, order_entry, order_mask, order_fault};

  always_ff @(posedge clk) begin
    if (order_push) begin
      queue[write_pointer] <= incoming;
    end
  end

  // Wait for the head's data or its last L1 write
  always_comb begin
    head_ready = count != '0;
    if (head.wait_complete && !entry_complete[head.entry]) begin
      head_ready = 1'b0;
    end
    if (head.wait_done && !entry_done[head.entry]) begin
      head_ready = 1'b0;
    end
  end

  assign output_free = !wb_valid || wb_ready;
  assign take = head_ready && output_free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + 3'(order_push) - 3'(take);
      if (order_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Free the staging entry as the beat leaves it
  assign release_entry = take && head.release_entry;
  assign release_index = head.entry;
  assign read_a_entry = head.entry;

  // Keep only the completing lanes of a load
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (head.wait_complete && head_mask[lane]) begin
        beat_data[lane*32 +: 32] = read_a_data[lane*32 +: 32];
      end else begin
        beat_data[lane*32 +: 32] = '0;
      end
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      wb_valid <= 1'b0;
    end else if (output_free) begin
      wb_valid <= head_ready;
    end
  end

  lsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wb_data <= beat_data;
  end

  // Clear the beat fields so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wb_store <= 1'b0;
      wb_mask <= '0;
      wb_fault <= '0;
    end else if (take) begin
      wb_store <= head.store;
      wb_mask <= head.mask;
      wb_fault <= head.fault;
    end
  end

  assign busy = count != '0 || wb_valid;

endmodule
