// ============================================================================
// newton_mult.v
// Pipelined multiplier shared by an even and odd product
// ============================================================================

module newton_mult #(
  parameter A_WIDTH   = 24,
  parameter B_WIDTH   = 24,
  parameter LOW_WIDTH = 12,
  parameter SHIFT     = 18
) (
  input  wire                                     clk,
  input  wire                                     rst_n,
  input  wire                                     scan_en,
  input  wire                                     slot_odd,
  input  wire                                     load_partial,
  input  wire                                     load_sum,
  input  wire signed [A_WIDTH-1:0]                even_a,
  input  wire signed [B_WIDTH-1:0]                even_b,
  input  wire signed [A_WIDTH-1:0]                odd_a,
  input  wire signed [B_WIDTH-1:0]                odd_b,
  output reg  signed [A_WIDTH+B_WIDTH-SHIFT-1:0]  product
);

  localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam FULL_WIDTH = A_WIDTH + B_WIDTH;

  // Each multiplier keeps its own copies of the parity, one for each half of
  // each operand, so that the operand select, about 12 multiplexers a copy,
  // does not wait for a buffer tree (plan section 15.3). The slot counter
  // advances every cycle, so the next parity is the inverse of this one.
  localparam A_HALF = A_WIDTH / 2;
  localparam B_HALF = B_WIDTH / 2;

  reg [3:0] select_odd;

  always @(posedge clk) begin
    if (!rst_n)
      select_odd <= 4'b0000;
    else
      select_odd <= {4{~slot_odd}};
  end

  // Operand select
  wire signed [A_WIDTH-1:0] a = {select_odd[1] ? odd_a[A_WIDTH-1:A_HALF] : even_a[A_WIDTH-1:A_HALF],
                                 select_odd[0] ? odd_a[A_HALF-1:0] : even_a[A_HALF-1:0]};
  wire signed [B_WIDTH-1:0] b = {select_odd[3] ? odd_b[B_WIDTH-1:B_HALF] : even_b[B_WIDTH-1:B_HALF],
                                 select_odd[2] ? odd_b[B_HALF-1:0] : even_b[B_HALF-1:0]};

  wire signed [LOW_WIDTH:0]    b_low = {1'b0, b[LOW_WIDTH-1:0]};
  wire signed [HIGH_WIDTH-1:0] b_high = b[B_WIDTH-1:LOW_WIDTH];

  // Partial products of the split operand
  wire partial_clk;
  reg  signed [A_WIDTH+LOW_WIDTH-1:0] partial_low;
  reg  signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

  clock_gate u_partial_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_partial),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  // Sum and round to nearest even
  wire signed [FULL_WIDTH-1:0] low_term = partial_low;
  wire signed [FULL_WIDTH-1:0] high_term = {partial_high, {LOW_WIDTH{1'b0}}};
  wire signed [FULL_WIDTH-1:0] rounded;

  generate
    if (SHIFT > 0) begin : g_round
      wire signed [FULL_WIDTH-1:0] half = {{(FULL_WIDTH-SHIFT){1'b0}}, 1'b1, {(SHIFT-1){1'b0}}};
      wire signed [FULL_WIDTH-1:0] biased = high_term + low_term + half;
      wire                         tie = ~|biased[SHIFT-1:0];

      // After the bias a tie has every dropped bit zero, and clearing the last
      // kept bit then gives the even neighbour
      assign rounded = {biased[FULL_WIDTH-1:SHIFT+1], biased[SHIFT] & ~tie, {SHIFT{1'b0}}};
    end else begin : g_exact
      assign rounded = high_term + low_term;
    end
  endgenerate

  wire sum_clk;

  clock_gate u_sum_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_sum),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always @(posedge sum_clk) begin
    product <= rounded[FULL_WIDTH-1:SHIFT];
  end

endmodule
