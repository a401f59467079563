// Single-port 256x64 SRAM; reads return data one cycle after the enabled access.
module pib_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  // Accesses are held off during shift so that scan patterns never corrupt the array.
  logic access;

  assign access = enable & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
