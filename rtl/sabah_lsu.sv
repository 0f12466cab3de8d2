// Sabah-LSU top

module sabah_lsu #(
  parameter int LANES = 8
) (
  // Core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // Issue
  input  logic                  iss_valid,
  output logic                  iss_ready,
  input  logic [3:0]            iss_op,
  input  logic [47:0]           iss_base,
  input  logic [32*LANES-1:0]   iss_offset,
  input  logic [1:0]            iss_scale,
  input  logic [LANES-1:0]      iss_mask,
  input  logic [32*LANES-1:0]   iss_data,

  // Writeback
  output logic                  wb_valid,
  input  logic                  wb_ready,
  output logic                  wb_store,
  output logic [LANES-1:0]      wb_mask,
  output logic [LANES-1:0]      wb_fault,
  output logic [32*LANES-1:0]   wb_data,

  // L1 requests
  output logic                  l1_req_valid,
  input  logic                  l1_req_ready,
  output logic                  l1_req_write,
  output logic [41:0]           l1_req_addr,
  output logic [6:0]            l1_req_id,
  output logic [63:0]           l1_req_be,
  output logic [511:0]          l1_req_data,

  // L1 responses
  input  logic                  l1_rsp_valid,
  output logic                  l1_rsp_ready,
  input  logic [6:0]            l1_rsp_id,
  input  logic [511:0]          l1_rsp_data,

  // AHB-Lite slave
  input  logic                  hclk,
  input  logic                  ahb_hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // Scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  localparam int QUADS = LANES / 4;

  // Resets
  logic                                 reset_sync_n;
  logic                                 port_reset;
  logic                                 core_reset;

  // Configuration
  logic                                 cfg_valid;
  logic                                 cfg_enable;
  logic                                 cfg_reuse;
  logic                                 core_idle;

  // Intake to stage 1
  logic [3:0]                           main_op;
  logic [47:0]                          main_base;
  logic [32*LANES-1:0]                  main_offset;
  logic [1:0]                           main_scale;
  logic [LANES-1:0]                     main_mask;
  logic [32*LANES-1:0]                  main_data;
  logic                                 agu_ready;
  logic                                 agu_load;
  logic                                 store_waiting;
  logic                                 issue_accepted;
  logic                                 issue_busy;

  // Stage 1 register
  logic [LANES*lsu_pkg::LINE_BITS-1:0]  lane_line;
  logic [LANES*4-1:0]                   lane_word;
  logic [LANES*2-1:0]                   lane_byte;
  logic [LANES-1:0]                     lane_done;
  logic [LANES-1:0]                     lane_fault;

  // Sort to allocator
  logic                                 sort_valid;
  logic                                 sort_ready;
  logic [3:0]                           sort_op;
  logic [1:0]                           sort_entry;
  logic [LANES*4-1:0]                   sort_leader;
  logic [LANES-1:0]                     sort_first;
  logic [LANES*4-1:0]                   sort_match;
  logic [LANES*7-1:0]                   sort_match_slot;
  logic                                 sort_busy;
  logic [3:0]                           window_valid;
  logic [4*lsu_pkg::LINE_BITS-1:0]      window_line;
  logic [4*7-1:0]                       window_slot;

  // Allocator to lane map
  logic                                 map_ready;
  logic                                 map_push;
  logic [3:0]                           map_op;
  logic [1:0]                           map_entry;
  logic [4:0]                           map_lines;
  logic [6:0]                           map_bound;
  logic [LANES*4-1:0]                   map_word;
  logic [LANES*2-1:0]                   map_byte;
  logic [LANES-1:0]                     map_done;
  logic [LANES-1:0]                     map_fault;
  logic [LANES*4-1:0]                   map_leader;
  logic [LANES*7-1:0]                   map_slot;
  logic                                 map_busy;

  // Allocator to queue, line buffer and staging
  logic                                 queue_ready;
  logic                                 queue_push;
  logic [63:0]                          queue_word;
  logic                                 slot_claim;
  logic [6:0]                           slot_claim_index;
  logic                                 place_write;
  logic [1:0]                           place_entry;
  logic [LANES*4-1:0]                   place_word;
  logic [LANES*4-1:0]                   place_enable;
  logic [LANES*4-1:0]                   place_bucket;
  logic [4:0]                           event_reuse_hits;
  logic [4:0]                           event_faulted_lanes;
  logic                                 alloc_busy;

  // Lane map to return sequencer
  logic                                 next_valid;
  logic [255:0]                         next_entry;
  logic                                 next_pop;
  logic                                 tail_valid;
  logic [6:0]                           tail_bound;

  // Return sequencer and line buffer
  logic [127:0]                         slot_valid;
  logic [1:0]                           fill_bank;
  logic                                 claim_valid;
  logic [6:0]                           claim_index;
  logic                                 fill;
  logic [6:0]                           fill_slot;
  logic                                 read_pick;
  logic [6:0]                           read_slot;
  logic                                 capture_bank;
  logic [2:0]                           hold_load;
  logic [1:0]                           hold_new;
  logic [511:0]                         read_line;
  logic [3:0]                           rotate_op;
  logic [LANES*4-1:0]                   rotate_word;
  logic [LANES*2-1:0]                   rotate_byte;
  logic [32*LANES-1:0]                  rotate_data;
  logic                                 event_dropped;
  logic                                 waiting_any;
  logic                                 return_busy;

  // Staging file
  logic                                 store_book_ok;
  logic [1:0]                           store_book_entry;
  logic                                 load_book_request;
  logic                                 load_book_ok;
  logic [1:0]                           load_book_entry;
  logic                                 load_book;
  logic                                 write_a;
  logic [1:0]                           write_a_entry;
  logic [LANES-1:0]                     write_a_lanes;
  logic                                 write_a_last;
  logic [32*LANES-1:0]                  write_b_data;
  logic [1:0]                           read_a_entry;
  logic [32*LANES-1:0]                  read_a_data;
  logic [1:0]                           read_b_entry;
  logic [32*LANES-1:0]                  read_b_data;
  logic [1:0]                           place_read_entry;
  logic [LANES*4-1:0]                   place_read_word;
  logic [LANES*4-1:0]                   place_read_enable;
  logic [LANES*4-1:0]                   place_read_bucket;
  logic                                 store_done;
  logic [1:0]                           store_done_entry;
  logic                                 release_entry;
  logic [1:0]                           release_index;
  logic [3:0]                           entry_complete;
  logic [3:0]                           entry_done;

  // Writeback order
  logic                                 order_ready;
  logic                                 order_push;
  logic                                 order_store;
  logic                                 order_wait_complete;
  logic                                 order_wait_done;
  logic                                 order_release;
  logic [1:0]                           order_entry;
  logic [LANES-1:0]                     order_mask;
  logic [LANES-1:0]                     order_fault;
  logic                                 writeback_busy;

  // Request path
  logic [63:0]                          front_word;
  logic                                 assemble;
  logic                                 send;
  logic                                 request_accepted;
  logic                                 queue_busy;

  // Synchronize the core reset
  // The port flops clear from the synchronizer output, one cycle ahead of
  // the core reset flop, so no port handshakes while the core is in reset.
  lsu_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  assign port_reset = !reset_sync_n;

  always_ff @(posedge clk) begin
    core_reset <= port_reset;
  end

  // Configuration block
  lsu_config #(
    .LANES (LANES)
  ) u_config (
    .hclk                (hclk),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .clk                 (clk),
    .core_reset          (core_reset),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_reuse           (cfg_reuse),
    .event_halfwarp      (issue_accepted),
    .event_l1_request    (request_accepted),
    .event_reuse_hits    (event_reuse_hits),
    .event_faulted_lanes (event_faulted_lanes),
    .event_dropped       (event_dropped),
    .core_idle           (core_idle)
  );

  // Issue intake
  lsu_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk           (clk),
    .port_reset    (port_reset),
    .core_reset    (core_reset),
    .test_enable   (scan_en),
    .issue_enable  (cfg_valid && cfg_enable),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_op        (iss_op),
    .iss_base      (iss_base),
    .iss_offset    (iss_offset),
    .iss_scale     (iss_scale),
    .iss_mask      (iss_mask),
    .iss_data      (iss_data),
    .main_op       (main_op),
    .main_base     (main_base),
    .main_offset   (main_offset),
    .main_scale    (main_scale),
    .main_mask     (main_mask),
    .main_data     (main_data),
    .agu_ready     (agu_ready),
    .store_book_ok (store_book_ok),
    .agu_load      (agu_load),
    .store_waiting (store_waiting),
    .accepted      (issue_accepted),
    .busy          (issue_busy)
  );

  // Quad address units
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    lsu_quad_agu u_agu (
      .clk         (clk),
      .test_enable (scan_en),
      .load        (agu_load),
      .size        (main_op[1:0]),
      .base        (main_base),
      .offset      (main_offset[quad*128 +: 128]),
      .scale       (main_scale),
      .mask        (main_mask[quad*4 +: 4]),
      .lane_line   (lane_line[quad*4*lsu_pkg::LINE_BITS +: 4*lsu_pkg::LINE_BITS]),
      .lane_word   (lane_word[quad*16 +: 16]),
      .lane_byte   (lane_byte[quad*8 +: 8]),
      .lane_done   (lane_done[quad*4 +: 4]),
      .lane_fault  (lane_fault[quad*4 +: 4])
    );
  end

  // Sort network
  lsu_sort #(
    .LANES (LANES)
  ) u_sort (
    .clk             (clk),
    .core_reset      (core_reset),
    .agu_load        (agu_load),
    .agu_ready       (agu_ready),
    .agu_op          (main_op),
    .agu_entry       (store_book_entry),
    .lane_line       (lane_line),
    .lane_done       (lane_done),
    .window_valid    (window_valid),
    .window_line     (window_line),
    .window_slot     (window_slot),
    .sort_valid      (sort_valid),
    .sort_ready      (sort_ready),
    .sort_op         (sort_op),
    .sort_entry      (sort_entry),
    .sort_leader     (sort_leader),
    .sort_first      (sort_first),
    .sort_match      (sort_match),
    .sort_match_slot (sort_match_slot),
    .busy            (sort_busy)
  );

  // Slot allocator
  lsu_alloc #(
    .LANES (LANES)
  ) u_alloc (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .cfg_reuse           (cfg_reuse),
    .sort_valid          (sort_valid),
    .sort_ready          (sort_ready),
    .sort_op             (sort_op),
    .sort_entry          (sort_entry),
    .sort_line           (lane_line),
    .sort_word           (lane_word),
    .sort_byte           (lane_byte),
    .sort_done           (lane_done),
    .sort_fault          (lane_fault),
    .sort_leader         (sort_leader),
    .sort_first          (sort_first),
    .sort_match          (sort_match),
    .sort_match_slot     (sort_match_slot),
    .window_valid        (window_valid),
    .window_line         (window_line),
    .window_slot         (window_slot),
    .map_ready           (map_ready),
    .map_push            (map_push),
    .map_op              (map_op),
    .map_entry           (map_entry),
    .map_lines           (map_lines),
    .map_bound           (map_bound),
    .map_word            (map_word),
    .map_byte            (map_byte),
    .map_done            (map_done),
    .map_fault           (map_fault),
    .map_leader          (map_leader),
    .map_slot            (map_slot),
    .queue_ready         (queue_ready),
    .queue_push          (queue_push),
    .queue_word          (queue_word),
    .slot_claim          (slot_claim),
    .slot_claim_index    (slot_claim_index),
    .tail_valid          (tail_valid),
    .tail_bound          (tail_bound),
    .place_write         (place_write),
    .place_entry         (place_entry),
    .place_word          (place_word),
    .place_enable        (place_enable),
    .place_bucket        (place_bucket),
    .event_reuse_hits    (event_reuse_hits),
    .event_faulted_lanes (event_faulted_lanes),
    .busy                (alloc_busy)
  );

  // Lane map
  lsu_lane_map #(
    .LANES (LANES)
  ) u_lane_map (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_enable  (scan_en),
    .map_ready    (map_ready),
    .map_push     (map_push),
    .map_op       (map_op),
    .map_entry    (map_entry),
    .map_lines    (map_lines),
    .map_bound    (map_bound),
    .map_word     (map_word),
    .map_byte     (map_byte),
    .map_done     (map_done),
    .map_fault    (map_fault),
    .map_leader   (map_leader),
    .map_slot     (map_slot),
    .next_valid   (next_valid),
    .next_entry   (next_entry),
    .next_pop     (next_pop),
    .busy         (map_busy)
  );

  // Return sequencer
  lsu_return #(
    .LANES (LANES)
  ) u_return (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .map_valid           (next_valid),
    .map_entry           (next_entry),
    .map_pop             (next_pop),
    .tail_valid          (tail_valid),
    .tail_bound          (tail_bound),
    .slot_valid          (slot_valid),
    .fill_bank           (fill_bank),
    .claim_valid         (claim_valid),
    .claim_index         (claim_index),
    .fill                (fill),
    .fill_slot           (fill_slot),
    .read_pick           (read_pick),
    .read_slot           (read_slot),
    .capture_bank        (capture_bank),
    .hold_load           (hold_load),
    .hold_new            (hold_new),
    .rotate_op           (rotate_op),
    .rotate_word         (rotate_word),
    .rotate_byte         (rotate_byte),
    .load_book_request   (load_book_request),
    .load_book_ok        (load_book_ok),
    .load_book_entry     (load_book_entry),
    .load_book           (load_book),
    .write_a             (write_a),
    .write_a_entry       (write_a_entry),
    .write_a_lanes       (write_a_lanes),
    .write_a_last        (write_a_last),
    .order_ready         (order_ready),
    .order_push          (order_push),
    .order_store         (order_store),
    .order_wait_complete (order_wait_complete),
    .order_wait_done     (order_wait_done),
    .order_release       (order_release),
    .order_entry         (order_entry),
    .order_mask          (order_mask),
    .order_fault         (order_fault),
    .busy                (return_busy)
  );

  // Line buffer
  lsu_line_buffer u_line_buffer (
    .clk              (clk),
    .port_reset       (port_reset),
    .core_reset       (core_reset),
    .test_enable      (scan_en),
    .l1_rsp_valid     (l1_rsp_valid),
    .l1_rsp_ready     (l1_rsp_ready),
    .l1_rsp_id        (l1_rsp_id),
    .l1_rsp_data      (l1_rsp_data),
    .slot_claim       (slot_claim),
    .slot_claim_index (slot_claim_index),
    .read_pick        (read_pick),
    .read_slot        (read_slot),
    .slot_valid       (slot_valid),
    .fill_bank        (fill_bank),
    .claim_valid      (claim_valid),
    .claim_index      (claim_index),
    .fill             (fill),
    .fill_slot        (fill_slot),
    .capture_bank     (capture_bank),
    .hold_load        (hold_load),
    .hold_new         (hold_new),
    .read_line        (read_line),
    .event_dropped    (event_dropped),
    .waiting_any      (waiting_any)
  );

  // Rotate-and-select network
  lsu_rotate #(
    .LANES (LANES)
  ) u_rotate (
    .line      (read_line),
    .op        (rotate_op),
    .lane_word (rotate_word),
    .lane_byte (rotate_byte),
    .lane_data (rotate_data)
  );

  // Staging register file
  lsu_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .store_book_ok     (store_book_ok),
    .store_book_entry  (store_book_entry),
    .store_waiting     (store_waiting),
    .store_book        (agu_load && main_op[lsu_pkg::OP_STORE]),
    .load_book_request (load_book_request),
    .load_book_ok      (load_book_ok),
    .load_book_entry   (load_book_entry),
    .load_book         (load_book),
    .write_a           (write_a),
    .write_a_entry     (write_a_entry),
    .write_a_lanes     (write_a_lanes),
    .write_a_data      (rotate_data),
    .write_a_last      (write_a_last),
    .write_b_data      (write_b_data),
    .place_write       (place_write),
    .place_entry       (place_entry),
    .place_word        (place_word),
    .place_enable      (place_enable),
    .place_bucket      (place_bucket),
    .read_a_entry      (read_a_entry),
    .read_a_data       (read_a_data),
    .read_b_entry      (read_b_entry),
    .read_b_data       (read_b_data),
    .place_read_entry  (place_read_entry),
    .place_read_word   (place_read_word),
    .place_read_enable (place_read_enable),
    .place_read_bucket (place_read_bucket),
    .store_done        (store_done),
    .store_done_entry  (store_done_entry),
    .release_entry     (release_entry),
    .release_index     (release_index),
    .entry_complete    (entry_complete),
    .entry_done        (entry_done)
  );

  // Writeback
  lsu_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk                 (clk),
    .port_reset          (port_reset),
    .core_reset          (core_reset),
    .test_enable         (scan_en),
    .order_ready         (order_ready),
    .order_push          (order_push),
    .order_store         (order_store),
    .order_wait_complete (order_wait_complete),
    .order_wait_done     (order_wait_done),
    .order_release       (order_release),
    .order_entry         (order_entry),
    .order_mask          (order_mask),
    .order_fault         (order_fault),
    .entry_complete      (entry_complete),
    .entry_done          (entry_done),
    .read_a_entry        (read_a_entry),
    .read_a_data         (read_a_data),
    .release_entry       (release_entry),
    .release_index       (release_index),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_store            (wb_store),
    .wb_mask             (wb_mask),
    .wb_fault            (wb_fault),
    .wb_data             (wb_data),
    .busy                (writeback_busy)
  );

  // L1 request queue
  lsu_req_queue u_req_queue (
    .clk              (clk),
    .port_reset       (port_reset),
    .core_reset       (core_reset),
    .queue_ready      (queue_ready),
    .queue_push       (queue_push),
    .queue_word       (queue_word),
    .front_word       (front_word),
    .assemble         (assemble),
    .send             (send),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (l1_req_ready),
    .l1_req_write     (l1_req_write),
    .l1_req_addr      (l1_req_addr),
    .l1_req_id        (l1_req_id),
    .store_done       (store_done),
    .store_done_entry (store_done_entry),
    .accepted         (request_accepted),
    .busy             (queue_busy)
  );

  // Store path
  lsu_store #(
    .LANES (LANES)
  ) u_store (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .main_size         (main_op[1:0]),
    .main_data         (main_data),
    .write_b_data      (write_b_data),
    .front_word        (front_word),
    .assemble          (assemble),
    .send              (send),
    .place_read_entry  (place_read_entry),
    .place_read_word   (place_read_word),
    .place_read_enable (place_read_enable),
    .place_read_bucket (place_read_bucket),
    .read_b_entry      (read_b_entry),
    .read_b_data       (read_b_data),
    .l1_req_be         (l1_req_be),
    .l1_req_data       (l1_req_data)
  );

  // Report the core idle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= !(issue_busy || sort_busy || alloc_busy || map_busy || return_busy || writeback_busy || queue_busy || waiting_any);
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
