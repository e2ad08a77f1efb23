// ============================================================================
// newton_loop_tb.v
// Measures the Newton loop and pipeline depth in cycles
// ============================================================================

`timescale 1ns/1ps

module newton_loop_tb;

  parameter LOOP_LIMIT = 64;
  localparam WATCHDOG   = 400;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         frame_go = 1'b0;
  reg  [1:0]  slot_phase = 2'd0;
  reg         seq_valid = 1'b0;
  reg  [1:0]  seq_guess_src = 2'd0;
  reg  [1:0]  seq_push_dst = 2'd0;
  reg         seq_main = 1'b0;
  reg  [19:0] seq_xd = 20'd0;
  reg  [19:0] seq_yd = 20'd0;
  wire        sol_avail;
  wire        seed_avail;
  wire        nt_valid;
  wire [19:0] nt_xu;
  wire [19:0] nt_yu;
  wire        nt_singular;

  integer cycle = 0;
  integer issue_cycle = -1;
  integer loop_cycles = -1;
  integer depth_cycles = -1;
  integer failures = 0;

  newton_step u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_go      (frame_go),
    .k1            (18'h3e148),
    .k2            (18'h00a3d),
    .k3            (18'h0),
    .p1            (18'h00021),
    .p2            (18'h3ffec),
    .slot_phase    (slot_phase),
    .seq_valid     (seq_valid),
    .seq_guess_src (seq_guess_src),
    .seq_push_dst  (seq_push_dst),
    .seq_main      (seq_main),
    .seq_xd        (seq_xd),
    .seq_yd        (seq_yd),
    .sol_avail     (sol_avail),
    .seed_avail    (seed_avail),
    .nt_valid      (nt_valid),
    .nt_xu         (nt_xu),
    .nt_yu         (nt_yu),
    .nt_singular   (nt_singular)
  );

  always #0.470588 clk = ~clk;

  // Slot counter and one main pixel
  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_phase <= rst_n ? slot_phase + 2'd1 : 2'd0;
    frame_go <= (cycle == 6);
    seq_valid <= 1'b0;
    if (cycle >= 12 && issue_cycle < 0 && slot_phase == 2'd3) begin
      seq_valid <= 1'b1;
      seq_guess_src <= 2'd0;
      seq_push_dst <= 2'd1;
      seq_main <= 1'b1;
      seq_xd <= 20'h0a3d7;
      seq_yd <= 20'hfc28f;
      issue_cycle <= cycle + 1;
    end
  end

  // Loop: issue edge to the first edge at which the solution can be popped
  always @(posedge clk) begin
    if (issue_cycle >= 0 && cycle > issue_cycle) begin
      if (sol_avail === 1'b1 && loop_cycles < 0)
        loop_cycles <= cycle - issue_cycle;
      if (nt_valid === 1'b1 && depth_cycles < 0)
        depth_cycles <= cycle - issue_cycle;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    while (cycle < WATCHDOG && (loop_cycles < 0 || depth_cycles < 0))
      @(posedge clk);
    @(posedge clk);
    if (loop_cycles < 0) begin
      $display("newton_loop_tb: no solution returned within %0d cycles", WATCHDOG);
      failures = failures + 1;
    end else begin
      $display("FIGURE newton_loop_cycles %0d", loop_cycles);
      $display("FIGURE newton_depth_cycles %0d", depth_cycles);
      if (loop_cycles > LOOP_LIMIT) begin
        $display("newton_loop_tb: loop of %0d cycles exceeds %0d", loop_cycles, LOOP_LIMIT);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("0 failed: newton loop within %0d cycles", LOOP_LIMIT);
    else
      $error("newton loop check failed");
    $finish;
  end

endmodule
