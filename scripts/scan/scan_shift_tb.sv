// Scan shift through every chain of a stitched gate netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_chains::*;

  localparam realtime PERIOD      = 10.0;  // shift period of both clocks
  localparam realtime SAMPLE      = 9.0;   // outputs read and inputs changed here in each period
  localparam int      PATTERN_BITS = 64;
  localparam int      TAIL_BITS    = 16;
  localparam int      CYCLES       = LONGEST + PATTERN_BITS + TAIL_BITS;
  localparam int      REPORTED     = 5;    // mismatches printed for each chain

  // CLOCKS
  // Clock i rises i quarter periods after clock 0, so that a flop of the
  // later clock behind a flop of the earlier one loses a shift instead of
  // racing with it in a zero-delay run.
  logic [CLOCKS-1:0] clocks = '0;

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      #(PERIOD / 2 + index * PERIOD / 4);
      forever #(PERIOD / 2) clocks[index] = ~clocks[index];
    end
  end

  // DESIGN
  logic [RESETS-1:0] resets_n  = '1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.*);

  // PATTERN
  // A pseudo-random word of its own for each chain, then zeros. Any other
  // length, a crossed chain or a lost inversion changes what is seen.
  function automatic bit stimulus(int chain, int cycle);
    bit [31:0] state;
    if (cycle < 0 || cycle >= PATTERN_BITS) return 1'b0;
    state = 32'h9e3779b9 * (chain + 1) + 32'h85ebca6b * (cycle + 1);
    state ^= state >> 16;
    state *= 32'h7feb352d;
    state ^= state >> 15;
    state *= 32'h846ca68b;
    state ^= state >> 16;
    return state[7];
  endfunction

  // SHIFT
  logic [CYCLES-1:0] observed [CHAINS];

  initial begin
    if (CLOCKS > 3) $fatal(1, "the clock offsets leave room for three clocks only");
    #(SAMPLE);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD);
    end
    judge();
    $finish;
  end

  // CHECK
  // Before its own length a chain still shows its unknown start state, which
  // is not judged. From then on every cycle is.
  int failed_chains = 0;

  task automatic judge();
    int shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      if (LENGTH[chain] < shortest) shortest = LENGTH[chain];
      if (LENGTH[chain] < 1) begin
        failed_chains++;
        $display("SCANSHIFT scan_out[%0d] has no expected length", chain);
        continue;
      end
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected = stimulus(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
        if (observed[chain][cycle] !== expected) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $display("SCANSHIFT scan_out[%0d] is %b after %0d shifts, expected %b",
                     chain, observed[chain][cycle], cycle, expected);
        end
      end
      if (mismatches > 0) begin
        failed_chains++;
        $display("SCANSHIFT scan_out[%0d]: %0d mismatches in %0d cycles, %s",
                 chain, mismatches, CYCLES - LENGTH[chain], diagnosis(chain));
      end
    end

    if (failed_chains == 0) begin
      $display("SCANSHIFT PASS %s: %0d chains of %0d to %0d flops, %0d shift cycles at %0.1f ns",
               LEVEL, CHAINS, shortest, LONGEST, CYCLES, PERIOD);
    end else begin
      $display("SCANSHIFT FAIL %s: %0d of %0d chains do not show their pattern after their length",
               LEVEL, failed_chains, CHAINS);
      $error("scan shift failed on %0d chains", failed_chains);
    end
  endtask

  // Finds which scan input's pattern a failing output shows, and after how
  // many shifts, so that a short, long or crossed chain is named as such.
  function automatic string diagnosis(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 0; lag + PATTERN_BITS <= CYCLES; lag++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int matched = 0;
          while (matched < PATTERN_BITS &&
                 observed[chain][lag + matched] === (stimulus(source, matched) ^ polarity[0]))
            matched++;
          if (matched == PATTERN_BITS)
            return $sformatf("it shows the pattern of scan_in[%0d]%s after %0d shifts, expected scan_in[%0d]%s after %0d",
                             source, polarity ? " inverted" : "", lag,
                             chain, INVERTED[chain] ? " inverted" : "", LENGTH[chain]);
        end
      end
    end
    return "it shows no scan input's pattern";
  endfunction

endmodule
