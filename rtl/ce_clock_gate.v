// Kit clock gate, with the caller's reset ORed into enable
module ce_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

// Clock gate of one SRAM. The gate drives the SRAM's clock pin alone, and
// that 25 fF pin needs a strong gate to keep the clock's slew within limits.
module ce_sram_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  ICGx5p33DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
