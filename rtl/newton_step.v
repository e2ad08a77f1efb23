// ============================================================================
// newton_step.v
// Newton step on the lens model with guess FIFOs
// ============================================================================

module newton_step #(
  parameter NEWTON_STEPS = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        frame_go,
  input  wire [17:0] k1,
  input  wire [17:0] k2,
  input  wire [17:0] k3,
  input  wire [17:0] p1,
  input  wire [17:0] p2,
  input  wire [1:0]  slot_phase,
  input  wire        seq_valid,
  input  wire [1:0]  seq_guess_src,
  input  wire [1:0]  seq_push_dst,
  input  wire        seq_main,
  input  wire [19:0] seq_xd,
  input  wire [19:0] seq_yd,
  output wire        sol_avail,
  output wire        seed_avail,
  output wire        nt_valid,
  output wire [19:0] nt_xu,
  output wire [19:0] nt_yu,
  output wire        nt_singular
);

  localparam GUESS_SOLUTION = 2'd1;
  localparam GUESS_SEED     = 2'd2;
  localparam PUSH_SOLUTION  = 2'd1;
  localparam PUSH_SEED      = 2'd2;

  // Step 2 needs the target again, so the first step carries it in its tag
  localparam TAG_WIDTH = (NEWTON_STEPS == 2) ? 43 : 3;

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  reg [17:0] coef_k1_q;
  reg [17:0] coef_k2_q;
  reg [17:0] coef_k3_q;
  reg [17:0] coef_p1_q;
  reg [17:0] coef_p2_q;

  always @(posedge clk) begin
    coef_k1_q <= k1;
    coef_k2_q <= k2;
    coef_k3_q <= k3;
    coef_p1_q <= p1;
    coef_p2_q <= p2;
  end

  // --------------------------------------------------------------------------
  // Solution and seed FIFOs
  // --------------------------------------------------------------------------

  wire        step_done;
  wire [19:0] step_x;
  wire [19:0] step_y;
  wire        step_singular;
  wire [TAG_WIDTH-1:0] step_tag;
  wire        step_push;
  wire [19:0] step_push_x;
  wire [19:0] step_push_y;
  wire [TAG_WIDTH-1:0] step_push_tag;

  wire        done_main = step_tag[2];
  wire [1:0]  done_push = step_push_tag[1:0];
  wire [39:0] solution_head;
  wire [39:0] seed_head;

  newton_fifo #(
    .WIDTH (40)
  ) u_solution_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (frame_go),
    .push      (step_push && done_push == PUSH_SOLUTION),
    .push_data ({step_push_y, step_push_x}),
    .pop       (seq_valid && seq_guess_src == GUESS_SOLUTION),
    .head      (solution_head),
    .avail     (sol_avail)
  );

  newton_fifo #(
    .WIDTH (40)
  ) u_seed_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (frame_go),
    .push      (step_push && done_push == PUSH_SEED),
    .push_data ({step_push_y, step_push_x}),
    .pop       (seq_valid && seq_guess_src == GUESS_SEED),
    .head      (seed_head),
    .avail     (seed_avail)
  );

  // --------------------------------------------------------------------------
  // Guess select
  // --------------------------------------------------------------------------

  reg  [39:0] guess;
  wire        guess_clk;
  reg         start_q;
  reg  [19:0] guess_x_q;
  reg  [19:0] guess_y_q;
  reg  [19:0] target_x_q;
  reg  [19:0] target_y_q;
  reg  [2:0]  control_q;

  always @(*) begin
    case (seq_guess_src)
      GUESS_SOLUTION: guess = solution_head;
      GUESS_SEED:     guess = seed_head;
      default:        guess = {seq_yd, seq_xd};
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      start_q <= 1'b0;
    else
      start_q <= seq_valid;
  end

  clock_gate u_guess_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (seq_valid),
    .scan_en   (scan_en),
    .gated_clk (guess_clk)
  );

  always @(posedge guess_clk) begin
    guess_x_q <= guess[19:0];
    guess_y_q <= guess[39:20];
    target_x_q <= seq_xd;
    target_y_q <= seq_yd;
    control_q <= {seq_main, seq_push_dst};
  end

  // --------------------------------------------------------------------------
  // First step, inside the guess loop
  // --------------------------------------------------------------------------

  wire [TAG_WIDTH-1:0] start_tag;

  newton_core #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot_odd   (slot_phase[0]),
    .k1         (coef_k1_q),
    .k2         (coef_k2_q),
    .k3         (coef_k3_q),
    .p1         (coef_p1_q),
    .p2         (coef_p2_q),
    .start      (start_q),
    .guess_x    (guess_x_q),
    .guess_y    (guess_y_q),
    .target_x   (target_x_q),
    .target_y   (target_y_q),
    .tag        (start_tag),
    .done       (step_done),
    .solution_x (step_x),
    .solution_y (step_y),
    .singular   (step_singular),
    .done_tag   (step_tag),
    .push       (step_push),
    .push_x     (step_push_x),
    .push_y     (step_push_y),
    .push_tag   (step_push_tag)
  );

  generate
    if (NEWTON_STEPS == 2) begin : g_two_steps

      // Second step on the first one's solution, outside the loop
      wire        last_clk;
      reg         last_start_q;
      reg  [19:0] last_guess_x_q;
      reg  [19:0] last_guess_y_q;
      reg  [19:0] last_target_x_q;
      reg  [19:0] last_target_y_q;
      reg  [1:0]  last_control_q;
      wire        last_done;
      wire [19:0] last_x;
      wire [19:0] last_y;
      wire        last_singular;
      wire [1:0]  last_tag;

      assign start_tag = {target_y_q, target_x_q, control_q};

      always @(posedge clk) begin
        if (!rst_n)
          last_start_q <= 1'b0;
        else
          last_start_q <= step_done;
      end

      clock_gate u_last_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (step_done),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
      );

      always @(posedge last_clk) begin
        last_guess_x_q <= step_x;
        last_guess_y_q <= step_y;
        last_target_x_q <= step_tag[22:3];
        last_target_y_q <= step_tag[42:23];
        last_control_q <= {done_main, step_singular};
      end

      newton_core #(
        .TAG_WIDTH (2)
      ) u_last_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .slot_odd   (slot_phase[0]),
        .k1         (coef_k1_q),
        .k2         (coef_k2_q),
        .k3         (coef_k3_q),
        .p1         (coef_p1_q),
        .p2         (coef_p2_q),
        .start      (last_start_q),
        .guess_x    (last_guess_x_q),
        .guess_y    (last_guess_y_q),
        .target_x   (last_target_x_q),
        .target_y   (last_target_y_q),
        .tag        (last_control_q),
        .done       (last_done),
        .solution_x (last_x),
        .solution_y (last_y),
        .singular   (last_singular),
        .done_tag   (last_tag),
        .push       (),
        .push_x     (),
        .push_y     (),
        .push_tag   ()
      );

      // Priming pixels report only the singular determinant of their first step
      assign nt_valid = last_done & last_tag[1];
      assign nt_xu = last_x;
      assign nt_yu = last_y;
      assign nt_singular = last_done & (last_tag[0] | (last_tag[1] & last_singular));

    end else begin : g_one_step

      assign start_tag = control_q;
      assign nt_valid = step_done & done_main;
      assign nt_xu = step_x;
      assign nt_yu = step_y;
      assign nt_singular = step_done & step_singular;

    end
  endgenerate

endmodule
