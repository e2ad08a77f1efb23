// ============================================================================
// tile_sequencer.v
// Pixel order, priming and distorted targets
// ============================================================================

module tile_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        frame_go,
  input  wire [31:0] out_x0,
  input  wire [31:0] out_dx,
  input  wire [31:0] out_y0,
  input  wire [31:0] out_dy,
  input  wire [7:0]  tile_cols,
  input  wire [7:0]  tile_rows,
  input  wire [7:0]  row_first,
  input  wire        row_alternate,
  input  wire        ring_space,
  input  wire        sol_avail,
  input  wire        seed_avail,
  output reg  [1:0]  slot_phase,
  output reg         seq_valid,
  output reg  [1:0]  seq_guess_src,
  output reg  [1:0]  seq_push_dst,
  output reg         seq_main,
  output reg  [19:0] seq_xd,
  output reg  [19:0] seq_yd
);

  localparam [2:0] PRIME_IDLE   = 3'd0;
  localparam [2:0] PRIME_STEP   = 3'd1;
  localparam [2:0] PRIME_LOAD   = 3'd2;
  localparam [2:0] PRIME_ADJUST = 3'd3;
  localparam [2:0] PRIME_WAIT   = 3'd4;
  localparam [2:0] PRIME_RUN    = 3'd5;

  // RNE_18 of a Q.28 value, then SAT_C
  function [19:0] round_sat;
    input [47:0] value;
    reg          round_up;
    reg   [37:0] rounded;
    begin
      round_up = value[9] & ((|value[8:0]) | value[10]);
      rounded = value[47:10] + {37'd0, round_up};
      if (!rounded[37] && (|rounded[36:19]))
        round_sat = 20'h7FFFF;
      else if (rounded[37] && !(&rounded[36:19]))
        round_sat = 20'h80000;
      else
        round_sat = rounded[19:0];
    end
  endfunction

  // Operands in the accumulator format
  wire [47:0] x0_wide = {{16{out_x0[31]}}, out_x0};
  wire [47:0] y0_wide = {{16{out_y0[31]}}, out_y0};
  wire [47:0] dx_wide = {{16{out_dx[31]}}, out_dx};
  wire [47:0] dy_wide = {{16{out_dy[31]}}, out_dy};
  wire [47:0] dy_tile = {dy_wide[43:0], 4'd0};
  wire [47:0] row_step = row_alternate ? {dy_wide[42:0], 5'd0} : dy_tile;

  // Slot phase
  always @(posedge clk) begin
    if (!rst_n)
      slot_phase <= 2'd0;
    else
      slot_phase <= slot_phase + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Frame setup
  // --------------------------------------------------------------------------

  // The base of tile row 0, OUT_Y0 + 16 ROW_FIRST OUT_DY, is built by
  // shift and add over the bits of row_first, MSB first, then OUT_Y0 is added.
  reg        setup_busy;
  reg  [3:0] setup_count;
  wire       setup_last = setup_busy & (setup_count == 4'd8);
  reg        setup_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_count <= 4'd0;
      setup_done <= 1'b0;
    end else begin
      setup_done <= setup_last;
      if (frame_go) begin
        setup_busy <= (tile_cols != 8'd0) & (tile_rows != 8'd0);
        setup_count <= 4'd0;
      end else if (setup_busy) begin
        setup_count <= setup_count + 4'd1;
        if (setup_last)
          setup_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Base of the row being primed
  // --------------------------------------------------------------------------

  reg  [2:0]  prime_state;
  reg  [47:0] prime_base;
  wire        base_load = frame_go | setup_busy | (prime_state == PRIME_STEP);
  wire        base_clk;
  reg  [47:0] base_shifted;
  reg  [47:0] base_addend;

  always @(*) begin
    base_shifted = prime_base;
    base_addend = row_step;
    if (setup_busy && !setup_last) begin
      base_shifted = {prime_base[46:0], 1'b0};
      base_addend = row_first[3'd7 - setup_count[2:0]] ? dy_tile : 48'd0;
    end else if (setup_last) begin
      base_addend = y0_wide;
    end
  end

  clock_gate u_base_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (base_load),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always @(posedge base_clk) begin
    if (frame_go)
      prime_base <= 48'd0;
    else if (base_load)
      prime_base <= base_shifted + base_addend;
  end

  // --------------------------------------------------------------------------
  // Main pixel position
  // --------------------------------------------------------------------------

  wire        main_step = seq_valid & seq_main;
  reg         main_active;
  reg  [7:0]  main_row;
  reg  [7:0]  main_tile;
  reg  [4:0]  main_column;
  reg  [3:0]  main_line;
  reg  [47:0] main_base;
  reg  [47:0] main_x;
  reg  [47:0] main_y;

  // Flags of the pending pixel, one cycle behind the counters
  reg         main_first_column;
  reg         main_last_column;
  reg         main_last_tile;
  reg         main_last_row;

  wire        main_load = frame_go | setup_done | main_step;
  wire        main_clk;
  wire        line_wrap = &main_line;
  wire        column_wrap = line_wrap & (&main_column);
  wire        row_wrap = column_wrap & main_last_tile;

  clock_gate u_main_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always @(posedge main_clk) begin
    if (!rst_n) begin
      main_active <= 1'b0;
      main_row <= 8'd0;
      main_tile <= 8'd0;
      main_column <= 5'd0;
      main_line <= 4'd0;
    end else if (frame_go) begin
      main_active <= 1'b0;
      main_row <= 8'd0;
      main_tile <= 8'd0;
      main_column <= 5'd0;
      main_line <= 4'd0;
    end else if (setup_done) begin
      main_active <= 1'b1;
    end else if (main_step) begin
      main_line <= main_line + 4'd1;
      if (line_wrap)
        main_column <= main_column + 5'd1;
      if (column_wrap)
        main_tile <= main_last_tile ? 8'd0 : main_tile + 8'd1;
      if (row_wrap) begin
        main_row <= main_row + 8'd1;
        if (main_last_row)
          main_active <= 1'b0;
      end
    end
  end

  always @(posedge main_clk) begin
    if (setup_done) begin
      main_base <= prime_base;
      main_x <= x0_wide;
      main_y <= prime_base;
    end else if (main_step) begin
      if (row_wrap) begin
        main_base <= prime_base;
        main_x <= x0_wide;
        main_y <= prime_base;
      end else if (line_wrap) begin
        main_x <= main_x + dx_wide;
        main_y <= main_base;
      end else begin
        main_y <= main_y + dy_wide;
      end
    end
  end

  always @(posedge clk) begin
    main_first_column <= (main_tile == 8'd0) & (main_column == 5'd0);
    main_last_column <= main_last_tile & (&main_column);
    main_last_tile <= main_tile == tile_cols - 8'd1;
    main_last_row <= main_row == tile_rows - 8'd1;
  end

  // --------------------------------------------------------------------------
  // Priming position
  // --------------------------------------------------------------------------

  wire        prime_step = seq_valid & ~seq_main;
  reg  [1:0]  prime_column;
  reg  [3:0]  prime_line;
  reg  [47:0] prime_x;
  reg  [47:0] prime_y;
  reg         primed;
  wire        prime_line_wrap = &prime_line;
  wire        prime_last = prime_line_wrap & (prime_column == 2'd2);

  // The next row is primed during the last tile of this row, once its
  // column 0 has taken every seed, so the seed FIFO holds one row only.
  wire        prime_next = main_active & main_last_tile & ~main_first_column &
                           ~main_last_row & ~primed;

  always @(posedge clk) begin
    if (!rst_n) begin
      prime_state <= PRIME_IDLE;
    end else if (frame_go) begin
      prime_state <= PRIME_IDLE;
    end else begin
      case (prime_state)
        PRIME_IDLE: begin
          if (setup_done)
            prime_state <= PRIME_LOAD;
          else if (prime_next)
            prime_state <= PRIME_STEP;
        end
        PRIME_STEP: prime_state <= PRIME_LOAD;
        PRIME_LOAD: prime_state <= PRIME_ADJUST;
        PRIME_ADJUST: prime_state <= PRIME_WAIT;
        PRIME_WAIT: prime_state <= PRIME_RUN;
        default: begin
          if (prime_step && prime_last)
            prime_state <= PRIME_IDLE;
        end
      endcase
    end
  end

  wire prime_load = (prime_state == PRIME_LOAD) | (prime_state == PRIME_ADJUST) | prime_step;
  wire prime_clk;

  clock_gate u_prime_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (prime_load),
    .scan_en   (scan_en),
    .gated_clk (prime_clk)
  );

  always @(posedge prime_clk) begin
    if (!rst_n) begin
      prime_column <= 2'd0;
      prime_line <= 4'd0;
    end else if (prime_state == PRIME_LOAD) begin
      prime_column <= 2'd0;
      prime_line <= 4'd0;
    end else if (prime_step) begin
      prime_line <= prime_line + 4'd1;
      if (prime_line_wrap)
        prime_column <= prime_column + 2'd1;
    end
  end

  // Column -3 starts at OUT_X0 - 3 OUT_DX, taken in two steps
  always @(posedge prime_clk) begin
    if (prime_state == PRIME_LOAD) begin
      prime_x <= x0_wide - dx_wide;
      prime_y <= prime_base;
    end else if (prime_state == PRIME_ADJUST) begin
      prime_x <= prime_x - {dx_wide[46:0], 1'b0};
    end else if (prime_step) begin
      if (prime_line_wrap) begin
        prime_x <= prime_x + dx_wide;
        prime_y <= prime_base;
      end else begin
        prime_y <= prime_y + dy_wide;
      end
    end
  end

  // Primed from the last priming pixel until column 0 has been issued
  always @(posedge clk) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (frame_go)
      primed <= 1'b0;
    else if (prime_step && prime_last)
      primed <= 1'b1;
    else if (main_step && main_first_column && line_wrap)
      primed <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Rounded targets
  // --------------------------------------------------------------------------

  reg        main_round_load;
  reg        prime_round_load;
  wire       main_round_clk;
  wire       prime_round_clk;
  reg [19:0] main_xd;
  reg [19:0] main_yd;
  reg [19:0] prime_xd;
  reg [19:0] prime_yd;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_round_load <= 1'b0;
      prime_round_load <= 1'b0;
    end else begin
      main_round_load <= setup_done | main_step;
      prime_round_load <= prime_load;
    end
  end

  clock_gate u_main_round_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (main_round_load),
    .scan_en   (scan_en),
    .gated_clk (main_round_clk)
  );

  clock_gate u_prime_round_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (prime_round_load),
    .scan_en   (scan_en),
    .gated_clk (prime_round_clk)
  );

  always @(posedge main_round_clk) begin
    main_xd <= round_sat(main_x);
    main_yd <= round_sat(main_y);
  end

  always @(posedge prime_round_clk) begin
    prime_xd <= round_sat(prime_x);
    prime_yd <= round_sat(prime_y);
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // A seed_avail seen right after a seed pop may not show that pop yet, so
  // the seed FIFO is not used in the cycle after one.
  reg  seed_pop_last;
  wire seed_ready = seed_avail & ~seed_pop_last;

  wire main_go = (slot_phase == 2'd3) & main_active & ring_space &
                 (main_first_column ? (primed & seed_ready) : sol_avail);

  wire prime_go = (slot_phase == 2'd1) & (prime_state == PRIME_RUN) &
                  ((prime_column == 2'd0) | seed_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_guess_src <= 2'd0;
      seq_push_dst <= 2'd0;
      seq_main <= 1'b0;
      seed_pop_last <= 1'b0;
    end else begin
      seq_valid <= main_go | prime_go;
      seed_pop_last <= seq_valid & (seq_guess_src == 2'd2);
      if (main_go) begin
        seq_guess_src <= main_first_column ? 2'd2 : 2'd1;
        seq_push_dst <= main_last_column ? 2'd0 : 2'd1;
        seq_main <= 1'b1;
      end else if (prime_go) begin
        seq_guess_src <= (prime_column == 2'd0) ? 2'd0 : 2'd2;
        seq_push_dst <= 2'd2;
        seq_main <= 1'b0;
      end
    end
  end

  wire target_clk;

  clock_gate u_target_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (main_go | prime_go),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  always @(posedge target_clk) begin
    seq_xd <= main_go ? main_xd : prime_xd;
    seq_yd <= main_go ? main_yd : prime_yd;
  end

endmodule
