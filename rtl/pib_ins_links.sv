// Block link table: the next block of the chain that each block belongs to.
module pib_ins_links
  import pib_pkg::*;
(
  input  logic       clk,
  input  logic       write,
  input  logic [6:0] write_block,
  input  logic [6:0] write_next,
  input  logic [6:0] read_block,
  output logic [6:0] read_next
);

  logic [6:0] next_block [MAX_BLOCKS];

  always_ff @(posedge clk) begin
    if (write) begin
      next_block[write_block] <= write_next;
    end
  end

  assign read_next = next_block[read_block];

endmodule
