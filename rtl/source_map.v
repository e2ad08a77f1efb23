// ============================================================================
// source_map.v
// Solution to clamped source pixel coordinates
// ============================================================================

module source_map (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [19:0] src_cx,
  input  wire [19:0] src_cy,
  input  wire [23:0] src_fx,
  input  wire [23:0] src_fy,
  input  wire [11:0] src_width,
  input  wire [11:0] src_height,
  input  wire        nt_valid,
  input  wire [19:0] nt_xu,
  input  wire [19:0] nt_yu,
  output reg         sm_valid,
  output reg  [18:0] sm_xs,
  output reg  [18:0] sm_ys
);

  // RNE_6 of a Q.30 sum, in Q.6
  function [21:0] round_q6;
    input [45:0] value;
    reg          round_up;
    begin
      round_up = value[23] & ((|value[22:0]) | value[24]);
      round_q6 = value[45:24] + {21'd0, round_up};
    end
  endfunction

  // CLAMP of a rounded Q.6 value to [low, high]
  function [18:0] clamp_q6;
    input [21:0] rounded;
    input [11:0] high_pixels;
    input        low_is_minus2;
    reg   [21:0] low;
    reg   [21:0] high;
    begin
      low = low_is_minus2 ? -22'sd128 : -22'sd64;
      high = {4'd0, high_pixels, 6'd0};
      if ($signed(rounded) < $signed(low))
        clamp_q6 = low[18:0];
      else if ($signed(rounded) > $signed(high))
        clamp_q6 = high[18:0];
      else
        clamp_q6 = rounded[18:0];
    end
  endfunction

  // Valid pipeline
  reg valid_input;
  reg valid_product;
  reg valid_sum;
  reg valid_round;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
      valid_round <= 1'b0;
      sm_valid <= 1'b0;
    end else begin
      valid_input <= nt_valid;
      valid_product <= valid_input;
      valid_sum <= valid_product;
      valid_round <= valid_sum;
      sm_valid <= valid_round;
    end
  end

  // --------------------------------------------------------------------------
  // Solution capture
  // --------------------------------------------------------------------------

  wire        input_clk;
  reg  [19:0] xu;
  reg  [19:0] yu;

  clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (nt_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always @(posedge input_clk) begin
    xu <= nt_xu;
    yu <= nt_yu;
  end

  // --------------------------------------------------------------------------
  // Partial products, focal length split in bytes
  // --------------------------------------------------------------------------

  wire product_clk;
  reg  [27:0] x_part0;
  reg  [27:0] x_part1;
  reg  [27:0] x_part2;
  reg  [27:0] y_part0;
  reg  [27:0] y_part1;
  reg  [27:0] y_part2;

  clock_gate u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_input),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always @(posedge product_clk) begin
    x_part0 <= $signed(xu) * $signed({1'b0, src_fx[7:0]});
    x_part1 <= $signed(xu) * $signed({1'b0, src_fx[15:8]});
    x_part2 <= $signed(xu) * $signed({1'b0, src_fx[23:16]});
    y_part0 <= $signed(yu) * $signed({1'b0, src_fy[7:0]});
    y_part1 <= $signed(yu) * $signed({1'b0, src_fy[15:8]});
    y_part2 <= $signed(yu) * $signed({1'b0, src_fy[23:16]});
  end

  // --------------------------------------------------------------------------
  // Sum with the principal point
  // --------------------------------------------------------------------------

  wire sum_clk;
  reg  [45:0] x_sum;
  reg  [45:0] y_sum;

  clock_gate u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_product),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always @(posedge sum_clk) begin
    x_sum <= {{2{x_part2[27]}}, x_part2, 16'd0} + {{10{x_part1[27]}}, x_part1, 8'd0} +
             {{18{x_part0[27]}}, x_part0} + {{2{src_cx[19]}}, src_cx, 24'd0};
    y_sum <= {{2{y_part2[27]}}, y_part2, 16'd0} + {{10{y_part1[27]}}, y_part1, 8'd0} +
             {{18{y_part0[27]}}, y_part0} + {{2{src_cy[19]}}, src_cy, 24'd0};
  end

  // --------------------------------------------------------------------------
  // Rounding, then the frame clamp one cycle later (plan section 15.3)
  // --------------------------------------------------------------------------

  wire        round_clk;
  reg  [21:0] x_round;
  reg  [21:0] y_round;

  clock_gate u_round_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_sum),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always @(posedge round_clk) begin
    x_round <= round_q6(x_sum);
    y_round <= round_q6(y_sum);
  end

  wire result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid_round),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk) begin
    sm_xs <= clamp_q6(x_round, src_width, 1'b1);
    sm_ys <= clamp_q6(y_round, src_height, 1'b0);
  end

endmodule
