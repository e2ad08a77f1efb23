// ============================================================================
// filter_column.v
// Vertical filter, output rounding and 4:2:2 chroma pairing
// ============================================================================

module filter_column (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [63:0] row_sums,
  input  wire [51:0] weight_vertical,
  input  wire [3:0]  vertical_negative,
  input  wire        column_slot,
  input  wire [1:0]  column_plane,
  input  wire        column_odd,
  output wire        pixel_valid,
  output wire [29:0] pixel_data
);

  // --------------------------------------------------------------------------
  // Slot tags
  // --------------------------------------------------------------------------

  wire column_compute = column_slot & ~(column_odd & column_plane[1]);

  reg        product_compute_q;
  reg        product_slot_q;
  reg        total_slot_q;
  reg  [1:0] product_plane_q;
  reg  [1:0] total_plane_q;
  reg        product_odd_q;
  reg        total_odd_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_compute_q <= 1'b0;
      product_slot_q    <= 1'b0;
      total_slot_q      <= 1'b0;
      product_plane_q   <= 2'd0;
      total_plane_q     <= 2'd0;
      product_odd_q     <= 1'b0;
      total_odd_q       <= 1'b0;
    end else begin
      product_compute_q <= column_compute;
      product_slot_q    <= column_slot;
      total_slot_q      <= product_slot_q;
      product_plane_q   <= column_plane;
      total_plane_q     <= product_plane_q;
      product_odd_q     <= column_odd;
      total_odd_q       <= product_odd_q;
    end
  end

  wire product_clk;
  wire total_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (column_compute),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_total_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_compute_q),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  // --------------------------------------------------------------------------
  // Vertical sum
  // --------------------------------------------------------------------------

  reg  [3:0]   negative_q;
  wire [123:0] terms;

  always @(posedge product_clk) begin
    negative_q <= vertical_negative;
  end

  genvar bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_term
      wire signed [15:0] row_value    = row_sums[16 * bank +: 16];
      wire signed [13:0] weight_value = {1'b0, weight_vertical[13 * bank +: 13]};
      reg  signed [29:0] product_q;

      always @(posedge product_clk) begin
        product_q <= row_value * weight_value;
      end

      wire signed [30:0] magnitude = {product_q[29], product_q};

      assign terms[31 * bank +: 31] = negative_q[bank] ? -magnitude : magnitude;
    end
  endgenerate

  // Two pair sums here, and the last add goes with the rounding
  reg  signed [30:0] lower_total_q;
  reg  signed [30:0] upper_total_q;

  always @(posedge total_clk) begin
    lower_total_q <= terms[30:0] + terms[61:31];
    upper_total_q <= terms[92:62] + terms[123:93];
  end

  // Sixteen fraction bits away, half to even, then limit to 0..1023. A tie
  // leaves the dropped bits zero after the bias, and its odd result is made
  // even.
  wire signed [30:0] total_biased   = lower_total_q + upper_total_q + 31'sd32768;
  wire               total_tie      = ~|total_biased[15:0];
  wire signed [14:0] sample         = {total_biased[30:17], total_biased[16] & ~total_tie};
  wire        [9:0]  sample_limited = sample[14]           ? 10'd0    :
                                      (sample > 15'sd1023) ? 10'd1023 : sample[9:0];

  // --------------------------------------------------------------------------
  // Pixel assembly
  // --------------------------------------------------------------------------

  // The sample is taken straight into the assembly registers, so the last
  // add, the rounding and the chroma select share one step.
  wire luma_take  = total_slot_q & (total_plane_q == 2'd0);
  wire key_take   = total_slot_q & (total_plane_q == 2'd1);
  wire pixel_take = total_slot_q & (total_plane_q == 2'd2);
  wire cr_take    = total_slot_q & (total_plane_q == 2'd3);

  wire luma_clk;
  wire key_clk;
  wire pixel_clk;
  wire cr_clk;

  clock_gate u_luma_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (luma_take),
    .scan_en   (scan_en),
    .gated_clk (luma_clk)
  );

  clock_gate u_key_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (key_take),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  clock_gate u_pixel_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pixel_take),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  clock_gate u_cr_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cr_take),
    .scan_en   (scan_en),
    .gated_clk (cr_clk)
  );

  reg  [9:0]   luma_q;
  reg  [9:0]   key_q;
  reg  [29:0]  pixel_q;
  reg  [159:0] cr_line_q;

  always @(posedge luma_clk) begin
    luma_q <= sample_limited;
  end

  always @(posedge key_clk) begin
    key_q <= sample_limited;
  end

  // Every pixel shifts the line once, so its last entry is the Cr of the
  // pixel 16 places earlier: the even column to the left in the same row.
  always @(posedge cr_clk) begin
    cr_line_q <= {cr_line_q[149:0], sample_limited};
  end

  wire [9:0] chroma = total_odd_q ? cr_line_q[159:150] : sample_limited;

  always @(posedge pixel_clk) begin
    pixel_q <= {key_q, chroma, luma_q};
  end

  reg pixel_valid_q;

  always @(posedge clk) begin
    if (!rst_n)
      pixel_valid_q <= 1'b0;
    else
      pixel_valid_q <= pixel_take;
  end

  assign pixel_valid = pixel_valid_q;
  assign pixel_data  = pixel_q;

endmodule
