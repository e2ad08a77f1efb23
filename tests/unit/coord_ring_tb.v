// ============================================================================
// coord_ring_tb.v
// Unit test of coordinate ring writes at every frame phase
// ============================================================================

`timescale 1ns/1ps

module coord_ring_tb;

  localparam integer TILES      = 6;
  localparam integer PIXELS     = TILES * 512;
  localparam integer PAIRS      = PIXELS / 2;
  localparam integer STEADY_RUN = 128;
  localparam integer HOLD_AFTER = 256;
  localparam [23:0]  RUN_PHASES = {3'd2, 3'd6, 3'd1, 3'd5, 3'd0, 3'd4, 3'd7, 3'd3};

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         frame_go = 1'b0;
  reg         seq_main_issue = 1'b0;
  reg         sm_valid = 1'b0;
  reg  [18:0] sm_xs = 19'd0;
  reg  [18:0] sm_ys = 19'd0;
  reg         cb_ready = 1'b0;
  wire        ring_space;
  wire        box_valid;
  wire [12:0] box_min_ix;
  wire [12:0] box_max_ix;
  wire [12:0] box_min_iy;
  wire [12:0] box_max_iy;
  wire        cb_valid;
  wire [18:0] cb_xs;
  wire [18:0] cb_ys;

  reg  [18:0] sent_xs [0:PIXELS-1];
  reg  [18:0] sent_ys [0:PIXELS-1];
  integer     steady_hits [0:15];
  integer     stall_hits [0:15];
  integer     shift_hits [1:7];

  integer failures = 0;
  integer sent = 0;
  integer last_sent_cycle = 0;
  integer written = 0;
  integer ram_reads = 0;
  integer read_back = 0;
  integer stored_checks = 0;
  integer full_cycles = 0;
  integer hold_cycles = 0;
  integer longest_gap = 0;
  integer drain_cycles = 0;
  integer stimulus_seed = 15;
  integer ready_seed = 7;
  integer run;
  integer index;
  integer spacing;
  integer roll;
  integer last_tile;

  reg  [31:0] cycle_count = 32'd0;
  wire [2:0]  frame_phase = cycle_count[2:0];
  wire [28:0] frame_number = cycle_count[31:3];
  reg         cb_hold = 1'b0;

  coord_buffer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_go       (frame_go),
    .tiles_total    (TILES[15:0]),
    .seq_main_issue (seq_main_issue),
    .ring_space     (ring_space),
    .sm_valid       (sm_valid),
    .sm_xs          (sm_xs),
    .sm_ys          (sm_ys),
    .box_valid      (box_valid),
    .box_ready      (1'b1),
    .box_min_ix     (box_min_ix),
    .box_max_ix     (box_max_ix),
    .box_min_iy     (box_min_iy),
    .box_max_iy     (box_max_iy),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_xs          (cb_xs),
    .cb_ys          (cb_ys)
  );

  always #0.416667 clk = ~clk;

  // The ring's slot counter runs from the end of reset, so this count gives
  // the frame phase of every cycle without looking inside the block.
  always @(posedge clk) begin
    if (!rst_n)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // --------------------------------------------------------------------------
  // Reference words
  // --------------------------------------------------------------------------

  task check_word;
    input [127:0]    word;
    input integer    pair;
    input integer    ram;
    input integer    address;
    input [8*12-1:0] what;
    integer even;
    begin
      even = 2 * pair;
      if (word[18:0] !== sent_xs[even] || word[50:32] !== sent_ys[even] ||
          word[82:64] !== sent_xs[even + 1] || word[114:96] !== sent_ys[even + 1]) begin
        failures = failures + 1;
        $display("FAIL %0s of pair %0d in SRAM %0d at %0d: even (%h, %h) odd (%h, %h), expected even (%h, %h) odd (%h, %h)",
                 what, pair, ram, address, word[18:0], word[50:32], word[82:64], word[114:96],
                 sent_xs[even], sent_ys[even], sent_xs[even + 1], sent_ys[even + 1]);
      end
    end
  endtask

  function [127:0] stored_word;
    input integer ram;
    input [7:0]   address;
    begin
      stored_word = ram ? u_dut.u_coord_ram1.u_sram.mem[address] : u_dut.u_coord_ram0.u_sram.mem[address];
    end
  endfunction

  // --------------------------------------------------------------------------
  // SRAM pins
  // --------------------------------------------------------------------------

  integer     last_write_frame [0:1];
  integer     last_read_frame [0:1];
  reg         stored_pending = 1'b0;
  integer     stored_ram;
  reg  [7:0]  stored_address;
  integer     stored_pair;

  task watch_port;
    input integer ram;
    input         enable;
    input         write;
    input [7:0]   address;
    input [127:0] data;
    integer expected_ram;
    integer expected_address;
    begin
      if ((enable !== 1'b0 && enable !== 1'b1) || (enable === 1'b1 && write !== 1'b0 && write !== 1'b1)) begin
        failures = failures + 1;
        $display("FAIL SRAM %0d enable %b write %b in cycle %0d", ram, enable, write, cycle_count);
      end else if (enable && write) begin
        if (frame_phase > 3'd3) begin
          failures = failures + 1;
          $display("FAIL write to SRAM %0d in frame cycle %0d (cycle %0d)", ram, frame_phase, cycle_count);
        end
        if (last_write_frame[ram] == frame_number) begin
          failures = failures + 1;
          $display("FAIL second write to SRAM %0d in frame %0d", ram, frame_number);
        end
        last_write_frame[ram] = frame_number;

        if (2 * written + 1 >= sent) begin
          failures = failures + 1;
          $display("FAIL write to SRAM %0d at %0d in cycle %0d with no complete pair left, %0d pixels sent, %0d pairs written",
                   ram, address, cycle_count, sent, written);
        end else begin
          expected_ram = (written / 256) % 2;
          expected_address = written % 256;
          if (ram != expected_ram || address !== expected_address) begin
            failures = failures + 1;
            $display("FAIL pair %0d written to SRAM %0d at %0d, expected SRAM %0d at %0d",
                     written, ram, address, expected_ram, expected_address);
          end
          check_word(data, written, ram, address, "write data");
          stored_pending = 1'b1;
          stored_ram = ram;
          stored_address = address;
          stored_pair = written;
          written = written + 1;
        end
      end else if (enable) begin
        ram_reads = ram_reads + 1;
        if (frame_phase < 3'd4) begin
          failures = failures + 1;
          $display("FAIL read of SRAM %0d in frame cycle %0d (cycle %0d)", ram, frame_phase, cycle_count);
        end
        if (last_read_frame[ram] == frame_number) begin
          failures = failures + 1;
          $display("FAIL second read of SRAM %0d in frame %0d", ram, frame_number);
        end
        last_read_frame[ram] = frame_number;
      end
    end
  endtask

  // Pins are sampled at the falling edge, where they are stable for the
  // rising edge at which the SRAM takes them, and the word that the last
  // write left is checked in the array one cycle later.
  always @(negedge clk) begin
    if (stored_pending) begin
      stored_pending = 1'b0;
      stored_checks = stored_checks + 1;
      check_word(stored_word(stored_ram, stored_address), stored_pair, stored_ram, stored_address, "stored word");
    end

    if (rst_n) begin
      watch_port(0, u_dut.u_coord_ram0.u_sram.ce_in, u_dut.u_coord_ram0.u_sram.we_in,
                 u_dut.u_coord_ram0.u_sram.addr_in, u_dut.u_coord_ram0.u_sram.wd_in);
      watch_port(1, u_dut.u_coord_ram1.u_sram.ce_in, u_dut.u_coord_ram1.u_sram.we_in,
                 u_dut.u_coord_ram1.u_sram.addr_in, u_dut.u_coord_ram1.u_sram.wd_in);
    end
  end

  // --------------------------------------------------------------------------
  // Filter side
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n && cb_valid === 1'b1 && cb_ready === 1'b1) begin
      if (read_back >= sent) begin
        failures = failures + 1;
        $display("FAIL pixel %0d taken from the ring before it was sent", read_back);
      end else if (cb_xs !== sent_xs[read_back] || cb_ys !== sent_ys[read_back]) begin
        failures = failures + 1;
        $display("FAIL pixel %0d taken as (%h, %h), expected (%h, %h)", read_back, cb_xs, cb_ys,
                 sent_xs[read_back], sent_ys[read_back]);
      end
      read_back = read_back + 1;
    end
  end

  // The filter is held off once so that the ring fills and the sender
  // stalls on ring_space, then let go after 64 full cycles.
  always @(posedge clk) begin
    #0.1;
    if (sent > 0 && ring_space === 1'b0)
      full_cycles = full_cycles + 1;
    if (cb_hold && ring_space === 1'b0)
      hold_cycles = hold_cycles + 1;
    if (hold_cycles >= 64)
      cb_hold = 1'b0;
    cb_ready = !cb_hold && ($random(ready_seed) & 3) != 0;
  end

  // --------------------------------------------------------------------------
  // Source map side
  // --------------------------------------------------------------------------

  // One main pixel, at least the given number of cycles after the last one,
  // in the given frame phase (or any phase if negative), once the ring has room
  task send_pixel;
    input integer min_spacing;
    input integer phase;
    reg   [18:0]  xs;
    reg   [18:0]  ys;
    integer       gap;
    begin
      while ((sent > 0 && cycle_count < last_sent_cycle + min_spacing) ||
             (phase >= 0 && frame_phase != phase) || ring_space !== 1'b1) begin
        @(posedge clk);
        #0.1;
      end

      xs = $random(stimulus_seed);
      ys = $random(stimulus_seed);
      sent_xs[sent] = xs;
      sent_ys[sent] = ys;
      if (sent > 0) begin
        gap = cycle_count - last_sent_cycle;
        if (gap == 4)
          steady_hits[{sent[0], frame_phase}] = steady_hits[{sent[0], frame_phase}] + 1;
        else
          stall_hits[{sent[0], frame_phase}] = stall_hits[{sent[0], frame_phase}] + 1;
        if (gap > 4 && gap < 12)
          shift_hits[gap - 4] = shift_hits[gap - 4] + 1;
        if (gap > longest_gap)
          longest_gap = gap;
      end
      last_sent_cycle = cycle_count;

      sm_valid = 1'b1;
      seq_main_issue = 1'b1;
      sm_xs = xs;
      sm_ys = ys;
      @(posedge clk);
      #0.1;
      sent = sent + 1;
      sm_valid = 1'b0;
      seq_main_issue = 1'b0;

      // Other values between pixels, to catch a load without sm_valid
      sm_xs = $random(stimulus_seed);
      sm_ys = $random(stimulus_seed);
    end
  endtask

  initial begin
    for (index = 0; index < 16; index = index + 1) begin
      steady_hits[index] = 0;
      stall_hits[index] = 0;
    end
    for (index = 1; index < 8; index = index + 1)
      shift_hits[index] = 0;
    last_write_frame[0] = -1;
    last_write_frame[1] = -1;
    last_read_frame[0] = -1;
    last_read_frame[1] = -1;

    // Reset and frame start
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    frame_go = 1'b1;
    @(posedge clk);
    #0.1;
    frame_go = 1'b0;

    // Steady rate from each phase, 3 and 7 first
    for (run = 0; run < 8; run = run + 1) begin
      send_pixel(4, RUN_PHASES[3 * run +: 3]);
      for (index = 1; index < STEADY_RUN; index = index + 1)
        send_pixel(4, -1);
    end

    // Stalls of random length, with one ring-full stall
    while (sent < PIXELS) begin
      if (sent == 8 * STEADY_RUN + HOLD_AFTER)
        cb_hold = 1'b1;
      roll = $unsigned($random(stimulus_seed)) % 32;
      if (roll < 20)
        spacing = 4;
      else if (roll < 31)
        spacing = 5 + $unsigned($random(stimulus_seed)) % 13;
      else
        spacing = 30 + $unsigned($random(stimulus_seed)) % 300;
      send_pixel(spacing, -1);
    end

    // Drain
    while (read_back < PIXELS && drain_cycles < 4000) begin
      @(posedge clk);
      drain_cycles = drain_cycles + 1;
    end
    repeat (16) @(posedge clk);

    // Totals
    if (written != PAIRS) begin
      failures = failures + 1;
      $display("FAIL %0d pairs written, expected %0d", written, PAIRS);
    end
    if (stored_checks != written) begin
      failures = failures + 1;
      $display("FAIL %0d stored words checked for %0d writes", stored_checks, written);
    end
    if (read_back != PIXELS) begin
      failures = failures + 1;
      $display("FAIL %0d pixels taken from the ring, expected %0d", read_back, PIXELS);
    end

    // The last two tiles stay in the ring after they are read.
    last_tile = TILES - 1;
    for (index = 0; index < 512; index = index + 1)
      check_word(stored_word((last_tile - 1 + index / 256) % 2, index % 256),
                 (last_tile - 1) * 256 + index, (last_tile - 1 + index / 256) % 2, index % 256, "final word");

    // Stimulus coverage
    for (index = 0; index < 16; index = index + 1) begin
      if (steady_hits[index] == 0) begin
        failures = failures + 1;
        $display("FAIL no %0s pixel at the steady rate in frame cycle %0d", index[3] ? "odd" : "even", index % 8);
      end
      if (stall_hits[index] == 0) begin
        failures = failures + 1;
        $display("FAIL no %0s pixel after a stall in frame cycle %0d", index[3] ? "odd" : "even", index % 8);
      end
    end
    for (index = 1; index < 8; index = index + 1)
      if (shift_hits[index] == 0) begin
        failures = failures + 1;
        $display("FAIL no gap of %0d cycles", index + 4);
      end
    if (full_cycles == 0) begin
      failures = failures + 1;
      $display("FAIL the ring never filled");
    end

    $display("FIGURE coord_ring_writes_checked %0d", written);
    $display("FIGURE coord_ring_reads %0d", ram_reads);
    $display("FIGURE coord_ring_pixels_read_back %0d", read_back);
    $display("FIGURE coord_ring_full_cycles %0d", full_cycles);
    $display("FIGURE coord_ring_longest_gap %0d", longest_gap);
    $display("FIGURE coord_ring_cycles %0d", cycle_count);
    $display("%0d failed: coord_ring writes at every frame phase", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog after %0d pixels sent and %0d pairs written", sent, written);
    $display("%0d failed: coord_ring watchdog", failures + 1);
    $finish;
  end

endmodule
