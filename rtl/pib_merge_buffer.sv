// Three-entry landing buffer of one merge input, with a registered credit for every word taken out.
module pib_merge_buffer
  import pib_pkg::*;
#(
  parameter int WORD_W = POST_W + 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [WORD_W-1:0] in_word,
  output logic              credit,

  input  logic              pop,
  output logic [1:0]        count,
  output logic [WORD_W-1:0] head,
  output logic [KEY_W-1:0]  next_key
);

  // The entries shift towards the head on a pop, so the head and the key
  // behind it are read straight from registers by the merge decision.
  logic [WORD_W-1:0] entry1;
  logic [WORD_W-1:0] entry2;
  logic [1:0]        fill;
  logic              shift0;
  logic              shift1;
  logic              load0;
  logic              load1;
  logic              load2;
  logic              clk0;
  logic              clk1;
  logic              clk2;

  // WRITE POSITION
  assign fill   = count - 2'(pop);
  assign shift0 = pop & count[1];
  assign shift1 = pop & (count == 2'd3);
  assign load0  = shift0 | (in_valid & (fill == 2'd0));
  assign load1  = shift1 | (in_valid & (fill == 2'd1));
  assign load2  = in_valid & (fill == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      credit <= 1'b0;
    end else begin
      count  <= fill + 2'(in_valid);
      credit <= pop;
    end
  end

  // ENTRIES
  pib_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  pib_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  pib_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (load2),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk0) begin
    head <= shift0 ? entry1 : in_word;
  end

  always_ff @(posedge clk1) begin
    entry1 <= shift1 ? entry2 : in_word;
  end

  always_ff @(posedge clk2) begin
    entry2 <= in_word;
  end

  assign next_key = entry1[KEY_W-1:0];

endmodule
