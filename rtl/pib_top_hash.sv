// H3 hash of one key in two stages: registered partial sums, then their final XOR.
module pib_top_hash
  import pib_pkg::*;
(
  input  logic                 clk,
  input  logic [KEY_W-1:0]     key,
  input  logic [SEED_BITS-1:0] seed,
  output logic [HASH_W-1:0]    hash
);

  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = KEY_W / GROUPS;

  logic [HASH_W-1:0][KEY_W-1:0]  column;     // column[j][i] is S[i][j]
  logic [HASH_W-1:0][GROUPS-1:0] partial;

  // SEED MATRIX
  always_comb begin
    for (int i = 0; i < KEY_W; i++) begin
      for (int j = 0; j < HASH_W; j++) begin
        column[j][i] = seed[HASH_W * i + j];
      end
    end
  end

  // STAGE A
  always_ff @(posedge clk) begin
    for (int j = 0; j < HASH_W; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial[j][g] <= ^(key[g * GROUP_BITS +: GROUP_BITS] & column[j][g * GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // STAGE B
  always_comb begin
    for (int j = 0; j < HASH_W; j++) begin
      hash[j] = ^partial[j];
    end
  end

endmodule
