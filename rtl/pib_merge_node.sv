// Two-way merge of sorted posting streams, one whole list at a time, ending in one summed end word.
module pib_merge_node
  import pib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // INPUT A
  input  logic              a_valid,
  input  logic              a_hdr,
  input  logic              a_last,
  input  logic [POST_W-1:0] a_data,
  output logic              a_credit,

  // INPUT B
  input  logic              b_valid,
  input  logic              b_hdr,
  input  logic              b_last,
  input  logic [POST_W-1:0] b_data,
  output logic              b_credit,

  // OUTPUT
  output logic              out_valid,
  output logic              out_hdr,
  output logic              out_last,
  output logic [POST_W-1:0] out_data,
  input  logic              out_credit
);

  localparam int WORD_W = POST_W + 2;    // {last, hdr, data}
  localparam int LAST   = POST_W + 1;
  localparam int HDR    = POST_W;
  localparam int PARTS  = 4;
  localparam int PART_W = KEY_W / PARTS;

  logic [WORD_W-1:0] a_word;
  logic [WORD_W-1:0] b_word;
  logic [1:0]        a_count;
  logic [1:0]        b_count;
  logic [WORD_W-1:0] a_head;
  logic [WORD_W-1:0] b_head;
  logic [KEY_W-1:0]  a_next_key;
  logic [KEY_W-1:0]  b_next_key;
  logic              a_pop;
  logic              b_pop;

  logic              in_list;     // a list from the current input is being sent
  logic              current;     // 0 for input A, 1 for input B
  logic [PARTS-1:0]  part_less;   // compare of the two heads of the next cycle, by key part
  logic [PARTS-1:0]  part_equal;
  logic              end_sent;
  logic [1:0]        credits;

  logic              a_present;
  logic              b_present;
  logic              a_offset;
  logic              b_offset;
  logic              both_end;
  logic              streaming;
  logic              choosing;
  logic              a_less;
  logic              pick_b;
  logic              take_b;
  logic              send;
  logic              a_use_next;
  logic              b_use_next;
  logic [KEY_W-1:0]  a_key;
  logic [KEY_W-1:0]  b_key;
  logic [15:0]       end_keys;
  logic [15:0]       end_offsets;
  logic [16:0]       end_drops;
  logic [3:0]        end_flags;
  logic [WORD_W-1:0] end_word;
  logic [WORD_W-1:0] send_word;
  logic [WORD_W-1:0] out_word;
  logic              out_clk;

  // LANDING BUFFERS
  assign a_word = {a_last, a_hdr, a_data};
  assign b_word = {b_last, b_hdr, b_data};

  pib_merge_buffer u_buffer_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (a_valid),
    .in_word  (a_word),
    .credit   (a_credit),
    .pop      (a_pop),
    .count    (a_count),
    .head     (a_head),
    .next_key (a_next_key)
  );

  pib_merge_buffer u_buffer_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (b_valid),
    .in_word  (b_word),
    .credit   (b_credit),
    .pop      (b_pop),
    .count    (b_count),
    .head     (b_head),
    .next_key (b_next_key)
  );

  // HEAD DECODE
  assign a_present = |a_count;
  assign b_present = |b_count;
  assign a_offset  = ~a_head[HDR] & ~a_head[LAST];
  assign b_offset  = ~b_head[HDR] & ~b_head[LAST];
  assign both_end  = a_head[LAST] & b_head[LAST];

  // DECISION
  // A list ends where the head of its input is no longer an offset word. The
  // next list is then chosen in the same cycle from the compare registered in
  // the cycle before, so a list change costs no cycle.
  assign streaming = in_list & (current ? b_present & b_offset : a_present & a_offset);
  assign choosing  = ~end_sent & a_present & b_present
                   & (~in_list | (current ? ~b_offset : ~a_offset));
  assign pick_b    = a_head[LAST] | (~b_head[LAST] & ~a_less);
  assign take_b    = streaming ? current : pick_b;
  assign send      = ((|credits) | out_credit) & (streaming | choosing);
  assign a_pop     = send & (~take_b | (choosing & both_end));
  assign b_pop     = send & (take_b | (choosing & both_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_list  <= 1'b0;
      current  <= 1'b0;
      end_sent <= 1'b0;
      credits  <= 2'(PST_CREDITS);
    end else begin
      if (send & choosing) begin
        in_list <= ~both_end;
        current <= pick_b;
      end
      end_sent <= send & choosing & both_end;
      credits  <= credits - 2'(send) + 2'(out_credit);
    end
  end

  // NEXT HEADS COMPARE
  // Each input offers the word that will be its head in the next cycle: the
  // word behind the head while an offset word of the current list may leave,
  // else the head, and the landing word where the buffer holds none.
  assign a_use_next = in_list & ~current & a_present & a_offset;
  assign b_use_next = in_list & current & b_present & b_offset;

  always_comb begin
    if (a_use_next) begin
      a_key = a_count[1] ? a_next_key : a_data[KEY_W-1:0];
    end else begin
      a_key = a_present ? a_head[KEY_W-1:0] : a_data[KEY_W-1:0];
    end
    if (b_use_next) begin
      b_key = b_count[1] ? b_next_key : b_data[KEY_W-1:0];
    end else begin
      b_key = b_present ? b_head[KEY_W-1:0] : b_data[KEY_W-1:0];
    end
  end

  // The compare is split at the register so that neither cycle holds a whole
  // 64-bit compare behind the candidate select.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      part_less[p]  <= a_key[p * PART_W +: PART_W] < b_key[p * PART_W +: PART_W];
      part_equal[p] <= a_key[p * PART_W +: PART_W] == b_key[p * PART_W +: PART_W];
    end
  end

  always_comb begin
    a_less = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      a_less = part_less[p] | (part_equal[p] & a_less);
    end
  end

  // END WORD
  assign end_keys    = a_head[15:0] + b_head[15:0];
  assign end_offsets = a_head[31:16] + b_head[31:16];
  assign end_drops   = {1'b0, a_head[47:32]} + {1'b0, b_head[47:32]};
  assign end_flags   = a_head[51:48] | b_head[51:48];

  always_comb begin
    end_word         = '0;
    end_word[LAST]   = 1'b1;
    end_word[15:0]   = end_keys;
    end_word[31:16]  = end_offsets;
    end_word[47:32]  = end_drops[16] ? 16'hFFFF : end_drops[15:0];
    end_word[51:48]  = end_flags;
  end

  // OUTPUT
  always_comb begin
    if (choosing & both_end) begin
      send_word = end_word;
    end else if (take_b) begin
      send_word = b_head;
    end else begin
      send_word = a_head;
    end
  end

  pib_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= send_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  assign out_last = out_word[LAST];
  assign out_hdr  = out_word[HDR];
  assign out_data = out_word[POST_W-1:0];

endmodule
