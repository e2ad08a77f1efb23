// ============================================================================
// newton_fifo.v
// Sixteen-entry FIFO of guesses between Newton steps
// ============================================================================

module newton_fifo #(
  parameter WIDTH = 40
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             clear,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output reg              avail
);

  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [4:0] count;

  // A push into a full FIFO is dropped unless a pop frees an entry in the same cycle
  wire full = count[4];
  wire push_taken = push & (~full | pop);
  wire pop_taken = pop & avail;

  wire [4:0] next_count = count + {4'd0, push_taken} - {4'd0, pop_taken};

  // Pointers and fill level
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      avail <= 1'b0;
    end else begin
      if (push_taken)
        write_pointer <= write_pointer + 4'd1;
      if (pop_taken)
        read_pointer <= read_pointer + 4'd1;
      count <= next_count;
      avail <= |next_count;
    end
  end

  // Entries, each behind its own gate
  wire [16*WIDTH-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] data;

      clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (push_taken && write_pointer == index),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[index*WIDTH +: WIDTH] = data;
    end
  endgenerate

  assign head = entries[read_pointer*WIDTH +: WIDTH];

endmodule
