// Port powers, regularization terms and noise of one antenna.
//
// A symbol's first window gives each port its start power, and each later
// estimate moves the power by an eighth of the difference, both floored at the
// noise and scaled through one shared reciprocal unit and multiplier into a
// term for the window 20 pairs on. Symbols are numbered modulo 8 by their
// start tokens, and the solver's result streams are matched to them by
// counting last results. A symbol completes once its noise is final and both
// groups' last estimates are in the SRAMs.
module ce_tracker (
  input             clk,
  input             rst_n,
  input             scan_en,

  // symbol events
  input             sym_start,
  input             token_push,
  input      [3:0]  token_mask,
  input             abandon,

  // windows at the solver inputs
  input      [1:0]  window_valid,
  input      [1:0]  window_first,
  input      [1:0]  window_terminator,
  input      [1:0]  window_accept,
  input      [9:0]  window_pair_g0,
  input      [9:0]  window_pair_g1,
  input      [2:0]  window_symbol_g0,
  input      [2:0]  window_symbol_g1,
  input      [20:0] window_sum0_re_g0,
  input      [20:0] window_sum0_im_g0,
  input      [20:0] window_sum2_re_g0,
  input      [20:0] window_sum2_im_g0,
  input      [20:0] window_sum0_re_g1,
  input      [20:0] window_sum0_im_g1,
  input      [20:0] window_sum2_re_g1,
  input      [20:0] window_sum2_im_g1,
  input      [15:0] symbol_setting_g0,
  input      [15:0] symbol_setting_g1,
  input      [8:0]  symbol_prb_g0,
  input      [8:0]  symbol_prb_g1,
  input      [3:0]  symbol_mask_g0,

  output     [1:0]  lambda_ready,
  output     [13:0] lambda_a_g0,
  output     [13:0] lambda_b_g0,
  output     [13:0] lambda_a_g1,
  output     [13:0] lambda_b_g1,

  // solver results
  input      [1:0]  est_valid,
  input      [1:0]  est_last,
  input      [1:0]  est_saturated,
  input      [9:0]  est_pair_g0,
  input      [9:0]  est_pair_g1,
  input      [15:0] est_a_re_g0,
  input      [15:0] est_a_im_g0,
  input      [15:0] est_b_re_g0,
  input      [15:0] est_b_im_g0,
  input      [15:0] est_a_re_g1,
  input      [15:0] est_a_im_g1,
  input      [15:0] est_b_re_g1,
  input      [15:0] est_b_im_g1,
  input      [1:0]  res_valid,
  input      [1:0]  res_last,
  input      [38:0] res_residual_g0,
  input      [38:0] res_residual_g1,

  // estimate store
  output     [1:0]  store_enable_g0,
  output     [1:0]  store_enable_g1,
  output     [1:0]  store_write,
  input      [1:0]  last_written,

  // symbol results
  output reg        symbol_done,
  output reg        symbol_saturated,
  output reg        symbol_noise_saturated,
  output reg [15:0] noise_out
);

  localparam DELAY = 20;

  integer g;

  // symbol table
  reg [3:0] table_mask [0:7];
  reg [7:0] table_aborted;
  reg [7:0] table_saturated;
  reg [2:0] token_symbol;
  reg [2:0] current_symbol;
  reg       current_open;

  // result stream positions
  reg [2:0] est_symbol [0:1];
  reg [2:0] res_symbol [0:1];
  reg [2:0] written_symbol [0:1];

  wire [3:0] est_mask_g0 = table_mask[est_symbol[0]];
  wire [3:0] est_mask_g1 = table_mask[est_symbol[1]];
  wire       est_aborted_g0 = table_aborted[est_symbol[0]];
  wire       est_aborted_g1 = table_aborted[est_symbol[1]];

  assign store_enable_g0 = est_mask_g0[1:0];
  assign store_enable_g1 = est_mask_g1[3:2];
  assign store_write = {~est_aborted_g1, ~est_aborted_g0};

  wire [1:0] saturation = est_valid & est_saturated & store_write & {|store_enable_g1, |store_enable_g0};

  // A saturated estimate is marked in the table a cycle later, which is
  // still a cycle before its symbol can complete.
  reg [1:0] saturation_q;
  reg [2:0] saturation_symbol [0:1];

  always @(posedge clk) begin
    saturation_symbol[0] <= est_symbol[0];
    saturation_symbol[1] <= est_symbol[1];
  end

  wire mask_clk;

  ce_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (token_push),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always @(posedge mask_clk) begin
    table_mask[token_symbol] <= token_mask;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      saturation_q <= 2'b00;
      token_symbol <= 3'd0;
      current_symbol <= 3'd0;
      current_open <= 1'b0;
    end else begin
      if (token_push) begin
        current_symbol <= token_symbol;
        token_symbol <= token_symbol + 3'd1;
        current_open <= 1'b1;
      end
      if (sym_start) begin
        current_open <= 1'b0;
      end
      saturation_q <= saturation;
    end
  end

  // aborted and saturated flags
  wire status_clk;

  ce_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (token_push | abandon | (saturation_q != 2'b00) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always @(posedge status_clk) begin
    if (!rst_n) begin
      table_aborted <= 8'd0;
      table_saturated <= 8'd0;
    end else begin
      if (token_push) begin
        table_aborted[token_symbol] <= 1'b0;
        table_saturated[token_symbol] <= 1'b0;
      end
      if (abandon) begin
        table_aborted[current_symbol] <= 1'b1;
      end
      if (saturation_q[0]) begin
        table_saturated[saturation_symbol[0]] <= 1'b1;
      end
      if (saturation_q[1]) begin
        table_saturated[saturation_symbol[1]] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (g = 0; g < 2; g = g + 1) begin
        est_symbol[g] <= 3'd0;
        res_symbol[g] <= 3'd0;
        written_symbol[g] <= 3'd0;
      end
    end else begin
      for (g = 0; g < 2; g = g + 1) begin
        if (est_valid[g] & est_last[g]) begin
          est_symbol[g] <= est_symbol[g] + 3'd1;
        end
        if (res_valid[g] & res_last[g]) begin
          res_symbol[g] <= res_symbol[g] + 3'd1;
        end
        if (last_written[g]) begin
          written_symbol[g] <= written_symbol[g] + 3'd1;
        end
      end
    end
  end

  // group views
  wire [9:0]  window_pair [0:1];
  wire [2:0]  window_symbol [0:1];
  wire [9:0]  est_pair [0:1];
  wire [15:0] est_a_re [0:1];
  wire [15:0] est_a_im [0:1];
  wire [15:0] est_b_re [0:1];
  wire [15:0] est_b_im [0:1];
  wire [15:0] start_a_re [0:1];
  wire [15:0] start_a_im [0:1];
  wire [15:0] start_b_re [0:1];
  wire [15:0] start_b_im [0:1];

  assign window_pair[0] = window_pair_g0;
  assign window_pair[1] = window_pair_g1;
  assign window_symbol[0] = window_symbol_g0;
  assign window_symbol[1] = window_symbol_g1;
  assign est_pair[0] = est_pair_g0;
  assign est_pair[1] = est_pair_g1;
  assign est_a_re[0] = est_a_re_g0;
  assign est_a_im[0] = est_a_im_g0;
  assign est_b_re[0] = est_b_re_g0;
  assign est_b_im[0] = est_b_im_g0;
  assign est_a_re[1] = est_a_re_g1;
  assign est_a_im[1] = est_a_im_g1;
  assign est_b_re[1] = est_b_re_g1;
  assign est_b_im[1] = est_b_im_g1;

  // start powers use the level sums scaled down by 2^6
  assign start_a_re[0] = {window_sum0_re_g0[20], window_sum0_re_g0[20:6]};
  assign start_a_im[0] = {window_sum0_im_g0[20], window_sum0_im_g0[20:6]};
  assign start_b_re[0] = {window_sum2_re_g0[20], window_sum2_re_g0[20:6]};
  assign start_b_im[0] = {window_sum2_im_g0[20], window_sum2_im_g0[20:6]};
  assign start_a_re[1] = {window_sum0_re_g1[20], window_sum0_re_g1[20:6]};
  assign start_a_im[1] = {window_sum0_im_g1[20], window_sum0_im_g1[20:6]};
  assign start_b_re[1] = {window_sum2_re_g1[20], window_sum2_re_g1[20:6]};
  assign start_b_im[1] = {window_sum2_im_g1[20], window_sum2_im_g1[20:6]};

  // noise order
  // noise_next is the first symbol whose noise is not final, and done_next
  // is the first symbol that has not completed.
  reg [2:0]  noise_next;
  reg [2:0]  done_next;
  reg [15:0] noise;
  reg        noise_saturated;

  // symbol of the active windows
  reg [2:0]  active_symbol [0:1];
  reg [1:0]  start_busy;
  reg [1:0]  start_valid;
  reg [1:0]  start_pending;
  reg [4:0]  history_read [0:1];
  reg [15:0] setting;
  reg        single_prb;
  reg [9:0]  pairs_total;

  wire [1:0] start_now;
  wire [1:0] trigger;
  wire       recip_idle;
  reg        noise_busy;
  reg        special;
  reg        m1_valid;
  reg        m2_valid;
  reg        m3_valid;
  reg [47:0] m2_product;

  genvar h;
  genvar e;
  wire [2:0] noise_ahead [0:1];
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_trigger
      // The previous symbol's noise may still be in the multiplier. It is
      // written five cycles after its step begins, and a start operation reads
      // the noise at its fourth stage, which is five cycles after the step
      // began at the earliest.
      // Symbols in flight span fewer than four numbers, so a distance of
      // four or more means that the noise order has passed the window.
      assign noise_ahead[h] = window_symbol[h] - noise_next;
      assign trigger[h] = window_valid[h] & window_first[h] & ~window_terminator[h] & ~start_busy[h]
                          & ~(start_valid[h] & (active_symbol[h] == window_symbol[h]))
                          & ((noise_ahead[h] == 3'd0) | noise_ahead[h][2] | (noise_busy & (noise_ahead[h] == 3'd1)));
    end
  endgenerate

  // settings of the new symbol
  wire [15:0] trigger_setting = trigger[0] ? symbol_setting_g0 : symbol_setting_g1;
  wire [8:0]  trigger_prb = trigger[0] ? symbol_prb_g0 : symbol_prb_g1;
  wire [9:0]  trigger_pairs = {1'b0, trigger_prb} + {trigger_prb, 1'b0};

  wire setting_clk;

  ce_clock_gate u_setting_gate (
    .clk     (clk),
    .enable  (trigger != 2'b00),
    .scan_en (scan_en),
    .gclk    (setting_clk)
  );

  always @(posedge setting_clk) begin
    setting <= trigger_setting;
    single_prb <= (trigger_prb == 9'd1);
    pairs_total <= trigger_pairs;
  end

  // dof sum of the symbol
  // Only windows of even pair index count. Over the E = (N + 1) / 2 of them
  // a group gives (14 - 2 ports) E, less 12 for the cut windows at the two
  // edges, or less 16 when N is odd and the last window is cut to four pairs.
  // It is formed in the cycle after the trigger, from the registered count.
  wire [8:0]  even_windows = pairs_total[9:1] + {8'd0, pairs_total[0]};
  wire [12:0] even_by_10 = {1'b0, even_windows, 3'b000} + {3'd0, even_windows, 1'b0};
  wire [12:0] even_by_12 = {1'b0, even_windows, 3'b000} + {2'd0, even_windows, 2'b00};
  wire [12:0] dof_edges = pairs_total[0] ? 13'd16 : 13'd12;
  wire [1:0]  mask_g0 = symbol_mask_g0[1:0];
  wire [1:0]  mask_g1 = symbol_mask_g0[3:2];
  wire [12:0] dof_g0 = (mask_g0 == 2'b00) ? 13'd0 : ((&mask_g0) ? even_by_10 : even_by_12) - dof_edges;
  wire [12:0] dof_g1 = (mask_g1 == 2'b00) ? 13'd0 : ((&mask_g1) ? even_by_10 : even_by_12) - dof_edges;
  wire [14:0] dof_sum = {2'b00, dof_g0} + {2'b00, dof_g1};

  reg        dof_load;
  reg        dof_pending;
  reg        dof_ready;
  reg [14:0] dof_value;
  reg [15:0] dof_mantissa;
  reg [5:0]  dof_exponent;
  wire       dof_issue;
  wire       dof_result;

  wire dof_value_clk;

  ce_clock_gate u_dof_value_gate (
    .clk     (clk),
    .enable  (dof_load),
    .scan_en (scan_en),
    .gclk    (dof_value_clk)
  );

  always @(posedge dof_value_clk) begin
    dof_value <= dof_sum;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dof_load <= 1'b0;
      dof_pending <= 1'b0;
      dof_ready <= 1'b0;
    end else begin
      dof_load <= trigger[0];
      if (trigger[0]) begin
        dof_ready <= 1'b0;
      end
      if (dof_load) begin
        dof_pending <= (dof_sum != 15'd0);
      end else if (dof_issue) begin
        dof_pending <= 1'b0;
      end
      if (dof_result) begin
        dof_ready <= 1'b1;
      end
    end
  end

  // setting times noise, for every term of the symbol
  // One 16 x 8 multiplier takes the low and the high byte of the noise in
  // turn, so a product is up to three cycles old when the scaling multiplier
  // reads it. The first term to read it after a new setting or noise is a
  // start term, which reaches that multiplier at least seven cycles after the
  // change.
  reg        product_phase;
  reg [23:0] product_low;
  reg [23:0] product_high;

  wire [7:0]  noise_byte = product_phase ? noise[15:8] : noise[7:0];
  wire [23:0] product = setting * noise_byte;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_phase <= 1'b0;
    end else begin
      product_phase <= ~product_phase;
    end
  end

  wire product_clk;

  ce_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_phase),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always @(posedge product_clk) begin
    product_high <= product;
  end

  // The low half loads in the other cycles and through reset, just over half
  // of all, so it stays on the free clock.
  always @(posedge clk) begin
    if (!product_phase) begin
      product_low <= product;
    end
  end

  // estimates waiting for the power pipeline
  wire [1:0] needed;
  wire [1:0] current;
  reg  [1:0] est_pending;
  wire [15:0] hold_a_re [0:1];
  wire [15:0] hold_a_im [0:1];
  wire [15:0] hold_b_re [0:1];
  wire [15:0] hold_b_im [0:1];
  wire [4:0]  hold_index [0:1];
  reg  [4:0]  write_index [0:1];

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_needed
      assign current[h] = est_valid[h] & start_valid[h] & (est_symbol[h] == active_symbol[h]);
      assign needed[h] = current[h] & ~table_aborted[est_symbol[h]] & ({1'b0, est_pair[h]} + DELAY < {1'b0, pairs_total});
    end
  endgenerate

  // power pipeline input
  // An estimate's A operation takes one cycle and its B operation the next,
  // so that the two terms of a pair are written in order.
  reg         b_pending;
  reg         b_start;
  reg         b_group;
  reg  [4:0]  b_index;
  reg  [15:0] b_re;
  reg  [15:0] b_im;

  wire        est_ready_g0 = est_pending[0] | needed[0];
  wire        est_ready_g1 = est_pending[1] | needed[1];
  wire        take_est_g0 = ~b_pending & est_ready_g0;
  wire        take_est_g1 = ~b_pending & ~est_ready_g0 & est_ready_g1;
  wire        take_start_g0 = ~b_pending & ~est_ready_g0 & ~est_ready_g1 & start_pending[0];
  wire        take_start_g1 = ~b_pending & ~est_ready_g0 & ~est_ready_g1 & ~start_pending[0] & start_pending[1];
  wire        take_a = take_est_g0 | take_est_g1 | take_start_g0 | take_start_g1;
  wire        take_group = take_est_g1 | take_start_g1;
  wire        take_start = take_start_g0 | take_start_g1;

  assign start_now = {take_start_g1, take_start_g0};

  wire [15:0] live_a_re = est_pending[take_group] ? hold_a_re[take_group] : est_a_re[take_group];
  wire [15:0] live_a_im = est_pending[take_group] ? hold_a_im[take_group] : est_a_im[take_group];
  wire [15:0] live_b_re = est_pending[take_group] ? hold_b_re[take_group] : est_b_re[take_group];
  wire [15:0] live_b_im = est_pending[take_group] ? hold_b_im[take_group] : est_b_im[take_group];
  wire [4:0]  live_index = est_pending[take_group] ? hold_index[take_group] : write_index[take_group];

  wire        op_valid = take_a | b_pending;
  wire        op_start = b_pending ? b_start : take_start;
  wire [1:0]  op_port = b_pending ? {b_group, 1'b1} : {take_group, 1'b0};
  wire [4:0]  op_index = b_pending ? b_index : live_index;
  wire [15:0] op_re = b_pending ? b_re : (take_start ? start_a_re[take_group] : live_a_re);
  wire [15:0] op_im = b_pending ? b_im : (take_start ? start_a_im[take_group] : live_a_im);

  always @(posedge clk) begin
    if (!rst_n) begin
      b_pending <= 1'b0;
    end else begin
      b_pending <= take_a;
    end
  end

  wire b_clk;

  ce_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (take_a),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_start <= take_start;
    b_group <= take_group;
    b_index <= live_index;
    b_re <= take_start ? start_b_re[take_group] : live_b_re;
    b_im <= take_start ? start_b_im[take_group] : live_b_im;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      est_pending <= 2'b00;
    end else begin
      est_pending[0] <= (est_pending[0] | needed[0]) & ~take_est_g0;
      est_pending[1] <= (est_pending[1] | needed[1]) & ~take_est_g1;
    end
  end

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_hold
      reg  [15:0] held_a_re;
      reg  [15:0] held_a_im;
      reg  [15:0] held_b_re;
      reg  [15:0] held_b_im;
      reg  [4:0]  held_index;
      wire        hold_clk;

      ce_clock_gate u_gate (
        .clk     (clk),
        .enable  (needed[h]),
        .scan_en (scan_en),
        .gclk    (hold_clk)
      );

      always @(posedge hold_clk) begin
        held_a_re <= est_a_re[h];
        held_a_im <= est_a_im[h];
        held_b_re <= est_b_re[h];
        held_b_im <= est_b_im[h];
        held_index <= write_index[h];
      end

      assign hold_a_re[h] = held_a_re;
      assign hold_a_im[h] = held_a_im;
      assign hold_b_re[h] = held_b_re;
      assign hold_b_im[h] = held_b_im;
      assign hold_index[h] = held_index;
    end
  endgenerate

  // history slot of each estimate, in arrival order from pair 0
  wire index_clk;

  ce_clock_gate u_index_gate (
    .clk     (clk),
    .enable  ((trigger | needed) != 2'b00),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always @(posedge index_clk) begin
    for (g = 0; g < 2; g = g + 1) begin
      if (trigger[g]) begin
        write_index[g] <= 5'd0;
      end else if (needed[g]) begin
        write_index[g] <= (write_index[g] == DELAY - 1) ? 5'd0 : write_index[g] + 5'd1;
      end
    end
  end

  // power stage 1: partial squares from the signed high and unsigned low bytes
  wire signed [7:0] op_re_high = op_re[15:8];
  wire signed [7:0] op_im_high = op_im[15:8];
  wire signed [8:0] op_re_low = {1'b0, op_re[7:0]};
  wire signed [8:0] op_im_low = {1'b0, op_im[7:0]};

  reg               q1_valid;
  reg               q1_start;
  reg        [1:0]  q1_port;
  reg        [4:0]  q1_index;
  reg        [15:0] q1_re_high;
  reg signed [16:0] q1_re_cross;
  reg        [15:0] q1_re_low;
  reg        [15:0] q1_im_high;
  reg signed [16:0] q1_im_cross;
  reg        [15:0] q1_im_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= op_valid;
    end
  end

  always @(posedge clk) begin
    q1_start <= op_start;
    q1_port <= op_port;
    q1_index <= op_index;
    q1_re_high <= op_re_high * op_re_high;
    q1_re_cross <= op_re_high * op_re_low;
    q1_re_low <= op_re[7:0] * op_re[7:0];
    q1_im_high <= op_im_high * op_im_high;
    q1_im_cross <= op_im_high * op_im_low;
    q1_im_low <= op_im[7:0] * op_im[7:0];
  end

  // power stage 2: re^2 + im^2
  reg        q2_valid;
  reg        q2_start;
  reg [1:0]  q2_port;
  reg [4:0]  q2_index;
  reg [31:0] q2_square;

  always @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
    end
  end

  always @(posedge clk) begin
    q2_start <= q1_start;
    q2_port <= q1_port;
    q2_index <= q1_index;
    q2_square <= {q1_re_high, 16'd0} + {{6{q1_re_cross[16]}}, q1_re_cross, 9'd0} + {16'd0, q1_re_low}
               + {q1_im_high, 16'd0} + {{6{q1_im_cross[16]}}, q1_im_cross, 9'd0} + {16'd0, q1_im_low};
  end

  // power stage 3: start value or smoothed power, written back
  wire [26:0] power [0:3];
  reg        q3_valid;
  reg        q3_start;
  reg [1:0]  q3_port;
  reg [4:0]  q3_index;
  reg [26:0] q3_power;

  // The start constant is 2^19 / 8^2 = 2^13 for four pairs in the first
  // window, and round(2^19 / 6^2) = 14564 = 2^14 - 2^11 + 2^8 - 2^5 + 2^2 for
  // three (one PRB).
  wire [42:0] start_scaled = {q2_square[28:0], 14'd0} - {3'd0, q2_square[28:0], 11'd0}
                           + {6'd0, q2_square[28:0], 8'd0} - {9'd0, q2_square[28:0], 5'd0}
                           + {12'd0, q2_square[28:0], 2'd0};
  wire [26:0] start_power = single_prb ? start_scaled[42:16] : {1'b0, q2_square[28:3]};
  // P + ((S - P) >> 3) is (7 P + S) >> 3, which takes one carry chain.
  wire [26:0] old_power = power[q2_port];
  wire [30:0] power_sum = {old_power, 3'b000} - {4'd0, old_power} + {7'd0, q2_square[31:8]};
  wire [26:0] next_power = power_sum[30:3];
  wire [26:0] stage_power = q2_start ? start_power : next_power;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_power
      reg  [26:0] value;
      wire        power_clk;

      ce_clock_gate u_gate (
        .clk     (clk),
        .enable  (q2_valid & (q2_port == e)),
        .scan_en (scan_en),
        .gclk    (power_clk)
      );

      always @(posedge power_clk) begin
        value <= stage_power;
      end

      assign power[e] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      q3_valid <= 1'b0;
    end else begin
      q3_valid <= q2_valid;
    end
  end

  always @(posedge clk) begin
    q3_start <= q2_start;
    q3_port <= q2_port;
    q3_index <= q2_index;
    q3_power <= stage_power;
  end

  // power stage 4: floor at the noise
  reg        q4_valid;
  reg        q4_start;
  reg [1:0]  q4_port;
  reg [4:0]  q4_index;
  reg [26:0] q4_floor;

  always @(posedge clk) begin
    if (!rst_n) begin
      q4_valid <= 1'b0;
    end else begin
      q4_valid <= q3_valid;
    end
  end

  always @(posedge clk) begin
    q4_start <= q3_start;
    q4_port <= q3_port;
    q4_index <= q3_index;
    q4_floor <= (q3_power > {11'd0, noise}) ? q3_power : {11'd0, noise};
  end

  // reciprocal unit
  // Results return in order after a fixed latency, so their destinations wait
  // in a small FIFO.
  localparam KIND_HISTORY = 2'd0;
  localparam KIND_START = 2'd1;
  localparam KIND_DOF = 2'd2;

  assign dof_issue = dof_pending & ~q4_valid;

  wire        recip_in_valid = q4_valid | dof_issue;
  wire [26:0] recip_in_value = q4_valid ? q4_floor : {12'd0, dof_value};
  wire [8:0]  recip_tag = q4_valid ? {(q4_start ? KIND_START : KIND_HISTORY), q4_port, q4_index} : {KIND_DOF, 7'd0};
  wire        recip_out_valid;
  wire [15:0] recip_mantissa;
  wire [5:0]  recip_exponent;

  ce_recip #(
    .W (27)
  ) u_recip (
    .clk          (clk),
    .in_valid     (recip_in_valid),
    .in_value     (recip_in_value),
    .out_valid    (recip_out_valid),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent)
  );

  wire [8:0] tag_entry [0:7];
  reg  [2:0] tag_read;
  reg  [2:0] tag_write;
  wire [8:0] tag_head = tag_entry[tag_read];

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_tag
      reg  [8:0] tag;
      wire       tag_clk;

      ce_clock_gate u_gate (
        .clk     (clk),
        .enable  (recip_in_valid & (tag_write == e)),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= recip_tag;
      end

      assign tag_entry[e] = tag;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_read <= 3'd0;
      tag_write <= 3'd0;
    end else begin
      if (recip_in_valid) begin
        tag_write <= tag_write + 3'd1;
      end
      if (recip_out_valid) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  // Nothing is in the reciprocal unit or about to enter it.
  assign recip_idle = (tag_write == tag_read) & ~recip_in_valid;

  assign dof_result = recip_out_valid & (tag_head[8:7] == KIND_DOF);

  wire dof_result_clk;

  ce_clock_gate u_dof_result_gate (
    .clk     (clk),
    .enable  (dof_result),
    .scan_en (scan_en),
    .gclk    (dof_result_clk)
  );

  always @(posedge dof_result_clk) begin
    dof_mantissa <= recip_mantissa;
    dof_exponent <= recip_exponent;
  end

  // residual sum of the noise symbol
  reg  [46:0] residual_sum;
  wire [1:0]  res_counted;
  wire [3:0]  res_mask_g0 = table_mask[res_symbol[0]];
  wire [3:0]  res_mask_g1 = table_mask[res_symbol[1]];

  assign res_counted[0] = res_valid[0] & ~table_aborted[res_symbol[0]] & (res_mask_g0[1:0] != 2'b00);
  assign res_counted[1] = res_valid[1] & ~table_aborted[res_symbol[1]] & (res_mask_g1[3:2] != 2'b00);

  wire [46:0] res_add_g0 = res_counted[0] ? {8'd0, res_residual_g0} : 47'd0;
  wire [46:0] res_add_g1 = res_counted[1] ? {8'd0, res_residual_g1} : 47'd0;

  // noise step
  // It may begin in the cycle of the last residual, which joins the sum.
  wire [46:0] residual_total = residual_sum + res_add_g0 + res_add_g1;
  // A group's residual stream can lag the noise order, once the order has
  // passed an abandoned or portless symbol whose last residual is still in
  // the solver. A distance of 1 to 3 means the stream has finished the noise
  // symbol, and 4 to 7 that it lags.
  wire [2:0]  res_ahead_g0 = res_symbol[0] - noise_next;
  wire [2:0]  res_ahead_g1 = res_symbol[1] - noise_next;
  wire        finished_g0 = ((res_ahead_g0 != 3'd0) & ~res_ahead_g0[2])
                            | (res_valid[0] & res_last[0] & (res_ahead_g0 == 3'd0));
  wire        finished_g1 = ((res_ahead_g1 != 3'd0) & ~res_ahead_g1[2])
                            | (res_valid[1] & res_last[1] & (res_ahead_g1 == 3'd0));
  // A symbol that was abandoned, or that has no port, leaves the noise as it
  // is, so the order passes it as soon as its token is in.
  wire        noise_pass = ~noise_busy & (noise_next != token_symbol)
                           & (table_aborted[noise_next] | (table_mask[noise_next] == 4'd0));
  wire        noise_begin = finished_g0 & finished_g1 & (done_next == noise_next) & ~noise_busy & ~noise_pass
                            & recip_idle & ~special & ~m1_valid & ~m2_valid & ~m3_valid & dof_ready;
  wire        noise_start = noise_pass | noise_begin;
  wire        noise_written;

  // The sum keeps its value while no residual is counted, so it is clocked
  // only to add, to clear and in reset.
  wire residual_clk;

  ce_clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (noise_start | (res_counted != 2'b00) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (residual_clk)
  );

  always @(posedge residual_clk) begin
    if (!rst_n) begin
      residual_sum <= 47'd0;
    end else begin
      residual_sum <= noise_start ? 47'd0 : residual_total;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      noise_busy <= 1'b0;
      noise_next <= 3'd0;
    end else begin
      if (noise_begin) begin
        noise_busy <= 1'b1;
      end
      if (noise_written) begin
        noise_busy <= 1'b0;
      end
      if (noise_pass | noise_written) begin
        noise_next <= noise_next + 3'd1;
      end
    end
  end

  // scaling multiplier
  // term = min((setting * noise * mantissa) >> (17 + exponent), setting / 4)
  // noise = min(round((residual_sum / 2^9 * mantissa) / 2^(15 + exponent)), 65535)
  // The multiplicand register follows setting * noise, and holds the residual
  // sum instead for the one cycle in which the noise step takes the
  // multiplier. The noise step begins only while the reciprocal unit is empty,
  // so no term needs the multiplier then.
  reg  [15:0] special_factor;
  reg  [5:0]  special_exponent;
  reg  [31:0] multiplicand;

  always @(posedge clk) begin
    if (!rst_n) begin
      special <= 1'b0;
    end else begin
      special <= noise_begin;
    end
  end

  // Residual sums of 2^32 and above saturate the noise at any dof sum below
  // 2^15, so the noise operand is held to 32 bits.
  wire [31:0] noise_operand = (residual_total[46:41] != 6'd0) ? 32'hFFFFFFFF : residual_total[40:9];

  wire special_clk;

  ce_clock_gate u_special_gate (
    .clk     (clk),
    .enable  (noise_begin),
    .scan_en (scan_en),
    .gclk    (special_clk)
  );

  always @(posedge special_clk) begin
    special_factor <= dof_mantissa;
    special_exponent <= dof_exponent;
  end

  always @(posedge clk) begin
    if (noise_begin) begin
      multiplicand <= noise_operand;
    end else begin
      multiplicand <= {8'd0, product_low} + {product_high, 8'd0};
    end
  end

  wire        lambda_result = recip_out_valid & (tag_head[8:7] != KIND_DOF);
  wire [15:0] factor = special ? special_factor : recip_mantissa;

  // A term never reads a product older than its setting and noise. The check
  // starts 64 cycles after a reset. Before the first reset the state is
  // arbitrary in a simulation from random registers, and the reciprocal unit,
  // which has no reset, may still deliver a result of that state just after
  // one.
`ifndef SYNTHESIS
  reg       reset_seen = 1'b0;
  reg [6:0] settle = 7'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      settle <= 7'd0;
    end else if (!settle[6]) begin
      settle <= settle + 7'd1;
    end else if (reset_seen) begin
      product_fresh: assert (!(lambda_result && !special) || multiplicand == setting * noise);
    end
  end
`endif

  reg         m1_special;
  reg  [8:0]  m1_tag;
  reg  [6:0]  m1_shift;
  reg  [15:0] m1_limit;
  reg         m1_zero;
  reg  [28:0] m1_round;
  reg  [19:0] m1_product [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= lambda_result | special;
    end
  end

  // eight products of a multiplicand half and a factor nibble
  integer part;

  always @(posedge clk) begin
    m1_special <= special;
    m1_tag <= tag_head;
    m1_shift <= special ? 7'd15 + {1'b0, special_exponent} : 7'd17 + {1'b0, recip_exponent};
    m1_limit <= special ? 16'hFFFF : {2'd0, setting[15:2]};
    m1_zero <= ~special & (noise == 16'd0);
    // The dof sum stays below 2^14, so its exponent fits four bits.
    m1_round <= special ? 29'd1 << (5'd14 + special_exponent[3:0]) : 29'd0;
    for (part = 0; part < 8; part = part + 1) begin
      m1_product[part] <= multiplicand[16*(part/4) +: 16] * factor[4*(part%4) +: 4];
    end
  end

  // The limit is compared before the shift, as (limit + 1) << shift.
  reg         m2_special;
  reg  [8:0]  m2_tag;
  reg  [6:0]  m2_shift;
  reg  [15:0] m2_limit;
  reg  [63:0] m2_bound;
  reg         m2_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always @(posedge clk) begin
    m2_special <= m1_special;
    m2_tag <= m1_tag;
    m2_shift <= m1_shift;
    m2_limit <= m1_limit;
    m2_bound <= {47'd0, {1'b0, m1_limit} + 17'd1} << m1_shift;
    m2_zero <= m1_zero;
    m2_product <= {28'd0, m1_product[0]} + {24'd0, m1_product[1], 4'd0}
                + {20'd0, m1_product[2], 8'd0} + {16'd0, m1_product[3], 12'd0}
                + {12'd0, m1_product[4], 16'd0} + {8'd0, m1_product[5], 20'd0}
                + {4'd0, m1_product[6], 24'd0} + {m1_product[7], 28'd0}
                + {19'd0, m1_round};
  end

  wire [47:0] m2_shifted = m2_product >> m2_shift;
  wire [15:0] m2_result = m2_zero ? 16'd0
                        : ({16'd0, m2_product} >= m2_bound) ? m2_limit : m2_shifted[15:0];

  // result register, ahead of the fan-out to the term registers
  reg         m3_special;
  reg  [8:0]  m3_tag;
  reg  [15:0] m3_result;

  always @(posedge clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always @(posedge clk) begin
    m3_special <= m2_special;
    m3_tag <= m2_tag;
    m3_result <= m2_result;
  end

  // term and noise registers
  // The B term of a pair always follows its A term by one cycle, so the A
  // term waits in first_term and both are written together.
  wire       m3_lambda = m3_valid & ~m3_special;
  wire [1:0] m3_tag_kind = m3_tag[8:7];
  wire       m3_group = m3_tag[6];
  wire       m3_port_b = m3_tag[5];
  wire [4:0] m3_index = m3_tag[4:0];
  reg [13:0] first_term;

  assign noise_written = m3_valid & m3_special;

  wire first_clk;

  ce_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (m3_lambda & ~m3_port_b),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always @(posedge first_clk) begin
    first_term <= m3_result[13:0];
  end

  wire noise_clk;

  ce_clock_gate u_noise_gate (
    .clk     (clk),
    .enable  (noise_written | noise_pass | ~rst_n),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  always @(posedge noise_clk) begin
    if (!rst_n) begin
      noise <= 16'd0;
      noise_saturated <= 1'b0;
    end else if (noise_written) begin
      noise <= m3_result;
      noise_saturated <= (m3_result == 16'hFFFF);
    end else begin
      // passed symbol
      noise_saturated <= 1'b0;
    end
  end

  // start terms and history, {A, B} per entry
  wire       pair_written = m3_lambda & m3_port_b;
  wire [1:0] start_written;
  wire [1:0] history_written;
  wire [27:0] start_terms [0:1];
  wire [2*DELAY*28-1:0] history_entries;

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_terms
      assign start_written[h] = pair_written & (m3_tag_kind == KIND_START) & (m3_group == h);
      assign history_written[h] = pair_written & (m3_tag_kind == KIND_HISTORY) & (m3_group == h);

      reg  [27:0] start_term;
      wire        start_clk;

      ce_clock_gate u_start_gate (
        .clk     (clk),
        .enable  (start_written[h]),
        .scan_en (scan_en),
        .gclk    (start_clk)
      );

      always @(posedge start_clk) begin
        start_term <= {first_term, m3_result[13:0]};
      end

      assign start_terms[h] = start_term;

      for (e = 0; e < DELAY; e = e + 1) begin : g_entry
        reg  [27:0] entry;
        wire        entry_clk;

        ce_clock_gate u_gate (
          .clk     (clk),
          .enable  ((history_written[h] & (m3_index == e)) | ~rst_n),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= {first_term, m3_result[13:0]};
        end

        assign history_entries[(h*DELAY+e)*28 +: 28] = entry;
      end
    end
  endgenerate

  // history read
  // The pointer's unused codes read zero, so the select stays inside the
  // history in every state.
  reg [27:0] history_term [0:1];
  integer    read_group;
  integer    read_entry;

  always @(*) begin
    for (read_group = 0; read_group < 2; read_group = read_group + 1) begin
      history_term[read_group] = 28'd0;
      for (read_entry = 0; read_entry < DELAY; read_entry = read_entry + 1) begin
        if (history_read[read_group] == read_entry) begin
          history_term[read_group] = history_entries[(read_group*DELAY+read_entry)*28 +: 28];
        end
      end
    end
  end

  // start phase and history pointers per group
  // A window waits only for its symbol's start terms. The term of pair n is
  // written about 30 cycles after its window is taken, and the window of pair
  // n + 20 follows at least 80 cycles later, so the history is always ahead.
  wire [1:0] window_late;
  wire [1:0] history_taken;
  wire [27:0] window_terms [0:1];

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_group
      assign window_late[h] = (window_pair[h] >= DELAY);
      assign history_taken[h] = window_accept[h] & ~window_terminator[h] & window_late[h];
      assign lambda_ready[h] = window_terminator[h] | (start_valid[h] & (active_symbol[h] == window_symbol[h]));
      assign window_terms[h] = window_late[h] ? history_term[h] : start_terms[h];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      start_busy <= 2'b00;
      start_valid <= 2'b00;
      start_pending <= 2'b00;
      for (g = 0; g < 2; g = g + 1) begin
        active_symbol[g] <= 3'd7;
      end
    end else begin
      for (g = 0; g < 2; g = g + 1) begin
        if (trigger[g]) begin
          start_busy[g] <= 1'b1;
          start_valid[g] <= 1'b0;
          start_pending[g] <= 1'b1;
          active_symbol[g] <= window_symbol[g];
        end else begin
          if (start_now[g]) begin
            start_pending[g] <= 1'b0;
          end
          if (start_written[g]) begin
            start_busy[g] <= 1'b0;
            start_valid[g] <= 1'b1;
          end
        end
      end
    end
  end

  wire history_clk;

  ce_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (((trigger | history_taken) != 2'b00) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always @(posedge history_clk) begin
    if (!rst_n) begin
      for (g = 0; g < 2; g = g + 1) begin
        history_read[g] <= 5'd0;
      end
    end else begin
      for (g = 0; g < 2; g = g + 1) begin
        if (trigger[g]) begin
          history_read[g] <= 5'd0;
        end else if (history_taken[g]) begin
          history_read[g] <= (history_read[g] == DELAY - 1) ? 5'd0 : history_read[g] + 5'd1;
        end
      end
    end
  end

  assign lambda_a_g0 = window_terms[0][27:14];
  assign lambda_b_g0 = window_terms[0][13:0];
  assign lambda_a_g1 = window_terms[1][27:14];
  assign lambda_b_g1 = window_terms[1][13:0];

  // symbol completion
  wire done_ready = (noise_next != done_next)
                    & (written_symbol[0] != done_next) & (written_symbol[1] != done_next);
  wire done_kept = done_ready & ~table_aborted[done_next];

  always @(posedge clk) begin
    if (!rst_n) begin
      done_next <= 3'd0;
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= done_kept & current_open & (current_symbol == done_next) & ~sym_start;
      if (done_ready) begin
        done_next <= done_next + 3'd1;
      end
    end
  end

  // The gate opens for abandoned symbols too. With done_kept as its enable,
  // synthesis estimated a setup miss at the gate of 61 ps.
  wire result_clk;

  ce_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (done_ready | ~rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always @(posedge result_clk) begin
    if (!rst_n) begin
      noise_out <= 16'd0;
      symbol_saturated <= 1'b0;
      symbol_noise_saturated <= 1'b0;
    end else if (done_kept) begin
      noise_out <= noise;
      symbol_saturated <= table_saturated[done_next];
      symbol_noise_saturated <= noise_saturated;
    end
  end

endmodule
