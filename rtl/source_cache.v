// ============================================================================
// source_cache.v
// Two sets of four source cache banks
// ============================================================================

module source_cache (
  input  wire          clk,
  input  wire          read_enable,
  input  wire          read_set,
  input  wire [3:0]    read_word,
  input  wire [15:0]   read_row,
  input  wire          fill_en,
  input  wire          fill_set,
  input  wire [1:0]    fill_bank,
  input  wire [7:0]    fill_addr,
  input  wire [255:0]  fill_data,
  output wire [1023:0] read_data
);

  // --------------------------------------------------------------------------
  // Bank selects
  // --------------------------------------------------------------------------

  // The fill only writes the set that the filter is not reading.
  wire [3:0] fill_a = {4{fill_en & ~fill_set}} & (4'd1 << fill_bank);
  wire [3:0] fill_b = {4{fill_en & fill_set}} & (4'd1 << fill_bank);
  wire       read_a = read_enable & ~read_set;
  wire       read_b = read_enable & read_set;

  wire [7:0] read_address0 = {read_row[3:0], read_word};
  wire [7:0] read_address1 = {read_row[7:4], read_word};
  wire [7:0] read_address2 = {read_row[11:8], read_word};
  wire [7:0] read_address3 = {read_row[15:12], read_word};

  wire [7:0] address_a0 = fill_a[0] ? fill_addr : read_address0;
  wire [7:0] address_a1 = fill_a[1] ? fill_addr : read_address1;
  wire [7:0] address_a2 = fill_a[2] ? fill_addr : read_address2;
  wire [7:0] address_a3 = fill_a[3] ? fill_addr : read_address3;
  wire [7:0] address_b0 = fill_b[0] ? fill_addr : read_address0;
  wire [7:0] address_b1 = fill_b[1] ? fill_addr : read_address1;
  wire [7:0] address_b2 = fill_b[2] ? fill_addr : read_address2;
  wire [7:0] address_b3 = fill_b[3] ? fill_addr : read_address3;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  wire [255:0] data_a0;
  wire [255:0] data_a1;
  wire [255:0] data_a2;
  wire [255:0] data_a3;
  wire [255:0] data_b0;
  wire [255:0] data_b1;
  wire [255:0] data_b2;
  wire [255:0] data_b3;

  cache_ram u_cache_a0 (
    .clk    (clk),
    .enable (fill_a[0] | read_a),
    .write  (fill_a[0]),
    .addr   (address_a0),
    .wdata  (fill_data),
    .rdata  (data_a0)
  );

  cache_ram u_cache_a1 (
    .clk    (clk),
    .enable (fill_a[1] | read_a),
    .write  (fill_a[1]),
    .addr   (address_a1),
    .wdata  (fill_data),
    .rdata  (data_a1)
  );

  cache_ram u_cache_a2 (
    .clk    (clk),
    .enable (fill_a[2] | read_a),
    .write  (fill_a[2]),
    .addr   (address_a2),
    .wdata  (fill_data),
    .rdata  (data_a2)
  );

  cache_ram u_cache_a3 (
    .clk    (clk),
    .enable (fill_a[3] | read_a),
    .write  (fill_a[3]),
    .addr   (address_a3),
    .wdata  (fill_data),
    .rdata  (data_a3)
  );

  cache_ram u_cache_b0 (
    .clk    (clk),
    .enable (fill_b[0] | read_b),
    .write  (fill_b[0]),
    .addr   (address_b0),
    .wdata  (fill_data),
    .rdata  (data_b0)
  );

  cache_ram u_cache_b1 (
    .clk    (clk),
    .enable (fill_b[1] | read_b),
    .write  (fill_b[1]),
    .addr   (address_b1),
    .wdata  (fill_data),
    .rdata  (data_b1)
  );

  cache_ram u_cache_b2 (
    .clk    (clk),
    .enable (fill_b[2] | read_b),
    .write  (fill_b[2]),
    .addr   (address_b2),
    .wdata  (fill_data),
    .rdata  (data_b2)
  );

  cache_ram u_cache_b3 (
    .clk    (clk),
    .enable (fill_b[3] | read_b),
    .write  (fill_b[3]),
    .addr   (address_b3),
    .wdata  (fill_data),
    .rdata  (data_b3)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The set select of the read data drives 1,024 multiplexers over the length of the
  // cache row. One copy of it for each 32-bit word keeps it off a buffer tree (plan
  // section 15.3); synthesis keeps every copy.
  reg  [31:0]   data_set_q;
  wire [1023:0] set_a_data = {data_a3, data_a2, data_a1, data_a0};
  wire [1023:0] set_b_data = {data_b3, data_b2, data_b1, data_b0};

  always @(posedge clk) begin
    data_set_q <= {32{read_set}};
  end

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : g_read_word
      assign read_data[32 * word +: 32] = data_set_q[word] ? set_b_data[32 * word +: 32] :
                                                             set_a_data[32 * word +: 32];
    end
  endgenerate

endmodule
