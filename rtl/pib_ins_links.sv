// Block link table: the next block of the chain that each block belongs to.
module pib_ins_links
  import pib_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write,
  input  logic [6:0] write_block,
  input  logic [6:0] write_next,
  input  logic [6:0] read_block,
  output logic [6:0] read_next
);

  logic [6:0] next_block [MAX_BLOCKS];

  // ENTRIES
  // Every entry has its own write enable, so each gets a gate of its own.
  for (genvar b = 0; b < MAX_BLOCKS; b++) begin : g_entry
    logic       entry_clk;
    logic [6:0] entry_next;

    pib_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_block == 7'(b))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_next <= write_next;
    end

    assign next_block[b] = entry_next;
  end

  assign read_next = next_block[read_block];

endmodule
