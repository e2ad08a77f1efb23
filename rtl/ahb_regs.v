// ============================================================================
// ahb_regs.v
// AHB-Lite register file, pending set and status
// ============================================================================

module ahb_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  input  wire        frame_start,
  output wire        strobe,
  input  wire        strobe_taken,
  input  wire        stale_start,
  input  wire        drop_busy,
  input  wire        drop_reset,
  input  wire        status_busy,
  input  wire        status_core_reset,
  input  wire        status_clipped,
  input  wire        status_singular,
  output wire        commit,
  output wire [31:0] pend_k1,
  output wire [31:0] pend_k2,
  output wire [31:0] pend_k3,
  output wire [31:0] pend_p1,
  output wire [31:0] pend_p2,
  output wire [31:0] pend_out_x0,
  output wire [31:0] pend_out_dx,
  output wire [31:0] pend_out_y0,
  output wire [31:0] pend_out_dy,
  output wire [31:0] pend_src_cx,
  output wire [31:0] pend_src_cy,
  output wire [31:0] pend_src_fx,
  output wire [31:0] pend_src_fy,
  output wire [31:0] pend_src_size,
  output wire [31:0] pend_fs_base,
  output wire [31:0] pend_fs_stride,
  output wire [31:0] pend_tiles,
  output wire [31:0] pend_border
);

  // Word index of each register
  localparam [4:0] INDEX_ID        = 5'd0;
  localparam [4:0] INDEX_CTRL      = 5'd1;
  localparam [4:0] INDEX_STATUS    = 5'd2;
  localparam [4:0] INDEX_K1        = 5'd4;
  localparam [4:0] INDEX_K2        = 5'd5;
  localparam [4:0] INDEX_K3        = 5'd6;
  localparam [4:0] INDEX_P1        = 5'd7;
  localparam [4:0] INDEX_P2        = 5'd8;
  localparam [4:0] INDEX_OUT_X0    = 5'd9;
  localparam [4:0] INDEX_OUT_DX    = 5'd10;
  localparam [4:0] INDEX_OUT_Y0    = 5'd11;
  localparam [4:0] INDEX_OUT_DY    = 5'd12;
  localparam [4:0] INDEX_SRC_CX    = 5'd13;
  localparam [4:0] INDEX_SRC_CY    = 5'd14;
  localparam [4:0] INDEX_SRC_FX    = 5'd15;
  localparam [4:0] INDEX_SRC_FY    = 5'd16;
  localparam [4:0] INDEX_SRC_SIZE  = 5'd17;
  localparam [4:0] INDEX_FS_BASE   = 5'd18;
  localparam [4:0] INDEX_FS_STRIDE = 5'd19;
  localparam [4:0] INDEX_TILES     = 5'd20;
  localparam [4:0] INDEX_BORDER    = 5'd21;

  localparam [31:0] ID_VALUE = 32'h4C445703;

  // Address phase decode
  wire transfer = hsel & hready & htrans[1];
  wire unmapped = (haddr[11:2] == 10'd3);
  wire address_error = (haddr > 12'h054) | (haddr[1:0] != 2'b00) | unmapped;
  wire size_error = (hsize != 3'b010);
  wire id_write = hwrite & (haddr[6:2] == INDEX_ID);
  wire error = transfer & (address_error | size_error | id_write);
  wire accepted = transfer & ~error;

  reg       write_q;
  reg [4:0] index_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      index_q <= INDEX_ID;
    end else begin
      write_q <= accepted & hwrite;
      if (accepted)
        index_q <= haddr[6:2];
    end
  end

  // Response
  reg readyout_q;
  reg resp_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
    end else begin
      readyout_q <= ~error;
      resp_q <= error | ~readyout_q;
    end
  end

  assign hreadyout = readyout_q;
  assign hresp = resp_q;

  // Pending parameter set
  reg [17:0] k1_q;
  reg [17:0] k2_q;
  reg [17:0] k3_q;
  reg [17:0] p1_q;
  reg [17:0] p2_q;
  reg [31:0] out_x0_q;
  reg [31:0] out_dx_q;
  reg [31:0] out_y0_q;
  reg [31:0] out_dy_q;
  reg [19:0] src_cx_q;
  reg [19:0] src_cy_q;
  reg [23:0] src_fx_q;
  reg [23:0] src_fy_q;
  reg [11:0] src_width_q;
  reg [11:0] src_height_q;
  reg [26:0] fs_base_q;
  reg [14:0] fs_stride_q;
  reg [24:0] tiles_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      k1_q <= 18'd0;
      k2_q <= 18'd0;
      k3_q <= 18'd0;
      p1_q <= 18'd0;
      p2_q <= 18'd0;
      out_x0_q <= 32'd0;
      out_dx_q <= 32'd0;
      out_y0_q <= 32'd0;
      out_dy_q <= 32'd0;
      src_cx_q <= 20'd0;
      src_cy_q <= 20'd0;
      src_fx_q <= 24'd0;
      src_fy_q <= 24'd0;
      src_width_q <= 12'd0;
      src_height_q <= 12'd0;
      fs_base_q <= 27'd0;
      fs_stride_q <= 15'd0;
      tiles_q <= 25'd0;
    end else if (write_q) begin
      case (index_q)
        INDEX_K1:
          k1_q <= hwdata[17:0];
        INDEX_K2:
          k2_q <= hwdata[17:0];
        INDEX_K3:
          k3_q <= hwdata[17:0];
        INDEX_P1:
          p1_q <= hwdata[17:0];
        INDEX_P2:
          p2_q <= hwdata[17:0];
        INDEX_OUT_X0:
          out_x0_q <= hwdata;
        INDEX_OUT_DX:
          out_dx_q <= hwdata;
        INDEX_OUT_Y0:
          out_y0_q <= hwdata;
        INDEX_OUT_DY:
          out_dy_q <= hwdata;
        INDEX_SRC_CX:
          src_cx_q <= hwdata[19:0];
        INDEX_SRC_CY:
          src_cy_q <= hwdata[19:0];
        INDEX_SRC_FX:
          src_fx_q <= hwdata[23:0];
        INDEX_SRC_FY:
          src_fy_q <= hwdata[23:0];
        INDEX_SRC_SIZE: begin
          src_width_q <= hwdata[11:0];
          src_height_q <= hwdata[27:16];
        end
        INDEX_FS_BASE:
          fs_base_q <= hwdata[31:5];
        INDEX_FS_STRIDE:
          fs_stride_q <= hwdata[19:5];
        INDEX_TILES:
          tiles_q <= hwdata[24:0];
        default: ;
      endcase
    end
  end

  assign pend_k1 = {{14{k1_q[17]}}, k1_q};
  assign pend_k2 = {{14{k2_q[17]}}, k2_q};
  assign pend_k3 = {{14{k3_q[17]}}, k3_q};
  assign pend_p1 = {{14{p1_q[17]}}, p1_q};
  assign pend_p2 = {{14{p2_q[17]}}, p2_q};
  assign pend_out_x0 = out_x0_q;
  assign pend_out_dx = out_dx_q;
  assign pend_out_y0 = out_y0_q;
  assign pend_out_dy = out_dy_q;
  assign pend_src_cx = {{12{src_cx_q[19]}}, src_cx_q};
  assign pend_src_cy = {{12{src_cy_q[19]}}, src_cy_q};
  assign pend_src_fx = {8'd0, src_fx_q};
  assign pend_src_fy = {8'd0, src_fy_q};
  assign pend_src_size = {4'd0, src_height_q, 4'd0, src_width_q};
  assign pend_fs_base = {fs_base_q, 5'd0};
  assign pend_fs_stride = {12'd0, fs_stride_q, 5'd0};
  assign pend_tiles = {7'd0, tiles_q};

  // Key border mode
  reg key_zero_q;

  always @(posedge clk) begin
    if (!rst_n)
      key_zero_q <= 1'b0;
    else if (write_q & (index_q == INDEX_BORDER))
      key_zero_q <= hwdata[0];
  end

  assign pend_border = {31'd0, key_zero_q};

  // Commit flag
  reg commit_q;

  always @(posedge clk) begin
    if (!rst_n)
      commit_q <= 1'b0;
    else if (write_q & (index_q == INDEX_CTRL))
      commit_q <= hwdata[0];
    else if (write_q & (index_q >= INDEX_K1))
      commit_q <= 1'b0;
  end

  assign commit = commit_q;

  // Frame-start edge
  reg start_q;
  reg start_last_q;

  always @(posedge clk) begin
    start_q <= frame_start;
  end

  // Reset to one to avoid taking a level held high through a bus reset as an edge.
  always @(posedge clk) begin
    if (!rst_n)
      start_last_q <= 1'b1;
    else
      start_last_q <= start_q;
  end

  assign strobe = start_q & ~start_last_q;

  // Per-frame flag edges
  reg clipped_last_q;
  reg singular_last_q;

  // These follow the flags through a bus reset as well, to avoid reporting a
  // flag of a frame before the reset a second time.
  always @(posedge clk) begin
    clipped_last_q <= status_clipped;
    singular_last_q <= status_singular;
  end

  // Sticky status bits
  reg  [4:0] sticky_q;
  wire [4:0] sticky_set;
  wire [4:0] sticky_clear;

  assign sticky_set = {status_singular & ~singular_last_q,
                       status_clipped & ~clipped_last_q,
                       stale_start,
                       drop_reset,
                       drop_busy};

  assign sticky_clear = (write_q & (index_q == INDEX_STATUS)) ? hwdata[12:8] : 5'd0;

  always @(posedge clk) begin
    if (!rst_n)
      sticky_q <= 5'd0;
    else
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
  end

  // Read data
  reg [31:0] register_read;

  always @(*) begin
    case (index_q)
      INDEX_ID:
        register_read = ID_VALUE;
      INDEX_CTRL:
        register_read = {31'd0, commit_q};
      INDEX_STATUS:
        register_read = {19'd0, sticky_q, 6'd0, status_core_reset, status_busy};
      INDEX_K1:
        register_read = pend_k1;
      INDEX_K2:
        register_read = pend_k2;
      INDEX_K3:
        register_read = pend_k3;
      INDEX_P1:
        register_read = pend_p1;
      INDEX_P2:
        register_read = pend_p2;
      INDEX_OUT_X0:
        register_read = pend_out_x0;
      INDEX_OUT_DX:
        register_read = pend_out_dx;
      INDEX_OUT_Y0:
        register_read = pend_out_y0;
      INDEX_OUT_DY:
        register_read = pend_out_dy;
      INDEX_SRC_CX:
        register_read = pend_src_cx;
      INDEX_SRC_CY:
        register_read = pend_src_cy;
      INDEX_SRC_FX:
        register_read = pend_src_fx;
      INDEX_SRC_FY:
        register_read = pend_src_fy;
      INDEX_SRC_SIZE:
        register_read = pend_src_size;
      INDEX_FS_BASE:
        register_read = pend_fs_base;
      INDEX_FS_STRIDE:
        register_read = pend_fs_stride;
      INDEX_TILES:
        register_read = pend_tiles;
      default:
        register_read = 32'd0;
    endcase
  end

  // BORDER is read beside the register multiplexer, whose default gives zero
  // at its index.
  wire [31:0] border_read = (index_q == INDEX_BORDER) ? pend_border : 32'd0;

  assign hrdata = register_read | border_read;

endmodule
