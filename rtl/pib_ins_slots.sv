// Occupied flags of the buckets of one way.
module pib_ins_slots
  import pib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [IDX_W-1:0]     read_index,
  output logic                 used,
  input  logic                 set,
  input  logic [IDX_W-1:0]     set_index
);

  logic [BUCKETS-1:0] occupied;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      occupied <= '0;
    end else if (set) begin
      occupied[set_index] <= 1'b1;
    end
  end

  assign used = occupied[read_index];

endmodule
