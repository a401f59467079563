// Stash for new keys whose two buckets are both taken.
module pib_ins_stash
  import pib_pkg::*;
#(
  parameter int STATE_W = 26
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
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
  // A key is written only with its first state, so the two fields of an
  // entry have gates of their own.
  for (genvar e = 0; e < STASH_SLOTS; e++) begin : g_entry
    logic               key_clk;
    logic               state_clk;
    logic [KEY_W-1:0]   entry_key;
    logic [STATE_W-1:0] entry_state;

    pib_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc & alloc_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    pib_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_write[e]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge key_clk) begin
      entry_key <= alloc_key;
    end

    always_ff @(posedge state_clk) begin
      entry_state <= state_data;
    end

    assign key[e]   = entry_key;
    assign state[e] = entry_state;
    assign hit[e]   = valid[e] && key[e] == lookup_key;
  end

  // FREE ENTRIES
  assign free        = ~valid;
  assign free_first  = free & (~free + 1'b1);
  assign free_rest   = free & ~free_first;
  assign free_second = free_rest & (~free_rest + 1'b1);

endmodule
