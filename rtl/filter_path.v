// ============================================================================
// filter_path.v
// Source cache, bicubic filter and output packer
// ============================================================================

module filter_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         frame_go,
  input  wire [15:0]  tiles_total,
  input  wire [11:0]  src_width,
  input  wire [11:0]  src_height,
  input  wire         key_zero,
  input  wire [12:0]  height_less_one,
  input  wire [12:0]  height_less_two,

  // Source coordinates
  input  wire         cb_valid,
  output wire         cb_ready,
  input  wire [18:0]  cb_xs,
  input  wire [18:0]  cb_ys,

  // Tile windows
  input  wire         win_valid,
  output wire         win_ready,
  input  wire         win_set,
  input  wire [8:0]   win_word_lo,
  input  wire [12:0]  win_row_lo,
  input  wire         win_clip_x,
  input  wire         win_clip_y,
  output wire         set_release,

  // Cache fill
  input  wire         fill_en,
  input  wire         fill_set,
  input  wire [1:0]   fill_bank,
  input  wire [7:0]   fill_addr,
  input  wire [255:0] fill_data,

  // Output tile stream
  output wire         out_valid,
  input  wire         out_ready,
  output wire [127:0] out_data,
  output wire         out_first,
  output wire         out_last,
  output wire         frame_done
);

  // Rows outside the frame arrive in the window as copies of the edge row, so
  // the filter needs no height of its own and src_height is left unused.

  wire          credit_return;
  wire          read_enable;
  wire          read_set;
  wire [3:0]    read_word;
  wire [15:0]   read_row;
  wire [1023:0] read_data;
  wire [7:0]    lane_load;
  wire          tap_enable;
  wire [1:0]    tap_plane;
  wire [11:0]   tap_luma_lane;
  wire [7:0]    tap_chroma_pair;
  wire [42:0]   weight_luma;
  wire [42:0]   weight_chroma;
  wire [3:0]    key_column_zero;
  wire [3:0]    key_bank_zero;
  wire [51:0]   weight_vertical;
  wire [3:0]    vertical_negative;
  wire          column_slot;
  wire [1:0]    column_plane;
  wire          column_odd;
  wire [63:0]   row_sums;
  wire          pixel_valid;
  wire [29:0]   pixel_data;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  filter_control u_filter_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .src_width         (src_width),
    .src_height        (src_height),
    .height_less_one   (height_less_one),
    .height_less_two   (height_less_two),
    .key_zero          (key_zero),
    .cb_valid          (cb_valid),
    .cb_ready          (cb_ready),
    .cb_xs             (cb_xs),
    .cb_ys             (cb_ys),
    .win_valid         (win_valid),
    .win_ready         (win_ready),
    .win_set           (win_set),
    .win_word_lo       (win_word_lo),
    .win_row_lo        (win_row_lo),
    .win_clip_x        (win_clip_x),
    .win_clip_y        (win_clip_y),
    .set_release       (set_release),
    .credit_return     (credit_return),
    .read_enable       (read_enable),
    .read_set          (read_set),
    .read_word         (read_word),
    .read_row          (read_row),
    .lane_load         (lane_load),
    .tap_enable        (tap_enable),
    .tap_plane         (tap_plane),
    .tap_luma_lane     (tap_luma_lane),
    .tap_chroma_pair   (tap_chroma_pair),
    .weight_luma       (weight_luma),
    .weight_chroma     (weight_chroma),
    .key_column_zero   (key_column_zero),
    .key_bank_zero     (key_bank_zero),
    .weight_vertical   (weight_vertical),
    .vertical_negative (vertical_negative),
    .column_slot       (column_slot),
    .column_plane      (column_plane),
    .column_odd        (column_odd)
  );

  // --------------------------------------------------------------------------
  // Source cache
  // --------------------------------------------------------------------------

  source_cache u_source_cache (
    .clk         (clk),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_word   (read_word),
    .read_row    (read_row),
    .fill_en     (fill_en),
    .fill_set    (fill_set),
    .fill_bank   (fill_bank),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .read_data   (read_data)
  );

  // --------------------------------------------------------------------------
  // Row filters, one per bank
  // --------------------------------------------------------------------------

  filter_row u_filter_row0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_data       (read_data[255:0]),
    .lane_load       (lane_load),
    .tap_enable      (tap_enable),
    .tap_plane       (tap_plane),
    .tap_luma_lane   (tap_luma_lane),
    .tap_chroma_pair (tap_chroma_pair),
    .weight_luma     (weight_luma),
    .weight_chroma   (weight_chroma),
    .key_column_zero (key_column_zero),
    .key_row_zero    (key_bank_zero[0]),
    .row_sum         (row_sums[15:0])
  );

  filter_row u_filter_row1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_data       (read_data[511:256]),
    .lane_load       (lane_load),
    .tap_enable      (tap_enable),
    .tap_plane       (tap_plane),
    .tap_luma_lane   (tap_luma_lane),
    .tap_chroma_pair (tap_chroma_pair),
    .weight_luma     (weight_luma),
    .weight_chroma   (weight_chroma),
    .key_column_zero (key_column_zero),
    .key_row_zero    (key_bank_zero[1]),
    .row_sum         (row_sums[31:16])
  );

  filter_row u_filter_row2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_data       (read_data[767:512]),
    .lane_load       (lane_load),
    .tap_enable      (tap_enable),
    .tap_plane       (tap_plane),
    .tap_luma_lane   (tap_luma_lane),
    .tap_chroma_pair (tap_chroma_pair),
    .weight_luma     (weight_luma),
    .weight_chroma   (weight_chroma),
    .key_column_zero (key_column_zero),
    .key_row_zero    (key_bank_zero[2]),
    .row_sum         (row_sums[47:32])
  );

  filter_row u_filter_row3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_data       (read_data[1023:768]),
    .lane_load       (lane_load),
    .tap_enable      (tap_enable),
    .tap_plane       (tap_plane),
    .tap_luma_lane   (tap_luma_lane),
    .tap_chroma_pair (tap_chroma_pair),
    .weight_luma     (weight_luma),
    .weight_chroma   (weight_chroma),
    .key_column_zero (key_column_zero),
    .key_row_zero    (key_bank_zero[3]),
    .row_sum         (row_sums[63:48])
  );

  // --------------------------------------------------------------------------
  // Column filter and output
  // --------------------------------------------------------------------------

  filter_column u_filter_column (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .row_sums          (row_sums),
    .weight_vertical   (weight_vertical),
    .vertical_negative (vertical_negative),
    .column_slot       (column_slot),
    .column_plane      (column_plane),
    .column_odd        (column_odd),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data)
  );

  output_packer u_output_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_go      (frame_go),
    .tiles_total   (tiles_total),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .frame_done    (frame_done)
  );

endmodule
