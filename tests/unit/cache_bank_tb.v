// ============================================================================
// cache_bank_tb.v
// Unit test of the source cache banks and lanes
// ============================================================================

`timescale 1ns/1ps

module cache_bank_tb;

  localparam integer WORDS      = 256;
  localparam integer FILLS      = 4 * WORDS;
  localparam integer SHOWN      = 24;
  localparam integer LANE_READS = 2 * FILLS + 2 * WORDS;

  reg           clk = 1'b0;
  reg           read_enable = 1'b0;
  reg           read_set = 1'b0;
  reg  [3:0]    read_word = 4'd0;
  reg  [15:0]   read_row = 16'd0;
  reg           fill_en = 1'b0;
  reg           fill_set = 1'b0;
  reg  [1:0]    fill_bank = 2'd0;
  reg  [7:0]    fill_addr = 8'd0;
  reg  [255:0]  fill_data = 256'd0;
  wire [1023:0] read_data;

  // Words as written through the fill port, by {set, bank, address}, and
  // whether each was read back after its last write
  reg  [255:0]  written [0:2047];
  reg           read_back [0:2047];

  integer failures = 0;
  integer shown [0:1];
  integer fills = 0;
  integer reads = 0;
  integer lane_checks = 0;
  integer placement_checks = 0;
  integer data_seed = 1609;
  integer index;
  integer pass;

  source_cache u_dut (
    .clk         (clk),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_word   (read_word),
    .read_row    (read_row),
    .fill_en     (fill_en),
    .fill_set    (fill_set),
    .fill_bank   (fill_bank),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .read_data   (read_data)
  );

  always #0.416667 clk = ~clk;

  // --------------------------------------------------------------------------
  // One-macro model of each bank
  // --------------------------------------------------------------------------

  // Each model takes the pins of its cache_ram instance, so it sees exactly
  // the enable, write and address that source_cache gives the bank.
  wire [255:0] model_a0;
  wire [255:0] model_a1;
  wire [255:0] model_a2;
  wire [255:0] model_a3;
  wire [255:0] model_b0;
  wire [255:0] model_b1;
  wire [255:0] model_b2;
  wire [255:0] model_b3;

  cache_bank_model u_model_a0 (.clk(clk), .enable(u_dut.u_cache_a0.enable), .write(u_dut.u_cache_a0.write),
                               .addr(u_dut.u_cache_a0.addr), .wdata(u_dut.u_cache_a0.wdata), .rdata(model_a0));
  cache_bank_model u_model_a1 (.clk(clk), .enable(u_dut.u_cache_a1.enable), .write(u_dut.u_cache_a1.write),
                               .addr(u_dut.u_cache_a1.addr), .wdata(u_dut.u_cache_a1.wdata), .rdata(model_a1));
  cache_bank_model u_model_a2 (.clk(clk), .enable(u_dut.u_cache_a2.enable), .write(u_dut.u_cache_a2.write),
                               .addr(u_dut.u_cache_a2.addr), .wdata(u_dut.u_cache_a2.wdata), .rdata(model_a2));
  cache_bank_model u_model_a3 (.clk(clk), .enable(u_dut.u_cache_a3.enable), .write(u_dut.u_cache_a3.write),
                               .addr(u_dut.u_cache_a3.addr), .wdata(u_dut.u_cache_a3.wdata), .rdata(model_a3));
  cache_bank_model u_model_b0 (.clk(clk), .enable(u_dut.u_cache_b0.enable), .write(u_dut.u_cache_b0.write),
                               .addr(u_dut.u_cache_b0.addr), .wdata(u_dut.u_cache_b0.wdata), .rdata(model_b0));
  cache_bank_model u_model_b1 (.clk(clk), .enable(u_dut.u_cache_b1.enable), .write(u_dut.u_cache_b1.write),
                               .addr(u_dut.u_cache_b1.addr), .wdata(u_dut.u_cache_b1.wdata), .rdata(model_b1));
  cache_bank_model u_model_b2 (.clk(clk), .enable(u_dut.u_cache_b2.enable), .write(u_dut.u_cache_b2.write),
                               .addr(u_dut.u_cache_b2.addr), .wdata(u_dut.u_cache_b2.wdata), .rdata(model_b2));
  cache_bank_model u_model_b3 (.clk(clk), .enable(u_dut.u_cache_b3.enable), .write(u_dut.u_cache_b3.write),
                               .addr(u_dut.u_cache_b3.addr), .wdata(u_dut.u_cache_b3.wdata), .rdata(model_b3));

  // --------------------------------------------------------------------------
  // Read data checks
  // --------------------------------------------------------------------------

  reg          check_pending = 1'b0;
  reg          check_set = 1'b0;
  reg  [31:0]  check_addresses = 32'd0;

  // The read data of a read comes one edge later, with the set select that
  // source_cache registered at the read.
  always @(posedge clk) begin
    check_pending <= read_enable;
    check_set <= read_set;
    check_addresses <= {read_row[15:12], read_word, read_row[11:8], read_word,
                        read_row[7:4], read_word, read_row[3:0], read_word};
  end

  function [255:0] model_word;
    input       set;
    input [1:0] bank;
    begin
      case ({set, bank})
        3'd0: model_word = model_a0;
        3'd1: model_word = model_a1;
        3'd2: model_word = model_a2;
        3'd3: model_word = model_a3;
        3'd4: model_word = model_b0;
        3'd5: model_word = model_b1;
        3'd6: model_word = model_b2;
        default: model_word = model_b3;
      endcase
    end
  endfunction

  // Read and placement failures are shown apart, so that a flood of one
  // kind still leaves the first of the other in the log.
  task note_failure;
    input integer kind;
    input string  message;
    begin
      failures = failures + 1;
      if (shown[kind] < SHOWN)
        $display("FAIL %0s", message);
      shown[kind] = shown[kind] + 1;
    end
  endtask

  task check_read;
    integer     bank;
    integer     lane;
    reg [7:0]   address;
    reg [255:0] model;
    reg [255:0] stored;
    reg [31:0]  pixel;
    begin
      reads = reads + 1;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        address = check_addresses[8 * bank +: 8];
        model = model_word(check_set, bank[1:0]);
        stored = written[{check_set, bank[1:0], address}];
        read_back[{check_set, bank[1:0], address}] = 1'b1;
        for (lane = 0; lane < 8; lane = lane + 1) begin
          lane_checks = lane_checks + 1;
          pixel = read_data[256 * bank + 32 * lane +: 32];
          if (^stored[32 * lane +: 32] === 1'bx || pixel !== model[32 * lane +: 32] ||
              pixel !== stored[32 * lane +: 32])
            note_failure(0, $sformatf("read of set %0s bank %0d word %0d pixel %0d: %h, model %h, written %h",
                                   check_set ? "B" : "A", bank, address, lane, pixel,
                                   model[32 * lane +: 32], stored[32 * lane +: 32]));
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (check_pending)
      check_read;
  end

  // --------------------------------------------------------------------------
  // Lane placement in the macros
  // --------------------------------------------------------------------------

  // Macro contents of one bank word, high half above low half in the
  // two-macro build
  function [255:0] macro_word;
    input       set;
    input [1:0] bank;
    input [7:0] address;
    begin
      case ({set, bank})
`ifdef LW_CACHE_M128
        3'd0: macro_word = {u_dut.u_cache_a0.u_sram_hi.mem[address], u_dut.u_cache_a0.u_sram_lo.mem[address]};
        3'd1: macro_word = {u_dut.u_cache_a1.u_sram_hi.mem[address], u_dut.u_cache_a1.u_sram_lo.mem[address]};
        3'd2: macro_word = {u_dut.u_cache_a2.u_sram_hi.mem[address], u_dut.u_cache_a2.u_sram_lo.mem[address]};
        3'd3: macro_word = {u_dut.u_cache_a3.u_sram_hi.mem[address], u_dut.u_cache_a3.u_sram_lo.mem[address]};
        3'd4: macro_word = {u_dut.u_cache_b0.u_sram_hi.mem[address], u_dut.u_cache_b0.u_sram_lo.mem[address]};
        3'd5: macro_word = {u_dut.u_cache_b1.u_sram_hi.mem[address], u_dut.u_cache_b1.u_sram_lo.mem[address]};
        3'd6: macro_word = {u_dut.u_cache_b2.u_sram_hi.mem[address], u_dut.u_cache_b2.u_sram_lo.mem[address]};
        default: macro_word = {u_dut.u_cache_b3.u_sram_hi.mem[address], u_dut.u_cache_b3.u_sram_lo.mem[address]};
`else
        3'd0: macro_word = u_dut.u_cache_a0.u_sram.mem[address];
        3'd1: macro_word = u_dut.u_cache_a1.u_sram.mem[address];
        3'd2: macro_word = u_dut.u_cache_a2.u_sram.mem[address];
        3'd3: macro_word = u_dut.u_cache_a3.u_sram.mem[address];
        3'd4: macro_word = u_dut.u_cache_b0.u_sram.mem[address];
        3'd5: macro_word = u_dut.u_cache_b1.u_sram.mem[address];
        3'd6: macro_word = u_dut.u_cache_b2.u_sram.mem[address];
        default: macro_word = u_dut.u_cache_b3.u_sram.mem[address];
`endif
      endcase
    end
  endfunction

  task check_placement;
    integer     entry;
    integer     lane;
    reg [255:0] held;
    reg [255:0] stored;
    begin
      for (entry = 0; entry < 2048; entry = entry + 1) begin
        held = macro_word(entry[10], entry[9:8], entry[7:0]);
        stored = written[entry];
        for (lane = 0; lane < 8; lane = lane + 1) begin
          placement_checks = placement_checks + 1;
          if (^stored[32 * lane +: 32] === 1'bx || held[32 * lane +: 32] !== stored[32 * lane +: 32])
            note_failure(1, $sformatf("set %0s bank %0d word %0d: %0s holds %h at pixel %0d, written %h",
                                   entry[10] ? "B" : "A", entry[9:8], entry[7:0],
`ifdef LW_CACHE_M128
                                   lane < 4 ? "u_sram_lo" : "u_sram_hi",
`else
                                   "u_sram",
`endif
                                   held[32 * lane +: 32], lane, stored[32 * lane +: 32]));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Fill order interleaves the banks and strides over the words, and every
  // bank word is written once in each pass.
  task schedule_fill;
    input       set;
    input [9:0] step;
    reg   [7:0] address;
    integer     part;
    begin
      address = step[9:2] * 8'd167 + 8'd89;
      fill_en = 1'b1;
      fill_set = set;
      fill_bank = step[1:0];
      fill_addr = address;
      for (part = 0; part < 8; part = part + 1)
        fill_data[32 * part +: 32] = $random(data_seed);
      written[{set, step[1:0], address}] = fill_data;
      read_back[{set, step[1:0], address}] = 1'b0;
      fills = fills + 1;
    end
  endtask

  // Every word of each bank once in 256 steps. The row of each bank is
  // scrambled apart from the others, and differently in every pass.
  task schedule_read;
    input       set;
    input [7:0] step;
    input [1:0] order;
    integer     bank;
    reg   [3:0] mix;
    begin
      read_enable = 1'b1;
      read_set = set;
      read_word = step[3:0];
      for (bank = 0; bank < 4; bank = bank + 1) begin
        mix = 4'd5 * bank[3:0] + 4'd3 * step[3:0] + 4'd7 * order;
        read_row[4 * bank +: 4] = step[7:4] ^ mix;
      end
    end
  endtask

  task next_cycle;
    begin
      @(posedge clk);
      #0.1;
      read_enable = 1'b0;
      fill_en = 1'b0;
      read_word = $random(data_seed);
      read_row = $random(data_seed);
      fill_addr = $random(data_seed);
    end
  endtask

  initial begin
    shown[0] = 0;
    shown[1] = 0;
    for (index = 0; index < 2048; index = index + 1)
      written[index] = {256{1'bx}};
    repeat (3) @(posedge clk);
    #0.1;

    // Set A alone
    for (index = 0; index < FILLS; index = index + 1) begin
      schedule_fill(1'b0, index[9:0]);
      next_cycle;
    end

    // Set B filled while set A is read four times over
    for (index = 0; index < FILLS; index = index + 1) begin
      schedule_fill(1'b1, index[9:0]);
      schedule_read(1'b0, index[7:0], index[9:8]);
      next_cycle;
    end

    // Set A filled again while set B is read
    for (index = 0; index < FILLS; index = index + 1) begin
      schedule_fill(1'b0, index[9:0]);
      schedule_read(1'b1, index[7:0], index[9:8] ^ 2'd2);
      next_cycle;
    end

    // Both sets, the set select changing on every read
    for (pass = 0; pass < 2; pass = pass + 1)
      for (index = 0; index < WORDS; index = index + 1) begin
        schedule_read(index[0] ^ pass[0], index[7:0], pass[1:0] + 2'd1);
        next_cycle;
      end
    repeat (2) next_cycle;

    check_placement;

    // Totals
    for (index = 0; index < 2048; index = index + 1)
      if (read_back[index] !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL set %0s bank %0d word %0d not read after its last write", index[10] ? "B" : "A",
                 index[9:8], index[7:0]);
      end
    if (fills != 3 * FILLS) begin
      failures = failures + 1;
      $display("FAIL %0d fills, expected %0d", fills, 3 * FILLS);
    end
    if (lane_checks != 32 * LANE_READS) begin
      failures = failures + 1;
      $display("FAIL %0d lanes of read data checked, expected %0d", lane_checks, 32 * LANE_READS);
    end
    if (shown[0] > SHOWN || shown[1] > SHOWN)
      $display("FAIL %0d more failures not shown",
               (shown[0] > SHOWN ? shown[0] - SHOWN : 0) + (shown[1] > SHOWN ? shown[1] - SHOWN : 0));

`ifdef LW_CACHE_M128
    $display("FIGURE cache_bank_build two_macro");
`else
    $display("FIGURE cache_bank_build one_macro");
`endif
    $display("FIGURE cache_bank_fills %0d", fills);
    $display("FIGURE cache_bank_reads %0d", reads);
    $display("FIGURE cache_bank_lane_checks %0d", lane_checks);
    $display("FIGURE cache_bank_placement_checks %0d", placement_checks);
    if (failures != 0)
      $error("cache_bank_tb: %0d failures", failures);
    $display("%0d failed: source_cache banks and lanes", failures);
    $finish;
  end

  initial begin
    #10000;
    $error("cache_bank_tb: watchdog after %0d fills and %0d reads", fills, reads);
    $display("FAIL watchdog after %0d fills and %0d reads", fills, reads);
    $display("%0d failed: source_cache watchdog", failures + 1);
    $finish;
  end

endmodule

// ============================================================================
// Behavioural 256x256 bank with the read latency of the macros
// ============================================================================

module cache_bank_model (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [255:0] wdata,
  output reg  [255:0] rdata
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (enable && write)
      mem[addr] <= wdata;
    if (enable && !write)
      rdata <= mem[addr];
    else
      rdata <= {256{1'bx}};
  end

endmodule
