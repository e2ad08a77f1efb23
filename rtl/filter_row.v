// ============================================================================
// filter_row.v
// Tap selection and horizontal filter of one bank
// ============================================================================

module filter_row (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [255:0] read_data,
  input  wire [7:0]   lane_load,
  input  wire         tap_enable,
  input  wire [1:0]   tap_plane,
  input  wire [11:0]  tap_luma_lane,
  input  wire [7:0]   tap_chroma_pair,
  input  wire [42:0]  weight_luma,
  input  wire [42:0]  weight_chroma,
  input  wire [3:0]   key_column_zero,
  input  wire         key_row_zero,
  output wire [15:0]  row_sum
);

  // --------------------------------------------------------------------------
  // Source lanes
  // --------------------------------------------------------------------------

  // Lane n holds the span column that is n modulo 8, taken from whichever of
  // the two cache words carries it, so both reads share one set of flops.
  wire [239:0] lanes;

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_slot
      wire       lane_clk;
      reg [29:0] pixel_q;

      clock_gate u_lane_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (lane_load[lane]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always @(posedge lane_clk) begin
        pixel_q <= read_data[32 * lane +: 30];
      end

      assign lanes[30 * lane +: 30] = pixel_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Tap selection, one plane per cycle
  // --------------------------------------------------------------------------

  wire tap_clk;
  wire cr_clk;

  clock_gate u_tap_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tap_enable),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  // Cr is picked with Cb, because the low lanes reload before the Cr cycle.
  clock_gate u_cr_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tap_enable & (tap_plane == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (cr_clk)
  );

  reg  [39:0] cr_hold_q;
  wire [39:0] cr_taps;
  wire [39:0] plane_taps;

  genvar tap;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : tap_select
      wire [2:0]  luma_index  = tap_luma_lane[3 * tap +: 3];
      wire [1:0]  pair_index  = tap_chroma_pair[2 * tap +: 2];
      wire [29:0] luma_pixel  = lanes[30 * luma_index +: 30];
      wire [59:0] chroma_pair = lanes[60 * pair_index +: 60];

      assign cr_taps[10 * tap +: 10]   = chroma_pair[49:40];
      assign plane_taps[10 * tap +: 10] = (tap_plane == 2'd0) ? luma_pixel[9:0]   :
                                          (tap_plane == 2'd1) ? luma_pixel[29:20] :
                                          (tap_plane == 2'd2) ? chroma_pair[19:10] :
                                                                cr_hold_q[10 * tap +: 10];
    end
  endgenerate

  always @(posedge cr_clk) begin
    cr_hold_q <= cr_taps;
  end

  // Key border mask
  wire [39:0] masked_taps;

  key_mask u_key_mask (
    .tap_plane       (tap_plane),
    .key_column_zero (key_column_zero),
    .key_row_zero    (key_row_zero),
    .taps            (plane_taps),
    .masked_taps     (masked_taps)
  );

  // The plane flag selects 43 weight bits; one copy of it for each tap's
  // product keeps it off a buffer tree (plan section 15.3).
  reg  [39:0] tap_q;
  reg  [3:0]  tap_chroma_q;

  always @(posedge tap_clk) begin
    tap_q        <= masked_taps;
    tap_chroma_q <= {4{tap_plane[1]}};
  end

  // --------------------------------------------------------------------------
  // Horizontal sum
  // --------------------------------------------------------------------------

  reg product_valid_q;
  reg sum_valid_q;
  reg round_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
      round_valid_q   <= 1'b0;
    end else begin
      product_valid_q <= tap_enable;
      sum_valid_q     <= product_valid_q;
      round_valid_q   <= sum_valid_q;
    end
  end

  wire product_clk;
  wire sum_clk;
  wire round_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_valid_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sum_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_round_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (round_valid_q),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  // Weight magnitudes: W0 and W3 are never positive, W1 and W2 never negative.
  wire [42:0] weight = {tap_chroma_q[3] ? weight_chroma[42:34] : weight_luma[42:34],
                        tap_chroma_q[2] ? weight_chroma[33:22] : weight_luma[33:22],
                        tap_chroma_q[1] ? weight_chroma[21:9]  : weight_luma[21:9],
                        tap_chroma_q[0] ? weight_chroma[8:0]   : weight_luma[8:0]};

  reg  [18:0] product0_q;
  reg  [22:0] product1_q;
  reg  [21:0] product2_q;
  reg  [18:0] product3_q;

  always @(posedge product_clk) begin
    product0_q <= tap_q[9:0]   * weight[8:0];
    product1_q <= tap_q[19:10] * weight[21:9];
    product2_q <= tap_q[29:20] * weight[33:22];
    product3_q <= tap_q[39:30] * weight[42:34];
  end

  // Inner and outer taps are summed apart, and their difference is taken
  // with the rounding, so that neither step is half empty.
  reg  [23:0] inner_sum_q;
  reg  [19:0] outer_sum_q;

  always @(posedge sum_clk) begin
    inner_sum_q <= {1'b0, product1_q} + {2'b00, product2_q};
    outer_sum_q <= {1'b0, product0_q} + {1'b0, product3_q};
  end

  // Twelve fraction bits down to four, half to even. After the bias a tie
  // leaves the dropped bits zero, and the odd result is then made even.
  wire [23:0] sum_biased = inner_sum_q - {4'd0, outer_sum_q} + 24'd128;
  wire        sum_tie    = ~|sum_biased[7:0];

  reg  [15:0] row_sum_q;

  always @(posedge round_clk) begin
    row_sum_q <= {sum_biased[23:9], sum_biased[8] & ~sum_tie};
  end

  assign row_sum = row_sum_q;

endmodule
