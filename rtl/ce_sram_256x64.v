// Estimate bank, one 256x64 single-port SRAM of the kit behind its own clock gate
module ce_sram_256x64 (
  input         clk,
  input         scan_en,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  // The SRAM holds rd_out while ce_in is low, so its clock stops then.
  wire sram_clk;

  ce_sram_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (ce_in),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (sram_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
