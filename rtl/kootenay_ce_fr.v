// Kootenay-CE full-rate top level, four two-solver antenna partitions around the spine
module kootenay_ce_fr (
  input          clk,
  input          rst_n,

  input  [3:0]   fft_valid,
  input  [127:0] fft_data,
  input          fft_sym_start,
  input  [30:0]  fft_seed,

  input          hreq_valid,
  input  [9:0]   hreq_index,
  output         hword_valid,
  output         hword_ready,
  output [527:0] hword_data,

  input          llr_in_valid,
  input  [159:0] llr_in_data,
  output         llr_out_valid,
  output [159:0] llr_out_data,

  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,

  input          scan_en,
  input          scan_mode,
  // Bits 35 to 32 reach the spine's chains only when they are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [35:0]  scan_out
);

  wire         core_rst_n;
  wire         ring_domain_rst_n;
  wire [3:0]   partition_rst_n;
  wire [3:0]   re_valid;
  wire [127:0] re_data;
  wire [3:0]   re_sym_start;
  wire [8:0]   cfg_prb_count;
  wire [3:0]   cfg_port_mask;
  wire [15:0]  cfg_regularization;
  wire [3:0]   seq_valid;
  wire [7:0]   seq_bits;
  wire [3:0]   seq_credit;
  wire [3:0]   part_hreq_valid;
  wire [39:0]  part_hreq_index;
  wire [511:0] hpart_data;
  wire [63:0]  hpart_noise;
  wire [3:0]   est_done;
  wire [15:0]  est_status;
  wire         sym_start_in;
  wire [30:0]  sym_seed;
  wire         sym_accept;
  wire         sym_skip;
  wire [3:0]   stream_complete;
  wire [9:0]   pair_total;
  wire [3:0]   dropped;
  wire         settings_valid;
  wire [8:0]   settings_prb_count;
  wire [3:0]   settings_port_mask;
  wire [15:0]  settings_regularization;
  wire [15:0]  status;
  wire         status_changed;

  // resets
  ce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ce_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // antenna 0, north-west
  ce_antenna_fr u_ant0 (
    .clk                (clk),
    .rst_n              (partition_rst_n[0]),
    .re_valid           (re_valid[0]),
    .re_data            (re_data[31:0]),
    .re_sym_start       (re_sym_start[0]),
    .seq_valid          (seq_valid[0]),
    .seq_bits           (seq_bits[1:0]),
    .seq_credit         (seq_credit[0]),
    .cfg_prb_count      (cfg_prb_count),
    .cfg_port_mask      (cfg_port_mask),
    .cfg_regularization (cfg_regularization),
    .hreq_valid         (part_hreq_valid[0]),
    .hreq_index         (part_hreq_index[9:0]),
    .hpart_data         (hpart_data[127:0]),
    .hpart_noise        (hpart_noise[15:0]),
    .est_done           (est_done[0]),
    .est_status         (est_status[3:0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  // antenna 1, north-east
  ce_antenna_fr u_ant1 (
    .clk                (clk),
    .rst_n              (partition_rst_n[1]),
    .re_valid           (re_valid[1]),
    .re_data            (re_data[63:32]),
    .re_sym_start       (re_sym_start[1]),
    .seq_valid          (seq_valid[1]),
    .seq_bits           (seq_bits[3:2]),
    .seq_credit         (seq_credit[1]),
    .cfg_prb_count      (cfg_prb_count),
    .cfg_port_mask      (cfg_port_mask),
    .cfg_regularization (cfg_regularization),
    .hreq_valid         (part_hreq_valid[1]),
    .hreq_index         (part_hreq_index[19:10]),
    .hpart_data         (hpart_data[255:128]),
    .hpart_noise        (hpart_noise[31:16]),
    .est_done           (est_done[1]),
    .est_status         (est_status[7:4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  // antenna 2, south-west
  ce_antenna_fr u_ant2 (
    .clk                (clk),
    .rst_n              (partition_rst_n[2]),
    .re_valid           (re_valid[2]),
    .re_data            (re_data[95:64]),
    .re_sym_start       (re_sym_start[2]),
    .seq_valid          (seq_valid[2]),
    .seq_bits           (seq_bits[5:4]),
    .seq_credit         (seq_credit[2]),
    .cfg_prb_count      (cfg_prb_count),
    .cfg_port_mask      (cfg_port_mask),
    .cfg_regularization (cfg_regularization),
    .hreq_valid         (part_hreq_valid[2]),
    .hreq_index         (part_hreq_index[29:20]),
    .hpart_data         (hpart_data[383:256]),
    .hpart_noise        (hpart_noise[47:32]),
    .est_done           (est_done[2]),
    .est_status         (est_status[11:8]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  // antenna 3, south-east
  ce_antenna_fr u_ant3 (
    .clk                (clk),
    .rst_n              (partition_rst_n[3]),
    .re_valid           (re_valid[3]),
    .re_data            (re_data[127:96]),
    .re_sym_start       (re_sym_start[3]),
    .seq_valid          (seq_valid[3]),
    .seq_bits           (seq_bits[7:6]),
    .seq_credit         (seq_credit[3]),
    .cfg_prb_count      (cfg_prb_count),
    .cfg_port_mask      (cfg_port_mask),
    .cfg_regularization (cfg_regularization),
    .hreq_valid         (part_hreq_valid[3]),
    .hreq_index         (part_hreq_index[39:30]),
    .hpart_data         (hpart_data[511:384]),
    .hpart_noise        (hpart_noise[63:48]),
    .est_done           (est_done[3]),
    .est_status         (est_status[15:12]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  // spine
  ce_re_fanout u_re_fanout (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .fft_valid               (fft_valid),
    .fft_data                (fft_data),
    .fft_sym_start           (fft_sym_start),
    .fft_seed                (fft_seed),
    .settings_valid          (settings_valid),
    .settings_prb_count      (settings_prb_count),
    .settings_port_mask      (settings_port_mask),
    .settings_regularization (settings_regularization),
    .partition_rst_n         (partition_rst_n),
    .re_valid                (re_valid),
    .re_data                 (re_data),
    .re_sym_start            (re_sym_start),
    .cfg_prb_count           (cfg_prb_count),
    .cfg_port_mask           (cfg_port_mask),
    .cfg_regularization      (cfg_regularization),
    .sym_start_in            (sym_start_in),
    .sym_seed                (sym_seed),
    .sym_accept              (sym_accept),
    .sym_skip                (sym_skip),
    .stream_complete         (stream_complete),
    .pair_total              (pair_total)
  );

  ce_gold_gen u_gold_gen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sym_start_in (sym_start_in),
    .sym_seed     (sym_seed),
    .sym_accept   (sym_accept),
    .seq_credit   (seq_credit),
    .seq_valid    (seq_valid),
    .seq_bits     (seq_bits),
    .dropped      (dropped)
  );

  ce_ring_master u_ring_master (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_domain_rst_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .status                  (status),
    .status_changed          (status_changed),
    .settings_valid          (settings_valid),
    .settings_prb_count      (settings_prb_count),
    .settings_port_mask      (settings_port_mask),
    .settings_regularization (settings_regularization)
  );

  ce_readout_fr u_readout (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hreq_valid      (hreq_valid),
    .hreq_index      (hreq_index),
    .hword_valid     (hword_valid),
    .hword_ready     (hword_ready),
    .hword_data      (hword_data),
    .fft_sym_start   (fft_sym_start),
    .sym_start_in    (sym_start_in),
    .sym_accept      (sym_accept),
    .sym_skip        (sym_skip),
    .pair_total      (pair_total),
    .stream_complete (stream_complete),
    .dropped         (dropped),
    .settings_valid  (settings_valid),
    .part_hreq_valid (part_hreq_valid),
    .part_hreq_index (part_hreq_index),
    .hpart_data      (hpart_data),
    .hpart_noise     (hpart_noise),
    .est_done        (est_done),
    .est_status      (est_status),
    .status          (status),
    .status_changed  (status_changed)
  );

  ce_llr_pipe u_llr_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .llr_in_valid  (llr_in_valid),
    .llr_in_data   (llr_in_data),
    .llr_out_valid (llr_out_valid),
    .llr_out_data  (llr_out_data)
  );

  // The spine's own chains are stitched after placement.
  assign scan_out[35:32] = 4'd0;

endmodule
