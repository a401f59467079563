// Two-stage synchronizer for a level that crosses between clocks.
module pib_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= in;
    stage2 <= stage1;
  end

  assign out = stage2;

endmodule
