// Drain side of the slice: sort, walk, posting buffer and the clear that ends a chunk.
module pib_drain_path #(
  parameter int POST_BUF_DEPTH = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // INSERT SIDE
  input  logic           drained,
  input  logic [7:0]     keys_stored,
  input  logic [10:0]    offsets_stored,
  input  logic [15:0]    drops,
  input  logic [3:0]     flags,
  input  logic           append,
  input  logic [3:0]     append_digit,
  input  logic [8*32-1:0] stash_state,
  output logic [6:0]     link_addr,
  input  logic [6:0]     link_next,
  output logic           clear,

  // PHASE
  output logic [2:0]     owns_rams,
  output logic           idle,
  output logic           ended,

  // SORT SRAM
  output logic           sort_en,
  output logic           sort_we,
  output logic [7:0]     sort_addr,
  output logic [127:0]   sort_wdata,
  input  logic [73:0]    sort_rdata,

  // STATE AND OFFSET SRAMS, READ ONLY
  output logic           state_en0,
  output logic           state_en1,
  output logic [7:0]     state_addr,
  input  logic [31:0]    state_rdata0,
  input  logic [31:0]    state_rdata1,
  output logic           offset_en,
  output logic [7:0]     offset_addr,
  input  logic [127:0]   offset_rdata,

  // POSTING STREAM
  output logic           pst_valid,
  output logic           pst_hdr,
  output logic           pst_last,
  output logic [127:0]   pst_data,
  input  logic           pst_credit
);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_SORT,
    DRAIN_WALK,
    DRAIN_FLUSH,
    DRAIN_CLEAR,
    DRAIN_FINISH
  } drain_state_t;

  drain_state_t state;

  logic         sort_start;
  logic         sort_done;
  logic         walk_done;
  logic         sorting;
  logic [51:0]  end_fields;

  logic         sorter_en;
  logic         sorter_we;
  logic [7:0]   sorter_addr;
  logic         walker_sort_en;
  logic [7:0]   walker_sort_addr;

  logic         space;
  logic         empty;
  logic         issue;
  logic         word_valid;
  logic         word_hdr;
  logic         word_last;
  logic [127:0] word_data;

  // PHASE SEQUENCE
  // The SRAM port select is kept in one register per SRAM group (sort, state,
  // offset) so that each drives only the muxes beside its own macros.
  assign sort_start = (state == DRAIN_IDLE) & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= DRAIN_IDLE;
      owns_rams <= 3'b000;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (drained) begin
            state     <= DRAIN_SORT;
            owns_rams <= 3'b111;
          end
        end
        DRAIN_SORT: begin
          if (sort_done) begin
            state <= DRAIN_WALK;
          end
        end
        DRAIN_WALK: begin
          if (walk_done) begin
            state     <= DRAIN_FLUSH;
            owns_rams <= 3'b000;
          end
        end
        DRAIN_FLUSH: begin
          if (empty) begin
            state <= DRAIN_CLEAR;
          end
        end
        DRAIN_CLEAR: begin
          state <= DRAIN_FINISH;
        end
        default: begin
          if (!drained) begin
            state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // The insert side drops drained on the clear, so the finish state waits for
  // it to avoid starting a second drain of the same chunk.
  assign clear = state == DRAIN_CLEAR;
  assign idle  = state == DRAIN_IDLE;
  assign ended = walk_done;

  // END WORD
  // Bits 15:0 keys, 31:16 offsets, 47:32 dropped records, 51:48 flags.
  assign end_fields = {flags, drops, 5'd0, offsets_stored, 8'd0, keys_stored};

  // SORTER
  pib_sorter u_sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .append       (append),
    .append_digit (append_digit),
    .start        (sort_start),
    .clear        (clear),
    .key_count    (keys_stored),
    .done         (sort_done),
    .sort_en      (sorter_en),
    .sort_we      (sorter_we),
    .sort_addr    (sorter_addr),
    .sort_wdata   (sort_wdata),
    .sort_rdata   (sort_rdata)
  );

  // WALKER
  pib_walker u_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (sort_done),
    .key_count    (keys_stored),
    .end_fields   (end_fields),
    .done         (walk_done),
    .sort_en      (walker_sort_en),
    .sort_addr    (walker_sort_addr),
    .sort_rdata   (sort_rdata),
    .state_en0    (state_en0),
    .state_en1    (state_en1),
    .state_addr   (state_addr),
    .state_rdata0 (state_rdata0),
    .state_rdata1 (state_rdata1),
    .stash_state  (stash_state),
    .offset_en    (offset_en),
    .offset_addr  (offset_addr),
    .offset_rdata (offset_rdata),
    .link_addr    (link_addr),
    .link_next    (link_next),
    .space        (space),
    .issue        (issue),
    .word_valid   (word_valid),
    .word_hdr     (word_hdr),
    .word_last    (word_last),
    .word_data    (word_data)
  );

  // SORT SRAM PORT
  assign sorting   = state == DRAIN_SORT;
  assign sort_en   = sorter_en | walker_sort_en;
  assign sort_we   = sorter_we;
  assign sort_addr = sorting ? sorter_addr : walker_sort_addr;

  // POSTING BUFFER
  pib_post_buffer #(
    .DEPTH (POST_BUF_DEPTH)
  ) u_post_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reserve     (issue),
    .space       (space),
    .empty       (empty),
    .write_valid (word_valid),
    .write_hdr   (word_hdr),
    .write_last  (word_last),
    .write_data  (word_data),
    .pst_valid   (pst_valid),
    .pst_hdr     (pst_hdr),
    .pst_last    (pst_last),
    .pst_data    (pst_data),
    .pst_credit  (pst_credit)
  );

endmodule
