// One slice of the posting index: bucket table, offset store, sorter and walker.
module pib_slice #(
  parameter int POST_BUF_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // DISPATCH
  input  logic         ins_open,
  input  logic [1:0]   ins_valid,
  input  logic         ins_pair,
  input  logic         ins_close,
  input  logic [63:0]  ins_key0,
  input  logic [31:0]  ins_off0,
  input  logic [15:0]  ins_idx0,
  input  logic [63:0]  ins_key1,
  input  logic [31:0]  ins_off1,
  input  logic [15:0]  ins_idx1,

  // STATUS
  output logic         sl_full,
  output logic         sl_idle,

  // POSTING STREAM
  output logic         pst_valid,
  output logic         pst_hdr,
  output logic         pst_last,
  output logic [127:0] pst_data,
  input  logic         pst_credit,

  // REGISTER RING
  input  logic         ring_i_valid,
  input  logic [7:0]   ring_i_data,
  output logic         ring_o_valid,
  output logic [7:0]   ring_o_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESETS
  logic         core_rst_n;
  logic         control_rst_n;
  logic         insert_rst_n;
  logic         drain_rst_n;
  logic         ring_core_rst_n;
  logic         ring_side_rst_n;

  // CHUNK CONTROL
  logic         open_seen;
  logic         chunk_start;
  logic         intake_enable;
  logic         idle_now;
  logic         core_idle;
  logic         cfg_pending;

  // RING REGISTERS AND COUNTERS
  logic [7:0]   key_limit;
  logic [10:0]  offset_limit;
  logic [7:0]   full_margin;
  logic [3:0]   stash_margin;
  logic         counts_held;
  logic [7:0]   count_keys;
  logic [10:0]  count_offsets;
  logic [15:0]  count_drops;
  logic [3:0]   count_flags;
  logic [3:0]   count_stash;

  // INSERT SIDE
  logic         insert_busy;
  logic         drained;
  logic         clear;
  logic [7:0]   keys_stored;
  logic [10:0]  offsets_stored;
  logic [15:0]  drops;
  logic [3:0]   flags;
  logic [3:0]   stash_used;
  logic [8*32-1:0] stash_state;
  logic [6:0]   link_addr;
  logic [6:0]   link_next;

  logic         key_en0;
  logic         key_we0;
  logic [7:0]   key_addr0;
  logic [63:0]  key_wdata0;
  logic [63:0]  key_rdata0;
  logic         key_en1;
  logic         key_we1;
  logic [7:0]   key_addr1;
  logic [63:0]  key_wdata1;
  logic [63:0]  key_rdata1;
  logic         insert_state_en0;
  logic         insert_state_we0;
  logic [7:0]   insert_state_addr0;
  logic [31:0]  insert_state_wdata0;
  logic         insert_state_en1;
  logic         insert_state_we1;
  logic [7:0]   insert_state_addr1;
  logic [31:0]  insert_state_wdata1;
  logic [3:0]   insert_offset_en;
  logic [3:0]   insert_offset_we;
  logic [4*8-1:0]  insert_offset_addr;
  logic [4*32-1:0] insert_offset_wdata;
  logic         insert_sort_en;
  logic         insert_sort_we;
  logic [7:0]   insert_sort_addr;
  logic [127:0] insert_sort_wdata;

  // DRAIN SIDE
  logic [2:0]   owns_rams;
  logic         owns_sort;
  logic         owns_state;
  logic         owns_offset;
  logic         drain_idle;
  logic         drain_ended;
  logic         drain_sort_en;
  logic         drain_sort_we;
  logic [7:0]   drain_sort_addr;
  logic [127:0] drain_sort_wdata;
  logic         drain_state_en0;
  logic         drain_state_en1;
  logic [7:0]   drain_state_addr;
  logic         drain_offset_en;
  logic [7:0]   drain_offset_addr;

  // SRAM READ DATA
  logic [31:0]  state_rdata0;
  logic [31:0]  state_rdata1;
  logic [4*32-1:0] offset_rdata;
  logic [127:0] sort_rdata;

  // RESET REGISTERS
  // The boundary register is followed by one copy per unit, which keeps each
  // reset net to the size of its unit.
  always_ff @(posedge clk) begin
    core_rst_n      <= rst_n;
    control_rst_n   <= core_rst_n;
    insert_rst_n    <= core_rst_n;
    drain_rst_n     <= core_rst_n;
    ring_core_rst_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_side_rst_n <= ring_rst_n;
  end

  // CHUNK CONTROL
  // The insert side is busy from the first lane or the close of a chunk until
  // the clear. A ring word taken in the first cycle of ins_open still lands
  // before the first insert of the chunk is decided.
  assign chunk_start = ins_open & ~open_seen & intake_enable;
  // open_seen covers the cycle after the close, before the insert side has
  // registered it, so an empty chunk never shows a one-cycle idle.
  assign idle_now    = ~ins_open & ~open_seen & ~insert_busy & drain_idle;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      open_seen     <= 1'b0;
      intake_enable <= 1'b0;
      core_idle     <= 1'b0;
      sl_idle       <= 1'b0;
    end else begin
      open_seen <= ins_open;
      if (sl_idle) begin
        intake_enable <= 1'b1;
      end
      core_idle <= idle_now;
      sl_idle   <= idle_now & ~cfg_pending;
    end
  end

  // COUNTERS FOR THE RING
  // The insert side clears its counts with the tables, so the ring copy is
  // frozen at the end word and follows again from the next chunk.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      counts_held   <= 1'b0;
      count_keys    <= 8'd0;
      count_offsets <= 11'd0;
      count_drops   <= 16'd0;
      count_flags   <= 4'd0;
      count_stash   <= 4'd0;
    end else begin
      if (drain_ended) begin
        counts_held <= 1'b1;
      end else if (chunk_start) begin
        counts_held <= 1'b0;
      end
      if (!counts_held) begin
        count_keys    <= keys_stored;
        count_offsets <= offsets_stored;
        count_drops   <= drops;
        count_flags   <= flags;
        count_stash   <= stash_used;
      end
    end
  end

  // RING NODE
  pib_slice_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_side_rst_n),
    .ring_i_valid  (ring_i_valid),
    .ring_i_data   (ring_i_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_data   (ring_o_data),
    .clk           (clk),
    .rst_n         (ring_core_rst_n),
    .core_idle     (core_idle),
    .key_limit     (key_limit),
    .offset_limit  (offset_limit),
    .full_margin   (full_margin),
    .stash_margin  (stash_margin),
    .cfg_pending   (cfg_pending),
    .count_keys    ({8'd0, count_keys}),
    .count_offsets ({5'd0, count_offsets}),
    .count_drops   (count_drops),
    .count_status  ({count_stash, 4'd0, count_flags})
  );

  // INSERT PATH
  pib_insert_path u_insert (
    .clk            (clk),
    .rst_n          (insert_rst_n),
    .scan_en        (scan_en),
    .intake_enable  (intake_enable),
    .ins_open       (ins_open),
    .ins_valid      (ins_valid),
    .ins_pair       (ins_pair),
    .ins_close      (ins_close),
    .ins_key0       (ins_key0),
    .ins_off0       (ins_off0),
    .ins_idx0       (ins_idx0),
    .ins_key1       (ins_key1),
    .ins_off1       (ins_off1),
    .ins_idx1       (ins_idx1),
    .key_limit      (key_limit),
    .offset_limit   (offset_limit),
    .full_margin    (full_margin),
    .stash_margin   (stash_margin),
    .sl_full        (sl_full),
    .busy           (insert_busy),
    .drained        (drained),
    .clear          (clear),
    .keys_stored    (keys_stored),
    .offsets_stored (offsets_stored),
    .drops          (drops),
    .flags          (flags),
    .stash_used     (stash_used),
    .key_en0        (key_en0),
    .key_we0        (key_we0),
    .key_addr0      (key_addr0),
    .key_wdata0     (key_wdata0),
    .key_rdata0     (key_rdata0),
    .key_en1        (key_en1),
    .key_we1        (key_we1),
    .key_addr1      (key_addr1),
    .key_wdata1     (key_wdata1),
    .key_rdata1     (key_rdata1),
    .state_en0      (insert_state_en0),
    .state_we0      (insert_state_we0),
    .state_addr0    (insert_state_addr0),
    .state_wdata0   (insert_state_wdata0),
    .state_rdata0   (state_rdata0),
    .state_en1      (insert_state_en1),
    .state_we1      (insert_state_we1),
    .state_addr1    (insert_state_addr1),
    .state_wdata1   (insert_state_wdata1),
    .state_rdata1   (state_rdata1),
    .offset_en      (insert_offset_en),
    .offset_we      (insert_offset_we),
    .offset_addr    (insert_offset_addr),
    .offset_wdata   (insert_offset_wdata),
    .sort_en        (insert_sort_en),
    .sort_we        (insert_sort_we),
    .sort_addr      (insert_sort_addr),
    .sort_wdata     (insert_sort_wdata),
    .stash_state    (stash_state),
    .link_addr      (link_addr),
    .link_next      (link_next)
  );

  // DRAIN PATH
  // Digit 0 of every new key is counted as the insert side appends it.
  pib_drain_path #(
    .POST_BUF_DEPTH (POST_BUF_DEPTH)
  ) u_drain (
    .clk            (clk),
    .rst_n          (drain_rst_n),
    .scan_en        (scan_en),
    .drained        (drained),
    .keys_stored    (keys_stored),
    .offsets_stored (offsets_stored),
    .drops          (drops),
    .flags          (flags),
    .append         (insert_sort_en & insert_sort_we),
    .append_digit   (insert_sort_wdata[3:0]),
    .stash_state    (stash_state),
    .link_addr      (link_addr),
    .link_next      (link_next),
    .clear          (clear),
    .owns_rams      (owns_rams),
    .idle           (drain_idle),
    .ended          (drain_ended),
    .sort_en        (drain_sort_en),
    .sort_we        (drain_sort_we),
    .sort_addr      (drain_sort_addr),
    .sort_wdata     (drain_sort_wdata),
    .sort_rdata     (sort_rdata[73:0]),
    .state_en0      (drain_state_en0),
    .state_en1      (drain_state_en1),
    .state_addr     (drain_state_addr),
    .state_rdata0   (state_rdata0),
    .state_rdata1   (state_rdata1),
    .offset_en      (drain_offset_en),
    .offset_addr    (drain_offset_addr),
    .offset_rdata   (offset_rdata),
    .pst_valid      (pst_valid),
    .pst_hdr        (pst_hdr),
    .pst_last       (pst_last),
    .pst_data       (pst_data),
    .pst_credit     (pst_credit)
  );

  assign owns_sort   = owns_rams[0];
  assign owns_state  = owns_rams[1];
  assign owns_offset = owns_rams[2];

  // BUCKET KEY SRAMS
  pib_sram_256x64 u_key_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (key_en0),
    .write   (key_we0),
    .addr    (key_addr0),
    .wdata   (key_wdata0),
    .rdata   (key_rdata0)
  );

  pib_sram_256x64 u_key_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (key_en1),
    .write   (key_we1),
    .addr    (key_addr1),
    .wdata   (key_wdata1),
    .rdata   (key_rdata1)
  );

  // BUCKET STATE SRAMS
  // The drain side only reads them, so the insert side keeps the write data.
  pib_sram_256x32 u_state_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_state ? drain_state_en0 : insert_state_en0),
    .write   (~owns_state & insert_state_we0),
    .addr    (owns_state ? drain_state_addr : insert_state_addr0),
    .wdata   (insert_state_wdata0),
    .rdata   (state_rdata0)
  );

  pib_sram_256x32 u_state_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_state ? drain_state_en1 : insert_state_en1),
    .write   (~owns_state & insert_state_we1),
    .addr    (owns_state ? drain_state_addr : insert_state_addr1),
    .wdata   (insert_state_wdata1),
    .rdata   (state_rdata1)
  );

  // OFFSET SRAMS
  pib_sram_256x32 u_offset_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_offset ? drain_offset_en : insert_offset_en[0]),
    .write   (~owns_offset & insert_offset_we[0]),
    .addr    (owns_offset ? drain_offset_addr : insert_offset_addr[7:0]),
    .wdata   (insert_offset_wdata[31:0]),
    .rdata   (offset_rdata[31:0])
  );

  pib_sram_256x32 u_offset_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_offset ? drain_offset_en : insert_offset_en[1]),
    .write   (~owns_offset & insert_offset_we[1]),
    .addr    (owns_offset ? drain_offset_addr : insert_offset_addr[15:8]),
    .wdata   (insert_offset_wdata[63:32]),
    .rdata   (offset_rdata[63:32])
  );

  pib_sram_256x32 u_offset_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_offset ? drain_offset_en : insert_offset_en[2]),
    .write   (~owns_offset & insert_offset_we[2]),
    .addr    (owns_offset ? drain_offset_addr : insert_offset_addr[23:16]),
    .wdata   (insert_offset_wdata[95:64]),
    .rdata   (offset_rdata[95:64])
  );

  pib_sram_256x32 u_offset_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_offset ? drain_offset_en : insert_offset_en[3]),
    .write   (~owns_offset & insert_offset_we[3]),
    .addr    (owns_offset ? drain_offset_addr : insert_offset_addr[31:24]),
    .wdata   (insert_offset_wdata[127:96]),
    .rdata   (offset_rdata[127:96])
  );

  // SORT SRAM
  pib_sram_256x128 u_sort_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (owns_sort ? drain_sort_en : insert_sort_en),
    .write   (owns_sort ? drain_sort_we : insert_sort_we),
    .addr    (owns_sort ? drain_sort_addr : insert_sort_addr),
    .wdata   (owns_sort ? drain_sort_wdata : insert_sort_wdata),
    .rdata   (sort_rdata)
  );

  // SCAN
  // The chains are stitched in the layout flow.
  assign scan_out = 4'd0;

endmodule
