// Regularized joint solve of the windows of both CDM groups
//
// With the slopes centred on the window's middle, the normal matrix splits into
// the blocks (level A, slope B) and (slope A, level B). Each block is solved in
// closed form over its determinant, which goes through the reciprocal unit, and
// the levels are then moved back to pair n. The group travels with the window
// as a tag. A window is taken every four cycles at most, and each multiplier
// serves four operations of a window on a fixed schedule of the phase counter.
// Windows of even pair index also get the energy that the unregularized fit
// explains, one every eight cycles at most.
module ce_solver (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             in_valid,
  output            in_ready,
  output            work_free,
  input      [9:0]  in_pair,
  input             in_group,
  input             in_first,
  input             in_last,
  input      [1:0]  in_left,
  input      [1:0]  in_right,
  input      [1:0]  in_enable,
  input      [20:0] in_sum0_re,
  input      [20:0] in_sum0_im,
  input      [23:0] in_sum1_re,
  input      [23:0] in_sum1_im,
  input      [20:0] in_sum2_re,
  input      [20:0] in_sum2_im,
  input      [23:0] in_sum3_re,
  input      [23:0] in_sum3_im,
  input      [38:0] in_energy,
  input      [13:0] in_lambda_a,
  input      [13:0] in_lambda_b,

  output reg        est_valid,
  output reg [9:0]  est_pair,
  output reg        est_group,
  output reg        est_last,
  output reg [15:0] est_a_re,
  output reg [15:0] est_a_im,
  output reg [15:0] est_b_re,
  output reg [15:0] est_b_im,
  output reg        est_saturated,

  output reg        res_valid,
  output reg        res_group,
  output reg        res_last,
  output reg [38:0] res_residual,
  output reg [3:0]  res_dof
);

  `include "ce_solver_constants.vh"

  // Schedule of a window taken in cycle 0, which is always phase 3, by the
  // cycle t in which each register shows its value. Slot k holds the window in
  // cycles 4k-3 to 4k. Block 1 is (level A, slope B), block 2 is (slope A,
  // level B), and the imaginary parts follow the real ones two cycles later.
  //
  //   t       solve                                   explained energy
  //   2..5    diagonals, block 1, 2, 1, 2             squarer takes b0, b2
  //   3..6    determinants into the reciprocal
  //   5..8    operands, block 1 re, 2 re, 1 im, 2 im
  //   6..9    numerators and mantissas                squarer takes cu, cv
  //   7..10   products                                L at 7, L Q at 8
  //   9, 11   levels re, im                           Y at 11, A at 12
  //   10..13  estimates a re, b re, a im, b im        A M at 13..15
  //   13      est_valid
  //   16                                              res_valid

  integer part;

  wire in_reset = ~rst_n;

  // phase counter
  reg [1:0] phase;
  reg       ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      ready <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      ready <= phase == 2'd2;
    end
  end

  wire phase_0 = phase == 2'd0;
  wire phase_1 = phase == 2'd1;
  wire phase_2 = phase == 2'd2;
  wire phase_3 = phase == 2'd3;

  // window control
  // Only a window of even pair index with a port on has residual work. Two of
  // them must be eight cycles apart, so a second one waits a slot. work_free
  // tells the arbiter in front, which then offers the other group's window.
  // Note that in_ready depends on the window on offer, not on registers alone.
  reg valid_1;
  reg valid_2;
  reg valid_3;
  reg valid_4;
  reg work_1;
  reg work_2;
  reg work_3;
  reg work_4;

  wire in_work = ~in_pair[0] & (in_enable != 2'b00);

  assign in_ready = ready & rst_n & ~(work_1 & in_valid & in_work);
  assign work_free = ~work_1;

  wire accept = in_valid & in_ready;

  wire gclk_step;

  ce_clock_gate u_gate_step (
    .clk     (clk),
    .enable  (phase_3 | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_step)
  );

  always @(posedge gclk_step) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      work_1 <= 1'b0;
      work_2 <= 1'b0;
      work_3 <= 1'b0;
      work_4 <= 1'b0;
    end else begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      work_1 <= accept & in_work;
      work_2 <= work_1;
      work_3 <= work_2;
      work_4 <= work_3;
    end
  end

  // slots
  wire gclk_slot_1;
  wire gclk_slot_2;
  wire gclk_slot_3;
  wire gclk_slot_4;

  ce_clock_gate u_gate_slot_1 (
    .clk     (clk),
    .enable  (accept | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_slot_1)
  );

  ce_clock_gate u_gate_slot_2 (
    .clk     (clk),
    .enable  ((phase_3 & valid_1) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_slot_2)
  );

  ce_clock_gate u_gate_slot_3 (
    .clk     (clk),
    .enable  ((phase_3 & valid_2) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_slot_3)
  );

  ce_clock_gate u_gate_slot_4 (
    .clk     (clk),
    .enable  ((phase_3 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_slot_4)
  );

  // slot 1
  // The sums of a port that is off are held as zero.
  reg signed [20:0] sum0_1 [0:1];
  reg signed [23:0] sum1_1 [0:1];
  reg signed [20:0] sum2_1 [0:1];
  reg signed [23:0] sum3_1 [0:1];
  reg        [13:0] lambda_a_1;
  reg        [13:0] lambda_b_1;
  reg        [3:0]  key_1;
  reg        [1:0]  enable_1;
  reg        [9:0]  pair_1;
  reg               group_1;
  reg               last_1;

  always @(posedge gclk_slot_1) begin
    sum0_1[0] <= in_enable[0] ? in_sum0_re : 21'd0;
    sum0_1[1] <= in_enable[0] ? in_sum0_im : 21'd0;
    sum1_1[0] <= in_enable[0] ? in_sum1_re : 24'd0;
    sum1_1[1] <= in_enable[0] ? in_sum1_im : 24'd0;
    sum2_1[0] <= in_enable[1] ? in_sum2_re : 21'd0;
    sum2_1[1] <= in_enable[1] ? in_sum2_im : 21'd0;
    sum3_1[0] <= in_enable[1] ? in_sum3_re : 24'd0;
    sum3_1[1] <= in_enable[1] ? in_sum3_im : 24'd0;
    lambda_a_1 <= in_lambda_a;
    lambda_b_1 <= in_lambda_b;
    key_1 <= {in_left, in_right};
    enable_1 <= in_enable;
    pair_1 <= in_pair;
    group_1 <= in_group;
    last_1 <= in_last;
  end

  // slot 2, without b3 re, which is read in slot 1
  reg signed [20:0] sum0_2 [0:1];
  reg signed [23:0] sum1_2 [0:1];
  reg signed [20:0] sum2_2 [0:1];
  reg signed [23:0] sum3_2;
  reg        [3:0]  key_2;
  reg        [1:0]  enable_2;
  reg        [9:0]  pair_2;
  reg               group_2;
  reg               last_2;

  always @(posedge gclk_slot_2) begin
    for (part = 0; part < 2; part = part + 1) begin
      sum0_2[part] <= sum0_1[part];
      sum1_2[part] <= sum1_1[part];
      sum2_2[part] <= sum2_1[part];
    end
    sum3_2 <= sum3_1[1];
    key_2 <= key_1;
    enable_2 <= enable_1;
    pair_2 <= pair_1;
    group_2 <= group_1;
    last_2 <= last_1;
  end

  // slots 3 and 4
  reg [3:0] key_3;
  reg [1:0] enable_3;
  reg [9:0] pair_3;
  reg       group_3;
  reg       last_3;
  reg [3:0] key_4;
  reg [1:0] enable_4;
  reg       group_4;
  reg       last_4;

  always @(posedge gclk_slot_3) begin
    key_3 <= key_2;
    enable_3 <= enable_2;
    pair_3 <= pair_2;
    group_3 <= group_2;
    last_3 <= last_2;
  end

  always @(posedge gclk_slot_4) begin
    key_4 <= key_3;
    enable_4 <= enable_3;
    group_4 <= group_3;
    last_4 <= last_3;
  end

  // small constants of the cut
  // Each product is a sum of two shifted copies of the value. A
  // negative copy is complemented, and the carry completes it.
  function signed [3:0] cut_step;
    input [3:0] key;
    reg signed [19:0] delta;
    begin
      delta = cut_delta(key);
      cut_step = delta[19:16];
    end
  endfunction

  // c x, c in 3..7
  function signed [39:0] times_count;
    input signed [39:0] value;
    input        [2:0]  count;
    reg signed   [39:0] major;
    reg signed   [39:0] minor;
    reg                 carry;
    begin
      carry = 1'b0;
      case (count)
        3'd3: begin
          major = value <<< 1;
          minor = value;
        end
        3'd4: begin
          major = value <<< 2;
          minor = 40'sd0;
        end
        3'd5: begin
          major = value <<< 2;
          minor = value;
        end
        3'd6: begin
          major = value <<< 2;
          minor = value <<< 1;
        end
        default: begin
          major = value <<< 3;
          minor = ~value;
          carry = 1'b1;
        end
      endcase
      times_count = major + minor + {39'd0, carry};
    end
  endfunction

  // step x, step = delta / 2^16 in -6..6
  function signed [39:0] times_step;
    input signed [39:0] value;
    input signed [3:0]  step;
    reg signed   [39:0] major;
    reg signed   [39:0] minor;
    reg          [1:0]  carry;
    begin
      case (step)
        4'sd2: begin
          major = value <<< 1;
          minor = 40'sd0;
          carry = 2'd0;
        end
        4'sd4: begin
          major = value <<< 2;
          minor = 40'sd0;
          carry = 2'd0;
        end
        4'sd6: begin
          major = value <<< 2;
          minor = value <<< 1;
          carry = 2'd0;
        end
        -4'sd2: begin
          major = ~(value <<< 1);
          minor = 40'sd0;
          carry = 2'd1;
        end
        -4'sd4: begin
          major = ~(value <<< 2);
          minor = 40'sd0;
          carry = 2'd1;
        end
        -4'sd6: begin
          major = ~(value <<< 2);
          minor = ~(value <<< 1);
          carry = 2'd2;
        end
        default: begin
          major = 40'sd0;
          minor = 40'sd0;
          carry = 2'd0;
        end
      endcase
      times_step = major + minor + {38'd0, carry};
    end
  endfunction

  // c step x, in 0, +-8, +-12, +-20, +-24
  function signed [39:0] times_count_step;
    input signed [39:0] value;
    input        [3:0]  key;
    reg signed   [6:0]  factor;
    reg signed   [39:0] major;
    reg signed   [39:0] minor;
    reg          [1:0]  carry;
    begin
      factor = $signed({4'd0, cut_count(key)}) * cut_step(key);
      major = 40'sd0;
      minor = 40'sd0;
      case (factor[6] ? -factor : factor)
        7'sd8: begin
          major = value <<< 3;
        end
        7'sd12: begin
          major = value <<< 3;
          minor = value <<< 2;
        end
        7'sd20: begin
          major = value <<< 4;
          minor = value <<< 2;
        end
        7'sd24: begin
          major = value <<< 4;
          minor = value <<< 3;
        end
        default: begin
          major = 40'sd0;
        end
      endcase
      carry = 2'd0;
      if (factor[6]) begin
        major = ~major;
        minor = ~minor;
        carry = 2'd2;
      end
      times_count_step = major + minor + {38'd0, carry};
    end
  endfunction

  // diagonals
  // block 1: (64 N + lambda_a, 64 S + c lambda_b)
  // block 2: (64 N + lambda_b, 64 S + c lambda_a)
  // A port that is off gets 64. The unit builds block 1 in phases 0 and 2 and
  // block 2 in phases 1 and 3, always from slot 1, so the determinant reads
  // block 1, 2, 1, 2 at t = 2..5.
  wire        diag_block_2 = phase[0];
  wire [2:0]  diag_count = cut_count(key_1);
  wire [13:0] level_lambda = diag_block_2 ? lambda_b_1 : lambda_a_1;
  wire [13:0] slope_lambda = diag_block_2 ? lambda_a_1 : lambda_b_1;
  wire        level_on = diag_block_2 ? enable_1[1] : enable_1[0];
  wire        slope_on = diag_block_2 ? enable_1[0] : enable_1[1];
  wire [39:0] slope_lambda_scaled = times_count($signed({26'd0, slope_lambda}), diag_count);

  wire [14:0] diag_level = level_on ? {5'd0, diag_count, 7'd0} + {1'b0, level_lambda} : 15'd64;
  wire [18:0] diag_slope = slope_on ? {cut_spread(key_1), 6'd0} + slope_lambda_scaled[18:0] : 19'd64;

  // The numerators take both pairs over at the end of t = 4 and read them at
  // t = 5..8 from one register, which shows block 1, 2, 1, 2 while a second
  // one hands the other block back, so no select sits before the multiplier.
  reg [14:0] det_level;
  reg [18:0] det_slope;
  reg [14:0] num_level_diag;
  reg [18:0] num_slope_diag;
  reg [14:0] num_level_diag_next;
  reg [18:0] num_slope_diag_next;

  always @(posedge clk) begin
    det_level <= diag_level;
    det_slope <= diag_slope;
    if (phase_3) begin
      num_level_diag <= det_level;
      num_slope_diag <= det_slope;
      num_level_diag_next <= diag_level;
      num_slope_diag_next <= diag_slope;
    end else begin
      num_level_diag <= num_level_diag_next;
      num_slope_diag <= num_slope_diag_next;
      num_level_diag_next <= num_level_diag;
      num_slope_diag_next <= num_slope_diag;
    end
  end

  // determinants
  // det = level * slope - c (64 N)^2 with both ports on, below 2^33.1
  wire       gclk_cube;
  reg  [8:0] cube;

  ce_clock_gate u_gate_cube (
    .clk     (clk),
    .enable  ((phase_0 & valid_1) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_cube)
  );

  always @(posedge gclk_cube) begin
    cube <= (enable_1 == 2'b11) ? diag_count * diag_count * diag_count : 9'd0;
  end

  reg [33:0] det;

  always @(posedge clk) begin
    det <= det_level * det_slope - {11'd0, cube, 14'd0};
  end

  wire [15:0] recip_mantissa;
  wire [5:0]  recip_exponent;

  ce_recip #(
    .W      (34),
    .STAGES (3)
  ) u_recip (
    .clk          (clk),
    .in_valid     (1'b0),
    .in_value     (det),
    .out_valid    (),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent)
  );

  // operands
  // Block 1 pairs b0 with B3 = c (b3 + step b2), block 2 pairs b2 with
  // B1 = c (b1 + step b0). The operands show at t = 5..8 and are read from the
  // slots in the cycle before.
  //
  //   t   read from  part  level  slope  other
  //   5   slot 1     re    b0     b3     b2
  //   6   slot 2     re    b2     b1     b0
  //   7   slot 2     im    b0     b3     b2
  //   8   slot 2     im    b2     b1     b0
  wire               operand_block_2 = ~phase[0];
  wire               operand_real = phase_3 | phase_0;
  wire signed [20:0] sum0_now = phase_3 ? sum0_1[0] : sum0_2[operand_real ? 0 : 1];
  wire signed [23:0] sum1_now = sum1_2[operand_real ? 0 : 1];
  wire signed [20:0] sum2_now = phase_3 ? sum2_1[0] : sum2_2[operand_real ? 0 : 1];
  wire signed [23:0] sum3_now = phase_3 ? sum3_1[0] : sum3_2;
  wire        [3:0]  operand_key = phase_3 ? key_1 : key_2;
  wire        [1:0]  operand_enable = phase_3 ? enable_1 : enable_2;
  wire        [2:0]  operand_count = cut_count(operand_key);
  wire signed [20:0] operand_level = operand_block_2 ? sum2_now : sum0_now;
  wire signed [23:0] operand_slope = operand_block_2 ? sum1_now : sum3_now;
  wire signed [20:0] operand_other = operand_block_2 ? sum0_now : sum2_now;

  // B = c b_slope + c step b_other, below 2^25.9 in magnitude
  wire signed [39:0] slope_wide = {{16{operand_slope[23]}}, operand_slope};
  wire signed [39:0] other_wide = {{19{operand_other[20]}}, operand_other};
  wire signed [39:0] big_next = times_count(slope_wide, operand_count) + times_count_step(other_wide, operand_key);

  reg signed [20:0] op_level;
  reg signed [26:0] op_big;
  reg        [2:0]  op_count;
  reg        [2:0]  op_count_both;
  reg        [5:0]  op_kappa;

  always @(posedge clk) begin
    op_level <= operand_level;
    op_big <= big_next[26:0];
    op_count <= operand_count;
    op_count_both <= (operand_enable == 2'b11) ? operand_count : 3'd0;
    op_kappa <= (operand_enable == 2'b11) ? operand_count * operand_count : 6'd0;
  end

  // numerators
  // The level unit gives LA and LB at the window's middle, the slope unit SB
  // and SA. With both ports on, the cross terms are 128 c B and 128 c^2 b:
  //   level = diag_s b + 128 c B        slope = diag_l B + 128 c^2 b
  // Every numerator is below 2^40 in magnitude.
  reg signed [40:0] num_level;
  reg signed [40:0] num_slope;

  wire signed [3:0] count_both = {1'b0, op_count_both};
  wire signed [6:0] kappa = {1'b0, op_kappa};

  always @(posedge clk) begin
    num_level <= $signed({1'b0, num_slope_diag}) * op_level + ((count_both * op_big) <<< 7);
    num_slope <= $signed({1'b0, num_level_diag}) * op_big + ((kappa * op_level) <<< 7);
  end

  // times the mantissa
  // The shift 15 + e - 6 - 8 is at least 13, so the product keeps bits 13 and
  // up, with the rest of the shift, e - 12, beside it. The mantissa lies in
  // [16384, 32767], so bit 14 is tied to 1.
  wire signed [15:0] mantissa = {2'b01, recip_mantissa[13:0]};
  wire signed [56:0] level_product = num_level * mantissa;
  wire signed [56:0] slope_product = num_slope * mantissa;

  reg signed [42:0] level_scaled;
  reg signed [42:0] slope_scaled;
  reg        [4:0]  scale_shift;

  always @(posedge clk) begin
    level_scaled <= level_product[55:13];
    slope_scaled <= slope_product[55:13];
    scale_shift <= recip_exponent[4:0] - 5'd12;
  end

  // Bounds over every cut, mask and lambda: levels at the middle below
  // 2^26.6, slopes below 2^25.7 and levels at pair n below 2^28.3.
  wire signed [42:0] level_shifted = level_scaled >>> scale_shift;
  wire signed [42:0] slope_shifted = slope_scaled >>> scale_shift;
  wire signed [27:0] level_middle = level_shifted[27:0];
  wire signed [26:0] slope_value = slope_shifted[26:0];

  // levels at pair n
  // Block 1 leaves its values at t = 7 (re) and 9 (im), one cycle ahead of
  // block 2, whose values finish the levels. delta is a whole multiple of
  // 2^16, so delta * slope >> 16 is step * slope.
  wire gclk_first;
  wire gclk_level;

  ce_clock_gate u_gate_first (
    .clk     (clk),
    .enable  ((phase_2 & valid_2) | (phase_0 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_first)
  );

  ce_clock_gate u_gate_level (
    .clk     (clk),
    .enable  ((phase_3 & valid_2) | (phase_1 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_level)
  );

  reg signed [27:0] first_level;
  reg signed [26:0] first_slope;

  always @(posedge gclk_first) begin
    first_level <= level_middle;
    first_slope <= slope_value;
  end

  wire signed [3:0]  level_step = cut_step(phase_3 ? key_2 : key_3);
  wire signed [39:0] level_a_next = {{12{first_level[27]}}, first_level} + times_step({{13{slope_value[26]}}, slope_value}, level_step);
  wire signed [39:0] level_b_next = {{12{level_middle[27]}}, level_middle} + times_step({{13{first_slope[26]}}, first_slope}, level_step);

  reg signed [29:0] level_a;
  reg signed [29:0] level_b;

  always @(posedge gclk_level) begin
    level_a <= level_a_next[29:0];
    level_b <= level_b_next[29:0];
  end

  // estimates
  // One unit rounds the four levels in turn: a re at t = 9, b re at 10, a im
  // at 11 and b im at 12. Each level register still holds its value then.
  // round(level * 23170 / 2^23), saturated to 16 bits, with the flag in bit 16
  function [16:0] round_estimate;
    input signed [29:0] level;
    reg signed   [44:0] biased;
    begin
      biased = level * 45'sd23170 + 45'sd4194304;
      if (biased[44:38] != {7{biased[38]}}) begin
        round_estimate = {1'b1, biased[44], {15{~biased[44]}}};
      end else begin
        round_estimate = {1'b0, biased[38:23]};
      end
    end
  endfunction

  wire [16:0] rounded = round_estimate(phase[0] ? level_b : level_a);

  // A port that is off reads exactly zero and never counts as saturated.
  wire        estimate_on = phase[0] ? enable_3[1] : enable_3[0];
  wire [15:0] estimate = estimate_on ? rounded[15:0] : 16'd0;
  wire        estimate_saturated = estimate_on & rounded[16];

  wire gclk_estimate_0;
  wire gclk_estimate_1;
  wire gclk_estimate_2;
  wire gclk_estimate_3;

  ce_clock_gate u_gate_estimate_0 (
    .clk     (clk),
    .enable  ((phase_0 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_estimate_0)
  );

  ce_clock_gate u_gate_estimate_1 (
    .clk     (clk),
    .enable  ((phase_1 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_estimate_1)
  );

  ce_clock_gate u_gate_estimate_2 (
    .clk     (clk),
    .enable  ((phase_2 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_estimate_2)
  );

  ce_clock_gate u_gate_estimate_3 (
    .clk     (clk),
    .enable  ((phase_3 & valid_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_estimate_3)
  );

  reg saturated_0;
  reg saturated_1;
  reg saturated_2;

  always @(posedge gclk_estimate_0) begin
    est_a_re <= estimate;
    saturated_0 <= estimate_saturated;
  end

  always @(posedge gclk_estimate_1) begin
    est_b_re <= estimate;
    saturated_1 <= saturated_0 | estimate_saturated;
  end

  always @(posedge gclk_estimate_2) begin
    est_a_im <= estimate;
    saturated_2 <= saturated_1 | estimate_saturated;
  end

  always @(posedge gclk_estimate_3) begin
    if (!rst_n) begin
      est_last <= 1'b0;
      est_saturated <= 1'b0;
    end else begin
      est_last <= last_3;
      est_saturated <= saturated_2 | estimate_saturated;
    end
    est_b_im <= estimate;
    est_pair <= pair_3;
    est_group <= group_3;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= phase_3 & valid_3;
    end
  end

  // explained energy
  // numerator = c S L + 2 N c cross + N slopes = 2c (16 Q L + |cu|^2 + |cv|^2)
  // with L = |b0|^2 + |b2|^2, Q = (S - 2c^2) / 32, cu = B3 + c b0 and
  // cv = B1 + c b2. The explained energy is ((numerator >> 20) M) >> (shift - 20)
  // with (M, shift) the inverse of the cut and mask.
  //
  //   t       squarer in          sum of squares      above   product
  //   2..5    b0, b2 re and im
  //   4..7                        L
  //   6..9    cu, cv re and im                        L 7
  //   8..11                       16 L Q + squares            L Q 8
  //   12                                              A
  //   13..15                                                  A M
  //
  // The squarer and the sum are busy for eight cycles of each window with work,
  // which never clash because such windows are two slots apart.
  wire signed [20:0] square_level = phase[1] ? sum2_1[phase[0]] : sum0_1[phase[0]];
  wire signed [39:0] centred_square = {{13{op_big[26]}}, op_big} + times_count({{19{op_level[20]}}, op_level}, op_count);

  reg signed [27:0] square_in;

  always @(posedge clk) begin
    square_in <= work_1 ? {{7{square_level[20]}}, square_level} : centred_square[27:0];
  end

  // squarer, in three parts that the sum below adds up
  wire signed [13:0] square_high = square_in[27:14];
  wire        [13:0] square_low = square_in[13:0];

  reg        [27:0] square_low_low;
  reg signed [27:0] square_high_low;
  reg        [26:0] square_high_high;

  always @(posedge clk) begin
    square_low_low <= square_low * square_low;
    square_high_low <= square_high * $signed({1'b0, square_low});
    square_high_high <= square_high * square_high;
  end

  // sum of squares
  // Bounds: L at most 2^42, 16 L Q below 2^53.7 and Y below 2^54.8.
  wire gclk_sum;
  wire sum_on = ((phase_2 | phase_3) & work_1) | work_2 | ((phase_0 | phase_1) & work_3);

  ce_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (sum_on | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_sum)
  );

  reg [55:0] square_sum;
  reg [49:0] res_product;

  wire [55:0] square_base = phase_2 ? 56'd0 : square_sum;
  wire [55:0] square_fold = (phase_3 & work_2) ? {2'd0, res_product, 4'd0} : 56'd0;
  wire [55:0] square_next = square_base + {square_high_high, 28'd0} + {{13{square_high_low[27]}}, square_high_low, 15'd0} + {28'd0, square_low_low} + square_fold;

  always @(posedge gclk_sum) begin
    square_sum <= square_next;
  end

  // A = 2c Y >> 20, below 2^38.7
  // The register first takes L, at the end of t = 6, for the product L Q.
  wire gclk_above;
  reg  [42:0] above;

  ce_clock_gate u_gate_above (
    .clk     (clk),
    .enable  ((phase_1 & work_2) | (phase_2 & work_3) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_above)
  );

  // 2c x
  function [59:0] times_twice_count;
    input [55:0] value;
    input [2:0]  count;
    reg   [59:0] wide;
    reg   [59:0] major;
    reg   [59:0] minor;
    reg          carry;
    begin
      wide = {4'd0, value};
      carry = 1'b0;
      case (count)
        3'd3: begin
          major = wide << 2;
          minor = wide << 1;
        end
        3'd4: begin
          major = wide << 3;
          minor = 60'd0;
        end
        3'd5: begin
          major = wide << 3;
          minor = wide << 1;
        end
        3'd6: begin
          major = wide << 3;
          minor = wide << 2;
        end
        default: begin
          major = wide << 4;
          minor = ~(wide << 1);
          carry = 1'b1;
        end
      endcase
      times_twice_count = major + minor + {59'd0, carry};
    end
  endfunction

  wire [59:0] numerator = times_twice_count(square_sum, cut_count(key_3));

  always @(posedge gclk_above) begin
    above <= phase_1 ? square_next[42:0] : {4'd0, numerator[58:20]};
  end

  // products
  // One 43 x 9 multiplier: L Q at t = 7, then A times the mantissa from its
  // low digit up, each sum dropping the bits below the next digit. That keeps
  // floor(A M / 2^15), the smallest shift of any cut. The digit for each step
  // is looked up a cycle ahead.
  wire [23:0] inverse_3 = cut_inverse_mantissa({key_3, enable_3});
  wire [23:0] inverse_4 = cut_inverse_mantissa({key_4, enable_4});
  wire [12:0] excess_2 = cut_spread(key_2) - {6'd0, cut_count(key_2), 1'b0} * {10'd0, cut_count(key_2)};
  wire [7:0]  weight_2 = excess_2[12:5];

  reg [8:0] digit;

  always @(posedge clk) begin
    case (phase)
      2'd1: digit <= {1'b0, weight_2};
      2'd2: digit <= {2'd0, inverse_3[6:0]};
      2'd3: digit <= {1'b0, inverse_3[14:7]};
      default: digit <= inverse_4[23:15];
    endcase
  end

  wire gclk_product;

  ce_clock_gate u_gate_product (
    .clk     (clk),
    .enable  ((phase_2 & work_2) | (phase_3 & work_3) | ((phase_0 | phase_1) & work_4) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_product)
  );

  wire [49:0] product_base = phase_0 ? res_product >> 7 : (phase_1 ? res_product >> 8 : 50'd0);

  always @(posedge gclk_product) begin
    res_product <= above * digit + product_base;
  end

  // energy of the window
  // It is taken at acceptance and moved on at t = 8, ahead of the next window
  // with work.
  wire gclk_energy_1;
  wire gclk_energy_2;

  ce_clock_gate u_gate_energy_1 (
    .clk     (clk),
    .enable  ((accept & in_work) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_energy_1)
  );

  ce_clock_gate u_gate_energy_2 (
    .clk     (clk),
    .enable  ((phase_3 & work_2) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_energy_2)
  );

  reg [38:0] energy_1;
  reg [38:0] energy_2;

  always @(posedge gclk_energy_1) begin
    energy_1 <= in_energy;
  end

  always @(posedge gclk_energy_2) begin
    energy_2 <= energy_1;
  end

  // residual
  // A group with no port on, or a window of odd pair index, gives zero.
  wire [5:0]  explained_shift = cut_inverse_shift({key_4, enable_4}) - 6'd35;
  wire [49:0] explained = res_product >> explained_shift;
  wire [50:0] residual_left = {12'd0, energy_2} - {1'b0, explained};
  wire [3:0]  residual_dof = cut_res(key_4) - {1'b0, {1'b0, enable_4[0]} + {1'b0, enable_4[1]}, 1'b0};

  wire gclk_residual;

  ce_clock_gate u_gate_residual (
    .clk     (clk),
    .enable  ((phase_2 & valid_4) | in_reset),
    .scan_en (scan_en),
    .gclk    (gclk_residual)
  );

  always @(posedge gclk_residual) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else begin
      res_last <= last_4;
    end
    res_group <= group_4;
    if (!work_4) begin
      res_residual <= 39'd0;
      res_dof <= 4'd0;
    end else begin
      res_residual <= residual_left[50] ? 39'd0 : residual_left[38:0];
      res_dof <= residual_dof;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= phase_2 & valid_4;
    end
  end

endmodule
