// Stash for new keys whose two buckets are both taken.
module pib_ins_stash
  import pib_pkg::*;
#(
  parameter int STATE_W = 26
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,

  // LOOKUP
  input  logic [KEY_W-1:0]                    lookup_key,
  output logic [STASH_SLOTS-1:0]              hit,
  output logic [STASH_SLOTS-1:0]              free_first,   // lowest free entry
  output logic [STASH_SLOTS-1:0]              free_second,  // lowest free entry above it

  // UPDATE
  input  logic                                alloc,
  input  logic [STASH_SLOTS-1:0]              alloc_entry,
  input  logic [KEY_W-1:0]                    alloc_key,
  input  logic [STASH_SLOTS-1:0]              state_write,
  input  logic [STATE_W-1:0]                  state_data,

  // CONTENTS
  output logic [STASH_SLOTS-1:0][STATE_W-1:0] state,
  output logic [3:0]                          used
);

  logic [STASH_SLOTS-1:0] valid;
  logic [KEY_W-1:0]       key [STASH_SLOTS];
  logic [STASH_SLOTS-1:0] free;
  logic [STASH_SLOTS-1:0] free_rest;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      used  <= '0;
    end else begin
      valid <= valid | (alloc_entry & {STASH_SLOTS{alloc}});
      used  <= used + {3'd0, alloc};
    end
  end

  // ENTRIES
  for (genvar e = 0; e < STASH_SLOTS; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc && alloc_entry[e]) begin
        key[e] <= alloc_key;
      end
      if (state_write[e]) begin
        state[e] <= state_data;
      end
    end

    assign hit[e] = valid[e] && key[e] == lookup_key;
  end

  // FREE ENTRIES
  assign free        = ~valid;
  assign free_first  = free & (~free + 1'b1);
  assign free_rest   = free & ~free_first;
  assign free_second = free_rest & (~free_rest + 1'b1);

endmodule
