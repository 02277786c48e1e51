// Reset synchronizer, asserted asynchronously and released on the second edge
module ce_reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  wire functional;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The reset pin drives the domain directly in test, so that scan controls
  // it. The bypass is built from kit cells because synthesis otherwise adds a
  // consensus term that lets the raw pin reach the domain in functional mode.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
