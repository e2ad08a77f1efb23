// ============================================================================
// output_packer.v
// Beat packing, tile framing and output skid buffer
// ============================================================================

module output_packer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         frame_go,
  input  wire [15:0]  tiles_total,
  input  wire         pixel_valid,
  input  wire [29:0]  pixel_data,
  output wire         credit_return,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [127:0] out_data,
  output wire         out_first,
  output wire         out_last,
  output wire         frame_done
);

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  reg  [1:0] pixel_index_q;
  reg  [6:0] beat_index_q;

  wire beat_push = pixel_valid & (pixel_index_q == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      pixel_index_q <= 2'd0;
      beat_index_q  <= 7'd0;
    end else begin
      if (pixel_valid)
        pixel_index_q <= pixel_index_q + 2'd1;
      if (beat_push)
        beat_index_q <= beat_index_q + 7'd1;
    end
  end

  wire [89:0] parts;

  genvar part;

  generate
    for (part = 0; part < 3; part = part + 1) begin : part_slot
      wire       part_clk;
      reg [29:0] pixel_q;

      clock_gate u_part_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (pixel_valid & (pixel_index_q == part)),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
      );

      always @(posedge part_clk) begin
        pixel_q <= pixel_data;
      end

      assign parts[30 * part +: 30] = pixel_q;
    end
  endgenerate

  wire [119:0] beat_data  = {pixel_data, parts};
  wire         beat_first = (beat_index_q == 7'd0);
  wire         beat_last  = (beat_index_q == 7'd127);

  // --------------------------------------------------------------------------
  // Head and spare beat
  // --------------------------------------------------------------------------

  reg  head_valid_q;
  reg  spare_valid_q;

  wire beat_pop  = head_valid_q & out_ready;
  wire head_free = beat_pop | ~head_valid_q;

  // Credits keep a pushed beat from ever meeting a full head and spare.
  wire head_load  = head_free & (spare_valid_q | beat_push);
  wire spare_load = beat_push & (spare_valid_q ? head_free : ~head_free);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q  <= spare_valid_q | beat_push | ~head_free;
      spare_valid_q <= spare_valid_q ? (~head_free | beat_push) : (beat_push & ~head_free);
    end
  end

  wire head_clk;
  wire spare_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_spare_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  reg  [119:0] spare_data_q;
  reg          spare_first_q;
  reg          spare_last_q;
  reg  [119:0] head_data_q;
  reg          head_first_q;
  reg          head_last_q;

  always @(posedge spare_clk) begin
    spare_data_q  <= beat_data;
    spare_first_q <= beat_first;
    spare_last_q  <= beat_last;
  end

  always @(posedge head_clk) begin
    if (spare_valid_q)
      head_data_q <= spare_data_q;
    else
      head_data_q <= beat_data;
  end

  // Framing flags are reset so that they are known while out_valid is low.
  always @(posedge head_clk) begin
    if (!rst_n) begin
      head_first_q <= 1'b0;
      head_last_q  <= 1'b0;
    end else if (spare_valid_q) begin
      head_first_q <= spare_first_q;
      head_last_q  <= spare_last_q;
    end else begin
      head_first_q <= beat_first;
      head_last_q  <= beat_last;
    end
  end

  assign out_valid = head_valid_q;
  assign out_first = head_first_q;
  assign out_last  = head_last_q;
  assign out_data  = {2'b00, head_data_q[119:90],
                      2'b00, head_data_q[89:60],
                      2'b00, head_data_q[59:30],
                      2'b00, head_data_q[29:0]};

  // --------------------------------------------------------------------------
  // Credits and frame end
  // --------------------------------------------------------------------------

  reg  [15:0] tiles_done_q;
  reg         credit_return_q;
  reg         frame_done_q;

  wire tile_pop   = beat_pop & head_last_q;
  wire frame_last = (tiles_done_q + 16'd1 == tiles_total);

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_done_q    <= 16'd0;
      credit_return_q <= 1'b0;
      frame_done_q    <= 1'b0;
    end else begin
      if (frame_go)
        tiles_done_q <= 16'd0;
      else if (tile_pop)
        tiles_done_q <= tiles_done_q + 16'd1;
      credit_return_q <= beat_pop;
      frame_done_q    <= tile_pop & frame_last;
    end
  end

  assign credit_return = credit_return_q;
  assign frame_done    = frame_done_q;

endmodule
