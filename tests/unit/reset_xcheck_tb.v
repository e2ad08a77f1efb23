// ============================================================================
// reset_xcheck_tb.v
// Four-state check that no control output is unknown after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam CHECK_CYCLES = 300;

  reg          clk_core = 1'b0;
  reg          clk_fabric = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          ahb_hresetn = 1'b0;
  reg          fs_req_ready = 1'b1;
  reg          fs_rd_valid = 1'b0;
  reg          out_ready = 1'b1;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         fs_req_valid;
  wire [31:0]  fs_req_addr;
  wire [4:0]   fs_req_beats;
  wire         fs_rd_ready;
  wire         out_valid;
  wire [127:0] out_data;
  wire         out_first;
  wire         out_last;
  wire [19:0]  scan_out;

  integer core_cycles = 0;
  integer unknown_seen = 0;

  lens_warper dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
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
    .fs_req_ready  (fs_req_ready),
    .fs_req_addr   (fs_req_addr),
    .fs_req_beats  (fs_req_beats),
    .fs_rd_valid   (fs_rd_valid),
    .fs_rd_ready   (fs_rd_ready),
    .fs_rd_data    (128'd0),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  always #0.470588 clk_core = ~clk_core;
  always #1.25 clk_fabric = ~clk_fabric;

  // Control outputs after reset
  always @(posedge clk_core) begin
    if (rst_core_n && ahb_hresetn) begin
      core_cycles <= core_cycles + 1;
      if (core_cycles > 4) begin
        if ((^{out_valid, out_first, out_last, fs_req_valid, fs_rd_ready}) === 1'bx) begin
          if (unknown_seen < 10)
            $display("reset_xcheck_tb: core control output unknown at %t: out_valid=%b out_first=%b out_last=%b fs_req_valid=%b fs_rd_ready=%b",
                     $time, out_valid, out_first, out_last, fs_req_valid, fs_rd_ready);
          unknown_seen <= unknown_seen + 1;
        end
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (rst_core_n && ahb_hresetn && core_cycles > 4) begin
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        if (unknown_seen < 10)
          $display("reset_xcheck_tb: fabric control output unknown at %t: hreadyout=%b hresp=%b",
                   $time, ahb_hreadyout, ahb_hresp);
        unknown_seen <= unknown_seen + 1;
      end
    end
  end

  initial begin
    #5.0;
    @(posedge clk_fabric);
    ahb_hresetn = 1'b1;
    #1.3;
    rst_core_n = 1'b1;
    while (core_cycles < CHECK_CYCLES)
      @(posedge clk_core);
    if (unknown_seen == 0)
      $display("0 failed: no control output unknown for %0d cycles after reset", CHECK_CYCLES);
    else
      $error("%0d cycles with an unknown control output", unknown_seen);
    $finish;
  end

endmodule
