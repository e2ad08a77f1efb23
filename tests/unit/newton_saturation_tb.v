// ============================================================================
// newton_saturation_tb.v
// Newton step against the model's vectors, saturated solutions among them
// ============================================================================

`timescale 1ns/1ps

module newton_saturation_tb;

  reg [8*256-1:0] vectors;
  localparam MAX_CASES = 64;
  localparam WATCHDOG  = 200;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         frame_go = 1'b0;
  reg  [1:0]  slot_phase = 2'd0;
  reg         seq_valid = 1'b0;
  reg  [19:0] seq_xd = 20'd0;
  reg  [19:0] seq_yd = 20'd0;
  reg  [17:0] k1 = 18'd0;
  reg  [17:0] k2 = 18'd0;
  reg  [17:0] k3 = 18'd0;
  reg  [17:0] p1 = 18'd0;
  reg  [17:0] p2 = 18'd0;
  wire        sol_avail;
  wire        seed_avail;
  wire        nt_valid;
  wire [19:0] nt_xu;
  wire [19:0] nt_yu;
  wire        nt_singular;

  integer file;
  integer count;
  integer cases = 0;
  integer checks = 0;
  integer failures = 0;
  integer waited;
  integer index;
  integer x_high = 0;
  integer y_high = 0;
  integer x_low = 0;
  integer y_low = 0;

  reg [17:0] case_k1 [0:MAX_CASES-1];
  reg [17:0] case_k2 [0:MAX_CASES-1];
  reg [17:0] case_k3 [0:MAX_CASES-1];
  reg [17:0] case_p1 [0:MAX_CASES-1];
  reg [17:0] case_p2 [0:MAX_CASES-1];
  reg [19:0] case_x  [0:MAX_CASES-1];
  reg [19:0] case_y  [0:MAX_CASES-1];
  reg [19:0] case_xn [0:MAX_CASES-1];
  reg [19:0] case_yn [0:MAX_CASES-1];
  reg        case_s  [0:MAX_CASES-1];
  reg [17:0] v_k1, v_k2, v_k3, v_p1, v_p2;
  reg [19:0] v_x, v_y, v_xn, v_yn;
  reg        v_s;

  newton_step u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_go      (frame_go),
    .k1            (k1),
    .k2            (k2),
    .k3            (k3),
    .p1            (p1),
    .p2            (p2),
    .slot_phase    (slot_phase),
    .seq_valid     (seq_valid),
    .seq_guess_src (2'd0),
    .seq_push_dst  (2'd0),
    .seq_main      (1'b1),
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

  always @(posedge clk)
    slot_phase <= rst_n ? slot_phase + 2'd1 : 2'd0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "newton_vectors.txt";
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", vectors);
      $display("1 failed: newton step against the model");
      $finish;
    end
    count = 10;
    while (count == 10 && cases < MAX_CASES) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n",
                      v_k1, v_k2, v_k3, v_p1, v_p2, v_x, v_y, v_xn, v_yn, v_s);
      if (count == 10) begin
        case_k1[cases] = v_k1;
        case_k2[cases] = v_k2;
        case_k3[cases] = v_k3;
        case_p1[cases] = v_p1;
        case_p2[cases] = v_p2;
        case_x[cases]  = v_x;
        case_y[cases]  = v_y;
        case_xn[cases] = v_xn;
        case_yn[cases] = v_yn;
        case_s[cases]  = v_s;
        cases = cases + 1;
      end
    end
    $fclose(file);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // One pixel at a time, since the coefficients must hold while it passes
    for (index = 0; index < cases; index = index + 1) begin
      k1 = case_k1[index];
      k2 = case_k2[index];
      k3 = case_k3[index];
      p1 = case_p1[index];
      p2 = case_p2[index];
      // Main pixels enter in the first cycle of a slot
      repeat (4) @(posedge clk);
      #0.1;
      while (slot_phase != 2'd0) begin
        @(posedge clk);
        #0.1;
      end
      seq_xd = case_x[index];
      seq_yd = case_y[index];
      seq_valid = 1'b1;
      @(posedge clk);
      #0.1;
      seq_valid = 1'b0;
      waited = 0;
      while (nt_valid !== 1'b1 && waited < WATCHDOG) begin
        @(posedge clk);
        #0.1;
        waited = waited + 1;
      end
      checks = checks + 1;
      if (nt_valid !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL case %0d: no result", index);
      end else if (nt_xu !== case_xn[index] || nt_yu !== case_yn[index] || nt_singular !== case_s[index]) begin
        failures = failures + 1;
        $display("FAIL case %0d: x' %h y' %h singular %b, model %h %h %b", index, nt_xu, nt_yu,
                 nt_singular, case_xn[index], case_yn[index], case_s[index]);
      end
      if (case_xn[index] == 20'h7ffff) x_high = x_high + 1;
      if (case_xn[index] == 20'h80000) x_low = x_low + 1;
      if (case_yn[index] == 20'h7ffff) y_high = y_high + 1;
      if (case_yn[index] == 20'h80000) y_low = y_low + 1;
    end

    $display("FIGURE newton_vector_checks %0d", checks);
    $display("FIGURE newton_saturated_high %0d / %0d, low %0d / %0d (x / y)", x_high, y_high, x_low, y_low);
    // Every end of both ranges must have been met, or the test proves nothing there
    if (checks < 16 || x_high == 0 || y_high == 0 || x_low == 0 || y_low == 0) begin
      failures = failures + 1;
      $display("FAIL the vectors do not reach every end of the range");
    end
    $display("%0d failed: newton step against the model", failures);
    $finish;
  end

endmodule
