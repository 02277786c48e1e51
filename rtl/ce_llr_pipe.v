// LLR bus, two register stages from north to south
module ce_llr_pipe (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              llr_in_valid,
  input      [159:0] llr_in_data,
  output             llr_out_valid,
  output     [159:0] llr_out_data
);

  reg         first_valid;
  reg         second_valid;
  reg [159:0] first_data;
  reg [159:0] second_data;
  wire        first_clk;
  wire        second_clk;

  // valid stages
  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= llr_in_valid;
      second_valid <= first_valid;
    end
  end

  // data stages, clocked only for a beat
  ce_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (llr_in_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  ce_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always @(posedge first_clk) begin
    first_data <= llr_in_data;
  end

  always @(posedge second_clk) begin
    second_data <= first_data;
  end

  assign llr_out_valid = second_valid;
  assign llr_out_data = second_data;

endmodule
