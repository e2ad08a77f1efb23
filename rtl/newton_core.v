// ============================================================================
// newton_core.v
// Datapath of one Newton step on shared multipliers
// ============================================================================

module newton_core #(
  parameter TAG_WIDTH = 3
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 slot_odd,
  input  wire signed [17:0]   k1,
  input  wire signed [17:0]   k2,
  input  wire signed [17:0]   k3,
  input  wire signed [17:0]   p1,
  input  wire signed [17:0]   p2,
  input  wire                 start,
  input  wire signed [19:0]   guess_x,
  input  wire signed [19:0]   guess_y,
  input  wire signed [19:0]   target_x,
  input  wire signed [19:0]   target_y,
  input  wire [TAG_WIDTH-1:0] tag,
  output wire                 done,
  output wire signed [19:0]   solution_x,
  output wire signed [19:0]   solution_y,
  output wire                 singular,
  output wire [TAG_WIDTH-1:0] done_tag,
  output wire                 push,
  output wire signed [19:0]   push_x,
  output wire signed [19:0]   push_y,
  output wire [TAG_WIDTH-1:0] push_tag
);

  localparam signed [23:0] ONE = 24'sd262144;

  function signed [23:0] saturate_v;
    input signed [39:0] value;
    begin
      if (value[39:23] == {17{value[39]}})
        saturate_v = value[23:0];
      else
        saturate_v = value[39] ? 24'sh800000 : 24'sh7fffff;
    end
  endfunction

  function signed [19:0] saturate_c;
    input signed [39:0] value;
    begin
      if (value[39:19] == {21{value[39]}})
        saturate_c = value[19:0];
      else
        saturate_c = value[39] ? 20'sh80000 : 20'sh7ffff;
    end
  endfunction

  // Only magnitudes from 1024 up reach the update, so the count stops at 13
  function [3:0] leading_zeros;
    input [23:0] value;
    integer i;
    begin
      leading_zeros = 4'd13;
      for (i = 10; i <= 23; i = i + 1)
        if (value[i])
          leading_zeros = 23 - i;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Valid chain and stage clocks
  // --------------------------------------------------------------------------

  reg  [30:2] valid_q;
  wire [30:1] valid = {valid_q, start};
  wire [29:2] stage_clk;

  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= {29{1'b0}};
    else
      valid_q <= valid[29:1];
  end

  genvar stage;
  generate
    for (stage = 2; stage <= 29; stage = stage + 1) begin : g_stage
      clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (valid[stage]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk[stage])
      );
    end
  endgenerate

  assign done = valid[30];

  // --------------------------------------------------------------------------
  // Registers, named by the first depth that reads them
  // --------------------------------------------------------------------------

  reg signed [19:0] x_3, x_5, x_7, x_9, x_11, x_13, x_15, x_17, x_19, x_21, x_23, x_25, x_27;
  reg signed [19:0] y_3, y_5, y_7, y_9, y_11, y_13, y_15, y_17, y_19, y_21, y_23, y_25, y_27, y_29;
  reg signed [19:0] xd_3, xd_5, xd_7;
  reg signed [19:0] yd_3, yd_5, yd_7;
  reg [TAG_WIDTH-1:0] tag_3, tag_5, tag_7, tag_9, tag_11, tag_13, tag_15, tag_17;
  reg [TAG_WIDTH-1:0] tag_19, tag_21, tag_23, tag_25, tag_27, tag_29;

  reg signed [21:0] x2_4, x2_6, x2_8, x2_10;
  reg signed [21:0] y2_4, y2_6, y2_8, y2_10;
  reg signed [21:0] xy_4, xy_6, xy_8, xy_10;
  reg signed [22:0] r2_4, r2_6, r2_8, r2_10;
  reg signed [23:0] ax_4, ay_4;
  reg signed [23:0] g2_7, d2_7;
  reg signed [22:0] p1xy_7, p2xy_7;
  reg signed [24:0] wx_8, wx_10, wx_12, wx_14;
  reg signed [24:0] wy_8, wy_10, wy_12, wy_14, wy_16;
  reg signed [23:0] g1_10, lp_10;
  reg signed [21:0] p1x_12, p2x_12;
  reg signed [23:0] radial_13;
  reg signed [25:0] t11_13, t22_13;
  reg signed [23:0] j12_13, j12_15, j12_17;
  reg signed [23:0] j11_14, j11_16;
  reg signed [23:0] j22_14, j22_16;
  reg signed [23:0] jj12_16;
  reg signed [23:0] fx_16, fy_17;
  reg signed [24:0] det_17;
  reg               negative_18, negative_20;
  reg               singular_18, singular_20, singular_22, singular_24, singular_26, singular_28;
  reg               singular_29;
  reg [3:0]         shift_18, shift_20, shift_22, shift_24, shift_25, shift_27;
  reg [23:0]        magnitude_18, mn_19;
  reg [16:0]        seed_19, seed_21;
  reg signed [23:0] j22fx_19, j12fx_19;
  reg signed [23:0] j22fx_20, fx_20, fy_20, j12fx_20;
  reg signed [24:0] us_22, us_23, us_25;
  reg signed [24:0] vs_22, vs_23, vs_25;
  reg [20:0]        t_22;
  reg [20:0]        r_25;
  reg signed [32:0] dx_floor_28, dy_floor_29;
  reg               dx_half_28, dx_sticky_28, dy_half_29, dy_sticky_29;
  reg signed [19:0] x_new_29, y_new_30;

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  wire signed [27:0] x2_product;
  wire signed [27:0] y2_product;
  wire signed [27:0] xy_product;
  wire signed [21:0] p1_product;
  wire signed [21:0] p2_product;
  wire signed [28:0] radial_product;
  wire signed [28:0] poly_product;
  wire signed [25:0] p1_form_product;
  wire signed [25:0] p2_form_product;
  wire signed [25:0] scale_product;
  wire signed [29:0] det_product;
  wire signed [29:0] fx_product;
  wire signed [29:0] fy_product;
  wire signed [22:0] recip_product;
  wire signed [46:0] update_product;

  wire signed [23:0] k3_v = {{4{k3[17]}}, k3, 2'b00};

  // x2 at 1, x2 Lp at 10
  newton_mult #(
    .A_WIDTH   (22),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_x2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[1] | valid[10]),
    .load_sum     (valid[2] | valid[11]),
    .even_a       (x2_10),
    .even_b       (lp_10),
    .odd_a        ({{2{guess_x[19]}}, guess_x}),
    .odd_b        ({{4{guess_x[19]}}, guess_x}),
    .product      (x2_product)
  );

  // y2 at 1, y2 Lp at 10
  newton_mult #(
    .A_WIDTH   (22),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_y2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[1] | valid[10]),
    .load_sum     (valid[2] | valid[11]),
    .even_a       (y2_10),
    .even_b       (lp_10),
    .odd_a        ({{2{guess_y[19]}}, guess_y}),
    .odd_b        ({{4{guess_y[19]}}, guess_y}),
    .product      (y2_product)
  );

  // xy at 1, xy Lp at 10
  newton_mult #(
    .A_WIDTH   (22),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_xy (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[1] | valid[10]),
    .load_sum     (valid[2] | valid[11]),
    .even_a       (xy_10),
    .even_b       (lp_10),
    .odd_a        ({{2{guess_x[19]}}, guess_x}),
    .odd_b        ({{4{guess_y[19]}}, guess_y}),
    .product      (xy_product)
  );

  // p1 x at 9, p1 y at 10
  newton_mult #(
    .A_WIDTH   (18),
    .B_WIDTH   (20),
    .LOW_WIDTH (10),
    .SHIFT     (16)
  ) u_mult_p1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[9] | valid[10]),
    .load_sum     (valid[10] | valid[11]),
    .even_a       (p1),
    .even_b       (y_9),
    .odd_a        (p1),
    .odd_b        (x_9),
    .product      (p1_product)
  );

  // p2 x at 9, p2 y at 10
  newton_mult #(
    .A_WIDTH   (18),
    .B_WIDTH   (20),
    .LOW_WIDTH (10),
    .SHIFT     (16)
  ) u_mult_p2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[9] | valid[10]),
    .load_sum     (valid[10] | valid[11]),
    .even_a       (p2),
    .even_b       (y_9),
    .odd_a        (p2),
    .odd_b        (x_9),
    .product      (p2_product)
  );

  // k3 r2 at 4, r2 d2 at 7
  newton_mult #(
    .A_WIDTH   (23),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_radial (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[4] | valid[7]),
    .load_sum     (valid[5] | valid[8]),
    .even_a       (r2_4),
    .even_b       (k3_v),
    .odd_a        (r2_6),
    .odd_b        (d2_7),
    .product      (radial_product)
  );

  // r2 g2 at 7, r2 g1 at 10
  newton_mult #(
    .A_WIDTH   (23),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_poly (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[7] | valid[10]),
    .load_sum     (valid[8] | valid[11]),
    .even_a       (r2_10),
    .even_b       (g1_10),
    .odd_a        (r2_6),
    .odd_b        (g2_7),
    .product      (poly_product)
  );

  // p1 xy at 4, p1 ay at 5
  newton_mult #(
    .A_WIDTH   (18),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (16)
  ) u_mult_p1_form (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[4] | valid[5]),
    .load_sum     (valid[5] | valid[6]),
    .even_a       (p1),
    .even_b       ({{2{xy_4[21]}}, xy_4}),
    .odd_a        (p1),
    .odd_b        (ay_4),
    .product      (p1_form_product)
  );

  // p2 xy at 4, p2 ax at 5
  newton_mult #(
    .A_WIDTH   (18),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (16)
  ) u_mult_p2_form (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[4] | valid[5]),
    .load_sum     (valid[5] | valid[6]),
    .even_a       (p2),
    .even_b       ({{2{xy_4[21]}}, xy_4}),
    .odd_a        (p2),
    .odd_b        (ax_4),
    .product      (p2_form_product)
  );

  // x L at 13, y L at 14
  newton_mult #(
    .A_WIDTH   (20),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_scale (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[13] | valid[14]),
    .load_sum     (valid[14] | valid[15]),
    .even_a       (y_13),
    .even_b       (radial_13),
    .odd_a        (x_13),
    .odd_b        (radial_13),
    .product      (scale_product)
  );

  // J12 J12 at 13, J11 J22 at 14
  newton_mult #(
    .A_WIDTH   (24),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_det (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[13] | valid[14]),
    .load_sum     (valid[14] | valid[15]),
    .even_a       (j11_14),
    .even_b       (j22_14),
    .odd_a        (j12_13),
    .odd_b        (j12_13),
    .product      (det_product)
  );

  // J22 fx at 16, J12 fy at 17
  newton_mult #(
    .A_WIDTH   (24),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_fx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[16] | valid[17]),
    .load_sum     (valid[17] | valid[18]),
    .even_a       (j22_16),
    .even_b       (fx_16),
    .odd_a        (j12_17),
    .odd_b        (fy_17),
    .product      (fx_product)
  );

  // J12 fx at 16, J11 fy at 17
  newton_mult #(
    .A_WIDTH   (24),
    .B_WIDTH   (24),
    .LOW_WIDTH (12),
    .SHIFT     (18)
  ) u_mult_fy (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[16] | valid[17]),
    .load_sum     (valid[17] | valid[18]),
    .even_a       (j12_15),
    .even_b       (fx_16),
    .odd_a        (j11_16),
    .odd_b        (fy_17),
    .product      (fy_product)
  );

  // m s at 19, s t at 22, both with 23 fraction bits on the first operand
  newton_mult #(
    .A_WIDTH   (25),
    .B_WIDTH   (18),
    .LOW_WIDTH (9),
    .SHIFT     (20)
  ) u_mult_recip (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[19] | valid[22]),
    .load_sum     (valid[20] | valid[23]),
    .even_a       ({1'b0, t_22, 3'b000}),
    .even_b       ({1'b0, seed_21}),
    .odd_a        ({1'b0, mn_19}),
    .odd_b        ({1'b0, seed_19}),
    .product      (recip_product)
  );

  // sigma u r at 25, sigma v r at 26, exact
  newton_mult #(
    .A_WIDTH   (25),
    .B_WIDTH   (22),
    .LOW_WIDTH (11),
    .SHIFT     (0)
  ) u_mult_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_odd     (slot_odd),
    .load_partial (valid[25] | valid[26]),
    .load_sum     (valid[26] | valid[27]),
    .even_a       (vs_25),
    .even_b       ({1'b0, r_25}),
    .odd_a        (us_25),
    .odd_b        ({1'b0, r_25}),
    .product      (update_product)
  );

  // --------------------------------------------------------------------------
  // Sums between the products
  // --------------------------------------------------------------------------

  wire signed [23:0] k1_v = {{4{k1[17]}}, k1, 2'b00};
  wire signed [23:0] k2_v = {{4{k2[17]}}, k2, 2'b00};

  // Products of bounded operands cannot leave their range and are cut to it
  wire signed [21:0] x2 = x2_product[21:0];
  wire signed [21:0] y2 = y2_product[21:0];
  wire signed [21:0] xy = xy_product[21:0];
  wire signed [22:0] t3 = radial_product[22:0];
  wire signed [22:0] p1xy = p1_form_product[22:0];
  wire signed [22:0] p2xy = p2_form_product[22:0];
  wire signed [23:0] p1ay = p1_form_product[23:0];
  wire signed [23:0] p2ax = p2_form_product[23:0];

  wire signed [23:0] radial_term = saturate_v(radial_product);
  wire signed [23:0] poly_term = saturate_v(poly_product);
  wire signed [23:0] x2_term = saturate_v(x2_product);
  wire signed [23:0] y2_term = saturate_v(y2_product);
  wire signed [23:0] xy_term = saturate_v(xy_product);
  wire signed [23:0] scale_term = saturate_v(scale_product);
  wire signed [23:0] det_term = saturate_v(det_product);
  wire signed [23:0] fx_term = saturate_v(fx_product);
  wire signed [23:0] fy_term = saturate_v(fy_product);

  // Radial polynomial
  wire signed [22:0] r2 = x2 + y2;
  wire signed [23:0] ax = r2 + 2 * x2;
  wire signed [23:0] ay = r2 + 2 * y2;
  wire signed [25:0] d2_sum = 2 * k2_v + 3 * t3;
  wire signed [24:0] g1_sum = k1_v + poly_term;
  wire signed [24:0] lp_sum = k1_v + radial_term;
  wire signed [24:0] radial_sum = ONE + poly_term;

  // Residual and Jacobian
  wire signed [24:0] wx_sum = 2 * p1xy_7 + p2ax - xd_7;
  wire signed [24:0] wy_sum = p1ay + 2 * p2xy_7 - yd_7;
  wire signed [25:0] t11_sum = 2 * x2_term + 2 * p1_product + 6 * p2x_12;
  wire signed [25:0] t22_sum = 2 * y2_term + 6 * p1_product + 2 * p2x_12;
  wire signed [26:0] j12_sum = 2 * xy_term + 2 * p1x_12 + 2 * p2_product;
  wire signed [26:0] j11_sum = radial_13 + t11_13;
  wire signed [26:0] j22_sum = radial_13 + t22_13;
  wire signed [25:0] fx_sum = scale_term + wx_14;
  wire signed [25:0] fy_sum = scale_term + wy_16;
  wire signed [24:0] det_sum = det_term - jj12_16;
  wire signed [24:0] u_sum = j22fx_20 - fx_20;
  wire signed [24:0] v_sum = fy_20 - j12fx_20;

  // Reciprocal
  wire signed [23:0] det_limited = saturate_v(det_17);
  wire [23:0] magnitude = det_limited[23] ? -det_limited : det_limited;
  wire [3:0]  magnitude_shift = leading_zeros(magnitude);
  wire [23:0] magnitude_normal = magnitude_18 << shift_18;
  wire [16:0] seed;
  wire [20:0] correction = 21'd0 - recip_product[20:0];
  wire signed [23:0] u_limited = saturate_v(u_sum);
  wire signed [23:0] v_limited = saturate_v(v_sum);

  newton_seed_rom u_seed_rom (
    .index (magnitude_normal[22:16]),
    .seed  (seed)
  );

  // Update, with 2^n applied as a left shift by the leading zeros. The shift
  // stage keeps the floor, the half bit and the sticky bit; the rounding
  // increment is added in the stage of the subtraction.
  wire signed [61:0] update_wide = {{15{update_product[46]}}, update_product};
  wire signed [61:0] update_scaled = update_wide <<< shift_27;
  wire signed [32:0] update_floor = update_scaled[57:25];
  wire               update_sticky = |update_scaled[23:0];
  wire               dx_round = dx_half_28 & (dx_sticky_28 | dx_floor_28[0]);
  wire               dy_round = dy_half_29 & (dy_sticky_29 | dy_floor_29[0]);
  wire signed [33:0] delta_x = dx_floor_28 + $signed({1'b0, dx_round});
  wire signed [33:0] delta_y = dy_floor_29 + $signed({1'b0, dy_round});
  wire signed [34:0] x_update = x_27 - delta_x;
  wire signed [34:0] y_update = y_29 - delta_y;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  always @(posedge stage_clk[2]) begin
    x_3 <= guess_x;
    y_3 <= guess_y;
    xd_3 <= target_x;
    yd_3 <= target_y;
    tag_3 <= tag;
  end

  always @(posedge stage_clk[3]) begin
    x2_4 <= x2;
    y2_4 <= y2;
    xy_4 <= xy;
    r2_4 <= r2;
    ax_4 <= ax;
    ay_4 <= ay;
  end

  always @(posedge stage_clk[4]) begin
    x_5 <= x_3;
    y_5 <= y_3;
    xd_5 <= xd_3;
    yd_5 <= yd_3;
    tag_5 <= tag_3;
  end

  always @(posedge stage_clk[5]) begin
    r2_6 <= r2_4;
    x2_6 <= x2_4;
    y2_6 <= y2_4;
    xy_6 <= xy_4;
  end

  always @(posedge stage_clk[6]) begin
    g2_7 <= k2_v + t3;
    d2_7 <= saturate_v(d2_sum);
    p1xy_7 <= p1xy;
    p2xy_7 <= p2xy;
    x_7 <= x_5;
    y_7 <= y_5;
    xd_7 <= xd_5;
    yd_7 <= yd_5;
    tag_7 <= tag_5;
  end

  always @(posedge stage_clk[7]) begin
    wx_8 <= wx_sum;
    wy_8 <= wy_sum;
    r2_8 <= r2_6;
    x2_8 <= x2_6;
    y2_8 <= y2_6;
    xy_8 <= xy_6;
  end

  always @(posedge stage_clk[8]) begin
    x_9 <= x_7;
    y_9 <= y_7;
    tag_9 <= tag_7;
  end

  always @(posedge stage_clk[9]) begin
    g1_10 <= saturate_v(g1_sum);
    lp_10 <= saturate_v(lp_sum);
    r2_10 <= r2_8;
    x2_10 <= x2_8;
    y2_10 <= y2_8;
    xy_10 <= xy_8;
    wx_10 <= wx_8;
    wy_10 <= wy_8;
  end

  always @(posedge stage_clk[10]) begin
    x_11 <= x_9;
    y_11 <= y_9;
    tag_11 <= tag_9;
  end

  always @(posedge stage_clk[11]) begin
    p1x_12 <= p1_product;
    p2x_12 <= p2_product;
    wx_12 <= wx_10;
    wy_12 <= wy_10;
  end

  always @(posedge stage_clk[12]) begin
    radial_13 <= saturate_v(radial_sum);
    t11_13 <= t11_sum;
    t22_13 <= t22_sum;
    j12_13 <= saturate_v(j12_sum);
    x_13 <= x_11;
    y_13 <= y_11;
    tag_13 <= tag_11;
  end

  always @(posedge stage_clk[13]) begin
    j11_14 <= saturate_v(j11_sum);
    j22_14 <= saturate_v(j22_sum);
    wx_14 <= wx_12;
    wy_14 <= wy_12;
  end

  always @(posedge stage_clk[14]) begin
    j12_15 <= j12_13;
    x_15 <= x_13;
    y_15 <= y_13;
    tag_15 <= tag_13;
  end

  always @(posedge stage_clk[15]) begin
    jj12_16 <= det_term;
    fx_16 <= saturate_v(fx_sum);
    j11_16 <= j11_14;
    j22_16 <= j22_14;
    wy_16 <= wy_14;
  end

  always @(posedge stage_clk[16]) begin
    det_17 <= det_sum;
    fy_17 <= saturate_v(fy_sum);
    j12_17 <= j12_15;
    x_17 <= x_15;
    y_17 <= y_15;
    tag_17 <= tag_15;
  end

  always @(posedge stage_clk[17]) begin
    negative_18 <= det_17[24];
    singular_18 <= ~|magnitude[23:10];
    shift_18 <= magnitude_shift;
    magnitude_18 <= magnitude;
  end

  always @(posedge stage_clk[18]) begin
    seed_19 <= seed;
    mn_19 <= magnitude_normal;
    j22fx_19 <= fx_term;
    j12fx_19 <= fy_term;
    x_19 <= x_17;
    y_19 <= y_17;
    tag_19 <= tag_17;
  end

  always @(posedge stage_clk[19]) begin
    j22fx_20 <= j22fx_19;
    fx_20 <= fx_term;
    fy_20 <= fy_term;
    j12fx_20 <= j12fx_19;
    negative_20 <= negative_18;
    singular_20 <= singular_18;
    shift_20 <= shift_18;
  end

  always @(posedge stage_clk[20]) begin
    seed_21 <= seed_19;
    x_21 <= x_19;
    y_21 <= y_19;
    tag_21 <= tag_19;
  end

  // The operands of u and v and the sign still hold at depth 21, because a
  // pixel enters at most every second cycle. u and v are formed there, with
  // their saturation and sign.
  always @(posedge stage_clk[21]) begin
    us_22 <= negative_20 ? -u_limited : u_limited;
    vs_22 <= negative_20 ? -v_limited : v_limited;
    t_22 <= correction;
    singular_22 <= singular_20;
    shift_22 <= shift_20;
  end

  always @(posedge stage_clk[22]) begin
    us_23 <= us_22;
    vs_23 <= vs_22;
    x_23 <= x_21;
    y_23 <= y_21;
    tag_23 <= tag_21;
  end

  always @(posedge stage_clk[23]) begin
    singular_24 <= singular_22;
    shift_24 <= shift_22;
  end

  always @(posedge stage_clk[24]) begin
    r_25 <= recip_product[20:0];
    us_25 <= us_23;
    vs_25 <= vs_23;
    shift_25 <= shift_24;
    x_25 <= x_23;
    y_25 <= y_23;
    tag_25 <= tag_23;
  end

  always @(posedge stage_clk[25]) begin
    singular_26 <= singular_24;
  end

  always @(posedge stage_clk[26]) begin
    shift_27 <= shift_25;
    x_27 <= x_25;
    y_27 <= y_25;
    tag_27 <= tag_25;
  end

  always @(posedge stage_clk[27]) begin
    dx_floor_28 <= update_floor;
    dx_half_28 <= update_scaled[24];
    dx_sticky_28 <= update_sticky;
    singular_28 <= singular_26;
  end

  always @(posedge stage_clk[28]) begin
    if (singular_28)
      x_new_29 <= x_27;
    else
      x_new_29 <= saturate_c(x_update);
    dy_floor_29 <= update_floor;
    dy_half_29 <= update_scaled[24];
    dy_sticky_29 <= update_sticky;
    y_29 <= y_27;
    tag_29 <= tag_27;
    singular_29 <= singular_28;
  end

  wire signed [19:0] y_new = singular_28 ? y_29 : saturate_c(y_update);

  always @(posedge stage_clk[29]) begin
    y_new_30 <= y_new;
  end

  assign solution_x = x_new_29;
  assign solution_y = y_new_30;
  assign singular = singular_29;
  assign done_tag = tag_29;

  // The solution leaves for the guess FIFOs at depth 29, straight from the
  // y update, one cycle ahead of done.
  assign push = valid[29];
  assign push_x = x_new_29;
  assign push_y = y_new;
  assign push_tag = tag_29;

endmodule
