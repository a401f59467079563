// Ingress queue of the insert path, sixteen entries in flops.
module pib_ins_queue
  import pib_pkg::*;
#(
  parameter int WIDTH = 145
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_first,   // set whenever push_second is
  input  logic             push_second,
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] second_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [4:0]       count
);

  localparam int PTR_W   = $clog2(QUEUE_DEPTH);
  localparam int GROUP_W = 64;
  localparam int GROUPS  = (WIDTH + GROUP_W - 1) / GROUP_W;

  logic [WIDTH-1:0]       entry [QUEUE_DEPTH];
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [QUEUE_DEPTH-1:0] first_select;
  logic [QUEUE_DEPTH-1:0] second_select;
  logic [QUEUE_DEPTH-1:0] load;
  logic [WIDTH-1:0]       even_data;
  logic [WIDTH-1:0]       odd_data;

  // POINTERS
  // The count is a register of its own so that the full and empty tests
  // start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push_first) + PTR_W'(push_second);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + 5'(push_first) + 5'(push_second) - 5'(pop);
    end
  end

  // ENTRY WRITE
  // The two pushes of a cycle land on neighbouring entries, so every even
  // entry loads from one bus and every odd entry from the other.
  assign first_select  = QUEUE_DEPTH'(1) << write_ptr;
  assign second_select = {first_select[QUEUE_DEPTH-2:0], first_select[QUEUE_DEPTH-1]};
  assign load          = (first_select & {QUEUE_DEPTH{push_first}}) | (second_select & {QUEUE_DEPTH{push_second}});
  assign even_data     = write_ptr[0] ? second_data : first_data;
  assign odd_data      = write_ptr[0] ? first_data : second_data;

  // Each entry is split into gated groups of at most 64 flops, which keeps
  // the load on every gate's clock output within its drive.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] fill;

    assign fill = (i % 2 == 0) ? even_data : odd_data;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW  = g * GROUP_W;
      localparam int HIGH = (LOW + GROUP_W < WIDTH) ? LOW + GROUP_W - 1 : WIDTH - 1;

      logic            group_clk;
      logic [HIGH:LOW] bits;

      pib_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        bits <= fill[HIGH:LOW];
      end

      assign entry[i][HIGH:LOW] = bits;
    end
  end

  // HEAD
  assign head = entry[read_ptr];

  // CHECKS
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
    end else if (reset_seen) begin
      a_count_bound: assert (count <= 5'(QUEUE_DEPTH));
    end
  end

endmodule
