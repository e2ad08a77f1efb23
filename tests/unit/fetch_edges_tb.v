// ============================================================================
// fetch_edges_tb.v
// Unit test of fetch windows off the frame edges
// ============================================================================

`timescale 1ns/1ps

module fetch_edges_tb;

  localparam integer SHOWN       = 24;
  localparam integer CASE_CYCLES = 6000;
  localparam [2:0]   FETCH_CLAMP = 3'd3;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          frame_go = 1'b0;
  reg  [31:0]  fs_base = 32'd0;
  reg  [19:0]  fs_stride = 20'd0;
  reg  [11:0]  src_width = 12'd0;
  reg  [11:0]  src_height = 12'd0;
  reg          box_valid = 1'b0;
  reg  [12:0]  box_min_ix = 13'd0;
  reg  [12:0]  box_max_ix = 13'd0;
  reg  [12:0]  box_min_iy = 13'd0;
  reg  [12:0]  box_max_iy = 13'd0;
  wire         box_ready;
  wire         fs_req_valid;
  reg          fs_req_ready = 1'b0;
  wire [31:0]  fs_req_addr;
  wire [4:0]   fs_req_beats;
  reg          fs_rd_valid = 1'b0;
  wire         fs_rd_ready;
  reg  [127:0] fs_rd_data = 128'd0;
  wire         fill_en;
  wire         fill_set;
  wire [1:0]   fill_bank;
  wire [7:0]   fill_addr;
  wire [255:0] fill_data;
  wire         win_valid;
  reg          win_ready = 1'b0;
  wire         win_set;
  wire [8:0]   win_word_lo;
  wire [12:0]  win_row_lo;
  wire         win_clip_x;
  wire         win_clip_y;
  wire         frame_clipped;

  fetch_engine u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_go      (frame_go),
    .tiles_total   (16'd1),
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
    .fs_req_ready  (fs_req_ready),
    .fs_req_addr   (fs_req_addr),
    .fs_req_beats  (fs_req_beats),
    .fs_rd_valid   (fs_rd_valid),
    .fs_rd_ready   (fs_rd_ready),
    .fs_rd_data    (fs_rd_data),
    .fill_en       (fill_en),
    .fill_set      (fill_set),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_set       (win_set),
    .win_word_lo   (win_word_lo),
    .win_row_lo    (win_row_lo),
    .win_clip_x    (win_clip_x),
    .win_clip_y    (win_clip_y),
    .set_release   (1'b0),
    .frame_clipped (frame_clipped)
  );

  always #0.416667 clk = ~clk;

  // --------------------------------------------------------------------------
  // Case from the model
  // --------------------------------------------------------------------------

  reg  [8*32-1:0] case_name;
  reg  [11:0]     case_width;
  reg  [11:0]     case_height;
  reg  [31:0]     case_base;
  reg  [19:0]     case_stride;
  reg  [12:0]     case_min_ix;
  reg  [12:0]     case_max_ix;
  reg  [12:0]     case_min_iy;
  reg  [12:0]     case_max_iy;
  reg  [8:0]      case_word_left;
  reg  [3:0]      case_words;
  reg  [12:0]     case_row_top;
  reg  [6:0]      case_rows;
  reg             case_clip_x;
  reg             case_clip_y;
  reg  [31:0]     expected_address [0:63];
  reg  [4:0]      expected_beats [0:63];

  integer failures = 0;
  integer shown = 0;
  integer cases = 0;
  integer cases_listed = -1;
  integer checks = 0;
  integer vector_file;
  integer fields;
  integer row;
  integer wait_cycles;
  integer handshake_seed = 23;
  reg  [8*256-1:0] vector_path;

  task note_failure;
    input string message;
    begin
      failures = failures + 1;
      if (shown < SHOWN)
        $display("FAIL %0s: %0s", case_name, message);
      shown = shown + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  integer     requests = 0;
  integer     beats_owed = 0;
  reg         request_waiting = 1'b0;
  reg  [31:0] waiting_address;
  reg  [4:0]  waiting_beats;

  // Pins are sampled at the falling edge, where they are stable for the
  // rising edge that takes them.
  always @(negedge clk) begin
    if (rst_n && !frame_go) begin
      if (fs_req_valid !== 1'b0 && fs_req_valid !== 1'b1)
        note_failure($sformatf("fs_req_valid is %b", fs_req_valid));

      // Fields hold while the request waits
      if (fs_req_valid === 1'b1 && request_waiting &&
          (fs_req_addr !== waiting_address || fs_req_beats !== waiting_beats))
        note_failure($sformatf("request %0d changed from %h, %0d beats to %h, %0d beats while it waited",
                               requests, waiting_address, waiting_beats, fs_req_addr, fs_req_beats));
      request_waiting = fs_req_valid === 1'b1 && !fs_req_ready;
      waiting_address = fs_req_addr;
      waiting_beats = fs_req_beats;

      if (fs_req_valid === 1'b1 && fs_req_ready) begin
        checks = checks + 1;
        if (requests >= case_rows)
          note_failure($sformatf("request %0d beyond the window's %0d rows: %h, %0d beats", requests,
                                 case_rows, fs_req_addr, fs_req_beats));
        else if (fs_req_addr !== expected_address[requests] || fs_req_beats !== expected_beats[requests])
          note_failure($sformatf("request of window row %0d: %h, %0d beats, expected %h, %0d beats",
                                 requests, fs_req_addr, fs_req_beats, expected_address[requests],
                                 expected_beats[requests]));
        requests = requests + 1;
        beats_owed = beats_owed + fs_req_beats;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame store and cache fill
  // --------------------------------------------------------------------------

  integer     beats_sent = 0;
  integer     fills = 0;
  integer     clipped_pulses = 0;
  integer     windows = 0;
  reg  [31:0] fill_row;
  reg  [31:0] fill_word;

  function [127:0] beat_data;
    input integer beat;
    reg   [31:0]  value;
    begin
      value = beat * 32'h9e3779b1 + 32'h0101_0101;
      beat_data = {value, ~value, value ^ 32'h5a5a_5a5a, value + 32'h1234_5678};
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n && !frame_go) begin
      if (fs_rd_valid && fs_rd_ready === 1'b1)
        beats_sent = beats_sent + 1;

      // Window row o fills bank o mod 4 at word 16 (o / 4) plus its word
      if (fill_en !== 1'b0 && fill_en !== 1'b1)
        note_failure($sformatf("fill_en is %b", fill_en));
      if (fill_en === 1'b1) begin
        checks = checks + 1;
        fill_row = fills / case_words;
        fill_word = fills % case_words;
        if (fill_row >= case_rows)
          note_failure($sformatf("fill %0d beyond the window's %0d rows", fills, case_rows));
        else if (fill_set !== 1'b0 || fill_bank !== fill_row[1:0] || fill_addr !== {fill_row[5:2], fill_word[3:0]} ||
                 fill_data !== {beat_data(2 * fills + 1), beat_data(2 * fills)})
          note_failure($sformatf("fill %0d: set %b bank %0d word %0d, expected set 0 bank %0d word %0d%0s",
                                 fills, fill_set, fill_bank, fill_addr, fill_row[1:0],
                                 {fill_row[5:2], fill_word[3:0]},
                                 fill_data !== {beat_data(2 * fills + 1), beat_data(2 * fills)} ?
                                 ", data differs" : ""));
        fills = fills + 1;
      end

      if (frame_clipped === 1'b1)
        clipped_pulses = clipped_pulses + 1;

      if (win_valid === 1'b1 && win_ready) begin
        checks = checks + 1;
        windows = windows + 1;
        if (win_set !== 1'b0 || win_word_lo !== case_word_left || win_row_lo !== case_row_top ||
            win_clip_x !== case_clip_x || win_clip_y !== case_clip_y)
          note_failure($sformatf("window set %b word %0d row %0d clip %b%b, expected set 0 word %0d row %0d clip %b%b",
                                 win_set, win_word_lo, $signed(win_row_lo), win_clip_x, win_clip_y,
                                 case_word_left, $signed(case_row_top), case_clip_x, case_clip_y));
      end
    end
  end

  // The frame store takes requests and returns beats with random gaps, and
  // the filter takes a window a few cycles after it is offered.
  always @(posedge clk) begin
    #0.1;
    fs_req_ready = ($random(handshake_seed) & 3) != 0;
    fs_rd_valid = beats_sent < beats_owed && ($random(handshake_seed) & 7) != 0;
    fs_rd_data = fs_rd_valid ? beat_data(beats_sent) : {4{$random(handshake_seed)}};
    win_ready = win_valid === 1'b1 && !win_ready && ($random(handshake_seed) & 1);
  end

  // --------------------------------------------------------------------------
  // Clamp branch reached by each case
  // --------------------------------------------------------------------------

  integer clamp_above = 0;
  integer clamp_below = 0;
  integer clamp_inside = 0;
  integer clamp_below_first = 0;

  always @(negedge clk) begin
    if (rst_n && u_dut.fetch_state === FETCH_CLAMP) begin
      if (u_dut.row_top[12])
        clamp_above = clamp_above + 1;
      else if (u_dut.row_top[11:0] >= src_height) begin
        clamp_below = clamp_below + 1;
        if (u_dut.row_top[11:0] == src_height)
          clamp_below_first = clamp_below_first + 1;
      end else
        clamp_inside = clamp_inside + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  task run_case;
    begin
      cases = cases + 1;
      requests = 0;
      beats_owed = 0;
      beats_sent = 0;
      fills = 0;
      clipped_pulses = 0;
      windows = 0;
      request_waiting = 1'b0;

      fs_base = case_base;
      fs_stride = case_stride;
      src_width = case_width;
      src_height = case_height;
      frame_go = 1'b1;
      @(posedge clk);
      #0.2;
      frame_go = 1'b0;

      box_min_ix = case_min_ix;
      box_max_ix = case_max_ix;
      box_min_iy = case_min_iy;
      box_max_iy = case_max_iy;
      box_valid = 1'b1;
      @(posedge clk);
      while (box_ready !== 1'b1)
        @(posedge clk);
      #0.2;
      box_valid = 1'b0;
      box_min_ix = $random(handshake_seed);
      box_max_ix = $random(handshake_seed);
      box_min_iy = $random(handshake_seed);
      box_max_iy = $random(handshake_seed);

      wait_cycles = 0;
      while (windows == 0 && wait_cycles < CASE_CYCLES) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
      end
      repeat (8) @(posedge clk);
      #0.2;

      checks = checks + 1;
      if (requests != case_rows || fills != case_rows * case_words || windows != 1 ||
          beats_sent != beats_owed || clipped_pulses != (case_clip_x | case_clip_y))
        note_failure($sformatf("%0d requests, %0d fills, %0d windows, %0d of %0d beats, %0d clip pulses; expected %0d requests, %0d fills, 1 window, %0d clip pulse",
                               requests, fills, windows, beats_sent, beats_owed, clipped_pulses, case_rows,
                               case_rows * case_words, case_clip_x | case_clip_y));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $error("fetch_edges_tb: no +vectors= file");
      $display("1 failed: fetch_edges_tb without cases");
      $finish;
    end
    vector_file = $fopen(vector_path, "r");
    if (vector_file == 0) begin
      $error("fetch_edges_tb: cannot open %0s", vector_path);
      $display("1 failed: fetch_edges_tb without cases");
      $finish;
    end

    if ($fscanf(vector_file, "cases %d\n", cases_listed) != 1) begin
      failures = failures + 1;
      $display("FAIL the vectors do not begin with their number of cases");
    end

    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;

    while (!$feof(vector_file)) begin
      fields = $fscanf(vector_file, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", case_name, case_width,
                       case_height, case_base, case_stride, case_min_ix, case_max_ix, case_min_iy, case_max_iy,
                       case_word_left, case_words, case_row_top, case_rows, case_clip_x, case_clip_y);
      if (fields == 15) begin
        for (row = 0; row < case_rows; row = row + 1)
          if ($fscanf(vector_file, "%h %h\n", expected_address[row], expected_beats[row]) != 2) begin
            failures = failures + 1;
            $display("FAIL %0s: request %0d missing from the vectors", case_name, row);
          end
        run_case;
      end else if (fields > 0) begin
        failures = failures + 1;
        $display("FAIL unreadable case line after %0d cases (%0d fields)", cases, fields);
      end
    end
    $fclose(vector_file);

    // Stimulus coverage
    if (cases == 0 || cases != cases_listed) begin
      failures = failures + 1;
      $display("FAIL %0d cases run of the %0d listed", cases, cases_listed);
    end
    if (clamp_above == 0 || clamp_below == 0 || clamp_inside == 0 || clamp_below_first == 0) begin
      failures = failures + 1;
      $display("FAIL a clamp branch was not reached: %0d above, %0d below (%0d at row H), %0d inside",
               clamp_above, clamp_below, clamp_below_first, clamp_inside);
    end
    if (shown > SHOWN)
      $display("FAIL %0d more failures not shown", shown - SHOWN);

    $display("FIGURE fetch_edges_cases %0d", cases);
    $display("FIGURE fetch_edges_checks %0d", checks);
    $display("FIGURE fetch_edges_clamp_above %0d", clamp_above);
    $display("FIGURE fetch_edges_clamp_below %0d", clamp_below);
    $display("FIGURE fetch_edges_clamp_inside %0d", clamp_inside);
    if (failures != 0)
      $error("fetch_edges_tb: %0d failures", failures);
    $display("%0d failed: fetch_engine windows off the frame edges", failures);
    $finish;
  end

  initial begin
    #500000;
    $error("fetch_edges_tb: watchdog after %0d cases", cases);
    $display("FAIL watchdog after %0d cases", cases);
    $display("%0d failed: fetch_engine watchdog", failures + 1);
    $finish;
  end

endmodule
