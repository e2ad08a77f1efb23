// ============================================================================
// cache_ram.v
// One source cache bank: 256 words of 256 bits (eight 32-bit pixels), single port
// ============================================================================
//
// The memory set is chosen at build time. Without LW_CACHE_M128 the bank is one
// fakeram7_256x256 (releases up to 1.5). With LW_CACHE_M128, which the derivative's
// design file and synthesis define, the bank is two fakeram_256x128 macros side by side:
// u_sram_lo holds pixels 0 to 3 of a word (bits 127:0), u_sram_hi pixels 4 to 7 (bits
// 255:128). Both halves take the same enable, write and address on the same edge, so a
// word is always written whole and both halves read on the same cycle (plan section 16).

module cache_ram (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

`ifdef LW_CACHE_M128

  fakeram_256x128 u_sram_lo (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

  fakeram_256x128 u_sram_hi (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

`else

  fakeram7_256x256 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

`endif

endmodule
