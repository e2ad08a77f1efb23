// ============================================================================
// filter_control.v
// Filter issue, cache addressing, tap selects and weights
// ============================================================================

module filter_control (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [11:0]  src_width,
  input  wire [11:0]  src_height,
  input  wire [12:0]  height_less_one,
  input  wire [12:0]  height_less_two,
  input  wire         key_zero,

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

  // Output space
  input  wire         credit_return,

  // Cache reads
  output wire         read_enable,
  output wire         read_set,
  output wire [3:0]   read_word,
  output wire [15:0]  read_row,

  // Row filters
  output wire [7:0]   lane_load,
  output wire         tap_enable,
  output wire [1:0]   tap_plane,
  output wire [11:0]  tap_luma_lane,
  output wire [7:0]   tap_chroma_pair,
  output wire [42:0]  weight_luma,
  output wire [42:0]  weight_chroma,
  output wire [3:0]   key_column_zero,
  output wire [3:0]   key_bank_zero,

  // Column filter
  output wire [51:0]  weight_vertical,
  output wire [3:0]   vertical_negative,
  output wire         column_slot,
  output wire [1:0]   column_plane,
  output wire         column_odd
);

  // Pixel slots held by the output packer: three in assembly and two beats.
  localparam [3:0] CREDITS = 4'd11;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  reg  [1:0]  gap_q;
  reg         tile_open_q;
  reg  [8:0]  pixel_count_q;
  reg  [3:0]  credit_q;
  reg  [13:0] stage_valid_q;

  wire slot_free       = (gap_q == 2'd0);
  wire credit_ok       = (credit_q != 4'd0);
  wire tile_pixel_last = (pixel_count_q == 9'd511);

  // Stages 1 to 3 read the window registers, so the next window is taken no
  // earlier than four cycles after the last pixel of a tile, together with
  // the first pixel of its own tile when both are there.
  assign win_ready = slot_free & ~tile_open_q;
  assign cb_ready  = slot_free & credit_ok & (tile_open_q | win_valid);

  wire window_take = win_valid & win_ready;
  wire issue       = cb_valid & cb_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      gap_q         <= 2'd0;
      tile_open_q   <= 1'b0;
      pixel_count_q <= 9'd0;
      credit_q      <= CREDITS;
      stage_valid_q <= 14'd0;
    end else begin
      if (issue)
        gap_q <= 2'd3;
      else if (!slot_free)
        gap_q <= gap_q - 2'd1;

      if (window_take)
        tile_open_q <= 1'b1;
      else if (issue && tile_pixel_last)
        tile_open_q <= 1'b0;

      if (issue)
        pixel_count_q <= pixel_count_q + 9'd1;

      credit_q <= credit_q - {3'd0, issue} + {1'b0, credit_return, 2'd0};

      // Bit n marks cycle n after issue. Reads take cycles 4 and 5, the row
      // taps cycles 7 to 10 and the column cycles 11 to 14.
      stage_valid_q <= {stage_valid_q[12:0], issue};
    end
  end

  // --------------------------------------------------------------------------
  // Window and coordinate registers
  // --------------------------------------------------------------------------

  wire window_clk;
  wire issue_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_take),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_issue_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  // Clamp limits of the incoming window: xs in 512 WL + 192 to 512 WL + 4160,
  // ys in 64 (RT + 1) to 64 (RT + 61).
  wire        [9:0]  win_word_high = {1'b0, win_word_lo} + 10'd8;
  wire signed [13:0] win_row_top   = {win_row_lo[12], win_row_lo};
  wire signed [13:0] win_row_low   = win_row_top + 14'sd1;
  wire signed [13:0] win_row_high  = win_row_top + 14'sd61;

  reg         window_set_q;
  reg  [8:0]  window_word_q;
  reg  [9:0]  window_word_high_q;
  reg  [12:0] window_row_q;
  reg  [13:0] window_row_low_q;
  reg  [13:0] window_row_high_q;
  reg         window_clip_x_q;
  reg         window_clip_y_q;

  always @(posedge window_clk) begin
    window_set_q       <= win_set;
    window_word_q      <= win_word_lo;
    window_word_high_q <= win_word_high;
    window_row_q       <= win_row_lo;
    window_row_low_q   <= win_row_low;
    window_row_high_q  <= win_row_high;
    window_clip_x_q    <= win_clip_x;
    window_clip_y_q    <= win_clip_y;
  end

  wire signed [19:0] x_low  = {2'b00, window_word_q, 9'd192};
  wire signed [19:0] x_high = {1'b0, window_word_high_q, 9'd64};
  wire signed [19:0] y_low  = {window_row_low_q, 6'd0};
  wire signed [19:0] y_high = {window_row_high_q, 6'd0};

  // The first pixel of a tile issues in the cycle its window is taken, so
  // the clamp tests read the window ports then.
  wire               issue_clip_x = window_take ? win_clip_x : window_clip_x_q;
  wire               issue_clip_y = window_take ? win_clip_y : window_clip_y_q;
  wire signed [19:0] issue_x_low  = window_take ? {2'b00, win_word_lo, 9'd192} : x_low;
  wire signed [19:0] issue_x_high = window_take ? {1'b0, win_word_high, 9'd64} : x_high;
  wire signed [19:0] issue_y_low  = window_take ? {win_row_low, 6'd0} : y_low;
  wire signed [19:0] issue_y_high = window_take ? {win_row_high, 6'd0} : y_high;

  wire signed [19:0] xs_value = {cb_xs[18], cb_xs};
  wire signed [19:0] ys_value = {cb_ys[18], cb_ys};

  reg  [18:0] coord_xs_q;
  reg  [18:0] coord_ys_q;
  reg         x_below_q;
  reg         x_above_q;
  reg         y_below_q;
  reg         y_above_q;
  reg         coord_odd_q;
  reg         coord_last_q;

  always @(posedge issue_clk) begin
    coord_xs_q   <= cb_xs;
    coord_ys_q   <= cb_ys;
    x_below_q    <= issue_clip_x & (xs_value < issue_x_low);
    x_above_q    <= issue_clip_x & (xs_value > issue_x_high);
    y_below_q    <= issue_clip_y & (ys_value < issue_y_low);
    y_above_q    <= issue_clip_y & (ys_value > issue_y_high);
    coord_odd_q  <= pixel_count_q[4];
    coord_last_q <= tile_pixel_last;
  end

  // --------------------------------------------------------------------------
  // Stage 1: window clamp, indices and phases
  // --------------------------------------------------------------------------

  wire stage1_clk;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[0]),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  wire [19:0] xs_limited = x_below_q ? x_low  :
                           x_above_q ? x_high : {coord_xs_q[18], coord_xs_q};
  wire [19:0] ys_limited = y_below_q ? y_low  :
                           y_above_q ? y_high : {coord_ys_q[18], coord_ys_q};

  // Chroma position rounds xs / 2 to even on a tie.
  wire signed [19:0] chroma_sum      = xs_limited + {19'd0, xs_limited[1]};
  wire        [18:0] chroma_position = chroma_sum[19:1];
  wire signed [12:0] row_index       = ys_limited[18:6];
  wire signed [12:0] row_offset      = row_index - window_row_q - 13'sd1;

  reg  [12:0] index_x_q;
  reg  [5:0]  phase_x_q;
  reg  [13:0] chroma_first_q;
  reg  [5:0]  phase_c_q;
  reg  [5:0]  phase_y_q;
  reg  [5:0]  row_base_q;
  reg         stage1_set_q;
  reg         stage1_odd_q;
  reg         stage1_last_q;

  // The column of the first chroma tap, one left of the rounded position
  always @(posedge stage1_clk) begin
    index_x_q      <= xs_limited[18:6];
    phase_x_q      <= xs_limited[5:0];
    chroma_first_q <= {chroma_position[18], chroma_position[18:6]} - 14'd1;
    phase_c_q      <= chroma_position[5:0];
    phase_y_q      <= ys_limited[5:0];
    row_base_q     <= row_offset[5:0];
    stage1_set_q   <= window_set_q;
    stage1_odd_q   <= coord_odd_q;
    stage1_last_q  <= coord_last_q;
  end

  // Key border: the source row index waits a stage, so that its tests
  // against the height do not follow the window clamp in one cycle.
  reg  [12:0] row_index_q;

  always @(posedge stage1_clk) begin
    row_index_q <= row_index;
  end

  // --------------------------------------------------------------------------
  // Stage 2: tap columns clamped to the plane
  // --------------------------------------------------------------------------

  wire stage2_clk;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[1]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // Width is a multiple of 8, so a clamped column lands on lane 0 or lane 7.
  function [2:0] luma_lane;
    input signed [13:0] column;
    input signed [13:0] limit;
    begin
      if (column < 14'sd0)
        luma_lane = 3'd0;
      else if (column >= limit)
        luma_lane = 3'd7;
      else
        luma_lane = column[2:0];
    end
  endfunction

  function [1:0] chroma_pair;
    input signed [13:0] column;
    input signed [13:0] limit;
    begin
      if (column < 14'sd0)
        chroma_pair = 2'd0;
      else if (column >= limit)
        chroma_pair = 2'd3;
      else
        chroma_pair = column[1:0];
    end
  endfunction

  wire signed [13:0] luma_limit   = {2'b00, src_width};
  wire signed [13:0] chroma_limit = {3'b000, src_width[11:1]};
  wire signed [13:0] index_x      = {index_x_q[12], index_x_q};
  wire signed [13:0] chroma_first = chroma_first_q;

  wire [11:0] luma_lanes = {luma_lane(index_x + 14'sd2, luma_limit),
                            luma_lane(index_x + 14'sd1, luma_limit),
                            luma_lane(index_x,          luma_limit),
                            luma_lane(index_x - 14'sd1, luma_limit)};

  wire [7:0]  chroma_pairs = {chroma_pair(chroma_first + 14'sd3, chroma_limit),
                              chroma_pair(chroma_first + 14'sd2, chroma_limit),
                              chroma_pair(chroma_first + 14'sd1, chroma_limit),
                              chroma_pair(chroma_first,          chroma_limit)};

  // Cache word holding the first chroma tap, which starts the tap span, and
  // its offset in the window. The window registers hold until stage 4, so
  // the offset is formed here.
  wire [8:0]  span_word = (chroma_first < 14'sd0)        ? 9'd0 :
                          (chroma_first >= chroma_limit) ? src_width[11:3] - 9'd1 :
                                                           chroma_first[10:2];
  wire [8:0]  span_offset = span_word - window_word_q;

  reg  [11:0] stage2_luma_lanes_q;
  reg  [7:0]  stage2_chroma_pairs_q;
  reg  [3:0]  span_offset_q;
  reg  [5:0]  stage2_row_base_q;
  reg  [5:0]  stage2_phase_x_q;
  reg  [5:0]  stage2_phase_c_q;
  reg  [5:0]  stage2_phase_y_q;
  reg         stage2_set_q;
  reg         stage2_odd_q;
  reg         stage2_last_q;

  always @(posedge stage2_clk) begin
    stage2_luma_lanes_q   <= luma_lanes;
    stage2_chroma_pairs_q <= chroma_pairs;
    span_offset_q         <= span_offset[3:0];
    stage2_row_base_q     <= row_base_q;
    stage2_phase_x_q      <= phase_x_q;
    stage2_phase_c_q      <= phase_c_q;
    stage2_phase_y_q      <= phase_y_q;
    stage2_set_q          <= stage1_set_q;
    stage2_odd_q          <= stage1_odd_q;
    stage2_last_q         <= stage1_last_q;
  end

  // Key border: tap columns outside the frame, in the form of the luma_lane
  // tests so that synthesis shares them
  function outside;
    input signed [13:0] column;
    input signed [13:0] limit;
    begin
      outside = (column < 14'sd0) | (column >= limit);
    end
  endfunction

  wire [3:0] columns_outside = {outside(index_x + 14'sd2, luma_limit),
                                outside(index_x + 14'sd1, luma_limit),
                                outside(index_x,          luma_limit),
                                outside(index_x - 14'sd1, luma_limit)};

  // Tap rows outside the frame. Tap row j lies in source row iy - 1 + j.
  // The source clamp keeps iy at or below the height H, and clipping only
  // lowers it, so the bottom tests are equalities with H, H - 1 and H - 2.
  wire signed [13:0] index_y   = {row_index_q[12], row_index_q};
  wire               at_last   = (row_index_q == {1'b0, src_height});
  wire               at_less_1 = (row_index_q == height_less_one);
  wire               at_less_2 = (row_index_q == height_less_two);

  wire [3:0] rows_outside = {(index_y < -14'sd2) | at_last | at_less_1 | at_less_2,
                             (index_y < -14'sd1) | at_last | at_less_1,
                             (index_y <  14'sd0) | at_last,
                             (index_y <  14'sd1)};

  reg  [3:0]  stage2_column_outside_q;
  reg  [3:0]  stage2_row_outside_q;

  always @(posedge stage2_clk) begin
    stage2_column_outside_q <= columns_outside;
    stage2_row_outside_q    <= rows_outside;
  end

  // --------------------------------------------------------------------------
  // Stage 4: cache reads
  // --------------------------------------------------------------------------

  wire stage4_clk;
  wire word_clk;

  clock_gate u_stage4_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[3]),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[3] | stage_valid_q[4]),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // No register stage sits between stage 2 and the reads. Stage 2 holds its
  // values until the next pixel reaches it, two cycles after these loads.
  wire [3:0]  row_group   = stage2_row_base_q[5:2];
  wire [1:0]  row_phase   = stage2_row_base_q[1:0];

  // Bank b holds tap row (b - base) mod 4. Banks below the base phase wrap
  // into the next group of four window rows.
  wire [15:0] bank_rows = {row_group,
                           row_group + {3'd0, (row_phase > 2'd2)},
                           row_group + {3'd0, (row_phase > 2'd1)},
                           row_group + {3'd0, (row_phase > 2'd0)}};

  reg  [11:0] stage4_luma_lanes_q;
  reg  [7:0]  stage4_chroma_pairs_q;
  reg  [1:0]  stage4_row_phase_q;
  reg  [5:0]  stage4_phase_y_q;
  reg         stage4_odd_q;
  reg         stage4_last_q;
  reg  [15:0] read_row_q;
  reg         read_set_q;

  always @(posedge stage4_clk) begin
    stage4_luma_lanes_q   <= stage2_luma_lanes_q;
    stage4_chroma_pairs_q <= stage2_chroma_pairs_q;
    stage4_row_phase_q    <= row_phase;
    stage4_phase_y_q      <= stage2_phase_y_q;
    stage4_odd_q          <= stage2_odd_q;
    stage4_last_q         <= stage2_last_q;
    read_row_q            <= bank_rows;
    read_set_q            <= stage2_set_q;
  end

  // Key border: row bits in bank order, as for bank_rows
  wire [3:0] bank_outside = (row_phase == 2'd0) ? stage2_row_outside_q :
                            (row_phase == 2'd1) ? {stage2_row_outside_q[2:0], stage2_row_outside_q[3]} :
                            (row_phase == 2'd2) ? {stage2_row_outside_q[1:0], stage2_row_outside_q[3:2]} :
                                                  {stage2_row_outside_q[0], stage2_row_outside_q[3:1]};

  reg  [3:0]  stage4_column_outside_q;
  reg  [3:0]  stage4_bank_outside_q;

  always @(posedge stage4_clk) begin
    stage4_column_outside_q <= stage2_column_outside_q;
    stage4_bank_outside_q   <= bank_outside;
  end

  // Low word first, then the next word when the span crosses into it.
  reg  [3:0]  read_word_q;

  always @(posedge word_clk) begin
    if (stage_valid_q[3])
      read_word_q <= span_offset_q;
    else
      read_word_q <= read_word_q + 4'd1;
  end

  wire [1:0] span_pair = stage4_chroma_pairs_q[1:0];
  wire       span_high = (span_pair != 2'd0);

  // Lanes at or above the span start come from the low word.
  wire [7:0] low_lanes = (span_pair == 2'd0) ? 8'hff :
                         (span_pair == 2'd1) ? 8'hfc :
                         (span_pair == 2'd2) ? 8'hf0 : 8'hc0;

  reg        read_enable_q;
  reg  [7:0] lane_load_q;
  reg        set_release_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      lane_load_q   <= 8'd0;
      set_release_q <= 1'b0;
    end else begin
      read_enable_q <= stage_valid_q[3] | (stage_valid_q[4] & span_high);

      if (stage_valid_q[4])
        lane_load_q <= low_lanes;
      else if (stage_valid_q[5])
        lane_load_q <= ~low_lanes;
      else
        lane_load_q <= 8'd0;

      // The last pixel of the tile has made both reads, so a fill of its set
      // in the next cycle cannot meet a read.
      set_release_q <= stage_valid_q[5] & stage4_last_q;
    end
  end

  assign read_enable = read_enable_q;
  assign read_set    = read_set_q;
  assign read_word   = read_word_q;
  assign read_row    = read_row_q;
  assign lane_load   = lane_load_q;
  assign set_release = set_release_q;

  // --------------------------------------------------------------------------
  // Tap selects and plane sequence
  // --------------------------------------------------------------------------

  wire tap_select_clk;

  clock_gate u_tap_select_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[6]),
    .scan_en   (scan_en),
    .gated_clk (tap_select_clk)
  );

  reg  [11:0] tap_luma_lane_q;
  reg  [7:0]  tap_chroma_pair_q;
  reg  [1:0]  tap_row_phase_q;
  reg         tap_odd_q;

  always @(posedge tap_select_clk) begin
    tap_luma_lane_q   <= stage4_luma_lanes_q;
    tap_chroma_pair_q <= stage4_chroma_pairs_q;
    tap_row_phase_q   <= stage4_row_phase_q;
    tap_odd_q         <= stage4_odd_q;
  end

  // Key border: the mode is applied here, where the paths run flop to flop.
  // The bits load with tap_luma_lane_q and still hold for the key plane, one
  // cycle after the luma plane.
  reg  [3:0]  tap_column_zero_q;
  reg  [3:0]  tap_bank_zero_q;

  always @(posedge tap_select_clk) begin
    tap_column_zero_q <= stage4_column_outside_q & {4{key_zero}};
    tap_bank_zero_q   <= stage4_bank_outside_q & {4{key_zero}};
  end

  // Odd columns skip chroma, which comes from the even column to the left.
  reg        tap_enable_q;
  reg  [1:0] tap_plane_q;
  reg        column_slot_q;
  reg  [1:0] column_plane_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      tap_enable_q   <= 1'b0;
      tap_plane_q    <= 2'd0;
      column_slot_q  <= 1'b0;
      column_plane_q <= 2'd0;
    end else begin
      tap_enable_q   <= stage_valid_q[6] | stage_valid_q[7] |
                        ((stage_valid_q[8] | stage_valid_q[9]) & ~tap_odd_q);
      tap_plane_q    <= {stage_valid_q[8] | stage_valid_q[9], stage_valid_q[7] | stage_valid_q[9]};
      column_slot_q  <= |stage_valid_q[13:10];
      column_plane_q <= {stage_valid_q[12] | stage_valid_q[13], stage_valid_q[11] | stage_valid_q[13]};
    end
  end

  assign tap_enable      = tap_enable_q;
  assign tap_plane       = tap_plane_q;
  assign tap_luma_lane   = tap_luma_lane_q;
  assign tap_chroma_pair = tap_chroma_pair_q;
  assign key_column_zero = tap_column_zero_q;
  assign key_bank_zero   = tap_bank_zero_q;
  assign column_slot     = column_slot_q;
  assign column_plane    = column_plane_q;

  // --------------------------------------------------------------------------
  // Catmull-Rom weights
  // --------------------------------------------------------------------------

  // One pipeline serves the luma, chroma and vertical phase in turn. With
  // x = p (near) and y = 64 - p (far): W0 = -RNE(x y^2 / 128),
  // W3 = -RNE(x^2 y / 128), W1 = 4096 - x^2 - RNE(3 x^2 y / 128) and W2
  // likewise with x and y swapped. The squares take the luma phase in cycle
  // 4 and the chroma phase in cycle 5, both from stage 2, which holds them
  // until cycle 6, and the vertical phase in cycle 7 from stage 4. The
  // vertical weights wait one cycle in a copy, so that they land when the
  // column has finished the pixel before.
  wire weight1_enable = stage_valid_q[3] | stage_valid_q[4] | stage_valid_q[6];
  wire weight2_enable = stage_valid_q[4] | stage_valid_q[5] | stage_valid_q[7];
  wire weight3_enable = stage_valid_q[5] | stage_valid_q[6] | stage_valid_q[8];

  wire weight1_clk;
  wire weight2_clk;
  wire weight3_clk;

  clock_gate u_weight1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (weight1_enable),
    .scan_en   (scan_en),
    .gated_clk (weight1_clk)
  );

  clock_gate u_weight2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (weight2_enable),
    .scan_en   (scan_en),
    .gated_clk (weight2_clk)
  );

  clock_gate u_weight3_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (weight3_enable),
    .scan_en   (scan_en),
    .gated_clk (weight3_clk)
  );

  wire [5:0] phase = stage_valid_q[3] ? stage2_phase_x_q :
                     stage_valid_q[4] ? stage2_phase_c_q : stage4_phase_y_q;
  wire [6:0] phase_rest = 7'd64 - {1'b0, phase};

  // Squares
  reg  [5:0]  near_q;
  reg  [6:0]  far_q;
  reg  [11:0] near_square_q;
  reg  [12:0] far_square_q;

  always @(posedge weight1_clk) begin
    near_q        <= phase;
    far_q         <= phase_rest;
    near_square_q <= phase * phase;
    far_square_q  <= phase_rest * phase_rest;
  end

  // Cubic terms
  reg  [15:0] near_cube_q;
  reg  [15:0] far_cube_q;
  reg  [11:0] near_square2_q;
  reg  [12:0] far_square2_q;

  always @(posedge weight2_clk) begin
    near_cube_q    <= near_square_q * far_q;
    far_cube_q     <= far_square_q * near_q;
    near_square2_q <= near_square_q;
    far_square2_q  <= far_square_q;
  end

  // Rounding to whole weight units
  wire [17:0] near_triple = {2'b00, near_cube_q} + {1'b0, near_cube_q, 1'b0};
  wire [17:0] far_triple  = {2'b00, far_cube_q} + {1'b0, far_cube_q, 1'b0};
  wire [16:0] near_round  = {1'b0, near_cube_q} + 17'd63 + {16'd0, near_cube_q[7]};
  wire [16:0] far_round   = {1'b0, far_cube_q} + 17'd63 + {16'd0, far_cube_q[7]};
  wire [18:0] near_triple_round = {1'b0, near_triple} + 19'd63 + {18'd0, near_triple[7]};
  wire [18:0] far_triple_round  = {1'b0, far_triple} + 19'd63 + {18'd0, far_triple[7]};

  reg  [8:0]  edge_near_q;
  reg  [8:0]  edge_far_q;
  reg  [9:0]  centre_near_q;
  reg  [9:0]  centre_far_q;
  reg  [11:0] near_square3_q;
  reg  [12:0] far_square3_q;

  always @(posedge weight3_clk) begin
    edge_near_q    <= near_round[15:7];
    edge_far_q     <= far_round[15:7];
    centre_near_q  <= near_triple_round[16:7];
    centre_far_q   <= far_triple_round[16:7];
    near_square3_q <= near_square2_q;
    far_square3_q  <= far_square2_q;
  end

  wire [12:0] centre_weight1 = 13'd4096 - {1'b0, near_square3_q} - {3'd0, centre_near_q};
  wire [12:0] centre_weight2 = 13'd4096 - far_square3_q - {3'd0, centre_far_q};

  // Magnitudes of W3, W2, W1, W0, the outer two being negative
  wire [42:0] weight_set = {edge_near_q, centre_weight2[11:0], centre_weight1, edge_far_q};

  // --------------------------------------------------------------------------
  // Per-pixel weight registers
  // --------------------------------------------------------------------------

  wire luma_weight_clk;
  wire chroma_weight_clk;
  wire vertical_weight_clk;

  // Luma weights load in cycle 7: the row filter reads them in cycles 9 and
  // 10, and the pixel before read them in cycle 6 at the latest.
  clock_gate u_luma_weight_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[6]),
    .scan_en   (scan_en),
    .gated_clk (luma_weight_clk)
  );

  clock_gate u_chroma_weight_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[8]),
    .scan_en   (scan_en),
    .gated_clk (chroma_weight_clk)
  );

  clock_gate u_vertical_weight_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[10]),
    .scan_en   (scan_en),
    .gated_clk (vertical_weight_clk)
  );

  // The vertical weights stand in the weight pipeline in cycle 10 only, and
  // wait here for cycle 11.
  wire vertical_set_clk;

  clock_gate u_vertical_set_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid_q[9]),
    .scan_en   (scan_en),
    .gated_clk (vertical_set_clk)
  );

  reg  [42:0] vertical_set_q;

  always @(posedge vertical_set_clk) begin
    vertical_set_q <= weight_set;
  end

  reg  [42:0] weight_luma_q;
  reg  [42:0] weight_chroma_q;

  always @(posedge luma_weight_clk) begin
    weight_luma_q <= weight_set;
  end

  always @(posedge chroma_weight_clk) begin
    weight_chroma_q <= weight_set;
  end

  assign weight_luma   = weight_luma_q;
  assign weight_chroma = weight_chroma_q;

  // Vertical weights follow the banks: bank b filters tap row (b - base) mod 4.
  wire [51:0] tap_row_weights = {4'd0, vertical_set_q[42:34], 1'b0, vertical_set_q[33:9], 4'd0, vertical_set_q[8:0]};
  wire [51:0] bank_weights    = (tap_row_phase_q == 2'd0) ? tap_row_weights :
                                (tap_row_phase_q == 2'd1) ? {tap_row_weights[38:0], tap_row_weights[51:39]} :
                                (tap_row_phase_q == 2'd2) ? {tap_row_weights[25:0], tap_row_weights[51:26]} :
                                                            {tap_row_weights[12:0], tap_row_weights[51:13]};
  wire [3:0]  bank_negative   = (tap_row_phase_q == 2'd0) ? 4'b1001 :
                                (tap_row_phase_q == 2'd1) ? 4'b0011 :
                                (tap_row_phase_q == 2'd2) ? 4'b0110 : 4'b1100;

  reg  [51:0] weight_vertical_q;
  reg  [3:0]  vertical_negative_q;
  reg         column_odd_q;

  always @(posedge vertical_weight_clk) begin
    weight_vertical_q   <= bank_weights;
    vertical_negative_q <= bank_negative;
    column_odd_q        <= tap_odd_q;
  end

  assign weight_vertical   = weight_vertical_q;
  assign vertical_negative = vertical_negative_q;
  assign column_odd        = column_odd_q;

endmodule
