// Configuration registers and clock crossings

module lsu_config #(
  parameter int LANES = 16
) (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        clk,
  input  logic        core_reset,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_reuse,
  input  logic        event_halfwarp,
  input  logic        event_l1_request,
  input  logic [4:0]  event_reuse_hits,
  input  logic [4:0]  event_faulted_lanes,
  input  logic        event_dropped,
  input  logic        core_idle
);

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_COMMAND = 4'd3;
  localparam logic [3:0] INDEX_HALFWARPS = 4'd4;
  localparam logic [3:0] INDEX_L1_REQUESTS = 4'd5;
  localparam logic [3:0] INDEX_REUSE_HITS = 4'd6;
  localparam logic [3:0] INDEX_FAULTED_LANES = 4'd7;
  localparam logic [3:0] INDEX_DROPPED_RESPONSES = 4'd8;
  localparam int COUNTERS = 5;
  localparam logic [31:0] ID_VALUE = {16'h534C, 8'h01, 8'(LANES)};

  logic fabric_reset;

  // Apply the bus reset on hclk edges
  assign fabric_reset = ~ahb_hresetn;

  logic       transfer;
  logic [3:0] register_index;
  logic       address_ok;
  logic       access_ok;
  logic       access_error;
  logic       read_access;
  logic       write_access;
  logic       error_first_cycle;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign register_index = ahb_haddr[5:2];
  assign address_ok = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (register_index <= INDEX_DROPPED_RESPONSES);
  assign access_ok = address_ok & (ahb_hsize == 3'd2);
  assign access_error = transfer & ~access_ok;
  assign read_access = transfer & access_ok & ~ahb_hwrite;
  assign write_access = transfer & access_ok & ahb_hwrite;
  assign error_first_cycle = ahb_hresp & ~ahb_hreadyout;

  // Answer OKAY at once or ERROR in two cycles
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_first_cycle) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= ~access_error;
      ahb_hresp <= access_error;
    end
  end

  logic write_ctrl_q;
  logic write_command_q;
  logic capture_request;
  logic clear_request;

  // Mark writes for their data phase
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_ctrl_q <= 1'b0;
      write_command_q <= 1'b0;
    end else begin
      write_ctrl_q <= write_access & (register_index == INDEX_CTRL);
      write_command_q <= write_access & (register_index == INDEX_COMMAND);
    end
  end

  assign capture_request = write_command_q & ahb_hwdata[0];
  assign clear_request = write_command_q & ahb_hwdata[1];

  logic ctrl_enable_q;
  logic ctrl_reuse_q;

  // Write CTRL
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ctrl_enable_q <= 1'b1;
      ctrl_reuse_q <= 1'b1;
    end else if (write_ctrl_q) begin
      ctrl_enable_q <= ahb_hwdata[0];
      ctrl_reuse_q <= ahb_hwdata[1];
    end
  end

  logic [1:0] settle_q;
  logic       settled;

  // Wait for the acknowledge synchronizers to refill after a fabric reset
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      settle_q <= 2'd2;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  assign settled = (settle_q == 2'd0);

  logic cfg_launch;
  logic cfg_request_q;
  logic cfg_dirty_q;
  logic clear_pending_q;
  logic cfg_ack_hclk;
  logic cfg_valid_hclk;
  logic word_enable_q;
  logic word_reuse_q;
  logic word_clear_q;
  logic cfg_ack_q;
  logic cfg_valid_q;

  // Offer the configuration word to the core
  // A word is sent when CTRL or a clear is new, and whenever the core reports
  // that it has no configuration, which is the case after every core reset.
  assign cfg_launch = ahb_hresetn & settled & ~cfg_request_q & ~cfg_ack_hclk & (cfg_dirty_q | ~cfg_valid_hclk);

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      cfg_request_q <= 1'b0;
      cfg_dirty_q <= 1'b1;
      clear_pending_q <= 1'b0;
    end else begin
      if (cfg_launch) begin
        cfg_request_q <= 1'b1;
      end else if (cfg_ack_hclk) begin
        cfg_request_q <= 1'b0;
      end
      cfg_dirty_q <= (cfg_dirty_q & ~cfg_launch) | write_ctrl_q | clear_request;
      clear_pending_q <= (clear_pending_q & ~cfg_launch) | clear_request;
    end
  end

  // Hold the word while it is offered
  // The word has no reset, so a fabric reset cannot change it while the core
  // may be sampling it.
  always_ff @(posedge hclk) begin
    if (cfg_launch) begin
      word_enable_q <= ctrl_enable_q;
      word_reuse_q <= ctrl_reuse_q;
      word_clear_q <= clear_pending_q;
    end
  end

  lsu_sync u_cfg_ack_sync (
    .clk (hclk),
    .rst (fabric_reset),
    .d   (cfg_ack_q),
    .q   (cfg_ack_hclk)
  );

  logic                      snapshot_launch;
  logic                      snapshot_done;
  logic                      snapshot_request_q;
  logic                      capture_pending_q;
  logic                      snapshot_ack_hclk;
  logic                      snapshot_ack_q;
  logic                      in_reset_hclk;
  logic [COUNTERS-1:0][31:0] snapshot_q;
  logic [COUNTERS-1:0][31:0] held_count_q;

  // Request a counter snapshot
  assign snapshot_launch = settled & capture_pending_q & ~snapshot_request_q & ~snapshot_ack_hclk;
  assign snapshot_done = snapshot_request_q & snapshot_ack_hclk;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      snapshot_request_q <= 1'b0;
      capture_pending_q <= 1'b0;
    end else begin
      if (snapshot_launch) begin
        snapshot_request_q <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_request_q <= 1'b0;
      end
      capture_pending_q <= (capture_pending_q & ~snapshot_launch) | capture_request;
    end
  end

  lsu_sync u_snapshot_ack_sync (
    .clk (hclk),
    .rst (fabric_reset),
    .d   (snapshot_ack_q),
    .q   (snapshot_ack_hclk)
  );

  // Copy the held counts, or clear them while the core is in reset
  always_ff @(posedge hclk) begin
    if (fabric_reset | in_reset_hclk) begin
      snapshot_q <= '0;
    end else if (snapshot_done) begin
      snapshot_q <= held_count_q;
    end
  end

  logic idle_hclk;
  logic in_reset_q;
  logic idle_q;

  // Follow the core's status levels
  // These synchronizers have no reset, so STATUS stays true through a fabric
  // reset, which leaves the core as it is.
  lsu_sync u_in_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (in_reset_q),
    .q   (in_reset_hclk)
  );

  lsu_sync u_idle_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (idle_q),
    .q   (idle_hclk)
  );

  lsu_sync u_cfg_valid_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (cfg_valid_q),
    .q   (cfg_valid_hclk)
  );

  logic ctrl_enable_view;
  logic ctrl_reuse_view;
  logic snapshot_busy;
  logic [31:0] read_value;

  // Forward a write in its data phase to a read behind it
  assign ctrl_enable_view = write_ctrl_q ? ahb_hwdata[0] : ctrl_enable_q;
  assign ctrl_reuse_view = write_ctrl_q ? ahb_hwdata[1] : ctrl_reuse_q;
  assign snapshot_busy = capture_pending_q | snapshot_request_q | capture_request;

  // Select the read data
  always_comb begin
    case (register_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CTRL: read_value = {30'd0, ctrl_reuse_view, ctrl_enable_view};
      INDEX_STATUS: read_value = {29'd0, snapshot_busy, in_reset_hclk, idle_hclk};
      INDEX_HALFWARPS: read_value = snapshot_q[0];
      INDEX_L1_REQUESTS: read_value = snapshot_q[1];
      INDEX_REUSE_HITS: read_value = snapshot_q[2];
      INDEX_FAULTED_LANES: read_value = snapshot_q[3];
      INDEX_DROPPED_RESPONSES: read_value = snapshot_q[4];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_hrdata <= 32'd0;
    end else if (read_access) begin
      ahb_hrdata <= read_value;
    end
  end

  logic       event_halfwarp_q;
  logic       event_l1_request_q;
  logic [4:0] event_reuse_hits_q;
  logic [4:0] event_faulted_lanes_q;
  logic       event_dropped_q;

  // Register the core's status and events
  always_ff @(posedge clk) begin
    in_reset_q <= core_reset;
    idle_q <= core_idle;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_halfwarp_q <= 1'b0;
      event_l1_request_q <= 1'b0;
      event_reuse_hits_q <= 5'd0;
      event_faulted_lanes_q <= 5'd0;
      event_dropped_q <= 1'b0;
    end else begin
      event_halfwarp_q <= event_halfwarp;
      event_l1_request_q <= event_l1_request;
      event_reuse_hits_q <= event_reuse_hits;
      event_faulted_lanes_q <= event_faulted_lanes;
      event_dropped_q <= event_dropped;
    end
  end

  logic cfg_request_clk;
  logic cfg_take;
  logic cfg_enable_q;
  logic cfg_reuse_q;
  logic counter_clear_q;

  // Take the configuration word
  lsu_sync u_cfg_request_sync (
    .clk (clk),
    .rst (core_reset),
    .d   (cfg_request_q),
    .q   (cfg_request_clk)
  );

  assign cfg_take = cfg_request_clk & ~cfg_ack_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_ack_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_reuse_q <= 1'b0;
      counter_clear_q <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack_q <= 1'b1;
      cfg_valid_q <= 1'b1;
      cfg_enable_q <= word_enable_q;
      cfg_reuse_q <= word_reuse_q;
      counter_clear_q <= word_clear_q;
    end else begin
      counter_clear_q <= 1'b0;
      if (!cfg_request_clk) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_enable = cfg_enable_q;
  assign cfg_reuse = cfg_reuse_q;

  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0][31:0] count_q;

  // Count events
  assign increment[0] = {4'd0, event_halfwarp_q};
  assign increment[1] = {4'd0, event_l1_request_q};
  assign increment[2] = event_reuse_hits_q;
  assign increment[3] = event_faulted_lanes_q;
  assign increment[4] = {4'd0, event_dropped_q};

  always_ff @(posedge clk) begin
    if (core_reset || counter_clear_q) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_q[i] <= count_q[i] + 32'(increment[i]);
      end
    end
  end

  logic snapshot_request_clk;
  logic snapshot_take;

  // Take a snapshot when the fabric asks
  lsu_sync u_snapshot_request_sync (
    .clk (clk),
    .rst (core_reset),
    .d   (snapshot_request_q),
    .q   (snapshot_request_clk)
  );

  assign snapshot_take = snapshot_request_clk & ~snapshot_ack_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_ack_q <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack_q <= 1'b1;
    end else if (!snapshot_request_clk) begin
      snapshot_ack_q <= 1'b0;
    end
  end

  // Hold the counts while the fabric copies them
  // These have no reset, so a core reset cannot change them during the copy.
  // They may change while the acknowledge is low, since the fabric side only
  // copies them after it has seen the acknowledge of its own request.
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      held_count_q <= count_q;
    end
  end

endmodule
