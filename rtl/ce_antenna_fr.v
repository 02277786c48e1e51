// Channel estimator partition of one receive antenna, one solver per CDM group
module ce_antenna_fr (
  input          clk,
  input          rst_n,

  input          re_valid,
  input  [31:0]  re_data,
  input          re_sym_start,
  input          seq_valid,
  input  [1:0]   seq_bits,
  output         seq_credit,

  input  [8:0]   cfg_prb_count,
  input  [3:0]   cfg_port_mask,
  input  [15:0]  cfg_regularization,

  input          hreq_valid,
  input  [9:0]   hreq_index,
  output [127:0] hpart_data,
  output [15:0]  hpart_noise,

  output         est_done,
  output [3:0]   est_status,

  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // input port registers
  // The registered reset is the partition's synchronous reset.
  reg        rst_n_q;
  reg        re_valid_q;
  reg [31:0] re_data_q;
  reg        re_sym_start_q;
  reg        seq_valid_q;
  reg [1:0]  seq_bits_q;
  reg [8:0]  cfg_prb_count_q;
  reg [3:0]  cfg_port_mask_q;
  reg [15:0] cfg_regularization_q;
  reg        hreq_valid_q;
  reg [9:0]  hreq_index_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    re_valid_q <= re_valid;
    re_data_q <= re_data;
    re_sym_start_q <= re_sym_start;
    seq_valid_q <= seq_valid;
    seq_bits_q <= seq_bits;
    cfg_prb_count_q <= cfg_prb_count;
    cfg_port_mask_q <= cfg_port_mask;
    cfg_regularization_q <= cfg_regularization;
    hreq_valid_q <= hreq_valid;
    hreq_index_q <= hreq_index;
  end

  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // front end
  wire        credit;
  wire [1:0]  pair_valid;
  wire        pair_token;
  wire        pair_last;
  wire [18:0] pair_s_re;
  wire [18:0] pair_s_im;
  wire [18:0] pair_t_re;
  wire [18:0] pair_t_im;
  wire [33:0] pair_energy;
  wire        token_push;
  wire [3:0]  token_mask;
  wire        abandon;
  wire        seq_error;
  wire        extra_res;

  ce_descramble_fr u_descramble (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .re_valid           (re_valid_q),
    .re_data            (re_data_q),
    .re_sym_start       (re_sym_start_q),
    .seq_valid          (seq_valid_q),
    .seq_bits           (seq_bits_q),
    .cfg_prb_count      (cfg_prb_count_q),
    .cfg_port_mask      (cfg_port_mask_q),
    .cfg_regularization (cfg_regularization_q),
    .seq_credit         (credit),
    .pair_valid         (pair_valid),
    .pair_token         (pair_token),
    .pair_last          (pair_last),
    .pair_s_re          (pair_s_re),
    .pair_s_im          (pair_s_im),
    .pair_t_re          (pair_t_re),
    .pair_t_im          (pair_t_im),
    .pair_energy        (pair_energy),
    .token_push         (token_push),
    .token_mask         (token_mask),
    .abandon            (abandon),
    .seq_error          (seq_error),
    .extra_res          (extra_res)
  );

  // windows and tracker, one set of buses per group
  wire [1:0]  window_valid;
  wire [1:0]  window_accept;
  wire [1:0]  window_first;
  wire [1:0]  window_last;
  wire [1:0]  window_terminator;
  wire [9:0]  window_pair [0:1];
  wire [1:0]  window_left [0:1];
  wire [1:0]  window_right [0:1];
  wire [1:0]  window_enable [0:1];
  wire [2:0]  window_symbol [0:1];
  wire [20:0] window_sum0_re [0:1];
  wire [20:0] window_sum0_im [0:1];
  wire [23:0] window_sum1_re [0:1];
  wire [23:0] window_sum1_im [0:1];
  wire [20:0] window_sum2_re [0:1];
  wire [20:0] window_sum2_im [0:1];
  wire [23:0] window_sum3_re [0:1];
  wire [23:0] window_sum3_im [0:1];
  wire [38:0] window_energy [0:1];
  wire [15:0] symbol_setting [0:1];
  wire [8:0]  symbol_prb [0:1];
  wire [3:0]  symbol_mask [0:1];

  wire [1:0]  lambda_ready;
  wire [13:0] lambda_a [0:1];
  wire [13:0] lambda_b [0:1];
  wire [1:0]  solver_ready;
  wire [1:0]  offer;

  wire [1:0]  est_valid;
  wire [1:0]  est_last;
  wire [1:0]  est_saturated;
  wire [9:0]  est_pair [0:1];
  wire [15:0] est_a_re [0:1];
  wire [15:0] est_a_im [0:1];
  wire [15:0] est_b_re [0:1];
  wire [15:0] est_b_im [0:1];
  wire [1:0]  res_valid;
  wire [1:0]  res_last;
  wire [38:0] res_residual [0:1];
  wire [3:0]  res_dof [0:1];

  assign window_accept = offer & solver_ready;

  ce_window_stats #(
    .GROUP (0)
  ) u_window_g0 (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid[0]),
    .pair_token        (pair_token),
    .pair_last         (pair_last),
    .pair_s_re         (pair_s_re),
    .pair_s_im         (pair_s_im),
    .pair_t_re         (pair_t_re),
    .pair_t_im         (pair_t_im),
    .pair_energy       (pair_energy),
    .window_valid      (window_valid[0]),
    .window_accept     (window_accept[0]),
    .window_pair       (window_pair[0]),
    .window_first      (window_first[0]),
    .window_last       (window_last[0]),
    .window_terminator (window_terminator[0]),
    .window_left       (window_left[0]),
    .window_right      (window_right[0]),
    .window_enable     (window_enable[0]),
    .window_symbol     (window_symbol[0]),
    .window_sum0_re    (window_sum0_re[0]),
    .window_sum0_im    (window_sum0_im[0]),
    .window_sum1_re    (window_sum1_re[0]),
    .window_sum1_im    (window_sum1_im[0]),
    .window_sum2_re    (window_sum2_re[0]),
    .window_sum2_im    (window_sum2_im[0]),
    .window_sum3_re    (window_sum3_re[0]),
    .window_sum3_im    (window_sum3_im[0]),
    .window_energy     (window_energy[0]),
    .symbol_setting    (symbol_setting[0]),
    .symbol_prb        (symbol_prb[0]),
    .symbol_mask       (symbol_mask[0])
  );

  ce_window_stats #(
    .GROUP (1)
  ) u_window_g1 (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid[1]),
    .pair_token        (pair_token),
    .pair_last         (pair_last),
    .pair_s_re         (pair_s_re),
    .pair_s_im         (pair_s_im),
    .pair_t_re         (pair_t_re),
    .pair_t_im         (pair_t_im),
    .pair_energy       (pair_energy),
    .window_valid      (window_valid[1]),
    .window_accept     (window_accept[1]),
    .window_pair       (window_pair[1]),
    .window_first      (window_first[1]),
    .window_last       (window_last[1]),
    .window_terminator (window_terminator[1]),
    .window_left       (window_left[1]),
    .window_right      (window_right[1]),
    .window_enable     (window_enable[1]),
    .window_symbol     (window_symbol[1]),
    .window_sum0_re    (window_sum0_re[1]),
    .window_sum0_im    (window_sum0_im[1]),
    .window_sum1_re    (window_sum1_re[1]),
    .window_sum1_im    (window_sum1_im[1]),
    .window_sum2_re    (window_sum2_re[1]),
    .window_sum2_im    (window_sum2_im[1]),
    .window_sum3_re    (window_sum3_re[1]),
    .window_sum3_im    (window_sum3_im[1]),
    .window_energy     (window_energy[1]),
    .symbol_setting    (symbol_setting[1]),
    .symbol_prb        (symbol_prb[1]),
    .symbol_mask       (symbol_mask[1])
  );

  // solvers, one per group
  assign offer = window_valid & lambda_ready;

  genvar group;
  generate
    for (group = 0; group < 2; group = group + 1) begin : g_solver
      wire est_group;
      wire res_group;
      wire work_free;

      ce_solver u_solver (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .in_valid      (offer[group]),
        .in_ready      (solver_ready[group]),
        .work_free     (work_free),
        .in_pair       (window_pair[group]),
        .in_group      (group == 1),
        .in_first      (window_first[group]),
        .in_last       (window_last[group]),
        .in_left       (window_left[group]),
        .in_right      (window_right[group]),
        .in_enable     (window_enable[group]),
        .in_sum0_re    (window_sum0_re[group]),
        .in_sum0_im    (window_sum0_im[group]),
        .in_sum1_re    (window_sum1_re[group]),
        .in_sum1_im    (window_sum1_im[group]),
        .in_sum2_re    (window_sum2_re[group]),
        .in_sum2_im    (window_sum2_im[group]),
        .in_sum3_re    (window_sum3_re[group]),
        .in_sum3_im    (window_sum3_im[group]),
        .in_energy     (window_energy[group]),
        .in_lambda_a   (lambda_a[group]),
        .in_lambda_b   (lambda_b[group]),
        .est_valid     (est_valid[group]),
        .est_pair      (est_pair[group]),
        .est_group     (est_group),
        .est_last      (est_last[group]),
        .est_a_re      (est_a_re[group]),
        .est_a_im      (est_a_im[group]),
        .est_b_re      (est_b_re[group]),
        .est_b_im      (est_b_im[group]),
        .est_saturated (est_saturated[group]),
        .res_valid     (res_valid[group]),
        .res_group     (res_group),
        .res_last      (res_last[group]),
        .res_residual  (res_residual[group]),
        .res_dof       (res_dof[group])
      );
    end
  endgenerate

  // tracker
  wire [1:0]  store_enable [0:1];
  wire [1:0]  store_write;
  wire [1:0]  last_written;
  wire        symbol_done;
  wire        symbol_saturated;
  wire        symbol_noise_saturated;
  wire [15:0] noise_out;

  ce_tracker u_tracker (
    .clk                    (clk),
    .rst_n                  (rst_n_q),
    .scan_en                (scan_en),
    .sym_start              (re_sym_start_q),
    .token_push             (token_push),
    .token_mask             (token_mask),
    .abandon                (abandon),
    .window_valid           (window_valid),
    .window_first           (window_first),
    .window_terminator      (window_terminator),
    .window_accept          (window_accept),
    .window_pair_g0         (window_pair[0]),
    .window_pair_g1         (window_pair[1]),
    .window_symbol_g0       (window_symbol[0]),
    .window_symbol_g1       (window_symbol[1]),
    .window_sum0_re_g0      (window_sum0_re[0]),
    .window_sum0_im_g0      (window_sum0_im[0]),
    .window_sum2_re_g0      (window_sum2_re[0]),
    .window_sum2_im_g0      (window_sum2_im[0]),
    .window_sum0_re_g1      (window_sum0_re[1]),
    .window_sum0_im_g1      (window_sum0_im[1]),
    .window_sum2_re_g1      (window_sum2_re[1]),
    .window_sum2_im_g1      (window_sum2_im[1]),
    .symbol_setting_g0      (symbol_setting[0]),
    .symbol_setting_g1      (symbol_setting[1]),
    .symbol_prb_g0          (symbol_prb[0]),
    .symbol_prb_g1          (symbol_prb[1]),
    .symbol_mask_g0         (symbol_mask[0]),
    .lambda_ready           (lambda_ready),
    .lambda_a_g0            (lambda_a[0]),
    .lambda_b_g0            (lambda_b[0]),
    .lambda_a_g1            (lambda_a[1]),
    .lambda_b_g1            (lambda_b[1]),
    .est_valid              (est_valid),
    .est_last               (est_last),
    .est_saturated          (est_saturated),
    .est_pair_g0            (est_pair[0]),
    .est_pair_g1            (est_pair[1]),
    .est_a_re_g0            (est_a_re[0]),
    .est_a_im_g0            (est_a_im[0]),
    .est_b_re_g0            (est_b_re[0]),
    .est_b_im_g0            (est_b_im[0]),
    .est_a_re_g1            (est_a_re[1]),
    .est_a_im_g1            (est_a_im[1]),
    .est_b_re_g1            (est_b_re[1]),
    .est_b_im_g1            (est_b_im[1]),
    .res_valid              (res_valid),
    .res_last               (res_last),
    .res_residual_g0        (res_residual[0]),
    .res_residual_g1        (res_residual[1]),
    .store_enable_g0        (store_enable[0]),
    .store_enable_g1        (store_enable[1]),
    .store_write            (store_write),
    .last_written           (last_written),
    .symbol_done            (symbol_done),
    .symbol_saturated       (symbol_saturated),
    .symbol_noise_saturated (symbol_noise_saturated),
    .noise_out              (noise_out)
  );

  // estimate store
  wire [127:0] read_data;

  ce_est_store u_est_store (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .est_valid       (est_valid),
    .est_last        (est_last),
    .est_pair_g0     (est_pair[0]),
    .est_pair_g1     (est_pair[1]),
    .est_word_g0     ({est_b_im[0], est_b_re[0], est_a_im[0], est_a_re[0]}),
    .est_word_g1     ({est_b_im[1], est_b_re[1], est_a_im[1], est_a_re[1]}),
    .store_enable_g0 (store_enable[0]),
    .store_enable_g1 (store_enable[1]),
    .store_write     (store_write),
    .last_written    (last_written),
    .read_valid      (hreq_valid_q),
    .read_index      (hreq_index_q),
    .read_data       (read_data)
  );

  // output port registers
  reg          seq_credit_q;
  reg          est_done_q;
  reg  [3:0]   est_status_q;
  reg  [15:0]  hpart_noise_q;
  reg          read_pending;
  reg  [127:0] hpart_data_q;
  wire         read_clk;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      seq_credit_q <= 1'b0;
      est_done_q <= 1'b0;
      est_status_q <= 4'd0;
      hpart_noise_q <= 16'd0;
      read_pending <= 1'b0;
    end else begin
      seq_credit_q <= credit;
      hpart_noise_q <= noise_out;
      read_pending <= hreq_valid_q;
      est_status_q[1:0] <= {extra_res, seq_error};
      if (re_sym_start_q) begin
        est_done_q <= 1'b0;
        est_status_q[3:2] <= 2'b00;
      end else if (symbol_done) begin
        est_done_q <= 1'b1;
        est_status_q[3:2] <= {symbol_noise_saturated, symbol_saturated};
      end
    end
  end

  // The read register holds its value between requests.
  ce_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_pending | ~rst_n_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    hpart_data_q <= read_data;
  end

  assign seq_credit = seq_credit_q;
  assign est_done = est_done_q;
  assign est_status = est_status_q;
  assign hpart_noise = hpart_noise_q;
  assign hpart_data = hpart_data_q;

endmodule
