// ============================================================================
// param_sync.v
// Frame start and parameter transfer between clocks
// ============================================================================

module param_sync (
  input  wire        clk_fabric,
  input  wire        clk_core,
  input  wire        bus_rst_n,
  input  wire        core_rst_fabric_n,
  input  wire        core_rst_n,
  input  wire        bus_rst_core_n,
  input  wire        scan_en,
  input  wire        strobe,
  input  wire        commit,
  output wire        strobe_taken,
  output wire        stale_start,
  output wire        drop_busy,
  output wire        drop_reset,
  output wire        status_busy,
  output wire        status_core_reset,
  output wire        status_clipped,
  output wire        status_singular,
  input  wire [31:0] pend_k1,
  input  wire [31:0] pend_k2,
  input  wire [31:0] pend_k3,
  input  wire [31:0] pend_p1,
  input  wire [31:0] pend_p2,
  input  wire [31:0] pend_out_x0,
  input  wire [31:0] pend_out_dx,
  input  wire [31:0] pend_out_y0,
  input  wire [31:0] pend_out_dy,
  input  wire [31:0] pend_src_cx,
  input  wire [31:0] pend_src_cy,
  input  wire [31:0] pend_src_fx,
  input  wire [31:0] pend_src_fy,
  input  wire [31:0] pend_src_size,
  input  wire [31:0] pend_fs_base,
  input  wire [31:0] pend_fs_stride,
  input  wire [31:0] pend_tiles,
  input  wire [31:0] pend_border,
  output wire        frame_go,
  input  wire        frame_done,
  input  wire        frame_clipped,
  input  wire        frame_singular,
  output wire [17:0] k1,
  output wire [17:0] k2,
  output wire [17:0] k3,
  output wire [17:0] p1,
  output wire [17:0] p2,
  output wire [31:0] out_x0,
  output wire [31:0] out_dx,
  output wire [31:0] out_y0,
  output wire [31:0] out_dy,
  output wire [19:0] src_cx,
  output wire [19:0] src_cy,
  output wire [23:0] src_fx,
  output wire [23:0] src_fy,
  output wire [11:0] src_width,
  output wire [11:0] src_height,
  output wire [31:0] fs_base,
  output wire [19:0] fs_stride,
  output wire [7:0]  tile_cols,
  output wire [7:0]  tile_rows,
  output wire [7:0]  row_first,
  output wire        row_alternate,
  output wire [15:0] tiles_total,
  output wire        key_zero,
  output wire [12:0] height_less_one,
  output wire [12:0] height_less_two
);

  // Handshake
  reg  request_q;
  reg  tag_q;
  reg  ack_q;
  reg  busy_q;
  wire request_core;
  wire ack_fabric;
  wire busy_fabric;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  wire fabric_link_rst_n = bus_rst_n & core_rst_fabric_n;

  sync_2ff u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     (ack_q),
    .q     (ack_fabric)
  );

  // Only the core reset clears the busy synchronizer, so a frame that outlives
  // a bus reset still blocks a strobe in the first cycle after the release.
  sync_2ff u_busy_sync (
    .clk   (clk_fabric),
    .rst_n (core_rst_fabric_n),
    .d     (busy_q),
    .q     (busy_fabric)
  );

  // Strobe outcome
  wire frame_open = (request_q ^ ack_fabric) | busy_fabric;
  wire take = strobe & fabric_link_rst_n & ~frame_open;
  wire held_load = take & commit;

  assign strobe_taken = take;
  assign stale_start = take & ~commit;
  assign drop_busy = strobe & core_rst_fabric_n & frame_open;
  assign drop_reset = strobe & ~core_rst_fabric_n;
  assign status_busy = frame_open;

  // Core reset status, sampled so that no path runs from the reset pin to the bus
  reg core_reset_status_q;

  always @(posedge clk_fabric) begin
    core_reset_status_q <= ~core_rst_fabric_n;
  end

  assign status_core_reset = core_reset_status_q;

  // Request toggle
  always @(posedge clk_fabric) begin
    if (!fabric_link_rst_n)
      request_q <= 1'b0;
    else if (take)
      request_q <= ~request_q;
  end

  // Held set
  wire held_clk;

  clock_gate u_held_gate (
    .clk       (clk_fabric),
    .rst_n     (core_rst_fabric_n),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  reg [17:0] held_k1_q;
  reg [17:0] held_k2_q;
  reg [17:0] held_k3_q;
  reg [17:0] held_p1_q;
  reg [17:0] held_p2_q;
  reg [31:0] held_out_x0_q;
  reg [31:0] held_out_dx_q;
  reg [31:0] held_out_y0_q;
  reg [31:0] held_out_dy_q;
  reg [19:0] held_src_cx_q;
  reg [19:0] held_src_cy_q;
  reg [23:0] held_src_fx_q;
  reg [23:0] held_src_fy_q;
  reg [11:0] held_src_width_q;
  reg [11:0] held_src_height_q;
  reg [26:0] held_fs_base_q;
  reg [14:0] held_fs_stride_q;
  reg [7:0]  held_tile_cols_q;
  reg [7:0]  held_tile_rows_q;
  reg [7:0]  held_row_first_q;
  reg        held_row_alternate_q;
  reg [15:0] held_tiles_total_q;

  // The tile count is multiplied on the fabric clock, where the 8x8 product fits in one cycle.
  always @(posedge held_clk) begin
    if (!core_rst_fabric_n) begin
      held_k1_q <= 18'd0;
      held_k2_q <= 18'd0;
      held_k3_q <= 18'd0;
      held_p1_q <= 18'd0;
      held_p2_q <= 18'd0;
      held_out_x0_q <= 32'd0;
      held_out_dx_q <= 32'd0;
      held_out_y0_q <= 32'd0;
      held_out_dy_q <= 32'd0;
      held_src_cx_q <= 20'd0;
      held_src_cy_q <= 20'd0;
      held_src_fx_q <= 24'd0;
      held_src_fy_q <= 24'd0;
      held_src_width_q <= 12'd0;
      held_src_height_q <= 12'd0;
      held_fs_base_q <= 27'd0;
      held_fs_stride_q <= 15'd0;
      held_tile_cols_q <= 8'd0;
      held_tile_rows_q <= 8'd0;
      held_row_first_q <= 8'd0;
      held_row_alternate_q <= 1'b0;
      held_tiles_total_q <= 16'd0;
    end else begin
      held_k1_q <= pend_k1[17:0];
      held_k2_q <= pend_k2[17:0];
      held_k3_q <= pend_k3[17:0];
      held_p1_q <= pend_p1[17:0];
      held_p2_q <= pend_p2[17:0];
      held_out_x0_q <= pend_out_x0;
      held_out_dx_q <= pend_out_dx;
      held_out_y0_q <= pend_out_y0;
      held_out_dy_q <= pend_out_dy;
      held_src_cx_q <= pend_src_cx[19:0];
      held_src_cy_q <= pend_src_cy[19:0];
      held_src_fx_q <= pend_src_fx[23:0];
      held_src_fy_q <= pend_src_fy[23:0];
      held_src_width_q <= pend_src_size[11:0];
      held_src_height_q <= pend_src_size[27:16];
      held_fs_base_q <= pend_fs_base[31:5];
      held_fs_stride_q <= pend_fs_stride[19:5];
      held_tile_cols_q <= pend_tiles[7:0];
      held_tile_rows_q <= pend_tiles[15:8];
      held_row_first_q <= pend_tiles[23:16];
      held_row_alternate_q <= pend_tiles[24];
      held_tiles_total_q <= pend_tiles[7:0] * pend_tiles[15:8];
    end
  end

  // The last two source rows are found here, on the fabric clock, so that
  // the core's key border test compares without an adder.
  reg        held_key_zero_q;
  reg [12:0] held_height_less_one_q;
  reg [12:0] held_height_less_two_q;

  always @(posedge held_clk) begin
    if (!core_rst_fabric_n) begin
      held_key_zero_q        <= 1'b0;
      held_height_less_one_q <= 13'd0;
      held_height_less_two_q <= 13'd0;
    end else begin
      held_key_zero_q        <= pend_border[0];
      held_height_less_one_q <= {1'b0, pend_src_size[27:16]} - 13'd1;
      held_height_less_two_q <= {1'b0, pend_src_size[27:16]} - 13'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  wire core_link_rst_n = core_rst_n & bus_rst_core_n;

  reg  loaded_q;
  reg  frame_go_q;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  // Frame start and end
  wire start = (request_core ^ tag_q) & ~busy_q;
  wire frame_empty = (tiles_total == 16'd0);
  wire frame_end = (busy_q & frame_done) | (loaded_q & frame_empty);

  always @(posedge clk_core) begin
    if (!core_link_rst_n) begin
      tag_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start)
        tag_q <= request_core;
      if (frame_end)
        ack_q <= tag_q;
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      loaded_q <= 1'b0;
      frame_go_q <= 1'b0;
    end else begin
      loaded_q <= start;
      frame_go_q <= loaded_q & ~frame_empty;
      if (start)
        busy_q <= 1'b1;
      else if (frame_end)
        busy_q <= 1'b0;
    end
  end

  assign frame_go = frame_go_q;

  // Active set
  wire active_clk;

  clock_gate u_active_gate (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  reg [17:0] active_k1_q;
  reg [17:0] active_k2_q;
  reg [17:0] active_k3_q;
  reg [17:0] active_p1_q;
  reg [17:0] active_p2_q;
  reg [31:0] active_out_x0_q;
  reg [31:0] active_out_dx_q;
  reg [31:0] active_out_y0_q;
  reg [31:0] active_out_dy_q;
  reg [19:0] active_src_cx_q;
  reg [19:0] active_src_cy_q;
  reg [23:0] active_src_fx_q;
  reg [23:0] active_src_fy_q;
  reg [11:0] active_src_width_q;
  reg [11:0] active_src_height_q;
  reg [26:0] active_fs_base_q;
  reg [14:0] active_fs_stride_q;
  reg [7:0]  active_tile_cols_q;
  reg [7:0]  active_tile_rows_q;
  reg [7:0]  active_row_first_q;
  reg        active_row_alternate_q;
  reg [15:0] active_tiles_total_q;

  // The held set does not change from the request toggle until the
  // acknowledge. It is sampled without a synchronizer, qualified by the
  // synchronized request.
  always @(posedge active_clk) begin
    if (!core_rst_n) begin
      active_k1_q <= 18'd0;
      active_k2_q <= 18'd0;
      active_k3_q <= 18'd0;
      active_p1_q <= 18'd0;
      active_p2_q <= 18'd0;
      active_out_x0_q <= 32'd0;
      active_out_dx_q <= 32'd0;
      active_out_y0_q <= 32'd0;
      active_out_dy_q <= 32'd0;
      active_src_cx_q <= 20'd0;
      active_src_cy_q <= 20'd0;
      active_src_fx_q <= 24'd0;
      active_src_fy_q <= 24'd0;
      active_src_width_q <= 12'd0;
      active_src_height_q <= 12'd0;
      active_fs_base_q <= 27'd0;
      active_fs_stride_q <= 15'd0;
      active_tile_cols_q <= 8'd0;
      active_tile_rows_q <= 8'd0;
      active_row_first_q <= 8'd0;
      active_row_alternate_q <= 1'b0;
      active_tiles_total_q <= 16'd0;
    end else begin
      active_k1_q <= held_k1_q;
      active_k2_q <= held_k2_q;
      active_k3_q <= held_k3_q;
      active_p1_q <= held_p1_q;
      active_p2_q <= held_p2_q;
      active_out_x0_q <= held_out_x0_q;
      active_out_dx_q <= held_out_dx_q;
      active_out_y0_q <= held_out_y0_q;
      active_out_dy_q <= held_out_dy_q;
      active_src_cx_q <= held_src_cx_q;
      active_src_cy_q <= held_src_cy_q;
      active_src_fx_q <= held_src_fx_q;
      active_src_fy_q <= held_src_fy_q;
      active_src_width_q <= held_src_width_q;
      active_src_height_q <= held_src_height_q;
      active_fs_base_q <= held_fs_base_q;
      active_fs_stride_q <= held_fs_stride_q;
      active_tile_cols_q <= held_tile_cols_q;
      active_tile_rows_q <= held_tile_rows_q;
      active_row_first_q <= held_row_first_q;
      active_row_alternate_q <= held_row_alternate_q;
      active_tiles_total_q <= held_tiles_total_q;
    end
  end

  reg        active_key_zero_q;
  reg [12:0] active_height_less_one_q;
  reg [12:0] active_height_less_two_q;

  always @(posedge active_clk) begin
    if (!core_rst_n) begin
      active_key_zero_q        <= 1'b0;
      active_height_less_one_q <= 13'd0;
      active_height_less_two_q <= 13'd0;
    end else begin
      active_key_zero_q        <= held_key_zero_q;
      active_height_less_one_q <= held_height_less_one_q;
      active_height_less_two_q <= held_height_less_two_q;
    end
  end

  assign k1 = active_k1_q;
  assign k2 = active_k2_q;
  assign k3 = active_k3_q;
  assign p1 = active_p1_q;
  assign p2 = active_p2_q;
  assign out_x0 = active_out_x0_q;
  assign out_dx = active_out_dx_q;
  assign out_y0 = active_out_y0_q;
  assign out_dy = active_out_dy_q;
  assign src_cx = active_src_cx_q;
  assign src_cy = active_src_cy_q;
  assign src_fx = active_src_fx_q;
  assign src_fy = active_src_fy_q;
  assign src_width = active_src_width_q;
  assign src_height = active_src_height_q;
  assign fs_base = {active_fs_base_q, 5'd0};
  assign fs_stride = {active_fs_stride_q, 5'd0};
  assign tile_cols = active_tile_cols_q;
  assign tile_rows = active_tile_rows_q;
  assign row_first = active_row_first_q;
  assign row_alternate = active_row_alternate_q;
  assign tiles_total = active_tiles_total_q;
  assign key_zero = active_key_zero_q;
  assign height_less_one = active_height_less_one_q;
  assign height_less_two = active_height_less_two_q;

  // --------------------------------------------------------------------------
  // Per-frame flags
  // --------------------------------------------------------------------------

  reg clipped_q;
  reg singular_q;

  // The fabric reports the rising edge of a flag. A flag still high from the
  // last frame must therefore be seen low there before the new frame raises
  // it, which takes two fabric cycles. No flag can arrive that soon after the
  // load, because of the pipeline depth.
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      clipped_q <= 1'b0;
      singular_q <= 1'b0;
    end else begin
      if (frame_clipped)
        clipped_q <= 1'b1;
      else if (start)
        clipped_q <= 1'b0;
      if (frame_singular)
        singular_q <= 1'b1;
      else if (start)
        singular_q <= 1'b0;
    end
  end

  // Cleared by the core reset only. Clearing on a bus reset would show a false
  // rising edge after it.
  sync_2ff u_clipped_sync (
    .clk   (clk_fabric),
    .rst_n (core_rst_fabric_n),
    .d     (clipped_q),
    .q     (status_clipped)
  );

  sync_2ff u_singular_sync (
    .clk   (clk_fabric),
    .rst_n (core_rst_fabric_n),
    .d     (singular_q),
    .q     (status_singular)
  );

endmodule
