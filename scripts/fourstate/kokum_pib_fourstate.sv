// Four-state reset check of the top: every control output is known once reset has acted.
module kokum_pib_fourstate;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD_CYCLES  = 8;      // reset length, in cycles of its own clock
  localparam int SETTLE_EDGES = 4;      // the specification's shortest reset
  localparam int RUN_CYCLES   = 5000;   // clk cycles watched after each release

  // CLOCKS AND RESETS
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #4 ring_clk = ~ring_clk;
  end

  // INPUTS AT REST
  logic [1:0]   rec_valid    = '0;
  logic [63:0]  rec_key0     = '0;
  logic [31:0]  rec_off0     = '0;
  logic [63:0]  rec_key1     = '0;
  logic [31:0]  rec_off1     = '0;
  logic         rec_close    = 1'b0;
  logic         ring_i_valid = 1'b0;
  logic [7:0]   ring_i_data  = '0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [37:0]  scan_in      = '0;

  // OUTPUTS
  logic         cap_close_req;
  logic         cap_ready;
  logic         post_valid;
  logic         post_hdr;
  logic         post_last;
  logic [127:0] post_data;
  logic         ring_o_valid;
  logic [7:0]   ring_o_data;
  logic [37:0]  scan_out;

  kokum_pib dut (.*);

  // ARMING
  // A check starts once its reset has been low for the shortest legal hold, and
  // then stays on through every later reset and release.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_low_edges = 0;
  int ring_low_edges = 0;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (!rst_n && core_low_edges + 1 >= SETTLE_EDGES) core_armed <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    if (!ring_rst_n && ring_low_edges + 1 >= SETTLE_EDGES) ring_armed <= 1'b1;
  end

  // KNOWN VALUES
  int failures = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int missed_rises = 0;
  bit ready_seen = 1'b0;
  int trailers = 0;

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("FOURSTATE %s is %b at %t (rst_n %b, ring_rst_n %b)",
                 name, value, $realtime, rst_n, ring_rst_n);
    end
  endtask

  always @(posedge clk) begin
    if (core_armed) begin
      core_samples++;
      check_known("cap_ready", cap_ready);
      check_known("cap_close_req", cap_close_req);
      check_known("post_valid", post_valid);
      check_known("post_hdr", post_hdr);
      check_known("post_last", post_last);
      if (post_valid === 1'b1 && post_last === 1'b1) trailers++;
    end
  end

  // The window must reach the end of the post-reset sequence, so cap_ready
  // has to rise after every core release.
  always @(posedge clk) begin
    if (cap_ready === 1'b1) ready_seen <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      check_known("ring_o_valid", ring_o_valid);
    end
  end

  // SEQUENCE
  // Both resets from the unknown start, then the core reset alone, then the
  // ring reset alone. Resets change on falling edges, away from the samples.
  initial begin
    $timeformat(-9, 1, " ns", 1);
    repeat (HOLD_CYCLES) @(negedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    ready_seen = 1'b0;
    repeat (RUN_CYCLES) @(negedge clk);
    if (!ready_seen) missed_rises++;

    rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ready_seen = 1'b0;
    repeat (RUN_CYCLES) @(negedge clk);
    if (!ready_seen) missed_rises++;

    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    if (failures == 0 && missed_rises == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("FOURSTATE PASS kokum_pib: %0d clk and %0d ring_clk samples, %0d reset trailers, cap_ready after both core releases, no unknown control output",
               core_samples, ring_samples, trailers);
    end else begin
      $display("FOURSTATE FAIL kokum_pib: %0d unknown values in %0d clk and %0d ring_clk samples, cap_ready rose after %0d of 2 core releases",
               failures, core_samples, ring_samples, 2 - missed_rises);
      $error("unknown control output or no cap_ready after reset");
    end
    $finish;
  end

endmodule
