// Occupied flags of the buckets of one way.
module pib_ins_slots
  import pib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [IDX_W-1:0]     read_index,
  output logic                 used,
  input  logic                 set,
  input  logic [IDX_W-1:0]     set_index
);

  localparam int GROUP_BITS = 32;
  localparam int GROUPS     = BUCKETS / GROUP_BITS;
  localparam int BIT_W      = $clog2(GROUP_BITS);

  logic [BUCKETS-1:0]    occupied;
  logic                  wipe;
  logic [GROUP_BITS-1:0] set_bit;

  assign wipe    = ~rst_n | clear;
  assign set_bit = GROUP_BITS'(1) << set_index[BIT_W-1:0];

  // FLAG GROUPS
  // A group is clocked only to clear it or to set one of its flags, so the
  // flag to set is chosen by the low index bits alone.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  group_clk;
    logic [GROUP_BITS-1:0] flags;

    pib_clock_gate u_gate (
      .clk         (clk),
      .enable      (wipe | (set & (set_index[IDX_W-1:BIT_W] == (IDX_W-BIT_W)'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n || clear) begin
        flags <= '0;
      end else begin
        flags <= flags | set_bit;
      end
    end

    assign occupied[GROUP_BITS*g +: GROUP_BITS] = flags;
  end

  assign used = occupied[read_index];

endmodule
