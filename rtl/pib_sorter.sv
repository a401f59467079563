// Sixteen LSD radix passes of four bits between the two halves of the sort SRAM.
module pib_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DIGIT 0 AT APPEND
  input  logic         append,
  input  logic [3:0]   append_digit,

  // CONTROL
  input  logic         start,
  input  logic         clear,
  input  logic [7:0]   key_count,
  output logic         done,

  // SORT SRAM
  output logic         sort_en,
  output logic         sort_we,
  output logic [7:0]   sort_addr,
  output logic [127:0] sort_wdata,
  input  logic [73:0]  sort_rdata
);

  // PASS STATE
  logic        busy;
  logic [3:0]  pass;
  logic [7:0]  read_index;
  logic [7:0]  read_next;
  logic        reads_done;
  logic        write_slot;
  logic        read_pending;
  logic        held_valid;
  logic [73:0] held_entry;

  // DIGIT BANKS
  // Counter f of a bank counts the entries whose digit is below f, so the bank
  // that counted digit p during pass p-1 already holds the first write row of
  // every digit value when pass p starts. Seven bits suffice because a start
  // of 128 is only reached by digit values that no entry has.
  logic [6:0]  bank_a [16];
  logic [6:0]  bank_b [16];
  logic [15:0] increment_a;
  logic [15:0] increment_b;
  logic [15:0] append_above;
  logic [15:0] step_a;
  logic [15:0] step_b;
  logic [15:0] held_step_a;
  logic [15:0] held_step_b;
  logic        clear_a;
  logic        clear_b;

  logic        read_now;
  logic        write_now;
  logic        pass_end;
  logic        positions_in_a;
  logic [3:0]  digit;
  logic [15:0] digit_match;
  logic [15:0] next_above;
  logic [6:0]  position;
  logic        held_clk;

  // SCHEDULE
  // Reads take the even cycles of a pass and writes the odd ones. An entry is
  // written three cycles after its read, from the held register, so the single
  // port never sees a read and a write together.
  assign read_now  = busy & ~write_slot & ~reads_done;
  assign write_now = busy & write_slot & held_valid;
  assign pass_end  = busy & reads_done & ~read_pending & (write_now | ~held_valid);
  assign read_next = read_index + 8'd1;
  assign done      = pass_end & (pass == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      pass         <= 4'd0;
      read_index   <= 8'd0;
      reads_done   <= 1'b0;
      write_slot   <= 1'b0;
      read_pending <= 1'b0;
      held_valid   <= 1'b0;
      clear_a      <= 1'b1;
      clear_b      <= 1'b1;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // The end of the reads is registered to keep the key count compare
      // off the bank clear.
      if (start | pass_end) begin
        read_index <= 8'd0;
        reads_done <= key_count == 8'd0;
      end else if (read_now) begin
        read_index <= read_next;
        reads_done <= read_next == key_count;
      end

      if (pass_end) begin
        pass       <= pass + 4'd1;
        write_slot <= 1'b0;
      end else begin
        write_slot <= busy & ~write_slot;
      end

      read_pending <= read_now;
      held_valid   <= read_pending | (held_valid & ~write_now);
      clear_a      <= clear | (pass_end & positions_in_a);
      clear_b      <= clear | (pass_end & ~positions_in_a);
    end
  end

  // HELD ENTRY
  pib_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The counters that an entry steps are decoded as it arrives, already split
  // into the two bank roles of this pass.
  assign digit_match = 16'h0001 << sort_rdata[3:0];
  assign next_above  = 16'hfffe << sort_rdata[7:4];
  assign step_a      = positions_in_a ? digit_match : next_above;
  assign step_b      = positions_in_a ? next_above : digit_match;

  always_ff @(posedge held_clk) begin
    held_entry  <= sort_rdata;
    held_step_a <= step_a;
    held_step_b <= step_b;
  end

  // WRITE ROW AND DATA
  // The key is written back rotated right by one digit, so the digit of the
  // current pass is always bits 3:0 and sixteen passes restore the key.
  assign positions_in_a = ~pass[0];
  assign digit          = held_entry[3:0];
  assign position       = positions_in_a ? bank_a[digit] : bank_b[digit];

  assign sort_en    = read_now | write_now;
  assign sort_we    = write_now;
  assign sort_addr  = write_now ? {~pass[0], position} : {pass[0], read_index[6:0]};
  assign sort_wdata = {54'd0, held_entry[73:64], held_entry[3:0], held_entry[63:4]};

  // Every entry of a pass lands on a row below the key count of the other half.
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
    end else if (reset_seen && write_now) begin
      a_write_row: assert ({1'b0, position} < key_count);
    end
  end

  // BANK UPDATE
  // The bank that held the write rows of a pass is cleared in the first cycle
  // of the next pass, from a register, and then counts the digit after next.
  // The first write of a pass comes three cycles in, so no count is lost. The
  // clear registers are set during reset, which clears the banks a cycle later
  // and keeps them off the reset net.
  assign append_above = 16'hfffe << append_digit;
  assign increment_a  = ({16{append}} & append_above) | ({16{write_now}} & held_step_a);
  assign increment_b  = {16{write_now}} & held_step_b;

  for (genvar f = 0; f < 16; f++) begin : g_bank
    always_ff @(posedge clk) begin
      if (clear_a) begin
        bank_a[f] <= 7'd0;
      end else if (increment_a[f]) begin
        bank_a[f] <= bank_a[f] + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_b) begin
        bank_b[f] <= 7'd0;
      end else if (increment_b[f]) begin
        bank_b[f] <= bank_b[f] + 7'd1;
      end
    end
  end

endmodule
