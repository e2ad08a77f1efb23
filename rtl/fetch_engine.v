// ============================================================================
// fetch_engine.v
// Tile window, frame-store requests and cache fill
// ============================================================================

module fetch_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         frame_go,
  input  wire [15:0]  tiles_total,
  input  wire [31:0]  fs_base,
  input  wire [19:0]  fs_stride,
  input  wire [11:0]  src_width,
  input  wire [11:0]  src_height,
  input  wire         box_valid,
  output wire         box_ready,
  input  wire [12:0]  box_min_ix,
  input  wire [12:0]  box_max_ix,
  input  wire [12:0]  box_min_iy,
  input  wire [12:0]  box_max_iy,
  output reg          fs_req_valid,
  input  wire         fs_req_ready,
  output reg  [31:0]  fs_req_addr,
  output reg  [4:0]   fs_req_beats,
  input  wire         fs_rd_valid,
  output reg          fs_rd_ready,
  input  wire [127:0] fs_rd_data,
  output wire         fill_en,
  output wire         fill_set,
  output wire [1:0]   fill_bank,
  output wire [7:0]   fill_addr,
  output wire [255:0] fill_data,
  output reg          win_valid,
  input  wire         win_ready,
  output wire         win_set,
  output wire [8:0]   win_word_lo,
  output wire [12:0]  win_row_lo,
  output wire         win_clip_x,
  output wire         win_clip_y,
  input  wire         set_release,
  output reg          frame_clipped
);

  localparam [2:0] FETCH_IDLE     = 3'd0;
  localparam [2:0] FETCH_WORDS    = 3'd1;
  localparam [2:0] FETCH_CLIP     = 3'd2;
  localparam [2:0] FETCH_CLAMP    = 3'd3;
  localparam [2:0] FETCH_MULTIPLY = 3'd4;
  localparam [2:0] FETCH_REQUEST  = 3'd5;

  reg  [2:0] fetch_state;
  reg        fetch_busy;
  reg        fetch_done;

  // --------------------------------------------------------------------------
  // Box intake
  // --------------------------------------------------------------------------

  reg        box_held;
  reg  [1:0] box_arrivals;
  wire       box_take = box_valid & ~box_held;
  wire       box_clk;
  reg [12:0] held_min_ix;
  reg [12:0] held_max_ix;
  reg [12:0] held_min_iy;
  reg [12:0] held_max_iy;

  assign box_ready = ~box_held;

  // Sets are handed out and released in tile order
  reg  [1:0] set_free;
  reg        next_set;
  reg        release_set;
  wire       fetch_start = (fetch_state == FETCH_IDLE) & ~fetch_busy & box_held &
                           set_free[next_set];

  always @(posedge clk) begin
    if (!rst_n) begin
      box_held <= 1'b0;
      box_arrivals <= 2'd0;
      set_free <= 2'b11;
      next_set <= 1'b0;
      release_set <= 1'b0;
    end else if (frame_go) begin
      box_held <= 1'b0;
      box_arrivals <= 2'd0;
      set_free <= 2'b11;
      next_set <= 1'b0;
      release_set <= 1'b0;
    end else begin
      if (box_take)
        box_held <= 1'b1;
      else if (fetch_start)
        box_held <= 1'b0;
      if (box_take && box_arrivals != 2'd2)
        box_arrivals <= box_arrivals + 2'd1;
      if (fetch_start) begin
        set_free[next_set] <= 1'b0;
        next_set <= ~next_set;
      end
      if (set_release) begin
        set_free[release_set] <= 1'b1;
        release_set <= ~release_set;
      end
    end
  end

  clock_gate u_box_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (box_take),
    .scan_en   (scan_en),
    .gated_clk (box_clk)
  );

  always @(posedge box_clk) begin
    held_min_ix <= box_min_ix;
    held_max_ix <= box_max_ix;
    held_min_iy <= box_min_iy;
    held_max_iy <= box_max_iy;
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  wire        window_clk;
  wire        window_load = fetch_start | (fetch_state == FETCH_WORDS) |
                            (fetch_state == FETCH_CLIP);
  reg         fetch_set;
  reg  [8:0]  first_word;
  reg  [8:0]  last_word;
  reg  [12:0] row_top;
  reg  [13:0] row_count;
  reg  [8:0]  word_lo;
  reg  [9:0]  word_count;
  reg         clip_x;
  reg         clip_y;

  wire [12:0] left_edge = held_min_ix - 13'd3;
  wire [13:0] right_edge = {held_max_ix[12], held_max_ix} + 14'd6;
  wire [11:0] width_last = src_width - 12'd1;
  wire [9:0]  word_span = {1'b0, last_word} - {1'b0, first_word} + 10'd1;
  wire [9:0]  word_excess = word_count - 10'd9;
  wire [12:0] row_excess = row_count[13:1] - 13'd32;

  clock_gate u_window_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always @(posedge window_clk) begin
    if (fetch_start) begin
      fetch_set <= next_set;
      first_word <= left_edge[12] ? 9'd0 : left_edge[11:3];
      if (right_edge[12] || right_edge[11:0] >= src_width)
        last_word <= width_last[11:3];
      else
        last_word <= right_edge[11:3];
      row_top <= held_min_iy - 13'd1;
      row_count <= {held_max_iy[12], held_max_iy} - {held_min_iy[12], held_min_iy} + 14'd4;
    end else if (fetch_state == FETCH_WORDS) begin
      word_lo <= first_word;
      word_count <= word_span;
      clip_x <= word_span > 10'd9;
      clip_y <= row_count > 14'd64;
    end else if (fetch_state == FETCH_CLIP) begin
      if (clip_x) begin
        word_lo <= word_lo + word_excess[9:1];
        word_count <= 10'd9;
      end
      if (clip_y) begin
        row_top <= row_top + row_excess;
        row_count <= 14'd64;
      end
    end
  end

  // One pulse for each clipped tile
  always @(posedge clk) begin
    if (!rst_n)
      frame_clipped <= 1'b0;
    else
      frame_clipped <= (fetch_state == FETCH_CLIP) & (clip_x | clip_y);
  end

  // --------------------------------------------------------------------------
  // Row address
  // --------------------------------------------------------------------------

  // The first row address is built by shift and add over the twelve bits of
  // CLAMP(RT, 0, H-1), MSB first, and FS_BASE and 32 WL follow in one step
  // each. Later rows add FS_STRIDE while the row is inside the frame.
  wire        address_clk;
  wire        request_load;
  reg  [11:0] multiply_bits;
  reg  [3:0]  multiply_count;
  reg         add_shift;
  reg         add_base;
  reg         add_word;
  reg  [31:0] row_address;
  reg  [13:0] request_row;
  reg  [6:0]  rows_left;
  reg         row_steps;
  wire [11:0] height_last = src_height - 12'd1;
  wire        address_load = (fetch_state == FETCH_CLAMP) |
                             (fetch_state == FETCH_MULTIPLY) | request_load;
  reg  [31:0] address_addend;

  always @(*) begin
    if (add_shift)
      address_addend = multiply_bits[11] ? {12'd0, fs_stride} : 32'd0;
    else if (add_base)
      address_addend = fs_base;
    else if (add_word)
      address_addend = {18'd0, word_lo, 5'd0};
    else
      address_addend = {12'd0, fs_stride};
  end

  wire [31:0] address_sum = (add_shift ? {row_address[30:0], 1'b0} : row_address) +
                            address_addend;

  clock_gate u_address_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk) begin
    if (fetch_state == FETCH_CLAMP) begin
      if (row_top[12])
        multiply_bits <= 12'd0;
      else if (row_top[11:0] >= src_height)
        multiply_bits <= height_last;
      else
        multiply_bits <= row_top[11:0];
      multiply_count <= 4'd0;
      add_shift <= 1'b1;
      add_base <= 1'b0;
      add_word <= 1'b0;
      row_address <= 32'd0;
      request_row <= {row_top[12], row_top};
      rows_left <= row_count[6:0];
    end else if (fetch_state == FETCH_MULTIPLY) begin
      multiply_bits <= {multiply_bits[10:0], 1'b0};
      multiply_count <= multiply_count + 4'd1;
      add_shift <= multiply_count < 4'd11;
      add_base <= multiply_count == 4'd11;
      add_word <= multiply_count == 4'd12;
      row_address <= address_sum;
    end else if (request_load) begin
      if (row_steps)
        row_address <= address_sum;
      request_row <= request_row + 14'd1;
      rows_left <= rows_left - 7'd1;
    end
  end

  // Loads are at least two cycles apart, so the step test can be registered
  always @(posedge clk) begin
    row_steps <= ~request_row[13] & (request_row[12:0] < {1'b0, height_last});
  end

  // --------------------------------------------------------------------------
  // Fetch sequence
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_busy <= 1'b0;
    end else if (frame_go) begin
      fetch_state <= FETCH_IDLE;
      fetch_busy <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start)
            fetch_state <= FETCH_WORDS;
        end
        FETCH_WORDS: fetch_state <= FETCH_CLIP;
        FETCH_CLIP: fetch_state <= FETCH_CLAMP;
        FETCH_CLAMP: fetch_state <= FETCH_MULTIPLY;
        FETCH_MULTIPLY: begin
          if (add_word)
            fetch_state <= FETCH_REQUEST;
        end
        default: begin
          if (request_load && rows_left == 7'd1)
            fetch_state <= FETCH_IDLE;
        end
      endcase
      if (fetch_start)
        fetch_busy <= 1'b1;
      else if (fetch_done)
        fetch_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // A request is loaded only while the port is idle, so fs_req_ready reaches
  // nothing but the valid flop.
  wire request_clk;

  assign request_load = (fetch_state == FETCH_REQUEST) & ~fs_req_valid;

  always @(posedge clk) begin
    if (!rst_n)
      fs_req_valid <= 1'b0;
    else if (fs_req_valid)
      fs_req_valid <= ~fs_req_ready;
    else
      fs_req_valid <= request_load;
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    fs_req_addr <= row_address;
    fs_req_beats <= {word_count[3:0], 1'b0};
  end

  // --------------------------------------------------------------------------
  // Read data and cache fill
  // --------------------------------------------------------------------------

  reg          data_valid;
  reg  [127:0] data_beat;
  reg  [127:0] data_low;
  reg          data_odd;
  reg  [3:0]   data_word;
  reg  [5:0]   data_row;
  wire         data_low_clk;
  wire         word_last = data_word == word_count[3:0] - 4'd1;
  wire         row_last = data_row == row_count[5:0] - 6'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      fs_rd_ready <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      fs_rd_ready <= 1'b1;
      data_valid <= fs_rd_valid & fs_rd_ready;
    end
  end

  always @(posedge clk) begin
    data_beat <= fs_rd_data;
  end

  clock_gate u_data_low_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (data_valid & ~data_odd),
    .scan_en   (scan_en),
    .gated_clk (data_low_clk)
  );

  always @(posedge data_low_clk) begin
    data_low <= data_beat;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      data_odd <= 1'b0;
      data_word <= 4'd0;
      data_row <= 6'd0;
      fetch_done <= 1'b0;
    end else if (frame_go || fetch_start) begin
      data_odd <= 1'b0;
      data_word <= 4'd0;
      data_row <= 6'd0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= 1'b0;
      if (data_valid) begin
        data_odd <= ~data_odd;
        if (data_odd) begin
          data_word <= word_last ? 4'd0 : data_word + 4'd1;
          if (word_last) begin
            data_row <= data_row + 6'd1;
            fetch_done <= row_last;
          end
        end
      end
    end
  end

  assign fill_en = data_valid & data_odd;
  assign fill_set = fetch_set;
  assign fill_bank = data_row[1:0];
  assign fill_addr = {data_row[5:2], data_word};
  assign fill_data = {data_beat, data_low};

  // --------------------------------------------------------------------------
  // Window queue towards the filter
  // --------------------------------------------------------------------------

  // Tile 0 is held back until the box of tile 1 has arrived, so the
  // coordinate side leads the filter by a whole tile from the start.
  reg         single_tile;
  reg         first_window;
  reg  [1:0]  window_count;
  reg         window_write_slot;
  reg         window_read_slot;
  reg  [24:0] window_entry0;
  reg  [24:0] window_entry1;
  wire        window_push = fetch_done;
  wire        window_pop = win_valid & win_ready;
  wire [1:0]  window_count_next = window_count + {1'b0, window_push} -
                                  {1'b0, window_pop};
  wire        first_window_next = first_window & ~window_pop;
  wire        second_box_next = (box_arrivals == 2'd2) | ((box_arrivals == 2'd1) & box_take);
  wire        window_entry0_clk;
  wire        window_entry1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      single_tile <= 1'b0;
      first_window <= 1'b0;
      window_count <= 2'd0;
      window_write_slot <= 1'b0;
      window_read_slot <= 1'b0;
      win_valid <= 1'b0;
    end else if (frame_go) begin
      single_tile <= tiles_total == 16'd1;
      first_window <= 1'b1;
      window_count <= 2'd0;
      window_write_slot <= 1'b0;
      window_read_slot <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      first_window <= first_window_next;
      window_count <= window_count_next;
      win_valid <= (window_count_next != 2'd0) &
                   (~first_window_next | second_box_next | single_tile);
      if (window_push)
        window_write_slot <= ~window_write_slot;
      if (window_pop)
        window_read_slot <= ~window_read_slot;
    end
  end

  clock_gate u_window_entry0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_push & ~window_write_slot),
    .scan_en   (scan_en),
    .gated_clk (window_entry0_clk)
  );

  clock_gate u_window_entry1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_push & window_write_slot),
    .scan_en   (scan_en),
    .gated_clk (window_entry1_clk)
  );

  always @(posedge window_entry0_clk) begin
    window_entry0 <= {fetch_set, word_lo, row_top, clip_x, clip_y};
  end

  always @(posedge window_entry1_clk) begin
    window_entry1 <= {fetch_set, word_lo, row_top, clip_x, clip_y};
  end

  wire [24:0] window_head = window_read_slot ? window_entry1 : window_entry0;

  assign win_set = window_head[24];
  assign win_word_lo = window_head[23:15];
  assign win_row_lo = window_head[14:2];
  assign win_clip_x = window_head[1];
  assign win_clip_y = window_head[0];

endmodule
