// ============================================================================
// newton_fifo_tb.v
// Unit test of the guess FIFO: pops when empty, after clear and when full
// ============================================================================

`timescale 1ns/1ps

module newton_fifo_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         clear = 1'b0;
  reg         push = 1'b0;
  reg  [39:0] push_data = 40'd0;
  reg         pop = 1'b0;
  wire [39:0] head;
  wire        avail;

  integer failures = 0;
  integer checks = 0;
  integer index;

  newton_fifo #(
    .WIDTH (40)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .avail     (avail)
  );

  always #0.470588 clk = ~clk;

  // One cycle with the given controls, sampled after the edge
  task cycle;
    input        do_clear;
    input        do_push;
    input [39:0] data;
    input        do_pop;
    begin
      clear = do_clear;
      push = do_push;
      push_data = data;
      pop = do_pop;
      @(posedge clk);
      #0.1;
      clear = 1'b0;
      push = 1'b0;
      pop = 1'b0;
    end
  endtask

  task expect_avail;
    input       value;
    input [8*40-1:0] what;
    begin
      checks = checks + 1;
      if (avail !== value) begin
        failures = failures + 1;
        $display("FAIL %0s: avail %b, expected %b", what, avail, value);
      end
    end
  endtask

  task expect_head;
    input [39:0] value;
    input [8*40-1:0] what;
    begin
      checks = checks + 1;
      if (head !== value) begin
        failures = failures + 1;
        $display("FAIL %0s: head %h, expected %h", what, head, value);
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expect_avail(1'b0, "after reset");

    // A pop of the empty FIFO after reset changes nothing
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "pop when empty after reset");
    cycle(1'b0, 1'b1, 40'h00000_00a01, 1'b0);
    expect_avail(1'b1, "first push");
    expect_head(40'h00000_00a01, "first push");
    cycle(1'b0, 1'b1, 40'h00000_00a02, 1'b1);
    expect_avail(1'b1, "push and pop");
    expect_head(40'h00000_00a02, "push and pop");
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "last pop");

    // Two pops of the empty FIFO, then the order of two pushes
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "pops when empty");
    cycle(1'b0, 1'b1, 40'h00000_00b01, 1'b0);
    cycle(1'b0, 1'b1, 40'h00000_00b02, 1'b0);
    expect_head(40'h00000_00b01, "first of two after pops when empty");
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b1, "one left");
    expect_head(40'h00000_00b02, "second of two");
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "both popped");

    // Clear with three entries, then a pop of the cleared FIFO
    cycle(1'b0, 1'b1, 40'h00000_00c01, 1'b0);
    cycle(1'b0, 1'b1, 40'h00000_00c02, 1'b0);
    cycle(1'b0, 1'b1, 40'h00000_00c03, 1'b0);
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_head(40'h00000_00c02, "before clear");
    cycle(1'b1, 1'b0, 40'd0, 1'b0);
    expect_avail(1'b0, "after clear");
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "pop when empty after clear");
    cycle(1'b0, 1'b0, 40'd0, 1'b0);
    expect_avail(1'b0, "idle after clear");
    cycle(1'b0, 1'b1, 40'h00000_00d01, 1'b0);
    expect_avail(1'b1, "push after clear");
    expect_head(40'h00000_00d01, "push after clear");
    cycle(1'b0, 1'b1, 40'h00000_00d02, 1'b0);
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_head(40'h00000_00d02, "second push after clear");
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "empty again after clear");

    // A clear together with a push and a pop leaves the FIFO empty
    cycle(1'b0, 1'b1, 40'h00000_00e01, 1'b0);
    cycle(1'b1, 1'b1, 40'h00000_00e02, 1'b1);
    expect_avail(1'b0, "clear beside push and pop");

    // Sixteen entries fill it; a seventeenth push is dropped, and a push with
    // a pop into the full FIFO is kept
    for (index = 0; index < 16; index = index + 1)
      cycle(1'b0, 1'b1, 40'h00000_01000 + index, 1'b0);
    cycle(1'b0, 1'b1, 40'h00000_0dead, 1'b0);
    expect_head(40'h00000_01000, "full");
    cycle(1'b0, 1'b1, 40'h00000_01010, 1'b1);
    for (index = 1; index <= 16; index = index + 1) begin
      expect_avail(1'b1, "draining");
      expect_head(40'h00000_01000 + index, "draining");
      cycle(1'b0, 1'b0, 40'd0, 1'b1);
    end
    expect_avail(1'b0, "drained");
    cycle(1'b0, 1'b0, 40'd0, 1'b1);
    expect_avail(1'b0, "pop when empty after draining");

    $display("FIGURE newton_fifo_checks %0d", checks);
    if (checks < 40)
      $display("FAIL only %0d checks ran", checks);
    $display("%0d failed: newton_fifo pops when empty, after clear and when full", failures + (checks < 40));
    $finish;
  end

  initial begin
    #2000;
    $display("FAIL watchdog");
    $display("1 failed: newton_fifo watchdog");
    $finish;
  end

endmodule
