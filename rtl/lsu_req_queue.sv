// L1 request queue

module lsu_req_queue
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_reset,
  input  logic                          core_reset,

  // Requests from stage 3
  output logic                          queue_ready,
  input  logic                          queue_push,
  input  logic [QUEUE_BITS-1:0]         queue_word,

  // Line assembly
  output logic [QUEUE_BITS-1:0]         front_word,
  output logic                          assemble,
  output logic                          send,

  // L1 request port
  output logic                          l1_req_valid,
  input  logic                          l1_req_ready,
  output logic                          l1_req_write,
  output logic [LINE_BITS-1:0]          l1_req_addr,
  output logic [SLOT_BITS-1:0]          l1_req_id,

  // Last write of a store accepted
  output logic                          store_done,
  output logic [ENTRY_BITS-1:0]         store_done_entry,

  output logic                          accepted,
  output logic                          busy
);

  localparam int PREFETCH = 3;

  // Macro write flops
  logic                                 write_enable;
  logic [6:0]                           write_address;
  logic [QUEUE_BITS-1:0]                write_data;

  // Pointers and counts
  logic [6:0]                           write_pointer;
  logic [6:0]                           read_pointer;
  logic [7:0]                           stored;
  logic                                 queue_full;
  logic                                 queue_last;
  logic [7:0]                           readable;
  logic                                 read;
  logic                                 read_pending;
  logic [QUEUE_BITS-1:0]                read_data;

  // Prefetch and output stages
  logic [QUEUE_BITS-1:0]                prefetch [PREFETCH];
  logic [1:0]                           prefetch_count;
  logic [1:0]                           prefetch_position;
  logic [PREFETCH-1:0]                  prefetch_load;
  logic [PREFETCH-1:0]                  prefetch_new;
  logic                                 pop;
  logic                                 front_valid;

  // Assembly and output stages
  logic                                 assembly_valid;
  logic                                 assembly_write;
  logic                                 assembly_last;
  logic [LINE_BITS-1:0]                 assembly_line;
  logic [SLOT_BITS-1:0]                 assembly_slot;
  logic                                 assembly_free;
  logic                                 output_free;
  logic                                 output_last;
  logic [ENTRY_BITS-1:0]                output_entry;

  // Register the write beside the macro
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_enable <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_enable <= queue_push;
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      write_address <= write_pointer;
      write_data <= queue_word;
    end
  end

  // Read ahead into the prefetch stage
  // A row is read only once its write has reached the macro.
  assign readable = stored - 8'(write_enable);
  assign read = readable != '0 && 3'(prefetch_count) + 3'(read_pending) < 3'(PREFETCH);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stored <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      stored <= stored + 8'(queue_push) - 8'(read);
      read_pending <= read;
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Register the room for stage 3
  // The count sits beside the macro at the south edge, so stage 3 reads a
  // flop that says whether the count will be below the depth after this
  // cycle's push and read.
  assign queue_full = stored == 8'(QUEUE_DEPTH);
  assign queue_last = stored == 8'(QUEUE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_ready <= 1'b1;
    end else begin
      queue_ready <= !((queue_full && queue_push == read) || (queue_last && queue_push && !read));
    end
  end

  lsu_rf_128x64 u_macro (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data),
    .read_enable  (read),
    .read_addr    (read_pointer),
    .read_data    (read_data)
  );

  // Hold the words read
  assign prefetch_position = pop ? prefetch_count - 2'd1 : prefetch_count;

  always_comb begin
    for (int position = 0; position < PREFETCH; position++) begin
      prefetch_new[position] = read_pending && prefetch_position == 2'(position);
      prefetch_load[position] = (pop && 2'(position + 1) < prefetch_count) || prefetch_new[position];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count - 2'(pop) + 2'(read_pending);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < PREFETCH; position++) begin
      if (prefetch_load[position]) begin
        if (prefetch_new[position] || position == PREFETCH - 1) begin
          prefetch[position] <= read_data;
        end else begin
          prefetch[position] <= prefetch[position+1];
        end
      end
    end
  end

  // Move the front word into the assembly register
  // The line assembly finds each byte's lane while the word is at the front
  // and gathers the data one cycle later, so the staging read and the lane
  // priority take separate cycles. The ready input only drives enables.
  assign output_free = !l1_req_valid || l1_req_ready;
  assign assembly_free = !assembly_valid || output_free;
  assign front_valid = prefetch_count != '0;
  assign front_word = prefetch[0];
  assign pop = assembly_free && front_valid;
  assign assemble = pop;
  assign send = output_free && assembly_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      assembly_valid <= 1'b0;
    end else if (assembly_free) begin
      assembly_valid <= front_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      assembly_write <= front_word[QUEUE_WRITE];
      assembly_last <= front_word[QUEUE_LAST];
      assembly_line <= front_word[QUEUE_LINE +: LINE_BITS];
      assembly_slot <= front_word[QUEUE_SLOT +: SLOT_BITS];
    end
  end

  // Move the assembled request into the request register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      l1_req_valid <= 1'b0;
    end else if (output_free) begin
      l1_req_valid <= assembly_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l1_req_write <= 1'b0;
      l1_req_addr <= '0;
      l1_req_id <= '0;
      output_last <= 1'b0;
      output_entry <= '0;
    end else if (send) begin
      l1_req_write <= assembly_write;
      l1_req_addr <= assembly_line;
      l1_req_id <= assembly_write ? '0 : assembly_slot;
      output_last <= assembly_last;
      output_entry <= assembly_slot[ENTRY_BITS-1:0];
    end
  end

  // Report accepted requests
  assign accepted = l1_req_valid && l1_req_ready;
  assign store_done = accepted && l1_req_write && output_last;
  assign store_done_entry = output_entry;

  assign busy = stored != '0 || read_pending || front_valid || assembly_valid || l1_req_valid;

endmodule
