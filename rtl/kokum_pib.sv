// Posting index builder top: hash, dispatch, eight slices and the merge chain.
module kokum_pib (
  input  logic         clk,
  input  logic         rst_n,

  // RECORDS
  input  logic [1:0]   rec_valid,
  input  logic [63:0]  rec_key0,
  input  logic [31:0]  rec_off0,
  input  logic [63:0]  rec_key1,
  input  logic [31:0]  rec_off1,
  input  logic         rec_close,

  // CAPTURE ENGINE
  output logic         cap_close_req,
  output logic         cap_ready,

  // POSTING LISTS
  output logic         post_valid,
  output logic         post_hdr,
  output logic         post_last,
  output logic [127:0] post_data,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_i_valid,
  input  logic [7:0]   ring_i_data,
  output logic         ring_o_valid,
  output logic [7:0]   ring_o_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  import pib_pkg::*;

  logic                 core_hold_n;
  logic                 core_rst_n;
  logic                 merge_rst_n;
  logic [SLICES-1:0]    slice_rst_n;
  logic                 ring_node_rst_n;
  logic [SLICES-1:0]    slice_ring_rst_n;

  logic                 chunk_open;
  logic [1:0]           accepted;
  logic                 closing;
  logic [SEED_BITS-1:0] seed;
  logic                 cfg_pending;
  logic                 core_idle;
  logic [31:0]          count_chunks;
  logic [31:0]          count_idle_drops;
  logic [31:0]          count_records;

  logic                 west_open;
  logic                 west_close;
  logic                 west_pair;
  logic [7:0]           west_valid;
  logic [KEY_W-1:0]     west_key0;
  logic [OFF_W-1:0]     west_off0;
  logic [2*IDX_W-1:0]   west_idx0;
  logic [KEY_W-1:0]     west_key1;
  logic [OFF_W-1:0]     west_off1;
  logic [2*IDX_W-1:0]   west_idx1;
  logic                 east_open;
  logic                 east_close;
  logic                 east_pair;
  logic [7:0]           east_valid;
  logic [KEY_W-1:0]     east_key0;
  logic [OFF_W-1:0]     east_off0;
  logic [2*IDX_W-1:0]   east_idx0;
  logic [KEY_W-1:0]     east_key1;
  logic [OFF_W-1:0]     east_off1;
  logic [2*IDX_W-1:0]   east_idx1;

  logic [SLICES-1:0]    sl_full;
  logic [SLICES-1:0]    sl_idle;
  logic [SLICES-1:0]    pst_valid;
  logic [SLICES-1:0]    pst_hdr;
  logic [SLICES-1:0]    pst_last;
  logic [POST_W-1:0]    pst_data [SLICES];
  logic [SLICES-1:0]    pst_credit;
  logic [4*SLICES-1:0]  slice_scan_out;

  // Ring links in ring order: link 0 is ring_i, slice s reads link s (s < 4)
  // or link s + 1 (s >= 4), the top node reads link 4, and link 9 is ring_o.
  logic [9:0]           ring_valid;
  logic [7:0]           ring_data [10];

  // Merge streams: west0 merges slices 0 and 1, west1 adds slice 2, west2
  // adds slice 3; east0 merges slices 6 and 7, east1 adds 5, east2 adds 4.
  // A stream's credit comes back from the node that takes it.
  logic                 west0_valid;
  logic                 west0_hdr;
  logic                 west0_last;
  logic [POST_W-1:0]    west0_data;
  logic                 west0_credit;
  logic                 west1_valid;
  logic                 west1_hdr;
  logic                 west1_last;
  logic [POST_W-1:0]    west1_data;
  logic                 west1_credit;
  logic                 west2_valid;
  logic                 west2_hdr;
  logic                 west2_last;
  logic [POST_W-1:0]    west2_data;
  logic                 west2_credit;
  logic                 east0_valid;
  logic                 east0_hdr;
  logic                 east0_last;
  logic [POST_W-1:0]    east0_data;
  logic                 east0_credit;
  logic                 east1_valid;
  logic                 east1_hdr;
  logic                 east1_last;
  logic [POST_W-1:0]    east1_data;
  logic                 east1_credit;
  logic                 east2_valid;
  logic                 east2_hdr;
  logic                 east2_last;
  logic [POST_W-1:0]    east2_data;
  logic                 east2_credit;
  logic                 final_valid;
  logic                 final_hdr;
  logic                 final_last;
  logic [POST_W-1:0]    final_data;

  // RESETS
  pib_top_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_hold_n      (core_hold_n),
    .core_rst_n       (core_rst_n),
    .merge_rst_n      (merge_rst_n),
    .slice_rst_n      (slice_rst_n),
    .ring_node_rst_n  (ring_node_rst_n),
    .slice_ring_rst_n (slice_ring_rst_n)
  );

  // CHUNK CONTROL
  pib_top_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_hold_n      (core_hold_n),
    .rec_valid        (rec_valid),
    .closing          (closing),
    .accepted         (accepted),
    .chunk_open       (chunk_open),
    .cap_ready        (cap_ready),
    .cap_close_req    (cap_close_req),
    .sl_full          (sl_full),
    .sl_idle          (sl_idle),
    .cfg_pending      (cfg_pending),
    .core_idle        (core_idle),
    .count_chunks     (count_chunks),
    .count_idle_drops (count_idle_drops),
    .count_records    (count_records),
    .final_valid      (final_valid),
    .final_hdr        (final_hdr),
    .final_last       (final_last),
    .final_data       (final_data),
    .post_valid       (post_valid),
    .post_hdr         (post_hdr),
    .post_last        (post_last),
    .post_data        (post_data)
  );

  // DISPATCH
  pib_top_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .chunk_open (chunk_open),
    .rec_valid  (rec_valid),
    .rec_key0   (rec_key0),
    .rec_off0   (rec_off0),
    .rec_key1   (rec_key1),
    .rec_off1   (rec_off1),
    .rec_close  (rec_close),
    .seed       (seed),
    .accepted   (accepted),
    .closing    (closing),
    .west_open  (west_open),
    .west_close (west_close),
    .west_pair  (west_pair),
    .west_valid (west_valid),
    .west_key0  (west_key0),
    .west_off0  (west_off0),
    .west_idx0  (west_idx0),
    .west_key1  (west_key1),
    .west_off1  (west_off1),
    .west_idx1  (west_idx1),
    .east_open  (east_open),
    .east_close (east_close),
    .east_pair  (east_pair),
    .east_valid (east_valid),
    .east_key0  (east_key0),
    .east_off0  (east_off0),
    .east_idx0  (east_idx0),
    .east_key1  (east_key1),
    .east_off1  (east_off1),
    .east_idx1  (east_idx1)
  );

  // TOP RING NODE
  pib_top_ring u_top_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_node_rst_n),
    .ring_i_valid     (ring_valid[4]),
    .ring_i_data      (ring_data[4]),
    .ring_o_valid     (ring_valid[5]),
    .ring_o_data      (ring_data[5]),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_idle        (core_idle),
    .seed             (seed),
    .cfg_pending      (cfg_pending),
    .count_chunks     (count_chunks),
    .count_idle_drops (count_idle_drops),
    .count_records    (count_records),
    .scan_en          (scan_en)
  );

  assign ring_valid[0] = ring_i_valid;
  assign ring_data[0]  = ring_i_data;
  assign ring_o_valid  = ring_valid[9];
  assign ring_o_data   = ring_data[9];

  // SLICES
  pib_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[0]),
    .ins_open     (west_open),
    .ins_valid    (west_valid[1:0]),
    .ins_pair     (west_pair),
    .ins_close    (west_close),
    .ins_key0     (west_key0),
    .ins_off0     (west_off0),
    .ins_idx0     (west_idx0),
    .ins_key1     (west_key1),
    .ins_off1     (west_off1),
    .ins_idx1     (west_idx1),
    .sl_full      (sl_full[0]),
    .sl_idle      (sl_idle[0]),
    .pst_valid    (pst_valid[0]),
    .pst_hdr      (pst_hdr[0]),
    .pst_last     (pst_last[0]),
    .pst_data     (pst_data[0]),
    .pst_credit   (pst_credit[0]),
    .ring_i_valid (ring_valid[0]),
    .ring_i_data  (ring_data[0]),
    .ring_o_valid (ring_valid[1]),
    .ring_o_data  (ring_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (slice_scan_out[3:0])
  );

  pib_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[1]),
    .ins_open     (west_open),
    .ins_valid    (west_valid[3:2]),
    .ins_pair     (west_pair),
    .ins_close    (west_close),
    .ins_key0     (west_key0),
    .ins_off0     (west_off0),
    .ins_idx0     (west_idx0),
    .ins_key1     (west_key1),
    .ins_off1     (west_off1),
    .ins_idx1     (west_idx1),
    .sl_full      (sl_full[1]),
    .sl_idle      (sl_idle[1]),
    .pst_valid    (pst_valid[1]),
    .pst_hdr      (pst_hdr[1]),
    .pst_last     (pst_last[1]),
    .pst_data     (pst_data[1]),
    .pst_credit   (pst_credit[1]),
    .ring_i_valid (ring_valid[1]),
    .ring_i_data  (ring_data[1]),
    .ring_o_valid (ring_valid[2]),
    .ring_o_data  (ring_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (slice_scan_out[7:4])
  );

  pib_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[2]),
    .ins_open     (west_open),
    .ins_valid    (west_valid[5:4]),
    .ins_pair     (west_pair),
    .ins_close    (west_close),
    .ins_key0     (west_key0),
    .ins_off0     (west_off0),
    .ins_idx0     (west_idx0),
    .ins_key1     (west_key1),
    .ins_off1     (west_off1),
    .ins_idx1     (west_idx1),
    .sl_full      (sl_full[2]),
    .sl_idle      (sl_idle[2]),
    .pst_valid    (pst_valid[2]),
    .pst_hdr      (pst_hdr[2]),
    .pst_last     (pst_last[2]),
    .pst_data     (pst_data[2]),
    .pst_credit   (pst_credit[2]),
    .ring_i_valid (ring_valid[2]),
    .ring_i_data  (ring_data[2]),
    .ring_o_valid (ring_valid[3]),
    .ring_o_data  (ring_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (slice_scan_out[11:8])
  );

  pib_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[3]),
    .ins_open     (west_open),
    .ins_valid    (west_valid[7:6]),
    .ins_pair     (west_pair),
    .ins_close    (west_close),
    .ins_key0     (west_key0),
    .ins_off0     (west_off0),
    .ins_idx0     (west_idx0),
    .ins_key1     (west_key1),
    .ins_off1     (west_off1),
    .ins_idx1     (west_idx1),
    .sl_full      (sl_full[3]),
    .sl_idle      (sl_idle[3]),
    .pst_valid    (pst_valid[3]),
    .pst_hdr      (pst_hdr[3]),
    .pst_last     (pst_last[3]),
    .pst_data     (pst_data[3]),
    .pst_credit   (pst_credit[3]),
    .ring_i_valid (ring_valid[3]),
    .ring_i_data  (ring_data[3]),
    .ring_o_valid (ring_valid[4]),
    .ring_o_data  (ring_data[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (slice_scan_out[15:12])
  );

  pib_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[4]),
    .ins_open     (east_open),
    .ins_valid    (east_valid[1:0]),
    .ins_pair     (east_pair),
    .ins_close    (east_close),
    .ins_key0     (east_key0),
    .ins_off0     (east_off0),
    .ins_idx0     (east_idx0),
    .ins_key1     (east_key1),
    .ins_off1     (east_off1),
    .ins_idx1     (east_idx1),
    .sl_full      (sl_full[4]),
    .sl_idle      (sl_idle[4]),
    .pst_valid    (pst_valid[4]),
    .pst_hdr      (pst_hdr[4]),
    .pst_last     (pst_last[4]),
    .pst_data     (pst_data[4]),
    .pst_credit   (pst_credit[4]),
    .ring_i_valid (ring_valid[5]),
    .ring_i_data  (ring_data[5]),
    .ring_o_valid (ring_valid[6]),
    .ring_o_data  (ring_data[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (slice_scan_out[19:16])
  );

  pib_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[5]),
    .ins_open     (east_open),
    .ins_valid    (east_valid[3:2]),
    .ins_pair     (east_pair),
    .ins_close    (east_close),
    .ins_key0     (east_key0),
    .ins_off0     (east_off0),
    .ins_idx0     (east_idx0),
    .ins_key1     (east_key1),
    .ins_off1     (east_off1),
    .ins_idx1     (east_idx1),
    .sl_full      (sl_full[5]),
    .sl_idle      (sl_idle[5]),
    .pst_valid    (pst_valid[5]),
    .pst_hdr      (pst_hdr[5]),
    .pst_last     (pst_last[5]),
    .pst_data     (pst_data[5]),
    .pst_credit   (pst_credit[5]),
    .ring_i_valid (ring_valid[6]),
    .ring_i_data  (ring_data[6]),
    .ring_o_valid (ring_valid[7]),
    .ring_o_data  (ring_data[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:20]),
    .scan_out     (slice_scan_out[23:20])
  );

  pib_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[6]),
    .ins_open     (east_open),
    .ins_valid    (east_valid[5:4]),
    .ins_pair     (east_pair),
    .ins_close    (east_close),
    .ins_key0     (east_key0),
    .ins_off0     (east_off0),
    .ins_idx0     (east_idx0),
    .ins_key1     (east_key1),
    .ins_off1     (east_off1),
    .ins_idx1     (east_idx1),
    .sl_full      (sl_full[6]),
    .sl_idle      (sl_idle[6]),
    .pst_valid    (pst_valid[6]),
    .pst_hdr      (pst_hdr[6]),
    .pst_last     (pst_last[6]),
    .pst_data     (pst_data[6]),
    .pst_credit   (pst_credit[6]),
    .ring_i_valid (ring_valid[7]),
    .ring_i_data  (ring_data[7]),
    .ring_o_valid (ring_valid[8]),
    .ring_o_data  (ring_data[8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:24]),
    .scan_out     (slice_scan_out[27:24])
  );

  pib_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (slice_ring_rst_n[7]),
    .ins_open     (east_open),
    .ins_valid    (east_valid[7:6]),
    .ins_pair     (east_pair),
    .ins_close    (east_close),
    .ins_key0     (east_key0),
    .ins_off0     (east_off0),
    .ins_idx0     (east_idx0),
    .ins_key1     (east_key1),
    .ins_off1     (east_off1),
    .ins_idx1     (east_idx1),
    .sl_full      (sl_full[7]),
    .sl_idle      (sl_idle[7]),
    .pst_valid    (pst_valid[7]),
    .pst_hdr      (pst_hdr[7]),
    .pst_last     (pst_last[7]),
    .pst_data     (pst_data[7]),
    .pst_credit   (pst_credit[7]),
    .ring_i_valid (ring_valid[8]),
    .ring_i_data  (ring_data[8]),
    .ring_o_valid (ring_valid[9]),
    .ring_o_data  (ring_data[9]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:28]),
    .scan_out     (slice_scan_out[31:28])
  );

  // SCAN
  // The top's own chains are stitched by the flow, so their outputs are tied
  // here and the slices' chains pass straight through.
  assign scan_out = {6'b0, slice_scan_out};

  // MERGE CHAIN, WEST HALF
  pib_merge_node u_merge_west0 (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (pst_valid[0]),
    .a_hdr      (pst_hdr[0]),
    .a_last     (pst_last[0]),
    .a_data     (pst_data[0]),
    .a_credit   (pst_credit[0]),
    .b_valid    (pst_valid[1]),
    .b_hdr      (pst_hdr[1]),
    .b_last     (pst_last[1]),
    .b_data     (pst_data[1]),
    .b_credit   (pst_credit[1]),
    .out_valid  (west0_valid),
    .out_hdr    (west0_hdr),
    .out_last   (west0_last),
    .out_data   (west0_data),
    .out_credit (west0_credit)
  );

  pib_merge_node u_merge_west1 (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (west0_valid),
    .a_hdr      (west0_hdr),
    .a_last     (west0_last),
    .a_data     (west0_data),
    .a_credit   (west0_credit),
    .b_valid    (pst_valid[2]),
    .b_hdr      (pst_hdr[2]),
    .b_last     (pst_last[2]),
    .b_data     (pst_data[2]),
    .b_credit   (pst_credit[2]),
    .out_valid  (west1_valid),
    .out_hdr    (west1_hdr),
    .out_last   (west1_last),
    .out_data   (west1_data),
    .out_credit (west1_credit)
  );

  pib_merge_node u_merge_west2 (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (west1_valid),
    .a_hdr      (west1_hdr),
    .a_last     (west1_last),
    .a_data     (west1_data),
    .a_credit   (west1_credit),
    .b_valid    (pst_valid[3]),
    .b_hdr      (pst_hdr[3]),
    .b_last     (pst_last[3]),
    .b_data     (pst_data[3]),
    .b_credit   (pst_credit[3]),
    .out_valid  (west2_valid),
    .out_hdr    (west2_hdr),
    .out_last   (west2_last),
    .out_data   (west2_data),
    .out_credit (west2_credit)
  );

  // MERGE CHAIN, EAST HALF
  pib_merge_node u_merge_east0 (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (pst_valid[6]),
    .a_hdr      (pst_hdr[6]),
    .a_last     (pst_last[6]),
    .a_data     (pst_data[6]),
    .a_credit   (pst_credit[6]),
    .b_valid    (pst_valid[7]),
    .b_hdr      (pst_hdr[7]),
    .b_last     (pst_last[7]),
    .b_data     (pst_data[7]),
    .b_credit   (pst_credit[7]),
    .out_valid  (east0_valid),
    .out_hdr    (east0_hdr),
    .out_last   (east0_last),
    .out_data   (east0_data),
    .out_credit (east0_credit)
  );

  pib_merge_node u_merge_east1 (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (pst_valid[5]),
    .a_hdr      (pst_hdr[5]),
    .a_last     (pst_last[5]),
    .a_data     (pst_data[5]),
    .a_credit   (pst_credit[5]),
    .b_valid    (east0_valid),
    .b_hdr      (east0_hdr),
    .b_last     (east0_last),
    .b_data     (east0_data),
    .b_credit   (east0_credit),
    .out_valid  (east1_valid),
    .out_hdr    (east1_hdr),
    .out_last   (east1_last),
    .out_data   (east1_data),
    .out_credit (east1_credit)
  );

  pib_merge_node u_merge_east2 (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (pst_valid[4]),
    .a_hdr      (pst_hdr[4]),
    .a_last     (pst_last[4]),
    .a_data     (pst_data[4]),
    .a_credit   (pst_credit[4]),
    .b_valid    (east1_valid),
    .b_hdr      (east1_hdr),
    .b_last     (east1_last),
    .b_data     (east1_data),
    .b_credit   (east1_credit),
    .out_valid  (east2_valid),
    .out_hdr    (east2_hdr),
    .out_last   (east2_last),
    .out_data   (east2_data),
    .out_credit (east2_credit)
  );

  // FINAL MERGE
  // The posting port register takes every word it is offered, so each word
  // returns its credit in the cycle after it was sent.
  pib_merge_node u_merge_final (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .a_valid    (west2_valid),
    .a_hdr      (west2_hdr),
    .a_last     (west2_last),
    .a_data     (west2_data),
    .a_credit   (west2_credit),
    .b_valid    (east2_valid),
    .b_hdr      (east2_hdr),
    .b_last     (east2_last),
    .b_data     (east2_data),
    .b_credit   (east2_credit),
    .out_valid  (final_valid),
    .out_hdr    (final_hdr),
    .out_last   (final_last),
    .out_data   (final_data),
    .out_credit (final_valid)
  );

endmodule
