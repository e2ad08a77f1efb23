// ============================================================================
// key_mask.v
// Key taps zeroed outside the source frame
// ============================================================================

// The border is kept, so that synthesis does not fold the mask into the tap
// multiplexer before it.
(* keep_hierarchy *)
module key_mask (
  input  wire [1:0]  tap_plane,
  input  wire [3:0]  key_column_zero,
  input  wire        key_row_zero,
  input  wire [39:0] taps,
  output wire [39:0] masked_taps
);

  wire key_plane = (tap_plane == 2'd1);

  genvar tap;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : tap_mask
      wire zero = key_plane & (key_column_zero[tap] | key_row_zero);

      assign masked_taps[10 * tap +: 10] = zero ? 10'd0 : taps[10 * tap +: 10];
    end
  endgenerate

endmodule
