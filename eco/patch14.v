// ============================================================================
// patch14.v
// Logic of the release 1.4 metal-only patch
// ============================================================================

module eco_patch14 (error_terms, haddr, read_bit0, index_high, index_low, error_terms_new, read_bit0_new);
  input error_terms;
  input [6:2] haddr;
  input read_bit0;
  input index_high;
  input index_low;
  output error_terms_new;
  output read_bit0_new;

  // Offset 0x00C joins the address, size and ID-write errors. An address with
  // bits 11:7 or 1:0 set is already among them, so bits 6:2 decide alone.
  assign error_terms_new = error_terms | (haddr == 5'd3);

  // ID bit 0 reads one at index 0, which neither index half selects
  assign read_bit0_new = read_bit0 | ~(index_high | index_low);
endmodule
