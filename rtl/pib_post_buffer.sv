// Posting output buffer and the credited, registered posting stream of the slice.
module pib_post_buffer #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WORDS FROM THE WALKER
  input  logic         reserve,
  output logic         space,
  output logic         empty,
  input  logic         write_valid,
  input  logic         write_hdr,
  input  logic         write_last,
  input  logic [127:0] write_data,

  // POSTING STREAM
  output logic         pst_valid,
  output logic         pst_hdr,
  output logic         pst_last,
  output logic [127:0] pst_data,
  input  logic         pst_credit
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [129:0]       entry_words [2**PTR_W];
  logic [DEPTH-1:0]   entry_clk;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] reserved;
  logic [COUNT_W-1:0] stored;
  logic [1:0]         credits;
  logic [129:0]       head;
  logic               send;
  logic               data_clk;

  // OCCUPANCY
  // A word is reserved when the walker issues it, a cycle before it lands, and
  // released when it moves to the output register.
  assign space = reserved != COUNT_W'(DEPTH);
  assign empty = reserved == COUNT_W'(0);

  // A returned credit is spent in the cycle it arrives, which closes the
  // three-cycle credit loop of the merge node at one word a cycle.
  assign send = (stored != COUNT_W'(0)) & ((credits != 2'd0) | pst_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= '0;
      stored    <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      credits   <= 2'(pib_pkg::PST_CREDITS);
    end else begin
      reserved <= reserved + COUNT_W'(reserve) - COUNT_W'(send);
      stored   <= stored + COUNT_W'(write_valid) - COUNT_W'(send);
      credits  <= credits + {1'b0, pst_credit} - {1'b0, send};
      if (write_valid) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // A credit can only come back for a word that was sent.
  // The check waits for a first reset of at least four edges, so a random
  // power-up state is not judged. A reset input that comes from a register, as
  // in the top, holds a random value for the first edges and can look like a
  // short reset.
  logic [2:0] reset_low  = 3'd0;  // edges in a row with rst_n low, up to 4
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n ? 3'd0 : reset_low + 3'(reset_low != 3'd4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= reset_seen | (reset_low >= 3'd3);
    end else if (reset_seen && pst_credit) begin
      a_credit_return: assert (credits != 2'(pib_pkg::PST_CREDITS));
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pib_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid & (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [129:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {write_last, write_hdr, write_data};
    end

    assign entry_words[i] = word;
  end

  // Pointer values past the last entry are never reached and read zero.
  for (genvar i = DEPTH; i < 2**PTR_W; i++) begin : g_unused
    assign entry_words[i] = '0;
  end

  assign head = entry_words[read_ptr];

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pst_valid <= 1'b0;
      pst_hdr   <= 1'b0;
      pst_last  <= 1'b0;
    end else begin
      pst_valid <= send;
      pst_hdr   <= send & head[128];
      pst_last  <= send & head[129];
    end
  end

  pib_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pst_data <= head[127:0];
  end

endmodule
