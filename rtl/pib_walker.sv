// Walker: turns the sorted entries into header and offset words, then the end word.
module pib_walker (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // CONTROL
  input  logic           start,
  input  logic [7:0]     key_count,
  input  logic [51:0]    end_fields,
  output logic           done,

  // SORTED ENTRIES
  output logic           sort_en,
  output logic [7:0]     sort_addr,
  input  logic [73:0]    sort_rdata,

  // KEY STATE
  output logic           state_en0,
  output logic           state_en1,
  output logic [7:0]     state_addr,
  input  logic [31:0]    state_rdata0,
  input  logic [31:0]    state_rdata1,
  input  logic [8*32-1:0] stash_state,

  // OFFSET BLOCKS
  output logic           offset_en,
  output logic [7:0]     offset_addr,
  input  logic [127:0]   offset_rdata,
  output logic [6:0]     link_addr,
  input  logic [6:0]     link_next,

  // POSTING BUFFER
  input  logic           space,
  output logic           issue,
  output logic           word_valid,
  output logic           word_hdr,
  output logic           word_last,
  output logic [127:0]   word_data
);

  // Three descriptors cover the four-cycle fetch when every list is two words.
  localparam int LISTS  = 3;
  localparam int DESC_W = 1 + 7 + 11 + 64;

  logic        active;

  // FETCH STATE
  logic [7:0]  fetch_index;
  logic [7:0]  fetch_next;
  logic        fetch_done;
  logic [1:0]  reserved;
  logic        sort_pending;
  logic        entry_valid;
  logic        state_pending;
  logic [73:0] entry;
  logic        entry_clk;
  logic        fetch_now;
  logic [31:0] stash_word;
  logic [18:0] stash_fields;
  logic [18:0] way0_fields;
  logic [18:0] way1_fields;
  logic [18:0] state_fields;

  // DESCRIPTOR QUEUE
  logic [DESC_W-1:0] desc_words [4];
  logic [LISTS-1:0]  desc_clk;
  logic [1:0]        desc_write;
  logic [1:0]        desc_read;
  logic [1:0]        queued;
  logic [DESC_W-1:0] desc_in;
  logic [DESC_W-1:0] desc_head;
  logic [63:0]       head_key;
  logic [10:0]       head_count;
  logic [6:0]        head_block;
  logic              head_dropped;
  logic [9:0]        head_count_less;

  // LIST STATE
  logic        list_active;
  logic [7:0]  word_index;
  logic [7:0]  word_final;
  logic [1:0]  last_lane;
  logic [6:0]  block;
  logic [6:0]  next_block;
  logic [7:0]  lists_issued;
  logic [7:0]  lists_next;
  logic        lists_done;
  logic        final_word;
  logic [3:0]  lane_on;

  logic        issue_offset;
  logic        issue_header;
  logic        issue_end;

  // WRITE STAGE
  logic        stage_offset;
  logic        stage_hdr;
  logic        stage_last;
  logic        stage_valid;
  logic [3:0]  stage_lanes;
  logic        stage_dropped;
  logic [74:0] stage_fields;
  logic [127:0] lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue_end) begin
      active <= 1'b0;
    end
  end

  // SORTED ENTRY FETCH
  // An entry is read at most every other cycle, so one entry register holds it
  // through the state read and the descriptor push that follow.
  assign fetch_now  = active & ~fetch_done & ~sort_pending & (reserved != 2'(LISTS));
  assign fetch_next = fetch_index + 8'd1;
  assign sort_en    = fetch_now;
  assign sort_addr  = {1'b0, fetch_index[6:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index   <= 8'd0;
      fetch_done    <= 1'b0;
      reserved      <= 2'd0;
      sort_pending  <= 1'b0;
      entry_valid   <= 1'b0;
      state_pending <= 1'b0;
    end else begin
      if (start) begin
        fetch_index <= 8'd0;
        fetch_done  <= key_count == 8'd0;
      end else if (fetch_now) begin
        fetch_index <= fetch_next;
        fetch_done  <= fetch_next == key_count;
      end
      reserved      <= reserved + {1'b0, fetch_now} - {1'b0, issue_header};
      sort_pending  <= fetch_now;
      entry_valid   <= sort_pending;
      state_pending <= entry_valid;
    end
  end

  pib_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (sort_pending),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= sort_rdata;
  end

  // STATE READ
  // Entry bits: 63:0 key, 64 in stash, 65 way, 73:66 bucket or 68:66 stash entry.
  assign state_en0  = entry_valid & ~entry[64] & ~entry[65];
  assign state_en1  = entry_valid & ~entry[64] & entry[65];
  assign state_addr = entry[73:66];
  assign stash_word = stash_state[32 * entry[68:66] +: 32];

  // State bits: 6:0 head block, 24:14 offset count, 25 dropped.
  assign stash_fields = {stash_word[25], stash_word[6:0], stash_word[24:14]};
  assign way0_fields  = {state_rdata0[25], state_rdata0[6:0], state_rdata0[24:14]};
  assign way1_fields  = {state_rdata1[25], state_rdata1[6:0], state_rdata1[24:14]};
  assign state_fields = entry[64] ? stash_fields : (entry[65] ? way1_fields : way0_fields);
  assign desc_in      = {state_fields, entry[63:0]};

  // DESCRIPTOR QUEUE
  for (genvar i = 0; i < LISTS; i++) begin : g_desc
    pib_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (state_pending & (desc_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (desc_clk[i])
    );

    logic [DESC_W-1:0] desc;

    always_ff @(posedge desc_clk[i]) begin
      desc <= desc_in;
    end

    assign desc_words[i] = desc;
  end

  // The read pointer never reaches the fourth word, which reads zero.
  assign desc_words[3] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 2'd0;
      desc_read  <= 2'd0;
      queued     <= 2'd0;
    end else begin
      if (state_pending) begin
        desc_write <= (desc_write == 2'(LISTS - 1)) ? 2'd0 : desc_write + 2'd1;
      end
      if (issue_header) begin
        desc_read <= (desc_read == 2'(LISTS - 1)) ? 2'd0 : desc_read + 2'd1;
      end
      queued <= queued + {1'b0, state_pending} - {1'b0, issue_header};
    end
  end

  assign desc_head       = desc_words[desc_read];
  assign head_key        = desc_head[63:0];
  assign head_count      = desc_head[74:64];
  assign head_block      = desc_head[81:75];
  assign head_dropped    = desc_head[82];
  // An offset count of 1,024 wraps to zero in ten bits, which still gives the
  // right count less one.
  assign head_count_less = head_count[9:0] - 10'd1;

  // WORD ISSUE
  assign issue_offset = active & space & list_active;
  assign issue_header = active & space & ~list_active & (queued != 2'd0);
  assign issue_end    = active & space & ~list_active & lists_done;
  assign issue        = issue_offset | issue_header | issue_end;
  assign lists_next   = lists_issued + 8'd1;
  assign done         = issue_end;

  // Offset word m of a list is row 2b + (m mod 2) of its (m div 2)-th block,
  // read across the four offset SRAMs at once.
  assign final_word  = word_index == word_final;
  assign offset_en   = issue_offset;
  assign offset_addr = {block, word_index[0]};

  // The next block is read from the link table at the first word of a block
  // and taken at the second, so the link read has a cycle of its own.
  assign link_addr = block;

  // Lanes at or past the offset count are zero in the last word.
  assign lane_on[0] = 1'b1;
  assign lane_on[1] = ~final_word | (last_lane != 2'd0);
  assign lane_on[2] = ~final_word | last_lane[1];
  assign lane_on[3] = ~final_word | (last_lane == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_active  <= 1'b0;
      lists_issued <= 8'd0;
      lists_done   <= 1'b0;
    end else begin
      if (issue_header) begin
        list_active <= 1'b1;
      end else if (issue_offset & final_word) begin
        list_active <= 1'b0;
      end

      if (start) begin
        lists_issued <= 8'd0;
        lists_done   <= key_count == 8'd0;
      end else if (issue_header) begin
        lists_issued <= lists_next;
        lists_done   <= lists_next == key_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      word_index <= 8'd0;
      word_final <= head_count_less[9:2];
      last_lane  <= head_count_less[1:0];
      block      <= head_block;
    end else if (issue_offset) begin
      word_index <= word_index + 8'd1;
      if (word_index[0]) begin
        block <= next_block;
      end else begin
        next_block <= link_next;
      end
    end
  end

  // A stored key holds 1 to 1,024 offsets.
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
    end else if (reset_seen && issue_header) begin
      a_offset_count: assert ((head_count != 11'd0) && (head_count <= 11'd1024));
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_offset <= 1'b0;
      stage_hdr    <= 1'b0;
      stage_last   <= 1'b0;
    end else begin
      stage_valid  <= issue;
      stage_offset <= issue_offset;
      stage_hdr    <= issue_header;
      stage_last   <= issue_end;
    end
  end

  always_ff @(posedge clk) begin
    stage_lanes   <= lane_on;
    stage_dropped <= head_dropped & ~issue_end;
    stage_fields  <= issue_end ? {23'd0, end_fields} : {head_count, head_key};
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lanes[32*k +: 32] = offset_rdata[32*k +: 32] & {32{stage_lanes[k]}};
  end

  // Header: 63:0 key, 74:64 offset count, 96 dropped. End word: 51:0.
  assign word_valid = stage_valid;
  assign word_hdr   = stage_hdr;
  assign word_last  = stage_last;
  assign word_data  = stage_offset ? lanes : {31'd0, stage_dropped, 21'd0, stage_fields};

endmodule
