// FFT input registers and the legs that carry each antenna's REs, symbol start
// and settings to its partition. A symbol start reaches the partitions only
// while the core holds settings, and cfg_* then hold those settings until the
// next start. Each stream's REs are counted against 12P to find a symbol that
// the next start cuts short.
module ce_re_fanout (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [3:0]   fft_valid,
  input  [127:0] fft_data,
  input          fft_sym_start,
  input  [30:0]  fft_seed,

  input          settings_valid,
  input  [8:0]   settings_prb_count,
  input  [3:0]   settings_port_mask,
  input  [15:0]  settings_regularization,

  output [3:0]   partition_rst_n,
  output [3:0]   re_valid,
  output [127:0] re_data,
  output [3:0]   re_sym_start,
  output [8:0]   cfg_prb_count,
  output [3:0]   cfg_port_mask,
  output [15:0]  cfg_regularization,

  output         sym_start_in,
  output [30:0]  sym_seed,
  output         sym_accept,
  output         sym_skip,
  output [3:0]   stream_complete,
  output [9:0]   pair_total
);

  reg  [3:0]   in_valid;
  reg          in_sym_start;
  reg  [30:0]  in_seed;
  reg  [3:0]   leg_rst_n;
  reg  [3:0]   leg_valid;
  reg  [3:0]   leg_sym_start;
  reg  [8:0]   active_prb_count;
  reg  [3:0]   active_port_mask;
  reg  [15:0]  active_regularization;
  reg          accept_q;
  reg          skip_q;
  reg  [9:0]   pairs;
  reg  [3:0]   complete_q;
  wire         seed_clk;
  wire         settings_clk;
  wire [3:0]   count_full;

  // input registers
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      in_sym_start <= 1'b0;
    end else begin
      in_valid <= fft_valid;
      in_sym_start <= fft_sym_start;
    end
  end

  ce_clock_gate u_seed_gate (
    .clk     (clk),
    .enable  (fft_sym_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (seed_clk)
  );

  always @(posedge seed_clk) begin
    in_seed <= fft_seed;
  end

  // per-antenna legs
  genvar a;
  generate
    for (a = 0; a < 4; a = a + 1) begin : gen_leg
      reg  [31:0] in_word;
      reg  [31:0] leg_word;
      reg  [11:0] re_count;
      wire        in_clk;
      wire        leg_clk;
      wire        count_clk;

      ce_clock_gate u_in_gate (
        .clk     (clk),
        .enable  (fft_valid[a] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (in_clk)
      );

      always @(posedge in_clk) begin
        in_word <= fft_data[32*a +: 32];
      end

      ce_clock_gate u_leg_gate (
        .clk     (clk),
        .enable  (in_valid[a] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (leg_clk)
      );

      always @(posedge leg_clk) begin
        leg_word <= in_word;
      end

      assign re_data[32*a +: 32] = leg_word;

      // RE count of the symbol, held at 12P
      assign count_full[a] = re_count == {pairs, 2'd0};

      // The enable leaves out count_full, which keeps the compare off the
      // gate's path, so the hold at 12P stays in the branch below.
      ce_clock_gate u_count_gate (
        .clk     (clk),
        .enable  (in_sym_start | in_valid[a] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      always @(posedge count_clk) begin
        if (!rst_n) begin
          re_count <= 12'd0;
        end else if (in_sym_start) begin
          re_count <= 12'd0;
        end else if (in_valid[a] && !count_full[a]) begin
          re_count <= re_count + 12'd1;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      leg_valid <= 4'd0;
      leg_sym_start <= 4'd0;
      accept_q <= 1'b0;
      skip_q <= 1'b0;
      complete_q <= 4'd0;
    end else begin
      leg_valid <= in_valid;
      leg_sym_start <= {4{in_sym_start & settings_valid}};
      accept_q <= in_sym_start & settings_valid;
      skip_q <= in_sym_start & ~settings_valid;
      complete_q <= count_full;
    end
  end

  // The partitions register their reset again at the boundary.
  always @(posedge clk) begin
    leg_rst_n <= {4{rst_n}};
  end

  // settings of the symbol
  ce_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  ((in_sym_start & settings_valid) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always @(posedge settings_clk) begin
    if (!rst_n) begin
      active_prb_count <= 9'd0;
      active_port_mask <= 4'd0;
      active_regularization <= 16'd0;
    end else begin
      active_prb_count <= settings_prb_count;
      active_port_mask <= settings_port_mask;
      active_regularization <= settings_regularization;
    end
  end

  // 3P cover pairs a group, so 12P REs a stream
  always @(posedge clk) begin
    pairs <= {active_prb_count, 1'b0} + {1'b0, active_prb_count};
  end

  assign partition_rst_n = leg_rst_n;
  assign re_valid = leg_valid;
  assign re_sym_start = leg_sym_start;
  assign cfg_prb_count = active_prb_count;
  assign cfg_port_mask = active_port_mask;
  assign cfg_regularization = active_regularization;

  assign sym_start_in = in_sym_start;
  assign sym_seed = in_seed;
  assign sym_accept = accept_q;
  assign sym_skip = skip_q;
  assign stream_complete = complete_q;
  assign pair_total = pairs;

endmodule
