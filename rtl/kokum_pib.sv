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
endmodule
