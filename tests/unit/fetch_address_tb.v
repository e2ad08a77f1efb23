// ============================================================================
// fetch_address_tb.v
// Unit test of the fetch engine's row addresses across reset
// ============================================================================

`timescale 1ns/1ps

module fetch_address_tb;

  localparam [31:0] BASE   = 32'h1000_0000;
  localparam [19:0] STRIDE = 20'h00a00;
  localparam [11:0] WIDTH  = 12'd640;
  localparam [11:0] HEIGHT = 12'd48;
  localparam        CHECKS = 32;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          frame_go = 1'b0;
  reg  [31:0]  fs_base = BASE;
  reg  [19:0]  fs_stride = STRIDE;
  reg  [11:0]  src_width = WIDTH;
  reg  [11:0]  src_height = HEIGHT;
  reg          box_valid = 1'b0;
  reg  [12:0]  box_min_ix = 13'd0;
  reg  [12:0]  box_max_ix = 13'd0;
  reg  [12:0]  box_min_iy = 13'd0;
  reg  [12:0]  box_max_iy = 13'd0;
  wire         box_ready;
  wire         fs_req_valid;
  wire [31:0]  fs_req_addr;
  wire [4:0]   fs_req_beats;
  wire         fs_rd_ready;
  wire         fill_en;
  wire         fill_set;
  wire [1:0]   fill_bank;
  wire [7:0]   fill_addr;
  wire [255:0] fill_data;
  wire         win_valid;
  wire         win_set;
  wire [8:0]   win_word_lo;
  wire [12:0]  win_row_lo;
  wire         win_clip_x;
  wire         win_clip_y;
  wire         frame_clipped;

  integer failures = 0;
  integer checks = 0;
  integer requests = 0;
  integer first_row = 0;
  integer tile_word = 0;
  integer tile_beats = 0;
  integer wait_cycles;

  fetch_engine u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_go      (frame_go),
    .tiles_total   (16'd4),
    .fs_base       (fs_base),
    .fs_stride     (fs_stride),
    .src_width     (src_width),
    .src_height    (src_height),
    .box_valid     (box_valid),
    .box_ready     (box_ready),
    .box_min_ix    (box_min_ix),
    .box_max_ix    (box_max_ix),
    .box_min_iy    (box_min_iy),
    .box_max_iy    (box_max_iy),
    .fs_req_valid  (fs_req_valid),
    .fs_req_ready  (1'b1),
    .fs_req_addr   (fs_req_addr),
    .fs_req_beats  (fs_req_beats),
    .fs_rd_valid   (1'b0),
    .fs_rd_ready   (fs_rd_ready),
    .fs_rd_data    (128'd0),
    .fill_en       (fill_en),
    .fill_set      (fill_set),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .win_valid     (win_valid),
    .win_ready     (1'b0),
    .win_set       (win_set),
    .win_word_lo   (win_word_lo),
    .win_row_lo    (win_row_lo),
    .win_clip_x    (win_clip_x),
    .win_clip_y    (win_clip_y),
    .set_release   (1'b0),
    .frame_clipped (frame_clipped)
  );

  always #0.470588 clk = ~clk;

  // Address of a source row, clamped into the frame as the engine does
  function [31:0] row_address;
    input integer row;
    input integer word;
    integer clamped;
    begin
      clamped = row < 0 ? 0 : (row > HEIGHT - 1 ? HEIGHT - 1 : row);
      row_address = BASE + clamped * STRIDE + word * 32;
    end
  endfunction

  // Requests, taken at once
  always @(posedge clk) begin
    if (rst_n && fs_req_valid) begin
      checks = checks + 1;
      if (fs_req_addr !== row_address(first_row + requests, tile_word) || fs_req_beats !== tile_beats) begin
        failures = failures + 1;
        $display("FAIL request %0d of row %0d: address %h beats %0d, expected %h beats %0d", requests,
                 first_row + requests, fs_req_addr, fs_req_beats, row_address(first_row + requests, tile_word),
                 tile_beats);
      end
      requests = requests + 1;
    end
  end

  task start_frame;
    begin
      fs_base = BASE;
      fs_stride = STRIDE;
      src_width = WIDTH;
      src_height = HEIGHT;
      frame_go = 1'b1;
      @(posedge clk);
      #0.1;
      frame_go = 1'b0;
    end
  endtask

  // One box, then every row request of its tile
  task fetch_tile;
    input [12:0]  min_ix;
    input [12:0]  max_ix;
    input [12:0]  min_iy;
    input [12:0]  max_iy;
    input integer word;
    input integer beats;
    input [8*40-1:0] what;
    integer rows;
    begin
      first_row = $signed({min_iy[12], min_iy}) - 1;
      rows = max_iy - min_iy + 4;
      tile_word = word;
      tile_beats = beats;
      requests = 0;
      box_min_ix = min_ix;
      box_max_ix = max_ix;
      box_min_iy = min_iy;
      box_max_iy = max_iy;
      box_valid = 1'b1;
      @(posedge clk);
      while (!box_ready)
        @(posedge clk);
      #0.1;
      box_valid = 1'b0;

      wait_cycles = 0;
      while (requests < rows && wait_cycles < 200) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
      end
      repeat (8) @(posedge clk);
      #0.1;
      checks = checks + 1;
      if (requests !== rows) begin
        failures = failures + 1;
        $display("FAIL %0s: %0d requests, expected %0d", what, requests, rows);
      end
    end
  endtask

  // Core reset as the synchronizer gives it, with the frame parameters
  // cleared at its first edge
  task core_reset;
    begin
      #0.2;
      rst_n = 1'b0;
      @(posedge clk);
      #0.1;
      fs_base = 32'd0;
      fs_stride = 20'd0;
      src_width = 12'd0;
      src_height = 12'd0;
      repeat (3) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
    end
  endtask

  // The address port is checked with no request valid too, because every
  // reset edge loads it from the row address.
  task expect_idle_address;
    input [31:0] value;
    input [8*40-1:0] what;
    begin
      checks = checks + 1;
      if (fs_req_valid !== 1'b0 || fs_req_addr !== value) begin
        failures = failures + 1;
        $display("FAIL %0s: valid %b address %h, expected valid 0 address %h", what, fs_req_valid, fs_req_addr,
                 value);
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    start_frame;

    // Top tile of rows -1 to 12 and words 12 to 19, row -1 read as row 0
    fetch_tile(13'd100, 13'd150, 13'd0, 13'd10, 12, 16, "top tile");

    // Core reset after the fetch, which leaves the port on the next row
    core_reset;
    expect_idle_address(row_address(13, 12), "release of core reset");
    repeat (5) @(posedge clk);
    #0.1;
    expect_idle_address(row_address(13, 12), "five cycles after core reset");

    // Bottom tile of rows 39 to 52 and words 37 to 42, rows past 47 read as row 47
    start_frame;
    fetch_tile(13'd300, 13'd330, 13'd40, 13'd50, 37, 12, "bottom tile");

    $display("FIGURE fetch_address_checks %0d", checks);
    if (checks < CHECKS)
      $display("FAIL only %0d checks ran", checks);
    $display("%0d failed: fetch_engine row addresses across reset", failures + (checks < CHECKS));
    $finish;
  end

  initial begin
    #400;
    $display("FAIL watchdog");
    $display("1 failed: fetch_engine watchdog");
    $finish;
  end

endmodule
