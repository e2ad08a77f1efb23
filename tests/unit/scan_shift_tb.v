// ============================================================================
// scan_shift_tb.v
// Shifts a pattern through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS      = 20;
  localparam MAX_LENGTH  = 1200;
  localparam SHIFT_COUNT = 3 * MAX_LENGTH;

  reg                clk = 1'b0;
  reg                rst_core_n = 1'b1;
  reg                ahb_hresetn = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;
  wire [31:0]        ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire               fs_req_valid;
  wire [31:0]        fs_req_addr;
  wire [4:0]         fs_req_beats;
  wire               fs_rd_ready;
  wire               out_valid;
  wire [127:0]       out_data;
  wire               out_first;
  wire               out_last;

  reg  [CHAINS-1:0]  sent     [0:SHIFT_COUNT-1];
  reg  [CHAINS-1:0]  received [0:SHIFT_COUNT-1];
  reg  [31:0]        lfsr = 32'h1;
  integer            step;
  integer            chain;
  integer            delay;
  integer            index;
  integer            found_length;
  integer            found_polarity;
  integer            mismatches;
  integer            failures = 0;

  lens_warper dut (
    .clk_core      (clk),
    .clk_fabric    (clk),
    .rst_core_n    (rst_core_n),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .frame_start   (1'b0),
    .fs_req_valid  (fs_req_valid),
    .fs_req_ready  (1'b0),
    .fs_req_addr   (fs_req_addr),
    .fs_req_beats  (fs_req_beats),
    .fs_rd_valid   (1'b0),
    .fs_rd_ready   (fs_rd_ready),
    .fs_rd_data    (128'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 200 MHz on both clock ports
  always #2.5 clk = ~clk;

  initial begin
    // Shift a pseudo-random pattern into every chain
    for (step = 0; step < SHIFT_COUNT; step = step + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      sent[step] = scan_in;
      @(posedge clk);
      #0.5;
      received[step] = scan_out;
    end

    // Each chain must return the pattern after its length, plain or inverted
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found_length = -1;
      found_polarity = 0;
      for (delay = 1; delay <= MAX_LENGTH && found_length < 0; delay = delay + 1) begin
        mismatches = 0;
        for (index = MAX_LENGTH; index < SHIFT_COUNT; index = index + 1)
          if (received[index][chain] !== sent[index - delay + 1][chain])
            mismatches = mismatches + 1;
        if (mismatches == 0) begin
          found_length = delay;
          found_polarity = 0;
        end else begin
          mismatches = 0;
          for (index = MAX_LENGTH; index < SHIFT_COUNT; index = index + 1)
            if (received[index][chain] !== ~sent[index - delay + 1][chain])
              mismatches = mismatches + 1;
          if (mismatches == 0) begin
            found_length = delay;
            found_polarity = 1;
          end
        end
      end
      if (found_length < 0) begin
        $display("scan_shift_tb: chain %0d does not return the pattern", chain);
        failures = failures + 1;
      end else begin
        $display("FIGURE scan_chain_%0d_length %0d%s", chain, found_length, found_polarity ? " inverted" : "");
      end
    end

    if (failures == 0)
      $display("0 failed: all %0d chains shift", CHAINS);
    else
      $error("%0d chains failed to shift", failures);
    $finish;
  end

endmodule
