diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -13,7 +13,7 @@
   input  wire [2:0]  hsize,
   input  wire [31:0] hwdata,
   input  wire        hready,
-  output reg  [31:0] hrdata,
+  output wire [31:0] hrdata,
   output wire        hreadyout,
   output wire        hresp,
   input  wire        frame_start,
@@ -43,7 +43,8 @@
   output wire [31:0] pend_src_size,
   output wire [31:0] pend_fs_base,
   output wire [31:0] pend_fs_stride,
-  output wire [31:0] pend_tiles
+  output wire [31:0] pend_tiles,
+  output wire [31:0] pend_border
 );
 
   // Word index of each register
@@ -67,12 +68,13 @@
   localparam [4:0] INDEX_FS_BASE   = 5'd18;
   localparam [4:0] INDEX_FS_STRIDE = 5'd19;
   localparam [4:0] INDEX_TILES     = 5'd20;
+  localparam [4:0] INDEX_BORDER    = 5'd21;
 
-  localparam [31:0] ID_VALUE = 32'h4C445701;
+  localparam [31:0] ID_VALUE = 32'h4C445702;
 
   // Address phase decode
   wire transfer = hsel & hready & htrans[1];
-  wire address_error = (haddr > 12'h050) | (haddr[1:0] != 2'b00);
+  wire address_error = (haddr > 12'h054) | (haddr[1:0] != 2'b00);
   wire size_error = (hsize != 3'b010);
   wire id_write = hwrite & (haddr[6:2] == INDEX_ID);
   wire error = transfer & (address_error | size_error | id_write);
@@ -210,6 +212,18 @@
   assign pend_fs_stride = {12'd0, fs_stride_q, 5'd0};
   assign pend_tiles = {7'd0, tiles_q};
 
+  // Key border mode
+  reg key_zero_q;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      key_zero_q <= 1'b0;
+    else if (write_q & (index_q == INDEX_BORDER))
+      key_zero_q <= hwdata[0];
+  end
+
+  assign pend_border = {31'd0, key_zero_q};
+
   // Commit flag
   reg commit_q;
 
@@ -274,51 +288,59 @@
   end
 
   // Read data
+  reg [31:0] register_read;
+
   always @(*) begin
     case (index_q)
       INDEX_ID:
-        hrdata = ID_VALUE;
+        register_read = ID_VALUE;
       INDEX_CTRL:
-        hrdata = {31'd0, commit_q};
+        register_read = {31'd0, commit_q};
       INDEX_STATUS:
-        hrdata = {19'd0, sticky_q, 6'd0, status_core_reset, status_busy};
+        register_read = {19'd0, sticky_q, 6'd0, status_core_reset, status_busy};
       INDEX_K1:
-        hrdata = pend_k1;
+        register_read = pend_k1;
       INDEX_K2:
-        hrdata = pend_k2;
+        register_read = pend_k2;
       INDEX_K3:
-        hrdata = pend_k3;
+        register_read = pend_k3;
       INDEX_P1:
-        hrdata = pend_p1;
+        register_read = pend_p1;
       INDEX_P2:
-        hrdata = pend_p2;
+        register_read = pend_p2;
       INDEX_OUT_X0:
-        hrdata = pend_out_x0;
+        register_read = pend_out_x0;
       INDEX_OUT_DX:
-        hrdata = pend_out_dx;
+        register_read = pend_out_dx;
       INDEX_OUT_Y0:
-        hrdata = pend_out_y0;
+        register_read = pend_out_y0;
       INDEX_OUT_DY:
-        hrdata = pend_out_dy;
+        register_read = pend_out_dy;
       INDEX_SRC_CX:
-        hrdata = pend_src_cx;
+        register_read = pend_src_cx;
       INDEX_SRC_CY:
-        hrdata = pend_src_cy;
+        register_read = pend_src_cy;
       INDEX_SRC_FX:
-        hrdata = pend_src_fx;
+        register_read = pend_src_fx;
       INDEX_SRC_FY:
-        hrdata = pend_src_fy;
+        register_read = pend_src_fy;
       INDEX_SRC_SIZE:
-        hrdata = pend_src_size;
+        register_read = pend_src_size;
       INDEX_FS_BASE:
-        hrdata = pend_fs_base;
+        register_read = pend_fs_base;
       INDEX_FS_STRIDE:
-        hrdata = pend_fs_stride;
+        register_read = pend_fs_stride;
       INDEX_TILES:
-        hrdata = pend_tiles;
+        register_read = pend_tiles;
       default:
-        hrdata = 32'd0;
+        register_read = 32'd0;
     endcase
   end
 
+  // BORDER is read beside the register multiplexer, whose default gives zero
+  // at its index.
+  wire [31:0] border_read = (index_q == INDEX_BORDER) ? pend_border : 32'd0;
+
+  assign hrdata = register_read | border_read;
+
 endmodule
diff -ruN a/rtl/filter_control.v b/rtl/filter_control.v
--- a/rtl/filter_control.v
+++ b/rtl/filter_control.v
@@ -8,6 +8,10 @@
   input  wire         rst_n,
   input  wire         scan_en,
   input  wire [11:0]  src_width,
+  input  wire [11:0]  src_height,
+  input  wire [12:0]  height_less_one,
+  input  wire [12:0]  height_less_two,
+  input  wire         key_zero,
 
   // Source coordinates
   input  wire         cb_valid,
@@ -42,6 +46,8 @@
   output wire [7:0]   tap_chroma_pair,
   output wire [42:0]  weight_luma,
   output wire [42:0]  weight_chroma,
+  output wire [3:0]   key_column_zero,
+  output wire [3:0]   key_bank_zero,
 
   // Column filter
   output wire [51:0]  weight_vertical,
@@ -241,6 +247,14 @@
     stage1_last_q  <= coord_last_q;
   end
 
+  // Key border: the source row index waits a stage, so that its tests
+  // against the height do not follow the window clamp in one cycle.
+  reg  [12:0] row_index_q;
+
+  always @(posedge stage1_clk) begin
+    row_index_q <= row_index;
+  end
+
   // --------------------------------------------------------------------------
   // Stage 2: tap columns clamped to the plane
   // --------------------------------------------------------------------------
@@ -329,6 +343,42 @@
     stage2_last_q         <= stage1_last_q;
   end
 
+  // Key border: tap columns outside the frame, in the form of the luma_lane
+  // tests so that synthesis shares them
+  function outside;
+    input signed [13:0] column;
+    input signed [13:0] limit;
+    begin
+      outside = (column < 14'sd0) | (column >= limit);
+    end
+  endfunction
+
+  wire [3:0] columns_outside = {outside(index_x + 14'sd2, luma_limit),
+                                outside(index_x + 14'sd1, luma_limit),
+                                outside(index_x,          luma_limit),
+                                outside(index_x - 14'sd1, luma_limit)};
+
+  // Tap rows outside the frame. Tap row j lies in source row iy - 1 + j.
+  // The source clamp keeps iy at or below the height H, and clipping only
+  // lowers it, so the bottom tests are equalities with H, H - 1 and H - 2.
+  wire signed [13:0] index_y   = {row_index_q[12], row_index_q};
+  wire               at_last   = (row_index_q == {1'b0, src_height});
+  wire               at_less_1 = (row_index_q == height_less_one);
+  wire               at_less_2 = (row_index_q == height_less_two);
+
+  wire [3:0] rows_outside = {(index_y < -14'sd2) | at_last | at_less_1 | at_less_2,
+                             (index_y < -14'sd1) | at_last | at_less_1,
+                             (index_y <  14'sd0) | at_last,
+                             (index_y <  14'sd1)};
+
+  reg  [3:0]  stage2_column_outside_q;
+  reg  [3:0]  stage2_row_outside_q;
+
+  always @(posedge stage2_clk) begin
+    stage2_column_outside_q <= columns_outside;
+    stage2_row_outside_q    <= rows_outside;
+  end
+
   // --------------------------------------------------------------------------
   // Stage 4: cache reads
   // --------------------------------------------------------------------------
@@ -384,6 +434,20 @@
     read_set_q            <= stage2_set_q;
   end
 
+  // Key border: row bits in bank order, as for bank_rows
+  wire [3:0] bank_outside = (row_phase == 2'd0) ? stage2_row_outside_q :
+                            (row_phase == 2'd1) ? {stage2_row_outside_q[2:0], stage2_row_outside_q[3]} :
+                            (row_phase == 2'd2) ? {stage2_row_outside_q[1:0], stage2_row_outside_q[3:2]} :
+                                                  {stage2_row_outside_q[0], stage2_row_outside_q[3:1]};
+
+  reg  [3:0]  stage4_column_outside_q;
+  reg  [3:0]  stage4_bank_outside_q;
+
+  always @(posedge stage4_clk) begin
+    stage4_column_outside_q <= stage2_column_outside_q;
+    stage4_bank_outside_q   <= bank_outside;
+  end
+
   // Low word first, then the next word when the span crosses into it.
   reg  [3:0]  read_word_q;
 
@@ -460,6 +524,17 @@
     tap_odd_q         <= stage4_odd_q;
   end
 
+  // Key border: the mode is applied here, where the paths run flop to flop.
+  // The bits load with tap_luma_lane_q and still hold for the key plane, one
+  // cycle after the luma plane.
+  reg  [3:0]  tap_column_zero_q;
+  reg  [3:0]  tap_bank_zero_q;
+
+  always @(posedge tap_select_clk) begin
+    tap_column_zero_q <= stage4_column_outside_q & {4{key_zero}};
+    tap_bank_zero_q   <= stage4_bank_outside_q & {4{key_zero}};
+  end
+
   // Odd columns skip chroma, which comes from the even column to the left.
   reg        tap_enable_q;
   reg  [1:0] tap_plane_q;
@@ -485,6 +560,8 @@
   assign tap_plane       = tap_plane_q;
   assign tap_luma_lane   = tap_luma_lane_q;
   assign tap_chroma_pair = tap_chroma_pair_q;
+  assign key_column_zero = tap_column_zero_q;
+  assign key_bank_zero   = tap_bank_zero_q;
   assign column_slot     = column_slot_q;
   assign column_plane    = column_plane_q;
 
diff -ruN a/rtl/filter_path.v b/rtl/filter_path.v
--- a/rtl/filter_path.v
+++ b/rtl/filter_path.v
@@ -11,6 +11,9 @@
   input  wire [15:0]  tiles_total,
   input  wire [11:0]  src_width,
   input  wire [11:0]  src_height,
+  input  wire         key_zero,
+  input  wire [12:0]  height_less_one,
+  input  wire [12:0]  height_less_two,
 
   // Source coordinates
   input  wire         cb_valid,
@@ -60,6 +63,8 @@
   wire [7:0]    tap_chroma_pair;
   wire [42:0]   weight_luma;
   wire [42:0]   weight_chroma;
+  wire [3:0]    key_column_zero;
+  wire [3:0]    key_bank_zero;
   wire [51:0]   weight_vertical;
   wire [3:0]    vertical_negative;
   wire          column_slot;
@@ -78,6 +83,10 @@
     .rst_n             (rst_n),
     .scan_en           (scan_en),
     .src_width         (src_width),
+    .src_height        (src_height),
+    .height_less_one   (height_less_one),
+    .height_less_two   (height_less_two),
+    .key_zero          (key_zero),
     .cb_valid          (cb_valid),
     .cb_ready          (cb_ready),
     .cb_xs             (cb_xs),
@@ -102,6 +111,8 @@
     .tap_chroma_pair   (tap_chroma_pair),
     .weight_luma       (weight_luma),
     .weight_chroma     (weight_chroma),
+    .key_column_zero   (key_column_zero),
+    .key_bank_zero     (key_bank_zero),
     .weight_vertical   (weight_vertical),
     .vertical_negative (vertical_negative),
     .column_slot       (column_slot),
@@ -143,6 +154,8 @@
     .tap_chroma_pair (tap_chroma_pair),
     .weight_luma     (weight_luma),
     .weight_chroma   (weight_chroma),
+    .key_column_zero (key_column_zero),
+    .key_row_zero    (key_bank_zero[0]),
     .row_sum         (row_sums[15:0])
   );
 
@@ -158,6 +171,8 @@
     .tap_chroma_pair (tap_chroma_pair),
     .weight_luma     (weight_luma),
     .weight_chroma   (weight_chroma),
+    .key_column_zero (key_column_zero),
+    .key_row_zero    (key_bank_zero[1]),
     .row_sum         (row_sums[31:16])
   );
 
@@ -173,6 +188,8 @@
     .tap_chroma_pair (tap_chroma_pair),
     .weight_luma     (weight_luma),
     .weight_chroma   (weight_chroma),
+    .key_column_zero (key_column_zero),
+    .key_row_zero    (key_bank_zero[2]),
     .row_sum         (row_sums[47:32])
   );
 
@@ -188,6 +205,8 @@
     .tap_chroma_pair (tap_chroma_pair),
     .weight_luma     (weight_luma),
     .weight_chroma   (weight_chroma),
+    .key_column_zero (key_column_zero),
+    .key_row_zero    (key_bank_zero[3]),
     .row_sum         (row_sums[63:48])
   );
 
diff -ruN a/rtl/filter_row.v b/rtl/filter_row.v
--- a/rtl/filter_row.v
+++ b/rtl/filter_row.v
@@ -15,6 +15,8 @@
   input  wire [7:0]   tap_chroma_pair,
   input  wire [42:0]  weight_luma,
   input  wire [42:0]  weight_chroma,
+  input  wire [3:0]   key_column_zero,
+  input  wire         key_row_zero,
   output wire [15:0]  row_sum
 );
 
@@ -98,11 +100,22 @@
     cr_hold_q <= cr_taps;
   end
 
+  // Key border mask
+  wire [39:0] masked_taps;
+
+  key_mask u_key_mask (
+    .tap_plane       (tap_plane),
+    .key_column_zero (key_column_zero),
+    .key_row_zero    (key_row_zero),
+    .taps            (plane_taps),
+    .masked_taps     (masked_taps)
+  );
+
   reg  [39:0] tap_q;
   reg         tap_chroma_q;
 
   always @(posedge tap_clk) begin
-    tap_q        <= plane_taps;
+    tap_q        <= masked_taps;
     tap_chroma_q <= tap_plane[1];
   end
 
diff -ruN a/rtl/key_mask.v b/rtl/key_mask.v
--- a/rtl/key_mask.v
+++ b/rtl/key_mask.v
@@ -0,0 +1,29 @@
+// ============================================================================
+// key_mask.v
+// Key taps zeroed outside the source frame
+// ============================================================================
+
+// The border is kept, so that synthesis does not fold the mask into the tap
+// multiplexer before it.
+(* keep_hierarchy *)
+module key_mask (
+  input  wire [1:0]  tap_plane,
+  input  wire [3:0]  key_column_zero,
+  input  wire        key_row_zero,
+  input  wire [39:0] taps,
+  output wire [39:0] masked_taps
+);
+
+  wire key_plane = (tap_plane == 2'd1);
+
+  genvar tap;
+
+  generate
+    for (tap = 0; tap < 4; tap = tap + 1) begin : tap_mask
+      wire zero = key_plane & (key_column_zero[tap] | key_row_zero);
+
+      assign masked_taps[10 * tap +: 10] = zero ? 10'd0 : taps[10 * tap +: 10];
+    end
+  endgenerate
+
+endmodule
diff -ruN a/rtl/lens_warper.v b/rtl/lens_warper.v
--- a/rtl/lens_warper.v
+++ b/rtl/lens_warper.v
@@ -107,6 +107,7 @@
   wire [31:0]  pend_fs_base;
   wire [31:0]  pend_fs_stride;
   wire [31:0]  pend_tiles;
+  wire [31:0]  pend_border;
   wire         commit;
   wire         strobe;
   wire         strobe_taken;
@@ -158,7 +159,8 @@
     .pend_src_size     (pend_src_size),
     .pend_fs_base      (pend_fs_base),
     .pend_fs_stride    (pend_fs_stride),
-    .pend_tiles        (pend_tiles)
+    .pend_tiles        (pend_tiles),
+    .pend_border       (pend_border)
   );
 
   wire         frame_go;
@@ -187,6 +189,9 @@
   wire [7:0]   row_first;
   wire         row_alternate;
   wire [15:0]  tiles_total;
+  wire         key_zero;
+  wire [12:0]  height_less_one;
+  wire [12:0]  height_less_two;
 
   param_sync u_param_sync (
     .clk_fabric        (clk_fabric),
@@ -223,6 +228,7 @@
     .pend_fs_base      (pend_fs_base),
     .pend_fs_stride    (pend_fs_stride),
     .pend_tiles        (pend_tiles),
+    .pend_border       (pend_border),
     .frame_go          (frame_go),
     .frame_done        (frame_done),
     .frame_clipped     (frame_clipped),
@@ -248,7 +254,10 @@
     .tile_rows         (tile_rows),
     .row_first         (row_first),
     .row_alternate     (row_alternate),
-    .tiles_total       (tiles_total)
+    .tiles_total       (tiles_total),
+    .key_zero          (key_zero),
+    .height_less_one   (height_less_one),
+    .height_less_two   (height_less_two)
   );
 
   // --------------------------------------------------------------------------
@@ -451,6 +460,9 @@
     .tiles_total  (tiles_total),
     .src_width    (src_width),
     .src_height   (src_height),
+    .key_zero     (key_zero),
+    .height_less_one (height_less_one),
+    .height_less_two (height_less_two),
     .cb_valid     (cb_valid),
     .cb_ready     (cb_ready),
     .cb_xs        (cb_xs),
diff -ruN a/rtl/param_sync.v b/rtl/param_sync.v
--- a/rtl/param_sync.v
+++ b/rtl/param_sync.v
@@ -38,6 +38,7 @@
   input  wire [31:0] pend_fs_base,
   input  wire [31:0] pend_fs_stride,
   input  wire [31:0] pend_tiles,
+  input  wire [31:0] pend_border,
   output wire        frame_go,
   input  wire        frame_done,
   input  wire        frame_clipped,
@@ -63,7 +64,10 @@
   output wire [7:0]  tile_rows,
   output wire [7:0]  row_first,
   output wire        row_alternate,
-  output wire [15:0] tiles_total
+  output wire [15:0] tiles_total,
+  output wire        key_zero,
+  output wire [12:0] height_less_one,
+  output wire [12:0] height_less_two
 );
 
   // Handshake
@@ -210,6 +214,24 @@
     end
   end
 
+  // The last two source rows are found here, on the fabric clock, so that
+  // the core's key border test compares without an adder.
+  reg        held_key_zero_q;
+  reg [12:0] held_height_less_one_q;
+  reg [12:0] held_height_less_two_q;
+
+  always @(posedge held_clk) begin
+    if (!core_rst_fabric_n) begin
+      held_key_zero_q        <= 1'b0;
+      held_height_less_one_q <= 13'd0;
+      held_height_less_two_q <= 13'd0;
+    end else begin
+      held_key_zero_q        <= pend_border[0];
+      held_height_less_one_q <= {1'b0, pend_src_size[27:16]} - 13'd1;
+      held_height_less_two_q <= {1'b0, pend_src_size[27:16]} - 13'd2;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Core side
   // --------------------------------------------------------------------------
@@ -347,6 +369,22 @@
     end
   end
 
+  reg        active_key_zero_q;
+  reg [12:0] active_height_less_one_q;
+  reg [12:0] active_height_less_two_q;
+
+  always @(posedge active_clk) begin
+    if (!core_rst_n) begin
+      active_key_zero_q        <= 1'b0;
+      active_height_less_one_q <= 13'd0;
+      active_height_less_two_q <= 13'd0;
+    end else begin
+      active_key_zero_q        <= held_key_zero_q;
+      active_height_less_one_q <= held_height_less_one_q;
+      active_height_less_two_q <= held_height_less_two_q;
+    end
+  end
+
   assign k1 = active_k1_q;
   assign k2 = active_k2_q;
   assign k3 = active_k3_q;
@@ -369,6 +407,9 @@
   assign row_first = active_row_first_q;
   assign row_alternate = active_row_alternate_q;
   assign tiles_total = active_tiles_total_q;
+  assign key_zero = active_key_zero_q;
+  assign height_less_one = active_height_less_one_q;
+  assign height_less_two = active_height_less_two_q;
 
   // --------------------------------------------------------------------------
   // Per-frame flags
