// ============================================================================
// lens_warper_tb.sv
// Self-checking top-level testbench of the warper
// ============================================================================

`timescale 1ns/1ps

module lens_warper_tb;

  // Register map
  localparam [11:0] ADDR_ID        = 12'h000;
  localparam [11:0] ADDR_CTRL      = 12'h004;
  localparam [11:0] ADDR_STATUS    = 12'h008;
  localparam [11:0] ADDR_HOLE      = 12'h00C;
  localparam [11:0] ADDR_K1        = 12'h010;
  localparam [11:0] ADDR_K2        = 12'h014;
  localparam [11:0] ADDR_OUT_X0    = 12'h024;
  localparam [11:0] ADDR_OUT_Y0    = 12'h02C;
  localparam [11:0] ADDR_OUT_DY    = 12'h030;
  localparam [11:0] ADDR_SRC_SIZE  = 12'h044;
  localparam [11:0] ADDR_FS_BASE   = 12'h048;
  localparam [11:0] ADDR_FS_STRIDE = 12'h04C;
  localparam [11:0] ADDR_TILES     = 12'h050;
  localparam [11:0] ADDR_BORDER    = 12'h054;
  localparam [11:0] ADDR_LAST      = 12'h054;
  localparam [11:0] ADDR_PAST      = 12'h058;
  localparam [31:0] ID_VALUE       = 32'h4C445703;

  // Status bits
  localparam [31:0] STATUS_BUSY        = 32'h0000_0001;
  localparam [31:0] STATUS_CORE_RESET  = 32'h0000_0002;
  localparam [31:0] STATUS_START_BUSY  = 32'h0000_0100;
  localparam [31:0] STATUS_START_RESET = 32'h0000_0200;
  localparam [31:0] STATUS_START_STALE = 32'h0000_0400;
  localparam [31:0] STATUS_CLIPPED     = 32'h0000_0800;
  localparam [31:0] STATUS_FLAGS       = 32'h0000_1800;
  localparam [31:0] STATUS_STARTS      = 32'h0000_0700;
  localparam [31:0] STATUS_STICKY      = 32'h0000_1F00;
  localparam [31:0] STATUS_CONTROL     = 32'h0000_0703;

  // Case files
  localparam        CASE_WORDS = 65536;
  localparam [31:0] CASE_MAGIC = 32'h4C445743;
  localparam [31:0] CASE_END   = 32'h454E4421;

  // Frame-store and sink behaviour
  localparam STORE_IN_TIME = 0;
  localparam STORE_RANDOM  = 1;
  localparam STORE_LATE    = 2;
  localparam SINK_ALWAYS   = 0;
  localparam SINK_RANDOM   = 1;

  // Bus transfer kinds
  localparam KIND_DECODED      = 0;
  localparam KIND_IDLE         = 1;
  localparam KIND_NOT_SELECTED = 2;

  // Bus transfer types
  localparam [1:0] TRANS_IDLE   = 2'b00;
  localparam [1:0] TRANS_BUSY   = 2'b01;
  localparam [1:0] TRANS_NONSEQ = 2'b10;
  localparam [1:0] TRANS_SEQ    = 2'b11;

  localparam MAX_TRANSFERS  = 512;
  localparam QUEUE_DEPTH    = 1024;
  localparam SHOWN_FAILURES = 40;

  // An input flop, the request flop and two core synchronizer stages take a
  // strobe into the core well within this many clk_fabric cycles, so a bus
  // reset after that meets a frame that has started.
  localparam TRANSFER_CYCLES = 5;

  // Reset kinds of the minimum-length run
  localparam RESET_BUS  = 0;
  localparam RESET_CORE = 1;
  localparam RESET_BOTH = 2;

  // Slots of the key border toggle pair
  localparam KEY_ON  = 0;
  localparam KEY_OFF = 1;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'h000;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = 32'h0000_0000;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         frame_start = 1'b0;
  wire          fs_req_valid;
  logic         fs_req_ready = 1'b0;
  wire  [31:0]  fs_req_addr;
  wire  [4:0]   fs_req_beats;
  logic         fs_rd_valid = 1'b0;
  wire          fs_rd_ready;
  logic [127:0] fs_rd_data = 128'h0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [127:0] out_data;
  wire          out_first;
  wire          out_last;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = 20'h00000;
  wire  [19:0]  scan_out;

  // The only slave on the bus drives its own hready, except while the
  // inputs are randomized in reset.
  logic hready_override = 1'b0;
  logic hready_random = 1'b1;

  assign ahb_hready = hready_override ? hready_random : ahb_hreadyout;

  lens_warper dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .frame_start   (frame_start),
    .fs_req_valid  (fs_req_valid),
    .fs_req_ready  (fs_req_ready),
    .fs_req_addr   (fs_req_addr),
    .fs_req_beats  (fs_req_beats),
    .fs_rd_valid   (fs_rd_valid),
    .fs_rd_ready   (fs_rd_ready),
    .fs_rd_data    (fs_rd_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  string  test_name = "";
  int     seed = 1;
  int     failures = 0;
  longint beats_compared = 0;
  realtime deadline_ns = 0.0;

  real period_ns = 0.941176;
  localparam real FABRIC_PERIOD_NS = 2.5;

  // This offset keeps every clk_fabric edge about 15 ps clear of the
  // clk_core edges, so that releases on fabric edges never race a core edge.
  localparam real FABRIC_OFFSET_NS = 0.3676;

  // A quarter of a half core period, which keeps driven changes as far from
  // the core edges as the fabric edges are.
  localparam real DRIVE_SKEW_NS = 0.1176;
  realtime last_step_time = -1.0;

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  logic [31:0] rng_main = 32'h1234_5678;
  logic [31:0] rng_store = 32'h0BAD_F00D;
  logic [31:0] rng_sink = 32'h5EED_1234;
  logic [31:0] rng_bus = 32'h0DDB_A115;

  logic inputs_random = 1'b0;

  // Core reset as the core sees it
  logic core_low_1 = 1'b0;
  logic core_low_2 = 1'b0;
  logic core_prev_reset = 1'b1;
  logic core_reset_acted = 1'b0;

  // Cases
  logic [31:0] case_words_0 [0:CASE_WORDS-1];
  logic [31:0] case_words_1 [0:CASE_WORDS-1];
  string       case_name [0:1];
  int          case_pattern [0:1];
  int          case_writes [0:1];
  int          case_beats [0:1];
  int          case_beat_index [0:1];
  int          case_tiles [0:1];
  int          case_window_index [0:1];
  logic [31:0] case_flags [0:1];
  logic [31:0] case_fs_base [0:1];
  logic [31:0] case_fs_stride [0:1];
  int          case_width [0:1];
  int          case_height [0:1];
  logic        case_writes_border [0:1];

  // Output checker
  logic         expect_active = 1'b0;
  int           expect_slot = 0;
  int           expect_total = 0;
  int           beats_taken = 0;
  logic         frame_complete = 1'b0;
  longint       first_beat_cycle = 0;
  longint       last_beat_cycle = 0;
  logic         out_hold = 1'b0;
  logic [127:0] out_held_data = 128'h0;
  logic         out_held_first = 1'b0;
  logic         out_held_last = 1'b0;
  int           sink_mode = SINK_ALWAYS;
  int           sink_stall = 0;

  // Frame store
  logic        store_open = 1'b0;
  int          store_mode = STORE_IN_TIME;
  int          store_ready_percent = 100;
  int          store_pattern = 0;
  logic [31:0] store_base = 32'h0;
  logic [31:0] store_stride = 32'h0;
  int          store_width = 0;
  int          store_height = 0;
  int          store_tile = 0;
  int          requests_taken = 0;
  int          window_tile = 0;
  int          window_row = 0;
  logic        frame_bus_reset = 1'b0;
  logic        request_hold = 1'b0;
  logic [31:0] request_held_addr = 32'h0;
  logic [4:0]  request_held_beats = 5'h0;
  logic [31:0] queue_addr [0:QUEUE_DEPTH-1];
  int          queue_beats [0:QUEUE_DEPTH-1];
  longint      queue_due [0:QUEUE_DEPTH-1];
  int          queue_head = 0;
  int          queue_tail = 0;
  int          queue_count = 0;
  int          head_beat = 0;
  int          burst_left = 0;
  int          gap_left = 0;

  // Bus master
  logic [11:0] transfer_addr [0:MAX_TRANSFERS-1];
  logic        transfer_write [0:MAX_TRANSFERS-1];
  logic [2:0]  transfer_size [0:MAX_TRANSFERS-1];
  int          transfer_kind [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_data [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_mask [0:MAX_TRANSFERS-1];
  logic        transfer_error [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_result [0:MAX_TRANSFERS-1];
  int          transfer_count = 0;
  logic [31:0] shadow [0:ADDR_LAST/4];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin : core_clock
    realtime edge_time;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : fabric_clock
    realtime edge_time;
    edge_time = FABRIC_OFFSET_NS;
    #(FABRIC_OFFSET_NS);
    forever begin
      clk_fabric = ~clk_fabric;
      edge_time = edge_time + FABRIC_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= SHOWN_FAILURES)
      $error("%s", message);
    else if (failures == SHOWN_FAILURES + 1)
      $error("more failures follow and are counted without detail");
  endtask

  task automatic finish_bench;
    $display("bench %s: %0d beats compared, %0d failures, %0.1f us simulated", test_name, beats_compared, failures, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Bus slave outputs in and after reset
  logic bus_low_1 = 1'b0;
  logic bus_reset_acted = 1'b0;

  always @(posedge clk_fabric) begin
    fabric_cycle = fabric_cycle + 1;
    if (bus_low_1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("fabric cycle %0d: hreadyout %b and hresp %b in bus reset, expected 1 and 0", fabric_cycle, ahb_hreadyout, ahb_hresp));
    end else if (bus_reset_acted) begin
      if ((ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1))
        fail($sformatf("fabric cycle %0d: hreadyout %b or hresp %b unknown", fabric_cycle, ahb_hreadyout, ahb_hresp));
    end
    if (bus_low_1)
      bus_reset_acted = 1'b1;
    bus_low_1 = (ahb_hresetn !== 1'b1);
    if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
      fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
      finish_bench;
    end
  end

  always @(negedge ahb_hresetn) begin
    if (expect_active)
      frame_bus_reset = 1'b1;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] main_word;
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  function automatic logic [31:0] case_word(input int slot, input int index);
    if (index < 0 || index >= CASE_WORDS)
      return 32'h0;
    if (slot == 0)
      return case_words_0[index];
    return case_words_1[index];
  endfunction

  function automatic logic [127:0] expected_beat(input int slot, input int beat);
    int index;
    index = case_beat_index[slot] + 4 * beat;
    return {case_word(slot, index + 3), case_word(slot, index + 2), case_word(slot, index + 1), case_word(slot, index)};
  endfunction

  task automatic load_case(input int slot, input string name);
    load_case_file(slot, name, {"tests/cases/", name, ".hex"});
  endtask

  task automatic load_border_case(input int slot, input string name);
    load_case_file(slot, name, {"eco/cases/", name, ".hex"});
  endtask

  task automatic load_case_file(input int slot, input string name, input string path);
    int count;
    int index;
    int position;
    logic [31:0] address;
    logic [31:0] data;
    for (index = 0; index < CASE_WORDS; index = index + 1) begin
      if (slot == 0)
        case_words_0[index] = 32'hxxxx_xxxx;
      else
        case_words_1[index] = 32'hxxxx_xxxx;
    end
    if (slot == 0)
      $readmemh(path, case_words_0);
    else
      $readmemh(path, case_words_1);
    case_name[slot] = name;
    if (case_word(slot, 0) !== CASE_MAGIC) begin
      fail($sformatf("case %s: no case magic at the start of %s", name, path));
      finish_bench;
    end
    case_pattern[slot] = int'(case_word(slot, 1));
    count = int'(case_word(slot, 2));
    case_writes[slot] = count;
    case_beats[slot] = int'(case_word(slot, 3 + 2 * count));
    case_beat_index[slot] = 4 + 2 * count;
    position = case_beat_index[slot] + 4 * case_beats[slot];
    case_tiles[slot] = int'(case_word(slot, position));
    case_window_index[slot] = position + 1;
    position = case_window_index[slot] + 4 * case_tiles[slot];
    case_flags[slot] = case_word(slot, position);
    if (case_word(slot, position + 1) !== CASE_END) begin
      fail($sformatf("case %s: end marker missing after %0d writes, %0d beats and %0d windows", name, count, case_beats[slot], case_tiles[slot]));
      finish_bench;
    end
    case_fs_base[slot] = 32'h0;
    case_fs_stride[slot] = 32'h0;
    case_width[slot] = 0;
    case_height[slot] = 0;
    case_writes_border[slot] = 1'b0;
    for (index = 0; index < count; index = index + 1) begin
      address = case_word(slot, 3 + 2 * index);
      data = case_word(slot, 4 + 2 * index);
      if (address[11:0] == ADDR_BORDER)
        case_writes_border[slot] = 1'b1;
      if (address[11:0] == ADDR_FS_BASE)
        case_fs_base[slot] = {data[31:5], 5'b00000};
      if (address[11:0] == ADDR_FS_STRIDE)
        case_fs_stride[slot] = {12'h000, data[19:5], 5'b00000};
      if (address[11:0] == ADDR_SRC_SIZE) begin
        case_width[slot] = int'(data[11:0]);
        case_height[slot] = int'(data[27:16]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Source pattern
  // --------------------------------------------------------------------------

  function automatic logic [31:0] source_pixel(input logic [31:0] address);
    logic [31:0] hash;
    longint offset;
    longint column;
    longint row;
    longint luma;
    longint chroma;
    longint key;
    if (store_pattern == 0) begin
      hash = address >> 2;
      hash = hash * 32'd2654435761;
      hash = hash ^ (hash >> 13);
      hash = hash * 32'd1540483477;
      hash = hash ^ (hash >> 15);
      return hash & 32'h3FFF_FFFF;
    end
    if (store_stride == 0)
      return 32'h0;
    offset = longint'(address) - longint'(store_base);
    column = (offset % longint'(store_stride)) / 4;
    row = offset / longint'(store_stride);
    luma = (3 * column + row) % 1024;
    if (column % 2 == 0)
      chroma = (4 * column) % 1024;
    else
      chroma = 1023 - (4 * (column - 1)) % 1024;
    key = (16 * row + column) % 1024;
    return {2'b00, key[9:0], chroma[9:0], luma[9:0]};
  endfunction

  function automatic logic [127:0] source_beat(input logic [31:0] address);
    return {source_pixel(address + 12), source_pixel(address + 8), source_pixel(address + 4), source_pixel(address)};
  endfunction

  // --------------------------------------------------------------------------
  // Core side: reset view, output checker, frame store, sink
  // --------------------------------------------------------------------------

  task automatic check_core_outputs(input logic in_reset);
    if (!core_reset_acted)
      return;
    if (core_prev_reset) begin
      if (out_valid !== 1'b0)
        fail($sformatf("cycle %0d: out_valid is %b while the core is in reset", core_cycle, out_valid));
      if (fs_req_valid !== 1'b0)
        fail($sformatf("cycle %0d: fs_req_valid is %b while the core is in reset", core_cycle, fs_req_valid));
      if (fs_rd_ready !== 1'b0)
        fail($sformatf("cycle %0d: fs_rd_ready is %b while the core is in reset", core_cycle, fs_rd_ready));
    end else if (!in_reset) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail($sformatf("cycle %0d: out_valid is unknown", core_cycle));
      if (fs_req_valid !== 1'b0 && fs_req_valid !== 1'b1)
        fail($sformatf("cycle %0d: fs_req_valid is unknown", core_cycle));
      if (fs_rd_ready !== 1'b1)
        fail($sformatf("cycle %0d: fs_rd_ready is %b while the core is out of reset", core_cycle, fs_rd_ready));
    end
  endtask

  task automatic take_beat;
    logic [127:0] expected;
    logic first_expected;
    logic last_expected;
    if (!expect_active) begin
      fail($sformatf("cycle %0d: output beat %h with no frame open", core_cycle, out_data));
      return;
    end
    if (beats_taken >= expect_total) begin
      fail($sformatf("cycle %0d: extra output beat %h after all %0d beats of %s", core_cycle, out_data, expect_total, case_name[expect_slot]));
      return;
    end
    expected = expected_beat(expect_slot, beats_taken);
    first_expected = (beats_taken % 128 == 0);
    last_expected = (beats_taken % 128 == 127) || (beats_taken == expect_total - 1);
    if (out_data !== expected)
      fail($sformatf("cycle %0d: %s beat %0d (tile %0d, beat %0d): out_data %h, expected %h", core_cycle, case_name[expect_slot], beats_taken, beats_taken / 128, beats_taken % 128, out_data, expected));
    if (out_first !== first_expected)
      fail($sformatf("cycle %0d: %s beat %0d: out_first %b, expected %b", core_cycle, case_name[expect_slot], beats_taken, out_first, first_expected));
    if (out_last !== last_expected)
      fail($sformatf("cycle %0d: %s beat %0d: out_last %b, expected %b", core_cycle, case_name[expect_slot], beats_taken, out_last, last_expected));
    if (beats_taken == 0)
      first_beat_cycle = core_cycle;
    last_beat_cycle = core_cycle;
    beats_taken = beats_taken + 1;
    beats_compared = beats_compared + 1;
    if (beats_taken == expect_total)
      frame_complete = 1'b1;
  endtask

  task automatic check_output_stream(input logic in_reset);
    if (in_reset || !core_reset_acted) begin
      out_hold = 1'b0;
      return;
    end
    if (out_hold) begin
      if (out_valid !== 1'b1)
        fail($sformatf("cycle %0d: out_valid fell before the beat was taken", core_cycle));
      else if (out_data !== out_held_data || out_first !== out_held_first || out_last !== out_held_last)
        fail($sformatf("cycle %0d: output beat changed while out_ready was low (%h, then %h)", core_cycle, out_held_data, out_data));
    end
    if (out_valid === 1'b1 && out_ready === 1'b1)
      take_beat;
    else if (out_valid === 1'b1 && ((out_first !== 1'b0 && out_first !== 1'b1) || (out_last !== 1'b0 && out_last !== 1'b1)))
      fail($sformatf("cycle %0d: out_first %b or out_last %b unknown with out_valid high", core_cycle, out_first, out_last));
    out_hold = (out_valid === 1'b1) && (out_ready !== 1'b1);
    out_held_data = out_data;
    out_held_first = out_first;
    out_held_last = out_last;
  endtask

  function automatic longint request_latency;
    case (store_mode)
      STORE_RANDOM: begin
        rng_store = xorshift(rng_store);
        return 4 + longint'(rng_store % 48);
      end
      STORE_LATE:
        return 40 + 320 * longint'(store_tile);
      default:
        return 12;
    endcase
  endfunction

  function automatic int window_field(input int tile, input int field);
    return int'($signed(case_word(expect_slot, case_window_index[expect_slot] + 4 * tile + field)));
  endfunction

  // Each request must be the next row of the expected window sequence.
  task automatic check_window_request(input int beats);
    int word_left;
    int words;
    int row_top;
    int rows;
    longint source_row;
    logic [31:0] expected_addr;
    if (window_tile >= case_tiles[expect_slot]) begin
      fail($sformatf("cycle %0d: request at %h of %0d beats after the windows of all %0d tiles of %s", core_cycle, fs_req_addr, beats, case_tiles[expect_slot], case_name[expect_slot]));
      return;
    end
    word_left = window_field(window_tile, 0);
    words = window_field(window_tile, 1);
    row_top = window_field(window_tile, 2);
    rows = window_field(window_tile, 3);
    source_row = longint'(row_top + window_row);
    if (source_row < 0)
      source_row = 0;
    if (source_row > longint'(store_height - 1))
      source_row = longint'(store_height - 1);
    expected_addr = 32'(longint'(store_base) + source_row * longint'(store_stride) + 32 * longint'(word_left));
    if (fs_req_addr !== expected_addr || beats != 2 * words)
      fail($sformatf("cycle %0d: %s tile %0d window row %0d (RT %0d, NR %0d): request at %h of %0d beats, expected %h of %0d beats (WL %0d, NW %0d)", core_cycle, case_name[expect_slot], window_tile, window_row, row_top, rows, fs_req_addr, beats, expected_addr, 2 * words, word_left, words));
    window_row = window_row + 1;
    if (window_row >= rows) begin
      window_row = 0;
      window_tile = window_tile + 1;
    end
  endtask

  task automatic accept_request;
    longint offset;
    longint row;
    longint column;
    int beats;
    beats = int'(fs_req_beats);
    requests_taken = requests_taken + 1;
    if (!store_open)
      fail($sformatf("cycle %0d: read request at %h with no frame open", core_cycle, fs_req_addr));
    if (fs_req_addr[4:0] != 5'b00000)
      fail($sformatf("cycle %0d: request address %h is not a multiple of 32", core_cycle, fs_req_addr));
    if (beats < 2 || beats > 18 || beats % 2 != 0)
      fail($sformatf("cycle %0d: request of %0d beats at %h", core_cycle, beats, fs_req_addr));
    offset = longint'(fs_req_addr) - longint'(store_base);
    row = -1;
    column = 0;
    if (store_stride != 0) begin
      row = offset / longint'(store_stride);
      column = offset % longint'(store_stride);
    end
    if (store_open && (offset < 0 || store_stride == 0 || row >= store_height))
      fail($sformatf("cycle %0d: request at %h lies outside the frame's %0d rows", core_cycle, fs_req_addr, store_height));
    else if (store_open && (column + 16 * beats > 4 * store_width || column + 16 * beats > longint'(store_stride)))
      fail($sformatf("cycle %0d: request at %h of %0d beats runs past the end of source row %0d", core_cycle, fs_req_addr, beats, row));

    store_tile = window_tile + 1;
    if (store_open)
      check_window_request(beats);

    if (queue_count == QUEUE_DEPTH) begin
      fail("frame-store request queue overflow");
      return;
    end
    queue_addr[queue_tail] = fs_req_addr;
    queue_beats[queue_tail] = beats;
    queue_due[queue_tail] = core_cycle + request_latency();
    queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    queue_count = queue_count + 1;
  endtask

  task automatic flush_store;
    queue_head = 0;
    queue_tail = 0;
    queue_count = 0;
    head_beat = 0;
    burst_left = 0;
    gap_left = 0;
    request_hold = 1'b0;
  endtask

  task automatic serve_requests(input logic in_reset);
    if (!in_reset && core_reset_acted) begin
      if (request_hold) begin
        if (fs_req_valid !== 1'b1)
          fail($sformatf("cycle %0d: fs_req_valid fell before the request was taken", core_cycle));
        else if (fs_req_addr !== request_held_addr || fs_req_beats !== request_held_beats)
          fail($sformatf("cycle %0d: request changed from %h/%0d to %h/%0d while not taken", core_cycle, request_held_addr, request_held_beats, fs_req_addr, fs_req_beats));
      end
      if (fs_req_valid === 1'b1 && fs_req_ready === 1'b1)
        accept_request;
      request_hold = (fs_req_valid === 1'b1) && (fs_req_ready !== 1'b1);
      request_held_addr = fs_req_addr;
      request_held_beats = fs_req_beats;
    end
    rng_store = xorshift(rng_store);
    if (inputs_random)
      fs_req_ready <= rng_store[7];
    else
      fs_req_ready <= (int'(rng_store[15:8]) % 100) < store_ready_percent;
  endtask

  task automatic next_burst;
    rng_store = xorshift(rng_store);
    case (store_mode)
      STORE_RANDOM: begin
        burst_left = 1 + int'(rng_store[3:0]);
        gap_left = (rng_store[6:4] == 3'b000) ? int'(rng_store[10:7]) : 0;
      end
      STORE_LATE: begin
        burst_left = 1 + int'(rng_store[3:0]) % 12;
        gap_left = int'(rng_store[8:4]) % 24;
      end
      default: begin
        burst_left = 1000000;
        gap_left = 0;
      end
    endcase
  endtask

  task automatic serve_read_data(input logic in_reset);
    logic [31:0] garbage;
    rng_store = xorshift(rng_store);
    garbage = rng_store;
    if (in_reset) begin
      flush_store;
      fs_rd_valid <= inputs_random ? garbage[0] : 1'b0;
      fs_rd_data <= {4{garbage}};
      return;
    end
    if (fs_rd_valid === 1'b1 && fs_rd_ready === 1'b1) begin
      head_beat = head_beat + 1;
      if (head_beat == queue_beats[queue_head]) begin
        head_beat = 0;
        queue_head = (queue_head + 1) % QUEUE_DEPTH;
        queue_count = queue_count - 1;
      end
      burst_left = burst_left - 1;
      if (burst_left <= 0)
        next_burst;
    end else if (fs_rd_valid === 1'b1) begin
      return;
    end
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      fs_rd_valid <= 1'b0;
      fs_rd_data <= {4{garbage}};
    end else if (queue_count > 0 && core_cycle >= queue_due[queue_head]) begin
      fs_rd_valid <= 1'b1;
      fs_rd_data <= source_beat(queue_addr[queue_head] + 32'(16 * head_beat));
    end else begin
      fs_rd_valid <= 1'b0;
      fs_rd_data <= {4{garbage}};
    end
  endtask

  task automatic drive_sink;
    rng_sink = xorshift(rng_sink);
    if (inputs_random) begin
      out_ready <= rng_sink[0];
    end else if (sink_mode == SINK_RANDOM) begin
      if (sink_stall > 0) begin
        sink_stall = sink_stall - 1;
        out_ready <= 1'b0;
      end else if (rng_sink[9:4] == 6'h00) begin
        sink_stall = 8 + int'(rng_sink[15:10]) % 40;
        out_ready <= 1'b0;
      end else begin
        out_ready <= (rng_sink[1:0] != 2'b00);
      end
    end else begin
      out_ready <= 1'b1;
    end
  endtask

  always @(posedge clk_core) begin : core_side
    logic low_now;
    logic in_reset;
    core_cycle = core_cycle + 1;
    low_now = (rst_core_n !== 1'b1);
    in_reset = low_now || core_low_1 || core_low_2;
    check_core_outputs(in_reset);
    check_output_stream(in_reset);
    serve_requests(in_reset);
    serve_read_data(in_reset);
    drive_sink;
    // A reset that is low from time zero makes no edge, so the synchronizer
    // clears only at the first clock edge and the core one edge later.
    if (low_now && core_low_1)
      core_reset_acted = 1'b1;
    core_low_2 = core_low_1;
    core_low_1 = low_now;
    core_prev_reset = in_reset;
  end

  // --------------------------------------------------------------------------
  // Random bus inputs in reset
  // --------------------------------------------------------------------------

  always @(posedge clk_fabric) begin
    if (inputs_random) begin
      rng_bus = xorshift(rng_bus);
      ahb_hsel <= rng_bus[0];
      ahb_htrans <= rng_bus[2:1];
      ahb_hwrite <= rng_bus[3];
      ahb_hsize <= rng_bus[6:4];
      ahb_haddr <= rng_bus[18:7];
      hready_random <= rng_bus[19];
      frame_start <= rng_bus[20];
      ahb_hwdata <= xorshift(rng_bus);
    end
  end

  task automatic drive_inputs_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = 12'h000;
    frame_start = 1'b0;
    hready_random = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  function automatic logic is_parameter(input logic [11:0] address);
    return address >= ADDR_K1 && address <= ADDR_LAST && address[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
    case (address)
      12'h004:
        return {31'h0, data[0]};
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020:
        return {{14{data[17]}}, data[17:0]};
      12'h024, 12'h028, 12'h02C, 12'h030:
        return data;
      12'h034, 12'h038:
        return {{12{data[19]}}, data[19:0]};
      12'h03C, 12'h040:
        return {8'h00, data[23:0]};
      12'h044:
        return {4'h0, data[27:16], 4'h0, data[11:0]};
      12'h048:
        return {data[31:5], 5'b00000};
      12'h04C:
        return {12'h000, data[19:5], 5'b00000};
      12'h050:
        return {7'h00, data[24:0]};
      12'h054:
        return {31'h0, data[0]};
      default:
        return 32'h0;
    endcase
  endfunction

  task automatic reset_shadow;
    int index;
    for (index = 0; index <= int'(ADDR_LAST) / 4; index = index + 1)
      shadow[index] = 32'h0;
    shadow[0] = ID_VALUE;
  endtask

  task automatic queue_transfer(input logic [11:0] address, input logic write, input logic [2:0] size, input int kind, input logic [31:0] data, input logic [31:0] mask, input logic error);
    if (transfer_count == MAX_TRANSFERS) begin
      fail("bus transfer list overflow");
      return;
    end
    transfer_addr[transfer_count] = address;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_kind[transfer_count] = kind;
    transfer_data[transfer_count] = data;
    transfer_mask[transfer_count] = mask;
    transfer_error[transfer_count] = error;
    transfer_count = transfer_count + 1;
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
    queue_transfer(address, 1'b1, 3'b010, KIND_DECODED, data, 32'h0, 1'b0);
    if (is_parameter(address)) begin
      shadow[address >> 2] = stored_value(address, data);
      shadow[1] = 32'h0;
    end else if (address == ADDR_CTRL) begin
      shadow[1] = stored_value(address, data);
    end
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    queue_transfer(address, 1'b0, 3'b010, KIND_DECODED, expected, mask, 1'b0);
  endtask

  task automatic queue_read_shadow(input logic [11:0] address);
    queue_read(address, shadow[address >> 2], 32'hFFFF_FFFF);
  endtask

  task automatic queue_error(input logic [11:0] address, input logic write, input logic [2:0] size, input logic [31:0] data);
    queue_transfer(address, write, size, KIND_DECODED, data, 32'h0, 1'b1);
  endtask

  task automatic queue_all_readback;
    logic [11:0] address;
    queue_read_shadow(ADDR_ID);
    queue_read_shadow(ADDR_CTRL);
    for (address = ADDR_K1; address <= ADDR_LAST; address = address + 12'h004)
      queue_read_shadow(address);
  endtask

  // --------------------------------------------------------------------------
  // Bus master
  // --------------------------------------------------------------------------

  task automatic complete_transfer(input int index, input logic error_seen, input logic response, input logic [31:0] read_data);
    transfer_result[index] = read_data;
    if (transfer_error[index]) begin
      if (!error_seen)
        fail($sformatf("bus %s of %03h (hsize %0d): ERROR expected, OKAY given", transfer_write[index] ? "write" : "read", transfer_addr[index], transfer_size[index]));
      else if (response !== 1'b1)
        fail($sformatf("bus access of %03h: hresp low in the second ERROR cycle", transfer_addr[index]));
      return;
    end
    if (error_seen) begin
      fail($sformatf("bus %s of %03h: wait or ERROR where OKAY with no wait is expected", transfer_write[index] ? "write" : "read", transfer_addr[index]));
      return;
    end
    if (response !== 1'b0) begin
      fail($sformatf("bus %s of %03h: hresp %b on a transfer that should be OKAY", transfer_write[index] ? "write" : "read", transfer_addr[index], response));
      return;
    end
    if (transfer_kind[index] == KIND_DECODED && !transfer_write[index] && ((read_data & transfer_mask[index]) !== (transfer_data[index] & transfer_mask[index])))
      fail($sformatf("fabric cycle %0d: read of %03h returned %h, expected %h (mask %h)", fabric_cycle, transfer_addr[index], read_data, transfer_data[index], transfer_mask[index]));
  endtask

  // Bus inputs change a fixed skew after the clk_fabric edge and responses
  // are sampled at the falling edge before it. One simulator runs the
  // nonblocking assignments of an initial block as blocking ones, and
  // drives on the edge would then race the design.
  task automatic fabric_step;
    @(posedge clk_fabric);
    #(DRIVE_SKEW_NS);
    last_step_time = $realtime;
  endtask

  task automatic ahb_run;
    int issue;
    int active;
    int waits;
    logic error_seen;
    logic ready;
    logic response;
    logic [31:0] read_data;
    issue = 0;
    active = -1;
    waits = 0;
    error_seen = 1'b0;
    if ($realtime != last_step_time)
      fabric_step;
    while (issue < transfer_count || active >= 0) begin
      if (issue < transfer_count) begin
        ahb_hsel = (transfer_kind[issue] != KIND_NOT_SELECTED);
        ahb_htrans = (transfer_kind[issue] == KIND_IDLE) ? 2'b00 : 2'b10;
        ahb_haddr = transfer_addr[issue];
        ahb_hwrite = transfer_write[issue];
        ahb_hsize = transfer_size[issue];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      @(negedge clk_fabric);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      fabric_step;
      if (ready === 1'b1) begin
        if (active >= 0)
          complete_transfer(active, error_seen, response, read_data);
        error_seen = 1'b0;
        waits = 0;
        if (issue < transfer_count) begin
          active = issue;
          issue = issue + 1;
          rng_bus = xorshift(rng_bus);
          ahb_hwdata = transfer_write[active] ? transfer_data[active] : rng_bus;
        end else begin
          active = -1;
        end
      end else begin
        waits = waits + 1;
        if (active < 0)
          fail($sformatf("fabric cycle %0d: hready is %b with no transfer in its data phase", fabric_cycle, ready));
        else if (response !== 1'b1)
          fail($sformatf("fabric cycle %0d: wait state on the access of %03h without ERROR", fabric_cycle, transfer_addr[active]));
        else if (waits > 1)
          fail($sformatf("fabric cycle %0d: ERROR response on %03h longer than two cycles", fabric_cycle, transfer_addr[active]));
        error_seen = 1'b1;
        if (waits > 16) begin
          fail($sformatf("fabric cycle %0d: bus hangs on the access of %03h", fabric_cycle, transfer_addr[active]));
          finish_bench;
        end
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    transfer_count = 0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    queue_read(address, 32'h0, 32'h0);
    ahb_run;
    value = transfer_result[0];
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("fabric cycle %0d: STATUS %h %s, expected %h under mask %h", fabric_cycle, value, when, expected, mask));
  endtask

  task automatic clear_sticky;
    queue_write(ADDR_STATUS, STATUS_STICKY);
    queue_read(ADDR_STATUS, 32'h0, STATUS_STICKY);
    ahb_run;
  endtask

  task automatic wait_not_busy(input string when);
    logic [31:0] value;
    int tries;
    tries = 0;
    read_register(ADDR_STATUS, value);
    while (value[0] !== 1'b0 && tries < 40) begin
      repeat (2) fabric_step;
      read_register(ADDR_STATUS, value);
      tries = tries + 1;
    end
    if (value[0] !== 1'b0)
      fail($sformatf("fabric cycle %0d: STATUS.BUSY still %b %s", fabric_cycle, value[0], when));
  endtask

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  function automatic logic [11:0] case_address(input int slot, input int write);
    logic [31:0] word;
    word = case_word(slot, 3 + 2 * write);
    return word[11:0];
  endfunction

  // A case without a BORDER write must not inherit KEY_ZERO from the case
  // before it, so a pending BORDER left non-zero is written back to zero.
  // The write bypasses queue_write and updates the register model itself,
  // because this task is inlined into every copy of program_case and
  // queue_write's model would add a large block to each.
  task automatic queue_border_default(input int slot);
    if (!case_writes_border[slot] && shadow[ADDR_BORDER >> 2] != 32'h0) begin
      queue_transfer(ADDR_BORDER, 1'b1, 3'b010, KIND_DECODED, 32'h0, 32'h0, 1'b0);
      shadow[ADDR_BORDER >> 2] = 32'h0;
      shadow[ADDR_CTRL >> 2] = 32'h0;
    end
  endtask

  task automatic program_case(input int slot);
    int index;
    queue_border_default(slot);
    for (index = 0; index < case_writes[slot]; index = index + 1)
      queue_write(case_address(slot, index), case_word(slot, 4 + 2 * index));
    ahb_run;
    queue_all_readback;
    queue_write(ADDR_STATUS, STATUS_FLAGS);
    ahb_run;
  endtask

  task automatic queue_case_parameters(input int slot);
    int index;
    logic [11:0] address;
    queue_border_default(slot);
    for (index = 0; index < case_writes[slot]; index = index + 1) begin
      address = case_address(slot, index);
      if (is_parameter(address))
        queue_write(address, case_word(slot, 4 + 2 * index));
    end
  endtask

  task automatic open_frame(input int slot);
    store_pattern = case_pattern[slot];
    store_base = case_fs_base[slot];
    store_stride = case_fs_stride[slot];
    store_width = case_width[slot];
    store_height = case_height[slot];
    store_tile = 0;
    requests_taken = 0;
    window_tile = 0;
    window_row = 0;
    frame_bus_reset = 1'b0;
    expect_slot = slot;
    expect_total = case_beats[slot];
    beats_taken = 0;
    frame_complete = (case_beats[slot] == 0);
    expect_active = 1'b1;
    store_open = 1'b1;
  endtask

  task automatic close_frame;
    expect_active = 1'b0;
    store_open = 1'b0;
  endtask

  task automatic pulse_frame_start;
    fabric_step;
    frame_start = 1'b1;
    repeat (3) fabric_step;
    frame_start = 1'b0;
    fabric_step;
  endtask

  function automatic longint frame_budget(input int beats);
    longint tiles;
    tiles = (beats + 127) / 128;
    if (store_mode == STORE_LATE)
      return 20000 + 64 * longint'(beats) + 400 * tiles * tiles;
    return 20000 + 64 * longint'(beats);
  endfunction

  function automatic real frame_pace;
    if (expect_total < 2)
      return 0.0;
    return real'(last_beat_cycle - first_beat_cycle) / (4.0 * real'(expect_total - 1));
  endfunction

  function automatic logic [31:0] expected_flags(input int slot);
    return {19'h0, case_flags[slot][1:0], 11'h0};
  endfunction

  // A bus reset in the frame may clear a flag that the frame has already
  // raised, so only a flag expected clear is checked then.
  task automatic check_frame_flags(input string label);
    logic [31:0] mask;
    mask = STATUS_FLAGS;
    if (frame_bus_reset)
      mask = mask & ~expected_flags(expect_slot);
    check_status(expected_flags(expect_slot), mask, {"after ", label});
    queue_write(ADDR_STATUS, STATUS_FLAGS);
    ahb_run;
  endtask

  // Waits for every beat of the open frame, then for BUSY to fall.
  task automatic finish_frame(input string label);
    longint limit;
    limit = core_cycle + frame_budget(expect_total);
    while (!frame_complete && core_cycle < limit)
      @(posedge clk_core);
    if (!frame_complete) begin
      fail($sformatf("cycle %0d: %s timed out with %0d of %0d beats of %s", core_cycle, label, beats_taken, expect_total, case_name[expect_slot]));
      finish_bench;
    end
    if (expect_total > 1)
      $display("%s: %0d beats of %s from cycle %0d to %0d, %0.4f cycles a pixel", label, expect_total, case_name[expect_slot], first_beat_cycle, last_beat_cycle, frame_pace());
    repeat (8) @(posedge clk_core);
    if (queue_count != 0)
      fail($sformatf("cycle %0d: %s ended with %0d read requests not fully returned", core_cycle, label, queue_count));
    if (window_tile != case_tiles[expect_slot])
      fail($sformatf("cycle %0d: %s ended with the windows of %0d of %0d tiles requested and %0d rows of the next", core_cycle, label, window_tile, case_tiles[expect_slot], window_row));
    wait_not_busy({"after ", label});
    check_frame_flags(label);
    close_frame;
  endtask

  function automatic string outcome(input logic started);
    if (started)
      return "frame ran";
    return "no frame";
  endfunction

  // A frame that may or may not start. It counts as not started when no
  // request or beat comes within the window.
  task automatic settle_optional_frame(input string label, output logic started);
    longint limit;
    limit = core_cycle + 5000;
    while (requests_taken == 0 && beats_taken == 0 && core_cycle < limit)
      @(posedge clk_core);
    started = (requests_taken != 0 || beats_taken != 0);
    if (started) begin
      finish_frame(label);
    end else begin
      close_frame;
      wait_not_busy({"after ", label});
    end
  endtask

  task automatic run_case(input int slot, input string label);
    program_case(slot);
    check_status(32'h0, STATUS_STARTS | STATUS_BUSY, {"before ", label});
    open_frame(slot);
    pulse_frame_start;
    finish_frame(label);
    check_status(32'h0, STATUS_STARTS | STATUS_BUSY, {"after ", label});
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic power_on;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4) fabric_step;
    ahb_hresetn = 1'b1;
    rst_core_n = 1'b1;
    reset_shadow;
    repeat (8) fabric_step;
  endtask

  // Asserts the core reset between two core edges.
  task automatic assert_core_reset;
    @(posedge clk_core);
    #(0.3125 * period_ns);
    close_frame;
    rst_core_n = 1'b0;
  endtask

  // Releases the core reset in mid-cycle of clk_fabric and raises
  // frame_start so that its edge is first sampled at the given fabric edge
  // after the release. The release lies 42/32 of a core period after the
  // fabric edge, which keeps it clear of the core edges by as much as the
  // fabric edges are.
  task automatic release_core_with_strobe(input int sampled_edge);
    @(posedge clk_fabric);
    #(42.0 * period_ns / 32.0);
    rst_core_n = 1'b1;
    if (sampled_edge > 1) begin
      repeat (sampled_edge - 1) @(posedge clk_fabric);
      #(DRIVE_SKEW_NS);
    end
    frame_start = 1'b1;
    repeat (3) fabric_step;
    frame_start = 1'b0;
    fabric_step;
  endtask

  // Bus reset in mid-cycle, released on an edge with a write and a read of
  // OUT_X0 in the first cycle after it.
  task automatic bus_reset_with_access(input int cycles, input logic [31:0] value);
    #(0.9);
    ahb_hresetn = 1'b0;
    repeat (cycles) fabric_step;
    ahb_hresetn = 1'b1;
    frame_start = 1'b0;
    reset_shadow;
    queue_write(ADDR_OUT_X0, value);
    queue_read_shadow(ADDR_OUT_X0);
    queue_read(ADDR_STATUS, 32'h0, STATUS_STICKY);
    ahb_run;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload;
    real cycles_per_pixel;
    load_case(0, "workload");
    power_on;
    store_mode = STORE_IN_TIME;
    run_case(0, "workload frame");
    cycles_per_pixel = frame_pace();
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    if (cycles_per_pixel > 4.0)
      fail($sformatf("workload ran at %0.4f cycles a pixel, above 4.0", cycles_per_pixel));
  endtask

  task automatic run_sequence(input string first, input string second, input string third);
    int slot;
    string names [0:2];
    int index;
    names[0] = first;
    names[1] = second;
    names[2] = third;
    power_on;
    slot = 0;
    for (index = 0; index < 3; index = index + 1) begin
      if (names[index] != "") begin
        load_case(slot, names[index]);
        run_case(slot, {names[index], " frame"});
        slot = 1 - slot;
      end
    end
  endtask

  // Section 3.2 gives each row y the target RNE_18(OUT_Y0 + y OUT_DY) of
  // the exact sum, half to even. This finds the offsets from the case's
  // OUT_Y0, in steps of 2^-28, that keep that target for every row of the
  // frame's tile rows (main and priming pixels share the rows). Any OUT_Y0 in
  // that range gives the same targets as the case, and so its beats,
  // windows and flags. At each end one row sits at a rounding boundary.
  task automatic out_y0_range(input int slot, output logic [31:0] out_y0, output longint low, output longint high);
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] tiles;
    longint y0;
    longint dy;
    longint sum;
    longint quotient;
    longint remainder;
    longint rounded;
    longint lowest;
    longint highest;
    int index;
    int tile_row;
    int line;
    int step;
    longint y;
    out_y0 = 32'h0;
    dy = 0;
    tiles = 32'h0;
    for (index = 0; index < case_writes[slot]; index = index + 1) begin
      address = case_word(slot, 3 + 2 * index);
      data = case_word(slot, 4 + 2 * index);
      if (address[11:0] == ADDR_OUT_Y0)
        out_y0 = data;
      if (address[11:0] == ADDR_OUT_DY)
        dy = longint'($signed(data));
      if (address[11:0] == ADDR_TILES)
        tiles = data;
    end
    y0 = longint'($signed(out_y0));
    step = tiles[24] ? 2 : 1;
    low = -64'sd1048576;
    high = 64'sd1048576;
    for (tile_row = 0; tile_row < int'(tiles[15:8]); tile_row = tile_row + 1) begin
      for (line = 0; line < 16; line = line + 1) begin
        y = 16 * (longint'(tiles[23:16]) + tile_row * step) + line;
        sum = y0 + y * dy;
        quotient = sum >>> 10;
        remainder = sum - quotient * 1024;
        rounded = quotient;
        if (remainder > 512 || (remainder == 512 && quotient[0]))
          rounded = quotient + 1;
        // Sums that round to an even multiple keep both ties.
        lowest = rounded * 1024 - 512 + (rounded[0] ? 1 : 0);
        highest = rounded * 1024 + 512 - (rounded[0] ? 1 : 0);
        if (lowest - sum > low)
          low = lowest - sum;
        if (highest - sum < high)
          high = highest - sum;
      end
    end
    if (y0 + low < -64'sd2147483648 || y0 + high > 64'sd2147483647) begin
      low = 0;
      high = 0;
    end
  endtask

  // The case's frame with OUT_Y0 replaced; its targets must not change.
  task automatic run_case_out_y0(input int slot, input logic [31:0] out_y0, input string label);
    program_case(slot);
    queue_write(ADDR_OUT_Y0, out_y0);
    queue_write(ADDR_CTRL, 32'h1);
    queue_read_shadow(ADDR_OUT_Y0);
    queue_read_shadow(ADDR_CTRL);
    ahb_run;
    check_status(32'h0, STATUS_STARTS | STATUS_BUSY, {"before ", label});
    open_frame(slot);
    pulse_frame_start;
    finish_frame(label);
    check_status(32'h0, STATUS_STARTS | STATUS_BUSY, {"after ", label});
  endtask

  task automatic run_clip;
    logic [31:0] out_y0;
    longint low;
    longint high;
    load_case(0, "clip");
    if (case_flags[0][0] !== 1'b1)
      fail("case clip has no clipped window");
    power_on;
    check_status(32'h0, STATUS_FLAGS, "before the clipped frame");
    run_case(0, "clip frame");

    // The same frame with OUT_Y0 at each end of the range that keeps every
    // row's target, where one row's sum lies at a rounding boundary. The
    // case's SRC_FY of 3000 source pixels makes one step of a target
    // (2^-18) about 0.7 of a step of ys (2^-6), so a target one step off
    // moves the taps of some pixels of its row.
    out_y0_range(0, out_y0, low, high);
    $display("clip: OUT_Y0 %h keeps every row's target from %0d to %0d steps of 2^-28 away", out_y0, low, high);
    if (low == high)
      fail("case clip leaves OUT_Y0 no room inside the rounding of its targets");
    run_case_out_y0(0, 32'(longint'($signed(out_y0)) + low), "clip frame with OUT_Y0 at the low end of its rounding range");
    run_case_out_y0(0, 32'(longint'($signed(out_y0)) + high), "clip frame with OUT_Y0 at the high end of its rounding range");
    queue_read(ADDR_STATUS, 32'h0, STATUS_FLAGS);
    ahb_run;
  endtask

  task automatic run_ahb;
    logic [11:0] address;
    logic [31:0] patterns [0:5];
    logic [31:0] status;
    int index;
    int offset;
    int held_slot;
    int other_slot;
    load_case(0, "small_a");
    load_case(1, "small_b");
    power_on;

    // Reset values
    queue_all_readback;
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    ahb_run;

    // Fields and reserved bits
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hAAAA_AAAA;
    patterns[3] = 32'h5555_5555;
    patterns[4] = 32'h8002_0010;
    patterns[5] = 32'h7FFD_FFEF;
    for (index = 0; index < 6; index = index + 1) begin
      queue_write(ADDR_CTRL, patterns[index]);
      queue_read_shadow(ADDR_CTRL);
      for (address = ADDR_K1; address <= ADDR_LAST; address = address + 12'h004) begin
        queue_write(address, patterns[index] ^ {20'h0, address});
        queue_read_shadow(address);
      end
      ahb_run;
    end
    queue_all_readback;
    ahb_run;

    // COMMIT against parameter, STATUS and erroneous writes
    for (address = ADDR_K1; address <= ADDR_LAST; address = address + 12'h004) begin
      queue_write(ADDR_CTRL, 32'h1);
      queue_read_shadow(ADDR_CTRL);
      queue_write(address, main_word());
      queue_read_shadow(ADDR_CTRL);
    end
    queue_write(ADDR_CTRL, 32'hFFFF_FFFF);
    queue_write(ADDR_STATUS, 32'hFFFF_FFFF);
    queue_read_shadow(ADDR_CTRL);
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    ahb_run;

    // ERROR responses
    queue_error(ADDR_LAST + 12'h004, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_read_shadow(ADDR_CTRL);
    queue_error(ADDR_LAST + 12'h004, 1'b0, 3'b010, 32'h0);
    queue_error(12'hFFC, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_error(12'h100, 1'b0, 3'b010, 32'h0);
    queue_error(ADDR_K1 + 12'h001, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_read_shadow(ADDR_K1);
    queue_error(ADDR_K1 + 12'h002, 1'b0, 3'b010, 32'h0);
    queue_error(ADDR_FS_STRIDE + 12'h002, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_error(ADDR_CTRL + 12'h003, 1'b1, 3'b010, 32'h0);
    queue_read_shadow(ADDR_CTRL);
    queue_error(ADDR_STATUS + 12'h001, 1'b0, 3'b010, 32'h0);
    queue_error(ADDR_K1, 1'b1, 3'b000, 32'h0000_0000);
    queue_error(ADDR_K1, 1'b1, 3'b001, 32'h0000_0000);
    queue_error(ADDR_OUT_X0, 1'b1, 3'b011, 32'h0000_0000);
    queue_error(ADDR_OUT_X0, 1'b1, 3'b111, 32'h0000_0000);
    queue_error(ADDR_CTRL, 1'b1, 3'b000, 32'h0000_0000);
    queue_error(ADDR_STATUS, 1'b1, 3'b001, 32'hFFFF_FFFF);
    queue_error(ADDR_ID, 1'b0, 3'b001, 32'h0);
    queue_error(ADDR_TILES, 1'b0, 3'b100, 32'h0);
    queue_error(ADDR_ID, 1'b1, 3'b010, 32'h0000_0000);
    queue_read_shadow(ADDR_ID);
    queue_error(ADDR_ID, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
    queue_error(ADDR_HOLE, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_read_shadow(ADDR_CTRL);
    ahb_run;
    queue_all_readback;
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    ahb_run;

    // Transfers that are not decoded
    queue_transfer(ADDR_K1, 1'b1, 3'b010, KIND_IDLE, 32'h0001_2345, 32'h0, 1'b0);
    queue_transfer(ADDR_CTRL, 1'b1, 3'b010, KIND_IDLE, 32'h0000_0000, 32'h0, 1'b0);
    queue_transfer(ADDR_OUT_X0, 1'b1, 3'b010, KIND_NOT_SELECTED, 32'h1234_5678, 32'h0, 1'b0);
    queue_transfer(ADDR_CTRL, 1'b1, 3'b010, KIND_NOT_SELECTED, 32'h0000_0000, 32'h0, 1'b0);
    queue_read_shadow(ADDR_K1);
    queue_read_shadow(ADDR_OUT_X0);
    queue_read_shadow(ADDR_CTRL);
    ahb_run;

    // BUSY, writes during a frame and a strobe while busy
    program_case(0);
    open_frame(0);
    pulse_frame_start;
    repeat (4) fabric_step;
    check_status(STATUS_BUSY, STATUS_BUSY | STATUS_STARTS, "while the small_a frame is open");
    queue_case_parameters(1);
    queue_read_shadow(ADDR_CTRL);
    ahb_run;
    pulse_frame_start;
    repeat (4) fabric_step;
    check_status(STATUS_BUSY | STATUS_START_BUSY, STATUS_BUSY | STATUS_STARTS, "after a strobe while busy");
    queue_all_readback;
    ahb_run;
    finish_frame("small_a frame with writes and a strobe while busy");

    // The dropped strobe must not start a frame later.
    repeat (3000) @(posedge clk_core);
    check_status(STATUS_START_BUSY, STATUS_BUSY | STATUS_STARTS, "after the frame with a dropped strobe");

    // W1C
    queue_write(ADDR_STATUS, 32'h0);
    queue_read(ADDR_STATUS, STATUS_START_BUSY, STATUS_STARTS);
    queue_write(ADDR_STATUS, ~STATUS_START_BUSY);
    queue_read(ADDR_STATUS, STATUS_START_BUSY, STATUS_STARTS);
    queue_read_shadow(ADDR_CTRL);
    queue_write(ADDR_STATUS, STATUS_START_BUSY);
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    ahb_run;

    // Strobe with COMMIT clear runs the held small_a set
    open_frame(0);
    pulse_frame_start;
    finish_frame("stale frame");
    check_status(STATUS_START_STALE, STATUS_BUSY | STATUS_STARTS, "after a strobe with COMMIT clear");
    queue_write(ADDR_STATUS, STATUS_START_STALE);
    queue_read(ADDR_STATUS, 32'h0, STATUS_CONTROL);
    queue_write(ADDR_CTRL, 32'h1);
    queue_read_shadow(ADDR_CTRL);
    ahb_run;
    open_frame(1);
    pulse_frame_start;
    finish_frame("committed small_b frame");
    check_status(32'h0, STATUS_BUSY | STATUS_STARTS, "after the committed small_b frame");

    // Strobe racing a stream of parameter writes. A strobe that sees COMMIT
    // set copies the committed set, a later one runs the held set stale.
    held_slot = 1;
    for (offset = 0; offset < 4; offset = offset + 1) begin
      other_slot = 1 - held_slot;
      program_case(other_slot);
      queue_case_parameters(held_slot);
      fork
        ahb_run;
        begin
          repeat (offset) fabric_step;
          frame_start = 1'b1;
        end
      join
      repeat (3) fabric_step;
      frame_start = 1'b0;
      read_register(ADDR_STATUS, status);
      if (status[10] === 1'b1) begin
        $display("strobe at offset %0d met COMMIT clear and ran %s stale", offset, case_name[held_slot]);
      end else begin
        held_slot = other_slot;
        $display("strobe at offset %0d took the committed %s", offset, case_name[held_slot]);
      end
      if (status[8] !== 1'b0 || status[9] !== 1'b0 || status[0] !== 1'b1)
        fail($sformatf("STATUS %h after the strobe at offset %0d, expected BUSY alone among BUSY and START_BUSY/RESET", status, offset));
      open_frame(held_slot);
      finish_frame($sformatf("frame with its strobe at write offset %0d", offset));
      clear_sticky;
    end

    // A frame without tiles ends at once.
    queue_write(ADDR_TILES, 32'h0000_0000);
    queue_write(ADDR_CTRL, 32'h1);
    ahb_run;
    pulse_frame_start;
    repeat (30) fabric_step;
    check_status(32'h0, STATUS_BUSY | STATUS_STARTS, "after a frame of no tiles");
    repeat (3000) @(posedge clk_core);
  endtask

  // Writes the same value into every parameter register but BORDER.
  task automatic queue_parameters_but_border(input logic [31:0] value);
    logic [11:0] address;
    for (address = ADDR_K1; address < ADDR_BORDER; address = address + 12'h004)
      queue_write(address, value);
  endtask

  // Erroneous transfers at and above the first address past BORDER, which
  // take in the aliases of every register in the low address bits.
  task automatic queue_errors_above_border(input logic [31:0] value);
    logic [11:0] address;
    logic [11:0] aliases [0:9];
    int index;
    for (address = ADDR_LAST + 12'h004; address <= 12'h0FC; address = address + 12'h004) begin
      queue_error(address, 1'b1, 3'b010, value);
      queue_error(address, 1'b0, 3'b010, 32'h0);
    end
    aliases[0] = 12'h104;
    aliases[1] = 12'h154;
    aliases[2] = 12'h254;
    aliases[3] = 12'h454;
    aliases[4] = 12'h804;
    aliases[5] = 12'h854;
    aliases[6] = 12'hC54;
    aliases[7] = 12'hF54;
    aliases[8] = 12'hFD4;
    aliases[9] = 12'hFFC;
    for (index = 0; index < 10; index = index + 1) begin
      queue_error(aliases[index], 1'b1, 3'b010, value);
      queue_error(aliases[index], 1'b0, 3'b010, 32'h0);
    end
  endtask

  task automatic check_border_register;
    logic [31:0] patterns [0:7];
    logic [31:0] values [0:4];
    logic [31:0] fill;
    int index;
    int pass;

    // Reset values
    queue_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    queue_read(ADDR_BORDER, 32'h0, 32'hFFFF_FFFF);
    queue_all_readback;
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);

    // KEY_ZERO and reserved bits
    patterns[0] = 32'h0000_0001;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hFFFF_FFFF;
    patterns[3] = 32'hFFFF_FFFE;
    patterns[4] = 32'h5555_5555;
    patterns[5] = 32'hAAAA_AAAA;
    patterns[6] = 32'h8000_0001;
    patterns[7] = 32'h7FFF_FFFE;
    queue_parameters_but_border(32'hFFFF_FFFF);
    for (index = 0; index < 8; index = index + 1) begin
      queue_write(ADDR_BORDER, patterns[index]);
      queue_read(ADDR_BORDER, {31'h0, patterns[index][0]}, 32'hFFFF_FFFF);
      queue_read_shadow(ADDR_TILES);
      queue_read_shadow(ADDR_CTRL);
    end
    queue_all_readback;

    // Any BORDER write clears COMMIT, the same value included
    values[0] = 32'h0000_0000;
    values[1] = 32'h0000_0001;
    values[2] = 32'h0000_0001;
    values[3] = 32'hFFFF_FFFE;
    values[4] = 32'hFFFF_FFFE;
    for (index = 0; index < 5; index = index + 1) begin
      queue_write(ADDR_CTRL, 32'h1);
      queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
      queue_write(ADDR_BORDER, values[index]);
      queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
      queue_read(ADDR_BORDER, {31'h0, values[index][0]}, 32'hFFFF_FFFF);
    end

    // Erroneous BORDER transfers neither write it nor clear COMMIT
    queue_write(ADDR_BORDER, 32'h1);
    queue_write(ADDR_CTRL, 32'h1);
    queue_error(ADDR_BORDER, 1'b1, 3'b000, 32'h0);
    queue_error(ADDR_BORDER, 1'b1, 3'b001, 32'h0);
    queue_error(ADDR_BORDER, 1'b1, 3'b011, 32'h0);
    queue_error(ADDR_BORDER, 1'b1, 3'b101, 32'h0);
    queue_error(ADDR_BORDER + 12'h001, 1'b1, 3'b010, 32'h0);
    queue_error(ADDR_BORDER + 12'h002, 1'b1, 3'b010, 32'h0);
    queue_error(ADDR_BORDER + 12'h003, 1'b1, 3'b010, 32'h0);
    queue_error(ADDR_BORDER, 1'b0, 3'b000, 32'h0);
    queue_error(ADDR_BORDER + 12'h002, 1'b0, 3'b010, 32'h0);
    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
    queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);

    // Transfers to BORDER that are not decoded
    queue_transfer(ADDR_BORDER, 1'b1, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
    queue_transfer(ADDR_BORDER, 1'b1, 3'b010, KIND_NOT_SELECTED, 32'h0, 32'h0, 1'b0);
    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
    queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
    ahb_run;

    // Above BORDER, zeros into a set register file with COMMIT set, then
    // ones into a clear one with COMMIT clear
    for (pass = 0; pass < 2; pass = pass + 1) begin
      fill = (pass == 0) ? 32'hFFFF_FFFF : 32'h0;
      queue_parameters_but_border(fill);
      queue_write(ADDR_BORDER, {31'h0, fill[0]});
      queue_write(ADDR_CTRL, {31'h0, fill[0]});
      queue_errors_above_border(~fill);
      queue_all_readback;
      queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
      if (pass == 1)
        queue_write(ADDR_BORDER, 32'h1);
      ahb_run;
    end

    // A core reset keeps the pending BORDER, a bus reset clears it.
    for (pass = 0; pass < 2; pass = pass + 1) begin
      if (pass == 0) begin
        assert_core_reset;
        repeat (4) fabric_step;
        rst_core_n = 1'b1;
        repeat (4) fabric_step;
      end else begin
        ahb_hresetn = 1'b0;
        repeat (2) fabric_step;
        ahb_hresetn = 1'b1;
        reset_shadow;
      end
      queue_read(ADDR_BORDER, (pass == 0) ? 32'h1 : 32'h0, 32'hFFFF_FFFF);
      queue_all_readback;
      ahb_run;
    end
  endtask

  // Raises frame_start so that it is first sampled at the edge that ends the
  // address phase of queued transfer `transfer`. The strobe then acts at the
  // edge that ends that transfer's data phase, and must see the registers as
  // they stand before it. The frame that follows must be the case of `slot`.
  task automatic strobe_against_transfer(input int transfer, input int slot, input logic stale, input string label);
    logic [31:0] status;
    logic [31:0] expected;
    fabric_step;
    fork
      ahb_run;
      begin
        repeat (transfer) fabric_step;
        frame_start = 1'b1;
      end
    join
    repeat (3) fabric_step;
    frame_start = 1'b0;
    read_register(ADDR_STATUS, status);
    expected = stale ? (STATUS_BUSY | STATUS_START_STALE) : STATUS_BUSY;
    if ((status & (STATUS_BUSY | STATUS_STARTS)) !== expected)
      fail($sformatf("fabric cycle %0d: STATUS %h after the strobe %s, expected %h under mask %h", fabric_cycle, status, label, expected, STATUS_BUSY | STATUS_STARTS));
    $display("strobe %s: START_STALE %b, runs %s", label, status[10], case_name[slot]);
    open_frame(slot);
    finish_frame({"frame strobed ", label});
    clear_sticky;
  endtask

  task automatic run_ahb_border;
    string label;
    int trial;
    int first;
    int offset;
    int slot;
    int frame;
    logic stale;
    load_border_case(KEY_ON, "border_toggle_on");
    load_border_case(KEY_OFF, "border_toggle_off");
    power_on;
    check_border_register;

    // Strobes against BORDER and CTRL writes. In trials 0 to 3 the held set
    // has KEY_ZERO 0, the pending set is committed with KEY_ZERO 1, and a
    // read of CTRL is followed by a write of BORDER to 0. Up to the write's
    // own edge the strobe copies the set before the write. In trials 4 to 9
    // both sets have KEY_ZERO 0 and COMMIT is still set from the last
    // program. BORDER is written to 1, and CTRL to 1 one idle cycle later. A
    // strobe acting at the BORDER write's edge copies the old set, at the
    // next two edges it finds COMMIT clear, and from the edge after the CTRL
    // write's data phase on it copies the new set.
    for (trial = 0; trial < 10; trial = trial + 1) begin
      run_case(KEY_OFF, "border_toggle_off frame ahead of a strobe trial");
      if (trial < 4) begin
        offset = trial;
        queue_case_parameters(KEY_ON);
        queue_write(ADDR_CTRL, 32'h1);
        first = transfer_count;
        queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
        queue_write(ADDR_BORDER, 32'h0);
        queue_read(ADDR_BORDER, 32'h0, 32'hFFFF_FFFF);
        queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
        slot = (offset < 2) ? KEY_ON : KEY_OFF;
        stale = (offset >= 2);
        label = $sformatf("at offset %0d against the BORDER write", offset);
      end else begin
        offset = trial - 4;
        first = transfer_count;
        queue_write(ADDR_BORDER, 32'h1);
        queue_transfer(ADDR_CTRL, 1'b1, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
        queue_write(ADDR_CTRL, 32'h1);
        queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
        queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
        slot = (offset < 3) ? KEY_OFF : KEY_ON;
        stale = (offset == 1 || offset == 2);
        label = $sformatf("at offset %0d against the BORDER and CTRL writes", offset);
      end
      strobe_against_transfer(first + offset, slot, stale, label);
    end

    // KEY_ZERO cleared and committed while a frame is open takes effect at
    // the next frame only.
    queue_case_parameters(KEY_ON);
    queue_write(ADDR_CTRL, 32'h1);
    ahb_run;
    for (frame = 0; frame < 2; frame = frame + 1) begin
      open_frame((frame == 0) ? KEY_ON : KEY_OFF);
      pulse_frame_start;
      if (frame == 0) begin
        while (beats_taken < expect_total / 4)
          @(posedge clk_core);
        fabric_step;
        queue_write(ADDR_BORDER, 32'h0);
        queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
        queue_write(ADDR_CTRL, 32'h1);
        ahb_run;
      end
      label = (frame == 0) ? "border_toggle_on frame with KEY_ZERO cleared while open" : "frame after KEY_ZERO was cleared in the frame before";
      finish_frame(label);
      check_status(32'h0, STATUS_BUSY | STATUS_STARTS, {"after the ", label});
    end
  endtask

  // Release 1.2 cases follow key border cases, so each is programmed with
  // BORDER written back to 0.
  task automatic run_border;
    string names [0:19];
    int count;
    int index;
    int slot;
    if (test_name == "border_clip") begin
      names[0] = "border_clip";
      names[1] = "clip";
      names[2] = "border_clip";
      count = 3;
    end else begin
      names[0]  = "border_left";
      names[1]  = "border_right";
      names[2]  = "border_top";
      names[3]  = "border_bottom";
      names[4]  = "border_top_left";
      names[5]  = "border_top_right";
      names[6]  = "border_bottom_left";
      names[7]  = "border_bottom_right";
      names[8]  = "border_outside";
      names[9]  = "edges_pincushion";
      names[10] = "border_chroma";
      names[11] = "chroma_25";
      names[12] = "border_single_row";
      names[13] = "edges_barrel";
      names[14] = "border_clip";
      names[15] = "clip";
      names[16] = "border_toggle_on";
      names[17] = "border_toggle_off";
      count = 18;
    end
    power_on;
    slot = 0;
    for (index = 0; index < count; index = index + 1) begin
      if (names[index].substr(0, 6) == "border_")
        load_border_case(slot, names[index]);
      else
        load_case(slot, names[index]);
      if (names[index] == "border_clip" && case_flags[slot][0] !== 1'b1)
        fail("case border_clip has no clipped window");
      run_case(slot, {names[index], " frame"});
      slot = 1 - slot;
    end
  endtask

  task automatic run_reset_core;
    load_case(0, "small_b");
    load_case(1, "small_a");
    power_on;
    program_case(0);
    open_frame(0);
    pulse_frame_start;
    while (beats_taken < expect_total / 2)
      @(posedge clk_core);
    assert_core_reset;
    repeat (4) fabric_step;
    check_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "in core reset");
    wait_not_busy("in core reset");
    pulse_frame_start;
    repeat (4) fabric_step;
    check_status(STATUS_CORE_RESET | STATUS_START_RESET, STATUS_CONTROL, "after a strobe in core reset");
    queue_write(ADDR_STATUS, STATUS_START_RESET);
    queue_read(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CONTROL);
    queue_all_readback;
    ahb_run;
    program_case(1);
    repeat (8) fabric_step;

    // Strobe first sampled at the first fabric edge after the release
    release_core_with_strobe(1);
    repeat (3000) @(posedge clk_core);
    check_status(STATUS_START_RESET, STATUS_CONTROL, "after a strobe at the first fabric edge out of core reset");
    queue_write(ADDR_STATUS, STATUS_START_RESET);
    queue_read(ADDR_STATUS, 32'h0, STATUS_CONTROL);
    ahb_run;

    // Strobe first sampled at the second edge, after a fresh core reset
    assert_core_reset;
    repeat (4) fabric_step;
    check_status(STATUS_CORE_RESET, STATUS_CONTROL, "in the second core reset");
    open_frame(1);
    release_core_with_strobe(2);
    finish_frame("frame strobed at the second fabric edge out of core reset");
    check_status(32'h0, STATUS_CONTROL, "after the frame that followed core reset");

    // Core reset clears the held set, so a stale start then has no tiles.
    assert_core_reset;
    repeat (4) fabric_step;
    rst_core_n = 1'b1;
    repeat (4) fabric_step;
    queue_write(ADDR_CTRL, 32'h0);
    queue_all_readback;
    ahb_run;
    pulse_frame_start;
    repeat (30) fabric_step;
    check_status(STATUS_START_STALE, STATUS_CONTROL, "after a stale start that followed core reset");
    repeat (3000) @(posedge clk_core);
  endtask

  task automatic run_reset_bus;
    logic started;
    int offset;
    int slot;
    load_case(0, "small_b");
    load_case(1, "small_a");
    power_on;

    // A key border frame ahead of the release 1.2 cases
    hand_over_key_border;
    load_case(0, "small_b");

    // Mid-frame
    program_case(0);
    open_frame(0);
    pulse_frame_start;
    while (beats_taken < expect_total / 3)
      @(posedge clk_core);
    fabric_step;
    bus_reset_with_access(4, 32'hDEAD_BEEF);
    queue_all_readback;
    ahb_run;
    finish_frame("frame across a bus reset");
    check_status(32'h0, STATUS_CONTROL, "after the frame across a bus reset");

    // Bus reset keeps the held set, which a stale start then runs.
    open_frame(0);
    pulse_frame_start;
    finish_frame("stale frame after a bus reset");
    check_status(STATUS_START_STALE, STATUS_CONTROL, "after the stale frame that followed a bus reset");
    clear_sticky;

    // Each cycle of a parameter transfer
    for (offset = 0; offset < 8; offset = offset + 1) begin
      slot = (offset + 1) % 2;
      program_case(slot);
      open_frame(slot);
      fabric_step;
      frame_start = 1'b1;
      fabric_step;
      repeat (offset) fabric_step;
      bus_reset_with_access(3, 32'h0100_0000 + 32'(offset));
      settle_optional_frame($sformatf("frame with a bus reset at offset %0d", offset), started);
      $display("bus reset at transfer offset %0d: %s", offset, outcome(started));
      if (!started && offset >= TRANSFER_CYCLES)
        fail($sformatf("a bus reset %0d fabric cycles after the strobe stopped the frame", offset));
    end
    run_case(0, "frame after the bus reset trials");
    hand_over_key_border;
  endtask

  // The same trials between the toggle pair, which differ in BORDER alone.
  // A transfer that starts no frame leaves the held set as its strobe left
  // it, and a strobe with COMMIT clear then runs that set. At offset 0 the
  // bus reset is already low at the edge where the strobe would act, so the
  // strobe is not taken and the held set keeps the frame before.
  task automatic bus_reset_border_trials;
    logic started;
    int offset;
    int slot;
    int held_slot;
    load_border_case(0, "border_toggle_on");
    load_border_case(1, "border_toggle_off");
    run_case(0, "border_toggle_on frame ahead of the border transfer trials");
    held_slot = 0;
    for (offset = 0; offset < 8; offset = offset + 1) begin
      slot = 1 - held_slot;
      program_case(slot);
      open_frame(slot);
      fabric_step;
      frame_start = 1'b1;
      fabric_step;
      repeat (offset) fabric_step;
      bus_reset_with_access(3, 32'h0200_0000 + 32'(offset));
      settle_optional_frame($sformatf("%s frame with a bus reset at offset %0d", case_name[slot], offset), started);
      $display("bus reset at transfer offset %0d of %s: %s", offset, case_name[slot], outcome(started));
      if (!started && offset >= TRANSFER_CYCLES)
        fail($sformatf("a bus reset %0d fabric cycles after the strobe stopped the %s frame", offset, case_name[slot]));
      if (started || offset > 0)
        held_slot = slot;
      if (!started) begin
        open_frame(held_slot);
        pulse_frame_start;
        finish_frame($sformatf("stale frame after the %s transfer cut at offset %0d", case_name[slot], offset));
        check_status(STATUS_START_STALE, STATUS_BUSY | STATUS_STARTS, $sformatf("after the stale frame that followed offset %0d", offset));
        clear_sticky;
      end
    end
  endtask

  task automatic run_reset_both;
    load_case(0, "small_a");
    load_case(1, "small_b");

    // Both resets with random inputs from time zero
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    hready_override = 1'b1;
    inputs_random = 1'b1;
    repeat (10) fabric_step;
    inputs_random = 1'b0;
    fabric_step;
    drive_inputs_idle;
    hready_override = 1'b0;
    repeat (2) fabric_step;
    ahb_hresetn = 1'b1;
    rst_core_n = 1'b1;
    reset_shadow;
    repeat (8) fabric_step;
    queue_all_readback;
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    ahb_run;

    // Both again in mid-frame
    program_case(0);
    open_frame(0);
    pulse_frame_start;
    while (beats_taken < expect_total / 2)
      @(posedge clk_core);
    assert_core_reset;
    ahb_hresetn = 1'b0;
    hready_override = 1'b1;
    inputs_random = 1'b1;
    repeat (8) fabric_step;
    inputs_random = 1'b0;
    fabric_step;
    drive_inputs_idle;
    hready_override = 1'b0;
    repeat (2) fabric_step;
    ahb_hresetn = 1'b1;
    rst_core_n = 1'b1;
    reset_shadow;
    repeat (8) fabric_step;
    queue_all_readback;
    queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    ahb_run;
    run_case(1, "frame after both resets");
  endtask

  task automatic apply_minimum_reset(input int kind);
    case (kind)
      RESET_BUS: begin
        ahb_hresetn = 1'b0;
        repeat (2) fabric_step;
        ahb_hresetn = 1'b1;
        reset_shadow;
      end
      RESET_CORE: begin
        // 20/16 of a half core period keeps both edges of the pulse clear
        // of the core clock edges.
        #(0.5882);
        rst_core_n = 1'b0;
        #(5.0);
        rst_core_n = 1'b1;
        fabric_step;
      end
      default: begin
        ahb_hresetn = 1'b0;
        rst_core_n = 1'b0;
        repeat (2) fabric_step;
        ahb_hresetn = 1'b1;
        rst_core_n = 1'b1;
        reset_shadow;
      end
    endcase
  endtask

  task automatic run_reset_min;
    string kind_name [0:2];
    logic started;
    int kind;
    int offset;
    int slot;
    kind_name[RESET_BUS] = "bus";
    kind_name[RESET_CORE] = "core";
    kind_name[RESET_BOTH] = "both";
    load_case(0, "small_a");
    load_case(1, "small_b");
    power_on;
    slot = 0;
    for (kind = RESET_BUS; kind <= RESET_BOTH; kind = kind + 1) begin
      for (offset = 0; offset <= TRANSFER_CYCLES; offset = offset + 1) begin
        program_case(slot);
        open_frame(slot);
        fabric_step;
        frame_start = 1'b1;
        fabric_step;
        repeat (offset) fabric_step;
        apply_minimum_reset(kind);
        frame_start = 1'b0;
        fabric_step;
        queue_read_shadow(ADDR_CTRL);
        ahb_run;
        settle_optional_frame($sformatf("frame with a %s reset at offset %0d", kind_name[kind], offset), started);
        $display("minimum %s reset at transfer offset %0d: %s", kind_name[kind], offset, outcome(started));
        if (started && kind != RESET_BUS)
          fail($sformatf("a frame ran although a %s reset at offset %0d cleared its transfer", kind_name[kind], offset));
        if (!started && kind == RESET_BUS && offset >= TRANSFER_CYCLES)
          fail($sformatf("a bus reset %0d fabric cycles after the strobe stopped the frame", offset));
        clear_sticky;
        slot = 1 - slot;
        run_case(slot, $sformatf("frame after a minimum %s reset", kind_name[kind]));
        slot = 1 - slot;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Key border process
  // --------------------------------------------------------------------------

  // The key border runs live in a process of their own. Each task call is
  // inlined into the process that makes it, and Verilator compiles each
  // process as one function, so in the main process they would double its
  // size and slow the bench's build severalfold.
  logic  key_border_go = 1'b0;
  int    key_border_step = 0;
  string key_border_run = "";

  task automatic hand_over_key_border;
    key_border_go = 1'b1;
    wait (!key_border_go);
  endtask

  initial begin : key_border_process
    forever begin
      wait (key_border_go);
      case (key_border_run)
        "ahb_border":
          run_ahb_border;
        "reset_bus":
          if (key_border_step == 0) begin
            load_border_case(0, "border_toggle_on");
            run_case(0, "border_toggle_on frame ahead of small_b");
          end else begin
            bus_reset_border_trials;
          end
        default:
          run_border;
      endcase
      key_border_step = key_border_step + 1;
      key_border_go = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Offset 0x00C
  // --------------------------------------------------------------------------

  logic        cycle_ready = 1'b1;
  logic        cycle_response = 1'b0;
  logic [31:0] cycle_data = 32'h0;

  // Drives one clk_fabric cycle by hand and checks the response in it. With
  // other_slave set, hready is driven to ready_value as another slave's
  // would be.
  task automatic hole_cycle(input string label, input logic [1:0] trans, input logic [11:0] address, input logic write,
                            input logic [31:0] write_data, input logic other_slave, input logic ready_value,
                            input logic ready_expected, input logic response_expected);
    if ($realtime != last_step_time)
      fabric_step;
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_hwdata = write_data;
    hready_override = other_slave;
    hready_random = ready_value;
    @(negedge clk_fabric);
    cycle_ready = ahb_hreadyout;
    cycle_response = ahb_hresp;
    cycle_data = ahb_hrdata;
    fabric_step;
    if (cycle_ready !== ready_expected || cycle_response !== response_expected)
      fail($sformatf("fabric cycle %0d: %s: hreadyout %b and hresp %b, expected %b and %b", fabric_cycle, label, cycle_ready, cycle_response, ready_expected, response_expected));
  endtask

  task automatic hole_okay(input string label, input logic [1:0] trans, input logic [11:0] address, input logic write, input logic [31:0] write_data);
    hole_cycle(label, trans, address, write, write_data, 1'b0, 1'b1, 1'b1, 1'b0);
  endtask

  task automatic hole_data(input string label, input logic [31:0] expected);
    if (cycle_data !== expected)
      fail($sformatf("fabric cycle %0d: %s: hrdata %h, expected %h", fabric_cycle, label, cycle_data, expected));
  endtask

  task automatic hole_release;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    hready_override = 1'b0;
    hready_random = 1'b1;
  endtask

  // A committed frame of no tiles, then a stale one
  task automatic raise_start_stale;
    clear_sticky;
    queue_write(ADDR_TILES, 32'h0);
    queue_write(ADDR_CTRL, 32'h1);
    ahb_run;
    pulse_frame_start;
    repeat (30) fabric_step;
    queue_write(ADDR_CTRL, 32'h0);
    ahb_run;
    pulse_frame_start;
    repeat (30) fabric_step;
    check_status(STATUS_START_STALE, 32'hFFFF_FFFF, "after a stale start of no tiles");
  endtask

  task automatic ahb_hole_ctrl_follow;
    logic [31:0] expected;
    int pass;
    for (pass = 0; pass < 3; pass = pass + 1) begin
      queue_write(ADDR_CTRL, 32'h1);
      queue_read_shadow(ADDR_CTRL);
      ahb_run;

      // CTRL write held from B, first shown in D, or dropped in C
      hole_okay("ctrl_follow A-1", TRANS_NONSEQ, ADDR_STATUS, 1'b0, 32'h0);
      hole_okay("ctrl_follow A", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0);
      if (pass == 1)
        hole_cycle("ctrl_follow B", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
      else
        hole_cycle("ctrl_follow B", TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
      if (pass == 0)
        hole_cycle("ctrl_follow C", TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
      else
        hole_cycle("ctrl_follow C", TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
      if (pass == 1)
        hole_okay("ctrl_follow D", TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0);
      else
        hole_okay("ctrl_follow D", TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0);
      hole_okay("ctrl_follow D+1", TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0);
      hole_release;

      expected = (pass == 2) ? 32'h1 : 32'h0;
      shadow[ADDR_CTRL >> 2] = expected;
      queue_read(ADDR_CTRL, expected, 32'hFFFF_FFFF);
      ahb_run;
    end
  endtask

  // Writes 1 to 0x00C with frame_start first sampled at the edge ending
  // cycle A-1 (first_edge 0) up to C (first_edge 3). The frame that follows
  // must be the case of `slot`.
  task automatic hole_strobe_trial(input int first_edge, input logic committed, input int slot);
    logic [31:0] status;
    logic [31:0] expected;
    string label;
    label = $sformatf("strobe_error edge %0d COMMIT %b", first_edge, committed);
    open_frame(slot);
    fabric_step;

    frame_start = (first_edge == 0);
    hole_okay({label, " A-1"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
    if (first_edge == 1)
      frame_start = 1'b1;
    hole_okay({label, " A"}, TRANS_NONSEQ, ADDR_HOLE, 1'b1, 32'h0);
    if (first_edge == 2)
      frame_start = 1'b1;
    hole_cycle({label, " B"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1, 1'b0, 1'b1, 1'b0, 1'b1);
    if (first_edge == 3)
      frame_start = 1'b1;
    hole_cycle({label, " C"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1, 1'b0, 1'b1, 1'b1, 1'b1);
    hole_okay({label, " D"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1);
    hole_okay({label, " D+1"}, TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h1);
    hole_release;
    frame_start = 1'b0;

    repeat (3) fabric_step;
    read_register(ADDR_STATUS, status);
    expected = committed ? STATUS_BUSY : (STATUS_BUSY | STATUS_START_STALE);
    if ((status & (STATUS_BUSY | STATUS_STARTS)) !== expected)
      fail($sformatf("fabric cycle %0d: STATUS %h after the %s, expected %h under mask %h", fabric_cycle, status, label, expected, STATUS_BUSY | STATUS_STARTS));
    finish_frame({"frame of ", label});
    clear_sticky;
  endtask

  task automatic ahb_hole_strobe_error;
    int held;
    int pass;
    int first_edge;
    logic committed;
    run_case(0, "small_a frame ahead of the 0x00C strobe trials");
    held = 0;
    for (pass = 0; pass < 2; pass = pass + 1) begin
      committed = (pass == 0);
      for (first_edge = 0; first_edge < 4; first_edge = first_edge + 1) begin
        program_case(1 - held);
        if (committed) begin
          held = 1 - held;
        end else begin
          queue_write(ADDR_CTRL, 32'h0);
          ahb_run;
        end
        hole_strobe_trial(first_edge, committed, held);
      end
    end
  endtask

  // Pass 0 holds ahb_hresetn low at the edges that end C and D, pass 1 at
  // those that end B and C. The strobe is first sampled at the edge that
  // ends B, so it acts in reset in pass 0 and is no strobe in pass 1.
  task automatic ahb_hole_reset_error;
    string label;
    int held;
    int pass;
    run_case(1, "small_b frame ahead of the 0x00C bus reset trials");
    held = 1;
    for (pass = 0; pass < 2; pass = pass + 1) begin
      label = (pass == 0) ? "reset_error, reset at C" : "reset_error, reset at B";
      program_case(1 - held);
      fabric_step;

      hole_okay({label, " A"}, TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0);
      frame_start = 1'b1;
      if (pass == 1)
        ahb_hresetn = 1'b0;
      hole_cycle({label, " B"}, TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
      if (pass == 0)
        ahb_hresetn = 1'b0;
      if (pass == 0)
        hole_cycle({label, " C"}, TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
      else
        hole_okay({label, " C"}, TRANS_NONSEQ, ADDR_CTRL, 1'b1, 32'h0);
      if (pass == 1)
        ahb_hresetn = 1'b1;
      hole_okay({label, " D"}, TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h1);
      ahb_hresetn = 1'b1;
      frame_start = 1'b0;
      reset_shadow;
      hole_okay({label, " E"}, TRANS_IDLE, ADDR_CTRL, 1'b0, 32'h0);
      hole_release;

      // No frame: the frame store is closed, so any request fails.
      repeat (4) fabric_step;
      queue_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
      queue_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
      queue_all_readback;
      ahb_run;
      repeat (2000) @(posedge clk_core);
      check_status(32'h0, 32'hFFFF_FFFF, {"after ", label});

      // The held set is still the frame before.
      open_frame(held);
      pulse_frame_start;
      repeat (4) fabric_step;
      check_status(STATUS_BUSY | STATUS_START_STALE, STATUS_BUSY | STATUS_STARTS, {"after a stale strobe that followed ", label});
      finish_frame({"stale frame after ", label});
      clear_sticky;
    end
  endtask

  task automatic queue_neighbor_checks;
    queue_read_shadow(ADDR_CTRL);
    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
    queue_read_shadow(ADDR_K1);
  endtask

  task automatic ahb_hole_neighbors;
    logic [11:0] addresses [0:11];
    logic [2:0]  sizes [0:11];
    int index;
    raise_start_stale;
    queue_write(ADDR_K1, 32'h0001_2345);
    queue_write(ADDR_CTRL, 32'h1);
    ahb_run;

    addresses[0]  = ADDR_HOLE;
    addresses[1]  = ADDR_HOLE;
    addresses[2]  = ADDR_HOLE;
    addresses[3]  = ADDR_HOLE;
    addresses[4]  = ADDR_HOLE;
    addresses[5]  = ADDR_HOLE;
    addresses[6]  = ADDR_HOLE;
    addresses[7]  = 12'h00D;
    addresses[8]  = 12'h00E;
    addresses[9]  = 12'h00F;
    addresses[10] = 12'h80C;
    addresses[11] = 12'hF0C;
    sizes[0] = 3'd0;
    sizes[1] = 3'd1;
    sizes[2] = 3'd3;
    sizes[3] = 3'd4;
    sizes[4] = 3'd5;
    sizes[5] = 3'd6;
    sizes[6] = 3'd7;
    for (index = 7; index < 12; index = index + 1)
      sizes[index] = 3'd2;
    for (index = 0; index < 12; index = index + 1) begin
      queue_error(addresses[index], 1'b0, sizes[index], 32'h0);
      queue_neighbor_checks;
      queue_error(addresses[index], 1'b1, sizes[index], 32'hFFFF_FFFF);
      queue_neighbor_checks;
      queue_error(addresses[index], 1'b1, sizes[index], 32'h0);
      queue_neighbor_checks;
    end
    ahb_run;
  endtask

  task automatic ahb_hole_hready;
    queue_write(ADDR_K1, 32'h0001_2345);
    ahb_run;

    // Shown in another slave's wait state, then withdrawn
    hole_cycle("hready low, 0x00C shown", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
    hole_okay("hready low, then IDLE", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
    hole_okay("hready low, IDLE after", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);
    hole_okay("hready low, second IDLE after", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0);

    // Held through two wait states of another slave
    hole_cycle("first wait of another slave", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
    hole_cycle("second wait of another slave", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b0, 1'b1, 1'b0);
    hole_cycle("last cycle of another slave", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0, 1'b1, 1'b1, 1'b1, 1'b0);
    hole_cycle("hready B", TRANS_NONSEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
    hole_cycle("hready C", TRANS_NONSEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
    hole_okay("hready K1 data phase", TRANS_IDLE, ADDR_K1, 1'b0, 32'h0);
    hole_data("hready K1 data phase", 32'h0001_2345);
    hole_release;
    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
    ahb_run;
  endtask

  task automatic ahb_hole_id_read;
    // ID presented in C
    hole_okay("id_read A", TRANS_NONSEQ, ADDR_HOLE, 1'b0, 32'h0);
    hole_cycle("id_read B", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
    hole_cycle("id_read C", TRANS_NONSEQ, ADDR_ID, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
    hole_okay("id_read D", TRANS_IDLE, ADDR_ID, 1'b0, 32'h0);
    hole_data("id_read D", ID_VALUE);

    // ID first presented in D after a write
    hole_okay("id_read write A", TRANS_NONSEQ, ADDR_HOLE, 1'b1, 32'h0);
    hole_cycle("id_read write B", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF, 1'b0, 1'b1, 1'b0, 1'b1);
    hole_cycle("id_read write C", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
    hole_okay("id_read write D", TRANS_NONSEQ, ADDR_ID, 1'b0, 32'h0);
    hole_okay("id_read write D+1", TRANS_IDLE, ADDR_ID, 1'b0, 32'h0);
    hole_data("id_read write D+1", ID_VALUE);
    hole_release;
  endtask

  task automatic ahb_hole_wrong_pointer;
    logic [11:0] address;
    raise_start_stale;
    for (address = ADDR_K1; address <= ADDR_LAST; address = address + 12'h004)
      queue_write(address, 32'h5A5A_5A5A ^ {20'h0, address});
    queue_write(ADDR_BORDER, 32'h1);
    queue_write(ADDR_CTRL, 32'h1);
    ahb_run;

    queue_error(ADDR_HOLE, 1'b1, 3'b010, 32'hFFFF_FFFF);
    queue_error(ADDR_HOLE, 1'b1, 3'b010, 32'h0);
    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
    queue_read(ADDR_BORDER, 32'h1, 32'hFFFF_FFFF);
    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
    queue_all_readback;
    ahb_run;
  endtask

  task automatic ahb_hole_rdata_error;
    raise_start_stale;
    queue_write(ADDR_K1, 32'h0001_2345);
    queue_write(ADDR_OUT_X0, 32'h1357_9BDF);
    ahb_run;

    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
    queue_read(ADDR_OUT_X0, 32'h1357_9BDF, 32'hFFFF_FFFF);
    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
    ahb_run;
  endtask

  task automatic ahb_hole_rdata_after;
    queue_write(ADDR_K1, 32'h0001_2345);
    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
    queue_error(ADDR_HOLE, 1'b0, 3'b010, 32'h0);
    queue_transfer(ADDR_HOLE, 1'b0, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
    queue_transfer(ADDR_HOLE, 1'b0, 3'b010, KIND_IDLE, 32'h0, 32'h0, 1'b0);
    queue_error(ADDR_PAST, 1'b0, 3'b010, 32'h0);
    queue_read(ADDR_K1, 32'h0001_2345, 32'hFFFF_FFFF);
    ahb_run;
  endtask

  task automatic ahb_hole_burst;
    int pass;
    string label;
    raise_start_stale;
    queue_write(ADDR_K1, 32'h0001_2345);
    queue_write(ADDR_K2, 32'h0002_ABCD);
    queue_write(ADDR_CTRL, 32'h1);
    ahb_run;

    // INCR burst across 0x00C, continued and then cancelled after the ERROR
    for (pass = 0; pass < 2; pass = pass + 1) begin
      label = (pass == 0) ? "burst continued" : "burst cancelled";
      hole_okay({label, " NONSEQ 0x008"}, TRANS_NONSEQ, ADDR_STATUS, 1'b0, 32'h0);
      hole_okay({label, " SEQ 0x00C"}, TRANS_SEQ, ADDR_HOLE, 1'b0, 32'h0);
      hole_data({label, " read of 0x008"}, STATUS_START_STALE);
      hole_cycle({label, " B"}, TRANS_SEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b0, 1'b1);
      if (pass == 0) begin
        hole_cycle({label, " C"}, TRANS_SEQ, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
        hole_okay({label, " SEQ 0x014"}, TRANS_SEQ, ADDR_K2, 1'b0, 32'h0);
        hole_data({label, " read of 0x010"}, shadow[ADDR_K1 >> 2]);
        hole_okay({label, " after the burst"}, TRANS_IDLE, ADDR_K2, 1'b0, 32'h0);
        hole_data({label, " read of 0x014"}, shadow[ADDR_K2 >> 2]);
      end else begin
        hole_cycle({label, " C"}, TRANS_IDLE, ADDR_K1, 1'b0, 32'h0, 1'b0, 1'b1, 1'b1, 1'b1);
        hole_okay({label, " D"}, TRANS_IDLE, ADDR_K1, 1'b0, 32'h0);
      end
      hole_okay({label, " IDLE"}, TRANS_IDLE, ADDR_K1, 1'b0, 32'h0);
    end

    // IDLE and BUSY transfers to 0x00C
    hole_okay("IDLE write of 0x00C", TRANS_IDLE, ADDR_HOLE, 1'b1, 32'hFFFF_FFFF);
    hole_okay("BUSY write of 0x00C", TRANS_BUSY, ADDR_HOLE, 1'b1, 32'hFFFF_FFFF);
    hole_okay("IDLE read of 0x00C", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF);
    hole_okay("BUSY read of 0x00C", TRANS_BUSY, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF);
    hole_okay("after the BUSY read", TRANS_IDLE, ADDR_HOLE, 1'b0, 32'hFFFF_FFFF);
    hole_release;

    queue_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
    queue_read(ADDR_STATUS, STATUS_START_STALE, 32'hFFFF_FFFF);
    queue_read_shadow(ADDR_K1);
    queue_read_shadow(ADDR_K2);
    ahb_run;
  endtask

  // Reads and writes every word up to the first one past BORDER. The
  // registers keep the written values, so this test comes last.
  task automatic ahb_hole_map_walk;
    logic [11:0] address;
    logic [31:0] value;
    clear_sticky;
    for (address = ADDR_ID; address <= ADDR_PAST; address = address + 12'h004) begin
      value = 32'hC3A5_9600 ^ {20'h0, address};
      if (address == ADDR_HOLE || address == ADDR_PAST) begin
        queue_error(address, 1'b0, 3'b010, 32'h0);
        queue_error(address, 1'b1, 3'b010, value);
        queue_error(address, 1'b0, 3'b010, 32'h0);
      end else if (address == ADDR_ID) begin
        queue_read_shadow(address);
        queue_error(address, 1'b1, 3'b010, value);
        queue_read_shadow(address);
      end else if (address == ADDR_STATUS) begin
        queue_read(address, 32'h0, 32'hFFFF_FFFF);
        queue_write(address, STATUS_STICKY);
        queue_read(address, 32'h0, 32'hFFFF_FFFF);
      end else begin
        queue_read_shadow(address);
        queue_write(address, (address == ADDR_CTRL) ? 32'h1 : value);
        queue_read_shadow(address);
      end
    end
    queue_all_readback;
    ahb_run;
  endtask

  task automatic report_hole_test(input string name, input int start);
    $display("%s: %0d failures", name, failures - start);
  endtask

  task automatic run_ahb_hole;
    int start;
    load_case(0, "small_a");
    load_case(1, "small_b");
    power_on;

    start = failures;
    ahb_hole_ctrl_follow;
    report_hole_test("ahb_hole_ctrl_follow", start);
    start = failures;
    ahb_hole_strobe_error;
    report_hole_test("ahb_hole_strobe_error", start);
    start = failures;
    ahb_hole_reset_error;
    report_hole_test("ahb_hole_reset_error", start);
    start = failures;
    ahb_hole_neighbors;
    report_hole_test("ahb_hole_neighbors", start);
    start = failures;
    ahb_hole_hready;
    report_hole_test("ahb_hole_hready", start);
    start = failures;
    ahb_hole_id_read;
    report_hole_test("ahb_hole_id_read", start);
    start = failures;
    ahb_hole_wrong_pointer;
    report_hole_test("ahb_hole_wrong_pointer", start);
    start = failures;
    ahb_hole_rdata_error;
    report_hole_test("ahb_hole_rdata_error", start);
    start = failures;
    ahb_hole_rdata_after;
    report_hole_test("ahb_hole_rdata_after", start);
    start = failures;
    ahb_hole_burst;
    report_hole_test("ahb_hole_burst", start);
    start = failures;
    ahb_hole_map_walk;
    report_hole_test("ahb_hole_map_walk", start);
  endtask

  // The 0x00C tests run in a process of their own for the same reason as
  // the key border runs.
  logic hole_go = 1'b0;

  task automatic hand_over_hole;
    hole_go = 1'b1;
    wait (!hole_go);
  endtask

  initial begin : hole_process
    forever begin
      wait (hole_go);
      run_ahb_hole;
      hole_go = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    int index;
    reset_shadow;
    for (index = 0; index < 2; index = index + 1) begin
      case_name[index] = "";
      case_pattern[index] = 0;
      case_writes[index] = 0;
      case_beats[index] = 0;
      case_beat_index[index] = 0;
      case_fs_base[index] = 32'h0;
      case_fs_stride[index] = 32'h0;
      case_width[index] = 0;
      case_height[index] = 0;
      case_writes_border[index] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      rng_main = rng_main ^ 32'(seed * 7919);
      rng_store = rng_store ^ 32'(seed * 104729);
      rng_sink = rng_sink ^ 32'(seed * 15485863);
      rng_bus = rng_bus ^ 32'(seed * 32452843);
    end
    key_border_run = test_name;
    store_mode = STORE_IN_TIME;
    store_ready_percent = 100;
    sink_mode = SINK_ALWAYS;
    // Watchdog at about twice the longest simulated time of each run
    deadline_ns = 150000.0;
    if (test_name == "reset_bus" || test_name == "border" || test_name == "edges")
      deadline_ns = 400000.0;
    if (test_name == "ahb_border" || test_name == "ahb")
      deadline_ns = 600000.0;
    if (test_name == "ahb_hole")
      deadline_ns = 300000.0;
    if (test_name == "reset_min")
      deadline_ns = 500000.0;
    case (test_name)
      "workload":
        run_workload;
      "distortion": begin
        store_mode = STORE_RANDOM;
        store_ready_percent = 70;
        run_sequence("distortion_a", "distortion_b", "saturation");
      end
      "late_fetch": begin
        store_mode = STORE_LATE;
        store_ready_percent = 60;
        load_case(0, "late_fetch");
        power_on;
        run_case(0, "late_fetch frame");
        if (frame_pace() <= 4.0)
          fail("the output never stalled, so no fetch of the late_fetch frame ended late");
      end
      "backpressure": begin
        store_mode = STORE_RANDOM;
        store_ready_percent = 50;
        sink_mode = SINK_RANDOM;
        load_case(0, "backpressure");
        power_on;
        run_case(0, "backpressure frame");
      end
      // The key border frames follow the edge frames, and the BORDER
      // register tests the bus tests, so that the sign-off bench keeps its
      // twelve runs.
      "edges": begin
        run_sequence("edges_barrel", "edges_pincushion", "");
        key_border_run = "border";
        hand_over_key_border;
      end
      "chroma":
        run_sequence("chroma_0", "chroma_25", "chroma_75");
      "clip":
        run_clip;
      "ahb": begin
        run_ahb;
        key_border_run = "ahb_border";
        hand_over_key_border;
        hand_over_hole;
      end
      "ahb_hole":
        hand_over_hole;
      "ahb_border", "border", "border_clip":
        hand_over_key_border;
      "reset_core":
        run_reset_core;
      "reset_bus":
        run_reset_bus;
      "reset_both":
        run_reset_both;
      "reset_min":
        run_reset_min;
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (20) fabric_step;
    finish_bench;
  end

endmodule
