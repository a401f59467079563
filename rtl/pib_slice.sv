// One slice of the posting index: bucket table, offset store, sorter and walker.
module pib_slice #(
  parameter int POST_BUF_DEPTH = 8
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
endmodule
