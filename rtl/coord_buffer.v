// ============================================================================
// coord_buffer.v
// Coordinate ring, tile bounding boxes and read queue
// ============================================================================

module coord_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        frame_go,
  input  wire [15:0] tiles_total,
  input  wire        seq_main_issue,
  output reg         ring_space,
  input  wire        sm_valid,
  input  wire [18:0] sm_xs,
  input  wire [18:0] sm_ys,
  output reg         box_valid,
  input  wire        box_ready,
  output wire [12:0] box_min_ix,
  output wire [12:0] box_max_ix,
  output wire [12:0] box_min_iy,
  output wire [12:0] box_max_iy,
  output reg         cb_valid,
  input  wire        cb_ready,
  output wire [18:0] cb_xs,
  output wire [18:0] cb_ys
);

  // Eight-cycle frame, writes in cycles 0 to 3 and reads in cycles 4 to 7
  reg [2:0] ring_cycle;

  always @(posedge clk) begin
    if (!rst_n)
      ring_cycle <= 3'd0;
    else
      ring_cycle <= ring_cycle + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  wire        cb_take = cb_valid & cb_ready;
  reg  [10:0] occupancy;
  wire [10:0] occupancy_up = occupancy + 11'd1;
  wire [10:0] occupancy_down = occupancy - 11'd1;
  reg  [10:0] occupancy_next;

  always @(*) begin
    case ({seq_main_issue, cb_take})
      2'b10: occupancy_next = occupancy_up;
      2'b01: occupancy_next = occupancy_down;
      default: occupancy_next = occupancy;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 11'd0;
      ring_space <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ring_space <= ~occupancy_next[10];
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  reg  [9:0]  write_count;
  wire        pixel_odd = write_count[0];
  wire        tile_first = write_count[8:0] == 9'd0;
  wire        tile_last = write_count[8:0] == 9'd511;

  always @(posedge clk) begin
    if (!rst_n)
      write_count <= 10'd0;
    else if (frame_go)
      write_count <= 10'd0;
    else if (sm_valid)
      write_count <= write_count + 10'd1;
  end

  wire        even_clk;
  wire        word_clk;
  reg  [18:0] even_xs;
  reg  [18:0] even_ys;
  reg  [18:0] odd_xs;
  reg  [18:0] odd_ys;
  reg  [18:0] word_even_xs;
  reg  [18:0] word_even_ys;
  reg  [7:0]  word_addr;
  reg         word_ram;
  reg         word_tile_end;

  clock_gate u_even_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sm_valid & ~pixel_odd),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sm_valid & pixel_odd),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge even_clk) begin
    even_xs <= sm_xs;
    even_ys <= sm_ys;
  end

  always @(posedge word_clk) begin
    odd_xs <= sm_xs;
    odd_ys <= sm_ys;
    word_even_xs <= even_xs;
    word_even_ys <= even_ys;
    word_addr <= write_count[8:1];
    word_ram <= write_count[9];
    word_tile_end <= tile_last;
  end

  wire [127:0] word_data = {13'd0, odd_ys, 13'd0, odd_xs,
                            13'd0, word_even_ys, 13'd0, word_even_xs};

  // --------------------------------------------------------------------------
  // Bounding box
  // --------------------------------------------------------------------------

  wire [12:0] pixel_ix = sm_xs[18:6];
  wire [12:0] pixel_iy = sm_ys[18:6];
  wire        box_clk;
  reg  [12:0] track_min_ix;
  reg  [12:0] track_max_ix;
  reg  [12:0] track_min_iy;
  reg  [12:0] track_max_iy;
  reg  [12:0] next_min_ix;
  reg  [12:0] next_max_ix;
  reg  [12:0] next_min_iy;
  reg  [12:0] next_max_iy;

  always @(*) begin
    next_min_ix = pixel_ix;
    next_max_ix = pixel_ix;
    next_min_iy = pixel_iy;
    next_max_iy = pixel_iy;
    if (!tile_first) begin
      if ($signed(track_min_ix) < $signed(pixel_ix))
        next_min_ix = track_min_ix;
      if ($signed(track_max_ix) > $signed(pixel_ix))
        next_max_ix = track_max_ix;
      if ($signed(track_min_iy) < $signed(pixel_iy))
        next_min_iy = track_min_iy;
      if ($signed(track_max_iy) > $signed(pixel_iy))
        next_max_iy = track_max_iy;
    end
  end

  clock_gate u_box_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sm_valid),
    .scan_en   (scan_en),
    .gated_clk (box_clk)
  );

  always @(posedge box_clk) begin
    track_min_ix <= next_min_ix;
    track_max_ix <= next_max_ix;
    track_min_iy <= next_min_iy;
    track_max_iy <= next_max_iy;
  end

  // --------------------------------------------------------------------------
  // Box queue
  // --------------------------------------------------------------------------

  // Two entries, because at most two tiles are written and not yet fetched.
  wire        box_push = sm_valid & tile_last;
  wire        box_pop = box_valid & box_ready;
  reg  [1:0]  box_count;
  reg         box_write_slot;
  reg         box_read_slot;
  reg  [51:0] box_entry0;
  reg  [51:0] box_entry1;
  wire [1:0]  box_count_next = box_count + {1'b0, box_push} - {1'b0, box_pop};
  wire        box_entry0_clk;
  wire        box_entry1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      box_count <= 2'd0;
      box_write_slot <= 1'b0;
      box_read_slot <= 1'b0;
      box_valid <= 1'b0;
    end else if (frame_go) begin
      box_count <= 2'd0;
      box_write_slot <= 1'b0;
      box_read_slot <= 1'b0;
      box_valid <= 1'b0;
    end else begin
      box_count <= box_count_next;
      box_valid <= box_count_next != 2'd0;
      if (box_push)
        box_write_slot <= ~box_write_slot;
      if (box_pop)
        box_read_slot <= ~box_read_slot;
    end
  end

  clock_gate u_box_entry0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (box_push & ~box_write_slot),
    .scan_en   (scan_en),
    .gated_clk (box_entry0_clk)
  );

  clock_gate u_box_entry1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (box_push & box_write_slot),
    .scan_en   (scan_en),
    .gated_clk (box_entry1_clk)
  );

  always @(posedge box_entry0_clk) begin
    box_entry0 <= {next_max_iy, next_min_iy, next_max_ix, next_min_ix};
  end

  always @(posedge box_entry1_clk) begin
    box_entry1 <= {next_max_iy, next_min_iy, next_max_ix, next_min_ix};
  end

  wire [51:0] box_head = box_read_slot ? box_entry1 : box_entry0;

  assign box_min_ix = box_head[12:0];
  assign box_max_ix = box_head[25:13];
  assign box_min_iy = box_head[38:26];
  assign box_max_iy = box_head[51:39];

  // --------------------------------------------------------------------------
  // Ring port schedule
  // --------------------------------------------------------------------------

  // A word waits at most four cycles for a write cycle, and the next word
  // comes eight cycles after it, so one pending word is enough.
  reg        write_pending;
  reg  [9:0] read_count;
  reg  [1:0] tiles_ready;
  reg  [2:0] queue_count;
  wire       write_window = (ring_cycle == 3'd7) | (~ring_cycle[2] & (ring_cycle != 3'd3));
  wire       write_go = write_pending & write_window;
  wire       read_go = (ring_cycle == 3'd3) & (tiles_ready != 2'd0) &
                       (queue_count <= 3'd2);
  wire       read_tile_end = read_count[8:1] == 8'd255;
  reg  [1:0] ram_enable;
  reg        ram_write;
  reg  [7:0] ram_addr;
  reg        read_capture;
  reg        read_ram;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_count <= 10'd0;
      tiles_ready <= 2'd0;
      ram_enable <= 2'd0;
      ram_write <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      if (sm_valid && pixel_odd)
        write_pending <= 1'b1;
      else if (write_go)
        write_pending <= 1'b0;

      if (frame_go)
        read_count <= 10'd0;
      else if (read_go)
        read_count <= read_count + 10'd2;

      if (frame_go)
        tiles_ready <= 2'd0;
      else if (write_go && word_tile_end)
        tiles_ready <= tiles_ready + 2'd1;
      else if (read_go && read_tile_end)
        tiles_ready <= tiles_ready - 2'd1;

      ram_enable[0] <= (write_go & ~word_ram) | (read_go & ~read_count[9]);
      ram_enable[1] <= (write_go & word_ram) | (read_go & read_count[9]);
      ram_write <= write_go;
      read_capture <= ~ram_write & (|ram_enable);
    end
  end

  always @(posedge clk) begin
    if (write_go)
      ram_addr <= word_addr;
    else if (read_go)
      ram_addr <= read_count[8:1];
    if (read_go)
      read_ram <= read_count[9];
  end

  // --------------------------------------------------------------------------
  // Ring SRAMs
  // --------------------------------------------------------------------------

  wire [127:0] ram0_rdata;
  wire [127:0] ram1_rdata;

  coord_ram u_coord_ram0 (
    .clk   (clk),
    .enable(ram_enable[0]),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (word_data),
    .rdata (ram0_rdata)
  );

  coord_ram u_coord_ram1 (
    .clk   (clk),
    .enable(ram_enable[1]),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (word_data),
    .rdata (ram1_rdata)
  );

  wire [127:0] read_word = read_ram ? ram1_rdata : ram0_rdata;

  // --------------------------------------------------------------------------
  // Read queue towards the filter
  // --------------------------------------------------------------------------

  reg         queue_write_slot;
  reg  [1:0]  queue_read_ptr;
  reg  [37:0] queue_pair0_low;
  reg  [37:0] queue_pair0_high;
  reg  [37:0] queue_pair1_low;
  reg  [37:0] queue_pair1_high;
  wire [2:0]  queue_count_next = queue_count + (read_capture ? 3'd2 : 3'd0) -
                                 {2'd0, cb_take};
  wire        pair0_clk;
  wire        pair1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write_slot <= 1'b0;
      queue_read_ptr <= 2'd0;
      cb_valid <= 1'b0;
    end else if (frame_go) begin
      queue_count <= 3'd0;
      queue_write_slot <= 1'b0;
      queue_read_ptr <= 2'd0;
      cb_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      cb_valid <= queue_count_next != 3'd0;
      if (read_capture)
        queue_write_slot <= ~queue_write_slot;
      if (cb_take)
        queue_read_ptr <= queue_read_ptr + 2'd1;
    end
  end

  clock_gate u_pair0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_capture & ~queue_write_slot),
    .scan_en   (scan_en),
    .gated_clk (pair0_clk)
  );

  clock_gate u_pair1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_capture & queue_write_slot),
    .scan_en   (scan_en),
    .gated_clk (pair1_clk)
  );

  always @(posedge pair0_clk) begin
    queue_pair0_low <= {read_word[50:32], read_word[18:0]};
    queue_pair0_high <= {read_word[114:96], read_word[82:64]};
  end

  always @(posedge pair1_clk) begin
    queue_pair1_low <= {read_word[50:32], read_word[18:0]};
    queue_pair1_high <= {read_word[114:96], read_word[82:64]};
  end

  reg [37:0] queue_head;

  always @(*) begin
    case (queue_read_ptr)
      2'd0: queue_head = queue_pair0_low;
      2'd1: queue_head = queue_pair0_high;
      2'd2: queue_head = queue_pair1_low;
      default: queue_head = queue_pair1_high;
    endcase
  end

  assign cb_xs = queue_head[18:0];
  assign cb_ys = queue_head[37:19];

endmodule
