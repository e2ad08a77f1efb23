// ============================================================================
// lens_warper.v
// Lens-distortion warper top level
// ============================================================================

module lens_warper #(
  parameter NEWTON_STEPS = 1,
  parameter SCAN_CHAINS  = 20
) (
  // Clocks and core reset
  input  wire                   clk_core,
  input  wire                   clk_fabric,
  input  wire                   rst_core_n,

  // AHB-Lite slave
  input  wire                   ahb_hresetn,
  input  wire                   ahb_hsel,
  input  wire [11:0]            ahb_haddr,
  input  wire [1:0]             ahb_htrans,
  input  wire                   ahb_hwrite,
  input  wire [2:0]             ahb_hsize,
  input  wire [31:0]            ahb_hwdata,
  input  wire                   ahb_hready,
  output wire [31:0]            ahb_hrdata,
  output wire                   ahb_hreadyout,
  output wire                   ahb_hresp,

  // Frame-start strobe
  input  wire                   frame_start,

  // Frame-store read request
  output wire                   fs_req_valid,
  input  wire                   fs_req_ready,
  output wire [31:0]            fs_req_addr,
  output wire [4:0]             fs_req_beats,

  // Frame-store read data
  input  wire                   fs_rd_valid,
  output wire                   fs_rd_ready,
  input  wire [127:0]           fs_rd_data,

  // Output tile stream
  output wire                   out_valid,
  input  wire                   out_ready,
  output wire [127:0]           out_data,
  output wire                   out_first,
  output wire                   out_last,

  // Scan
  input  wire                   scan_en,
  input  wire                   scan_mode,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, so the outputs start tied low.
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire core_rst_n;
  wire bus_rst_core_n;
  wire core_rst_fabric_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_bus_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (ahb_hresetn),
    .rst_out_n (bus_rst_core_n)
  );

  reset_sync u_core_reset_fabric_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_fabric_n)
  );

  // --------------------------------------------------------------------------
  // Register file and parameter transfer
  // --------------------------------------------------------------------------

  wire [31:0]  pend_k1;
  wire [31:0]  pend_k2;
  wire [31:0]  pend_k3;
  wire [31:0]  pend_p1;
  wire [31:0]  pend_p2;
  wire [31:0]  pend_out_x0;
  wire [31:0]  pend_out_dx;
  wire [31:0]  pend_out_y0;
  wire [31:0]  pend_out_dy;
  wire [31:0]  pend_src_cx;
  wire [31:0]  pend_src_cy;
  wire [31:0]  pend_src_fx;
  wire [31:0]  pend_src_fy;
  wire [31:0]  pend_src_size;
  wire [31:0]  pend_fs_base;
  wire [31:0]  pend_fs_stride;
  wire [31:0]  pend_tiles;
  wire [31:0]  pend_border;
  wire         commit;
  wire         strobe;
  wire         strobe_taken;
  wire         stale_start;
  wire         drop_busy;
  wire         drop_reset;
  wire         status_busy;
  wire         status_core_reset;
  wire         status_clipped;
  wire         status_singular;

  ahb_regs u_ahb_regs (
    .clk               (clk_fabric),
    .rst_n             (ahb_hresetn),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .frame_start       (frame_start),
    .strobe            (strobe),
    .strobe_taken      (strobe_taken),
    .stale_start       (stale_start),
    .drop_busy         (drop_busy),
    .drop_reset        (drop_reset),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_clipped    (status_clipped),
    .status_singular   (status_singular),
    .commit            (commit),
    .pend_k1           (pend_k1),
    .pend_k2           (pend_k2),
    .pend_k3           (pend_k3),
    .pend_p1           (pend_p1),
    .pend_p2           (pend_p2),
    .pend_out_x0       (pend_out_x0),
    .pend_out_dx       (pend_out_dx),
    .pend_out_y0       (pend_out_y0),
    .pend_out_dy       (pend_out_dy),
    .pend_src_cx       (pend_src_cx),
    .pend_src_cy       (pend_src_cy),
    .pend_src_fx       (pend_src_fx),
    .pend_src_fy       (pend_src_fy),
    .pend_src_size     (pend_src_size),
    .pend_fs_base      (pend_fs_base),
    .pend_fs_stride    (pend_fs_stride),
    .pend_tiles        (pend_tiles),
    .pend_border       (pend_border)
  );

  wire         frame_go;
  wire         frame_done;
  wire         frame_clipped;
  wire         nt_singular;
  wire [17:0]  k1;
  wire [17:0]  k2;
  wire [17:0]  k3;
  wire [17:0]  p1;
  wire [17:0]  p2;
  wire [31:0]  out_x0;
  wire [31:0]  out_dx;
  wire [31:0]  out_y0;
  wire [31:0]  out_dy;
  wire [19:0]  src_cx;
  wire [19:0]  src_cy;
  wire [23:0]  src_fx;
  wire [23:0]  src_fy;
  wire [11:0]  src_width;
  wire [11:0]  src_height;
  wire [31:0]  fs_base;
  wire [19:0]  fs_stride;
  wire [7:0]   tile_cols;
  wire [7:0]   tile_rows;
  wire [7:0]   row_first;
  wire         row_alternate;
  wire [15:0]  tiles_total;
  wire         key_zero;
  wire [12:0]  height_less_one;
  wire [12:0]  height_less_two;

  param_sync u_param_sync (
    .clk_fabric        (clk_fabric),
    .clk_core          (clk_core),
    .bus_rst_n         (ahb_hresetn),
    .core_rst_fabric_n (core_rst_fabric_n),
    .core_rst_n        (core_rst_n),
    .bus_rst_core_n    (bus_rst_core_n),
    .scan_en           (scan_en),
    .strobe            (strobe),
    .commit            (commit),
    .strobe_taken      (strobe_taken),
    .stale_start       (stale_start),
    .drop_busy         (drop_busy),
    .drop_reset        (drop_reset),
    .status_busy       (status_busy),
    .status_core_reset (status_core_reset),
    .status_clipped    (status_clipped),
    .status_singular   (status_singular),
    .pend_k1           (pend_k1),
    .pend_k2           (pend_k2),
    .pend_k3           (pend_k3),
    .pend_p1           (pend_p1),
    .pend_p2           (pend_p2),
    .pend_out_x0       (pend_out_x0),
    .pend_out_dx       (pend_out_dx),
    .pend_out_y0       (pend_out_y0),
    .pend_out_dy       (pend_out_dy),
    .pend_src_cx       (pend_src_cx),
    .pend_src_cy       (pend_src_cy),
    .pend_src_fx       (pend_src_fx),
    .pend_src_fy       (pend_src_fy),
    .pend_src_size     (pend_src_size),
    .pend_fs_base      (pend_fs_base),
    .pend_fs_stride    (pend_fs_stride),
    .pend_tiles        (pend_tiles),
    .pend_border       (pend_border),
    .frame_go          (frame_go),
    .frame_done        (frame_done),
    .frame_clipped     (frame_clipped),
    .frame_singular    (nt_singular),
    .k1                (k1),
    .k2                (k2),
    .k3                (k3),
    .p1                (p1),
    .p2                (p2),
    .out_x0            (out_x0),
    .out_dx            (out_dx),
    .out_y0            (out_y0),
    .out_dy            (out_dy),
    .src_cx            (src_cx),
    .src_cy            (src_cy),
    .src_fx            (src_fx),
    .src_fy            (src_fy),
    .src_width         (src_width),
    .src_height        (src_height),
    .fs_base           (fs_base),
    .fs_stride         (fs_stride),
    .tile_cols         (tile_cols),
    .tile_rows         (tile_rows),
    .row_first         (row_first),
    .row_alternate     (row_alternate),
    .tiles_total       (tiles_total),
    .key_zero          (key_zero),
    .height_less_one   (height_less_one),
    .height_less_two   (height_less_two)
  );

  // --------------------------------------------------------------------------
  // Tile sequencer and Newton step
  // --------------------------------------------------------------------------

  wire [1:0]   slot_phase;
  wire         seq_valid;
  wire [1:0]   seq_guess_src;
  wire [1:0]   seq_push_dst;
  wire         seq_main;
  wire [19:0]  seq_xd;
  wire [19:0]  seq_yd;
  wire         sol_avail;
  wire         seed_avail;
  wire         ring_space;

  tile_sequencer u_tile_sequencer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_go      (frame_go),
    .out_x0        (out_x0),
    .out_dx        (out_dx),
    .out_y0        (out_y0),
    .out_dy        (out_dy),
    .tile_cols     (tile_cols),
    .tile_rows     (tile_rows),
    .row_first     (row_first),
    .row_alternate (row_alternate),
    .ring_space    (ring_space),
    .sol_avail     (sol_avail),
    .seed_avail    (seed_avail),
    .slot_phase    (slot_phase),
    .seq_valid     (seq_valid),
    .seq_guess_src (seq_guess_src),
    .seq_push_dst  (seq_push_dst),
    .seq_main      (seq_main),
    .seq_xd        (seq_xd),
    .seq_yd        (seq_yd)
  );

  wire         nt_valid;
  wire [19:0]  nt_xu;
  wire [19:0]  nt_yu;

  newton_step #(
    .NEWTON_STEPS (NEWTON_STEPS)
  ) u_newton_step (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_go      (frame_go),
    .k1            (k1),
    .k2            (k2),
    .k3            (k3),
    .p1            (p1),
    .p2            (p2),
    .slot_phase    (slot_phase),
    .seq_valid     (seq_valid),
    .seq_guess_src (seq_guess_src),
    .seq_push_dst  (seq_push_dst),
    .seq_main      (seq_main),
    .seq_xd        (seq_xd),
    .seq_yd        (seq_yd),
    .sol_avail     (sol_avail),
    .seed_avail    (seed_avail),
    .nt_valid      (nt_valid),
    .nt_xu         (nt_xu),
    .nt_yu         (nt_yu),
    .nt_singular   (nt_singular)
  );

  // --------------------------------------------------------------------------
  // Source mapping and coordinate ring
  // --------------------------------------------------------------------------

  wire         sm_valid;
  wire [18:0]  sm_xs;
  wire [18:0]  sm_ys;

  source_map u_source_map (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .src_cx     (src_cx),
    .src_cy     (src_cy),
    .src_fx     (src_fx),
    .src_fy     (src_fy),
    .src_width  (src_width),
    .src_height (src_height),
    .nt_valid   (nt_valid),
    .nt_xu      (nt_xu),
    .nt_yu      (nt_yu),
    .sm_valid   (sm_valid),
    .sm_xs      (sm_xs),
    .sm_ys      (sm_ys)
  );

  wire         box_valid;
  wire         box_ready;
  wire [12:0]  box_min_ix;
  wire [12:0]  box_max_ix;
  wire [12:0]  box_min_iy;
  wire [12:0]  box_max_iy;
  wire         cb_valid;
  wire         cb_ready;
  wire [18:0]  cb_xs;
  wire [18:0]  cb_ys;

  coord_buffer u_coord_buffer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_go       (frame_go),
    .tiles_total    (tiles_total),
    .seq_main_issue (seq_valid & seq_main),
    .ring_space     (ring_space),
    .sm_valid       (sm_valid),
    .sm_xs          (sm_xs),
    .sm_ys          (sm_ys),
    .box_valid      (box_valid),
    .box_ready      (box_ready),
    .box_min_ix     (box_min_ix),
    .box_max_ix     (box_max_ix),
    .box_min_iy     (box_min_iy),
    .box_max_iy     (box_max_iy),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_xs          (cb_xs),
    .cb_ys          (cb_ys)
  );

  // --------------------------------------------------------------------------
  // Window fetch and source cache
  // --------------------------------------------------------------------------

  wire         win_valid;
  wire         win_ready;
  wire         win_set;
  wire [8:0]   win_word_lo;
  wire [12:0]  win_row_lo;
  wire         win_clip_x;
  wire         win_clip_y;
  wire         set_release;
  wire         fill_en;
  wire         fill_set;
  wire [1:0]   fill_bank;
  wire [7:0]   fill_addr;
  wire [255:0] fill_data;

  fetch_engine u_fetch_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_go       (frame_go),
    .tiles_total    (tiles_total),
    .fs_base        (fs_base),
    .fs_stride      (fs_stride),
    .src_width      (src_width),
    .src_height     (src_height),
    .box_valid      (box_valid),
    .box_ready      (box_ready),
    .box_min_ix     (box_min_ix),
    .box_max_ix     (box_max_ix),
    .box_min_iy     (box_min_iy),
    .box_max_iy     (box_max_iy),
    .fs_req_valid   (fs_req_valid),
    .fs_req_ready   (fs_req_ready),
    .fs_req_addr    (fs_req_addr),
    .fs_req_beats   (fs_req_beats),
    .fs_rd_valid    (fs_rd_valid),
    .fs_rd_ready    (fs_rd_ready),
    .fs_rd_data     (fs_rd_data),
    .fill_en        (fill_en),
    .fill_set       (fill_set),
    .fill_bank      (fill_bank),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_set        (win_set),
    .win_word_lo    (win_word_lo),
    .win_row_lo     (win_row_lo),
    .win_clip_x     (win_clip_x),
    .win_clip_y     (win_clip_y),
    .set_release    (set_release),
    .frame_clipped  (frame_clipped)
  );

  // --------------------------------------------------------------------------
  // Filter path
  // --------------------------------------------------------------------------

  filter_path u_filter_path (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_go     (frame_go),
    .tiles_total  (tiles_total),
    .src_width    (src_width),
    .src_height   (src_height),
    .key_zero     (key_zero),
    .height_less_one (height_less_one),
    .height_less_two (height_less_two),
    .cb_valid     (cb_valid),
    .cb_ready     (cb_ready),
    .cb_xs        (cb_xs),
    .cb_ys        (cb_ys),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_set      (win_set),
    .win_word_lo  (win_word_lo),
    .win_row_lo   (win_row_lo),
    .win_clip_x   (win_clip_x),
    .win_clip_y   (win_clip_y),
    .set_release  (set_release),
    .fill_en      (fill_en),
    .fill_set     (fill_set),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_last     (out_last),
    .frame_done   (frame_done)
  );

endmodule
