// ============================================================================
// clock_gate.v
// Integrated clock gate with reset and test enable
// ============================================================================

module clock_gate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  // Reset opens the gate, so synchronously reset flops behind it see an edge.
  wire open_gate = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
