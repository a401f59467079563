// Dispatch trunk to four slices: launch register at the centre and retiming register halfway out.
module pib_top_trunk
  import pib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // FROM ROUTE
  input  logic                 open_in,
  input  logic                 close_in,
  input  logic                 pair_in,
  input  logic [7:0]           valid_in,    // slice s lane l is bit 2s + l
  input  logic [KEY_W-1:0]     key0_in,
  input  logic [OFF_W-1:0]     off0_in,
  input  logic [2*IDX_W-1:0]   idx0_in,
  input  logic [KEY_W-1:0]     key1_in,
  input  logic [OFF_W-1:0]     off1_in,
  input  logic [2*IDX_W-1:0]   idx1_in,

  // TO SLICES
  output logic                 open_out,
  output logic                 close_out,
  output logic                 pair_out,
  output logic [7:0]           valid_out,
  output logic [KEY_W-1:0]     key0_out,
  output logic [OFF_W-1:0]     off0_out,
  output logic [2*IDX_W-1:0]   idx0_out,
  output logic [KEY_W-1:0]     key1_out,
  output logic [OFF_W-1:0]     off1_out,
  output logic [2*IDX_W-1:0]   idx1_out
);

  logic                 launch_open;
  logic                 launch_close;
  logic                 launch_pair;
  logic [7:0]           launch_valid;
  logic [KEY_W-1:0]     launch_key0;
  logic [OFF_W-1:0]     launch_off0;
  logic [2*IDX_W-1:0]   launch_idx0;
  logic [KEY_W-1:0]     launch_key1;
  logic [OFF_W-1:0]     launch_off1;
  logic [2*IDX_W-1:0]   launch_idx1;

  // LAUNCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_open  <= 1'b0;
      launch_close <= 1'b0;
      launch_valid <= '0;
    end else begin
      launch_open  <= open_in;
      launch_close <= close_in;
      launch_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    launch_pair <= pair_in;
    launch_key0 <= key0_in;
    launch_off0 <= off0_in;
    launch_idx0 <= idx0_in;
    launch_key1 <= key1_in;
    launch_off1 <= off1_in;
    launch_idx1 <= idx1_in;
  end

  // RETIMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_out  <= 1'b0;
      close_out <= 1'b0;
      valid_out <= '0;
    end else begin
      open_out  <= launch_open;
      close_out <= launch_close;
      valid_out <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_out <= launch_pair;
    key0_out <= launch_key0;
    off0_out <= launch_off0;
    idx0_out <= launch_idx0;
    key1_out <= launch_key1;
    off1_out <= launch_off1;
    idx1_out <= launch_idx1;
  end

endmodule
