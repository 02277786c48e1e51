// Regularized joint solve of one CDM group's window
//
// Each window gives the four unknowns (slope A, slope B, level A, level B) of
// an LDL solve of the regularized normal matrix, and the energy that the
// unregularized fit explains. A window is taken every four cycles at most, and
// every multiplier serves four operations of each window on a fixed schedule
// of the phase counter. The estimates leave 48 cycles after the window is
// taken and the residual 17 cycles after it.
module ce_solver (
  input             clk,
  input             rst_n,

  input             in_valid,
  output            in_ready,
  input      [9:0]  in_pair,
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
  output reg        est_last,
  output reg [15:0] est_a_re,
  output reg [15:0] est_a_im,
  output reg [15:0] est_b_re,
  output reg [15:0] est_b_im,
  output reg        est_saturated,

  output reg        res_valid,
  output reg        res_last,
  output reg [38:0] res_residual,
  output reg [3:0]  res_dof
);

  `include "ce_residual_table.vh"

  integer slot;
  integer part;
  integer unit;

  // Part 0 is the real part and part 1 the imaginary part of a complex value.
  // The two parts have multipliers of their own on the same schedule.

  // phase counter
  // A window enters as the phase turns from 3 to 0, so cycle t after its input
  // registers load has phase t mod 4. The comments give t for each operation.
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

  // A window is never taken while the reset is on, also in its first cycle.
  assign in_ready = ready & rst_n;

  wire accept = in_valid & ready;

  // Each multiplier selects its operands by a copy of the phase of its own,
  // so that no select net fans out to the whole solver ahead of a product.
  reg [1:0] phase_factor [0:3];
  reg [1:0] phase_solve [0:2];
  reg [1:0] phase_chain;
  reg [1:0] phase_shared;
  reg [1:0] phase_square;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (unit = 0; unit < 4; unit = unit + 1) begin
        phase_factor[unit] <= 2'd0;
      end
      for (unit = 0; unit < 3; unit = unit + 1) begin
        phase_solve[unit] <= 2'd0;
      end
      phase_chain <= 2'd0;
      phase_shared <= 2'd0;
      phase_square <= 2'd0;
    end else begin
      for (unit = 0; unit < 4; unit = unit + 1) begin
        phase_factor[unit] <= phase + 2'd1;
      end
      for (unit = 0; unit < 3; unit = unit + 1) begin
        phase_solve[unit] <= phase + 2'd1;
      end
      phase_chain <= phase + 2'd1;
      phase_shared <= phase + 2'd1;
      phase_square <= phase + 2'd1;
    end
  end

  // operand of the operation placed in each phase
  function signed [15:0] by_phase_16;
    input        [1:0]  now;
    input signed [15:0] at_0;
    input signed [15:0] at_1;
    input signed [15:0] at_2;
    input signed [15:0] at_3;
    begin
      case (now)
        2'd0: by_phase_16 = at_0;
        2'd1: by_phase_16 = at_1;
        2'd2: by_phase_16 = at_2;
        default: by_phase_16 = at_3;
      endcase
    end
  endfunction

  function signed [24:0] by_phase_25;
    input        [1:0]  now;
    input signed [24:0] at_0;
    input signed [24:0] at_1;
    input signed [24:0] at_2;
    input signed [24:0] at_3;
    begin
      case (now)
        2'd0: by_phase_25 = at_0;
        2'd1: by_phase_25 = at_1;
        2'd2: by_phase_25 = at_2;
        default: by_phase_25 = at_3;
      endcase
    end
  endfunction

  function signed [29:0] by_phase_30;
    input        [1:0]  now;
    input signed [29:0] at_0;
    input signed [29:0] at_1;
    input signed [29:0] at_2;
    input signed [29:0] at_3;
    begin
      case (now)
        2'd0: by_phase_30 = at_0;
        2'd1: by_phase_30 = at_1;
        2'd2: by_phase_30 = at_2;
        default: by_phase_30 = at_3;
      endcase
    end
  endfunction

  // window slots
  // Slot k holds the window in cycles 4k to 4k+3. A field stays only as long
  // as an operation reads it. The sums are held with the ports that the mask
  // leaves out set to zero.
  reg               slot_valid [0:11];
  reg        [9:0]  slot_pair [0:11];
  reg               slot_last [0:11];
  reg        [1:0]  slot_enable [0:11];
  reg        [1:0]  slot_left [0:4];
  reg        [1:0]  slot_right [0:4];
  reg        [13:0] slot_lambda_a [0:4];
  reg        [13:0] slot_lambda_b [0:4];
  reg signed [20:0] slot_sum0 [0:4][0:1];
  reg signed [23:0] slot_sum1 [0:4][0:1];
  reg signed [20:0] slot_sum2 [0:4][0:1];
  reg signed [23:0] slot_sum3 [0:3][0:1];
  reg        [38:0] slot_energy [0:3];

  wire signed [20:0] sum0_in [0:1];
  wire signed [23:0] sum1_in [0:1];
  wire signed [20:0] sum2_in [0:1];
  wire signed [23:0] sum3_in [0:1];

  assign sum0_in[0] = in_enable[0] ? in_sum0_re : 21'd0;
  assign sum0_in[1] = in_enable[0] ? in_sum0_im : 21'd0;
  assign sum1_in[0] = in_enable[0] ? in_sum1_re : 24'd0;
  assign sum1_in[1] = in_enable[0] ? in_sum1_im : 24'd0;
  assign sum2_in[0] = in_enable[1] ? in_sum2_re : 21'd0;
  assign sum2_in[1] = in_enable[1] ? in_sum2_im : 21'd0;
  assign sum3_in[0] = in_enable[1] ? in_sum3_re : 24'd0;
  assign sum3_in[1] = in_enable[1] ? in_sum3_im : 24'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (slot = 0; slot < 12; slot = slot + 1) begin
        slot_valid[slot] <= 1'b0;
      end
    end else if (phase == 2'd3) begin
      slot_valid[0] <= accept;
      for (slot = 1; slot < 12; slot = slot + 1) begin
        slot_valid[slot] <= slot_valid[slot - 1];
      end
    end
  end

  always @(posedge clk) begin
    if (phase == 2'd3) begin
      slot_pair[0] <= in_pair;
      slot_last[0] <= in_last;
      slot_enable[0] <= in_enable;
      for (slot = 1; slot < 12; slot = slot + 1) begin
        slot_pair[slot] <= slot_pair[slot - 1];
        slot_last[slot] <= slot_last[slot - 1];
        slot_enable[slot] <= slot_enable[slot - 1];
      end

      slot_left[0] <= in_left;
      slot_right[0] <= in_right;
      slot_lambda_a[0] <= in_lambda_a;
      slot_lambda_b[0] <= in_lambda_b;
      for (slot = 1; slot < 5; slot = slot + 1) begin
        slot_left[slot] <= slot_left[slot - 1];
        slot_right[slot] <= slot_right[slot - 1];
        slot_lambda_a[slot] <= slot_lambda_a[slot - 1];
        slot_lambda_b[slot] <= slot_lambda_b[slot - 1];
      end

      for (part = 0; part < 2; part = part + 1) begin
        slot_sum0[0][part] <= sum0_in[part];
        slot_sum1[0][part] <= sum1_in[part];
        slot_sum2[0][part] <= sum2_in[part];
        slot_sum3[0][part] <= sum3_in[part];
        for (slot = 1; slot < 5; slot = slot + 1) begin
          slot_sum0[slot][part] <= slot_sum0[slot - 1][part];
          slot_sum1[slot][part] <= slot_sum1[slot - 1][part];
          slot_sum2[slot][part] <= slot_sum2[slot - 1][part];
        end
        for (slot = 1; slot < 4; slot = slot + 1) begin
          slot_sum3[slot][part] <= slot_sum3[slot - 1][part];
        end
      end

      slot_energy[0] <= in_energy;
      for (slot = 1; slot < 4; slot = slot + 1) begin
        slot_energy[slot] <= slot_energy[slot - 1];
      end
    end
  end

  // window geometry
  // With offsets m from -left to right: res = 2 (left + right + 1), su = 8 sum m
  // and suu = 32 sum m^2 + res.
  function [3:0] triangle;
    input [1:0] count;
    begin
      case (count)
        2'd0: triangle = 4'd0;
        2'd1: triangle = 4'd1;
        2'd2: triangle = 4'd3;
        default: triangle = 4'd6;
      endcase
    end
  endfunction

  function [4:0] square_sum;
    input [1:0] count;
    begin
      case (count)
        2'd0: square_sum = 5'd0;
        2'd1: square_sum = 5'd1;
        2'd2: square_sum = 5'd5;
        default: square_sum = 5'd14;
      endcase
    end
  endfunction

  function [3:0] geometry_res;
    input [1:0] left;
    input [1:0] right;
    begin
      geometry_res = 4'd2 * ({2'd0, left} + {2'd0, right} + 4'd1);
    end
  endfunction

  function signed [6:0] geometry_su;
    input [1:0] left;
    input [1:0] right;
    begin
      geometry_su = 7'sd8 * ($signed({3'd0, triangle(right)}) - $signed({3'd0, triangle(left)}));
    end
  endfunction

  function [9:0] geometry_suu;
    input [1:0] left;
    input [1:0] right;
    begin
      geometry_suu = 10'd32 * ({5'd0, square_sum(left)} + {5'd0, square_sum(right)}) + {6'd0, geometry_res(left, right)};
    end
  endfunction

  // matrix entries
  // 64 G plus lambda on the diagonal, in the solve order (slope A, slope B,
  // level A, level B). A port that is off leaves 64 on its diagonal and zero
  // in its rows and columns.
  function [16:0] slope_pivot;
    input [1:0]  left;
    input [1:0]  right;
    input        enabled;
    input [13:0] lambda;
    begin
      slope_pivot = enabled ? {1'b0, geometry_suu(left, right), 6'd0} + {3'd0, lambda} : 17'd64;
    end
  endfunction

  function [14:0] level_pivot;
    input [1:0]  left;
    input [1:0]  right;
    input        enabled;
    input [13:0] lambda;
    begin
      level_pivot = enabled ? {5'd0, geometry_res(left, right), 6'd0} + {1'b0, lambda} : 15'd64;
    end
  endfunction

  // -128 su, between the two slopes
  function signed [15:0] slope_coupling;
    input [1:0] left;
    input [1:0] right;
    input       enabled;
    reg signed  [6:0] su;
    begin
      su = geometry_su(left, right);
      slope_coupling = enabled ? 16'sd0 - $signed({{2{su[6]}}, su, 7'd0}) : 16'sd0;
    end
  endfunction

  // 64 su, between the level and slope of one port
  function signed [15:0] level_coupling;
    input [1:0] left;
    input [1:0] right;
    input       enabled;
    reg signed  [6:0] su;
    begin
      su = geometry_su(left, right);
      level_coupling = enabled ? $signed({{3{su[6]}}, su, 6'd0}) : 16'sd0;
    end
  endfunction

  // -64 res, between a level or slope of one port and the other port
  function signed [15:0] cross_coupling;
    input [1:0] left;
    input [1:0] right;
    input       enabled;
    begin
      cross_coupling = enabled ? 16'sd0 - $signed({6'd0, geometry_res(left, right), 6'd0}) : 16'sd0;
    end
  endfunction

  wire both_1 = slot_enable[1][0] & slot_enable[1][1];
  wire both_2 = slot_enable[2][0] & slot_enable[2][1];
  wire both_3 = slot_enable[3][0] & slot_enable[3][1];
  wire both_4 = slot_enable[4][0] & slot_enable[4][1];

  // a21 starts equal to a30
  wire signed [15:0] a10_1 = slope_coupling(slot_left[1], slot_right[1], both_1);
  wire signed [15:0] a10_2 = slope_coupling(slot_left[2], slot_right[2], both_2);
  wire signed [15:0] a10_3 = slope_coupling(slot_left[3], slot_right[3], both_3);
  wire signed [15:0] a20_2 = level_coupling(slot_left[2], slot_right[2], slot_enable[2][0]);
  wire signed [15:0] a20_4 = level_coupling(slot_left[4], slot_right[4], slot_enable[4][0]);
  wire signed [15:0] a30_2 = cross_coupling(slot_left[2], slot_right[2], both_2);
  wire signed [15:0] a30_4 = cross_coupling(slot_left[4], slot_right[4], both_4);
  wire signed [15:0] a31_4 = level_coupling(slot_left[4], slot_right[4], slot_enable[4][1]);
  wire        [16:0] a11_2 = slope_pivot(slot_left[2], slot_right[2], slot_enable[2][1], slot_lambda_b[2]);
  wire        [14:0] a22_4 = level_pivot(slot_left[4], slot_right[4], slot_enable[4][0], slot_lambda_a[4]);
  wire        [14:0] a33_4 = level_pivot(slot_left[4], slot_right[4], slot_enable[4][1], slot_lambda_b[4]);

  // reciprocal of the pivots
  // The four pivots of a window enter the reciprocal unit at t = 1, 11, 22 and
  // 32, one in each phase, and leave six cycles later. The pivot register
  // loads in every cycle with the pivot that falls due in the next one.
  reg        [16:0] pivot;
  reg               pivot_valid;
  wire              recip_valid;
  wire       [15:0] recip_mantissa;
  wire       [5:0]  recip_exponent;

  ce_recip #(
    .W (17)
  ) u_recip (
    .clk          (clk),
    .in_valid     (pivot_valid),
    .in_value     (pivot),
    .out_valid    (recip_valid),
    .out_mantissa (recip_mantissa),
    .out_exponent (recip_exponent)
  );

  // The mantissa is below 2^15, so it is also a positive signed operand.
  wire signed [15:0] recip_operand = recip_mantissa;

  // Each reciprocal is read straight from the unit in its own cycle and kept
  // for the operations after it.
  reg signed [15:0] r0;
  reg signed [15:0] r2;
  reg        [5:0]  e0;
  reg        [5:0]  e1;
  reg        [5:0]  e2;
  reg        [5:0]  e3;

  always @(posedge clk) begin
    case (phase)
      2'd0: begin
        r2 <= recip_operand;
        e2 <= recip_exponent;
      end
      2'd1: begin
        e1 <= recip_exponent;
      end
      2'd2: begin
        e3 <= recip_exponent;
      end
      default: begin
        r0 <= recip_operand;
        e0 <= recip_exponent;
      end
    endcase
  end

  // factor values
  // Ranges over every cut, mask and lambda: l10 within +-18951, l20 +-9476,
  // l30 [-5618, 0], l21 [-5618, 410], l31 +-9597, l32 [-20632, 21440],
  // a21 [-896, 135], a31 +-3072, a32 [-69, 72], t32 [-55, 56], and the pivots,
  // t22, t33 and t33p in [64, 74623].
  reg signed [15:0] l10;
  reg signed [15:0] l20;
  reg signed [15:0] l20_d;
  reg signed [15:0] l20_dd;
  reg signed [15:0] l30;
  reg signed [15:0] l30_d;
  reg signed [15:0] l21;
  reg signed [15:0] l31;
  reg signed [15:0] l32;
  reg signed [15:0] l32_d;
  reg signed [15:0] l32_dd;
  reg signed [15:0] a21;
  reg signed [15:0] a31;
  reg signed [15:0] a32;
  reg signed [15:0] a32_d;
  reg signed [15:0] a32_dd;
  reg signed [15:0] t22;
  reg signed [15:0] t32;
  reg signed [15:0] t33;
  reg signed [15:0] t33p;
  reg signed [15:0] t33p_d;
  reg signed [15:0] t33p_dd;

  // factor multipliers
  // Four 16 x 16 multipliers of two stages, split on the low and high byte of
  // y. The second stage adds the halves and finishes the operation.
  //
  //   unit  phase 0          phase 1          phase 2          phase 3
  //   0     l21 a21  t=20    l10 a10  t=9     l32 a32  t=30    a10 r0   t=7
  //   1     a32 r2   t=28    a21 r1   t=17    l30 a30  t=18    l31 a31  t=19
  //   2     a20 r0   t=8     a30 r0   t=9     l20 a20  t=18    l20 a10  t=15
  //   3     l31 a21  t=20    a31 r1   t=17    l30 a20  t=18    l30 a10  t=15
  wire signed [15:0] factor_x [0:3];
  wire signed [15:0] factor_y [0:3];
  reg signed  [24:0] factor_low [0:3];
  reg signed  [23:0] factor_high [0:3];

  assign factor_x[0] = by_phase_16(phase_factor[0], l21, l10, l32, a10_1);
  assign factor_y[0] = by_phase_16(phase_factor[0], a21, a10_2, a32_dd, recip_operand);
  assign factor_x[1] = by_phase_16(phase_factor[1], a32_d, a21, l30_d, l31);
  assign factor_y[1] = by_phase_16(phase_factor[1], recip_operand, recip_operand, a30_4, a31);
  assign factor_x[2] = by_phase_16(phase_factor[2], a20_2, a30_2, l20_dd, l20_d);
  assign factor_y[2] = by_phase_16(phase_factor[2], r0, r0, a20_4, a10_3);
  assign factor_x[3] = by_phase_16(phase_factor[3], l31, a31, l30_d, l30_d);
  assign factor_y[3] = by_phase_16(phase_factor[3], a21, recip_operand, a20_4, a10_3);

  always @(posedge clk) begin
    for (unit = 0; unit < 4; unit = unit + 1) begin
      factor_low[unit] <= factor_x[unit] * $signed({1'b0, factor_y[unit][7:0]});
      factor_high[unit] <= factor_x[unit] * $signed(factor_y[unit][15:8]);
    end
  end

  // Products stay below 2^28 in magnitude.
  wire signed [31:0] factor_product_0 = $signed({factor_high[0], 8'd0}) + $signed({{7{factor_low[0][24]}}, factor_low[0]});
  wire signed [31:0] factor_product_1 = $signed({factor_high[1], 8'd0}) + $signed({{7{factor_low[1][24]}}, factor_low[1]});
  wire signed [31:0] factor_product_2 = $signed({factor_high[2], 8'd0}) + $signed({{7{factor_low[2][24]}}, factor_low[2]});
  wire signed [31:0] factor_product_3 = $signed({factor_high[3], 8'd0}) + $signed({{7{factor_low[3][24]}}, factor_low[3]});

  // Row i of L is (a_i * r) >> (e - 1), and an update is a - ((l a) >> 16).
  // Every pivot is 64 or more, so the shift e - 1 is at least 5, and every
  // update is below 2^11.
  wire signed [31:0] l10_next = factor_product_0 >>> (e0 - 6'd1);
  wire signed [31:0] l21_next = factor_product_1 >>> (e1 - 6'd1);
  wire signed [31:0] l32_next = factor_product_1 >>> (e2 - 6'd1);
  wire signed [31:0] l20_l30_next = factor_product_2 >>> (e0 - 6'd1);
  wire signed [31:0] l31_next = factor_product_3 >>> (e1 - 6'd1);

  wire signed [16:0] factor_update_0 = {factor_product_0[31], factor_product_0[31:16]};
  wire signed [15:0] factor_update_1 = factor_product_1[31:16];
  wire signed [15:0] factor_update_2 = factor_product_2[31:16];
  wire signed [15:0] factor_update_3 = factor_product_3[31:16];

  wire [16:0] d1_next = a11_2 - factor_update_0;
  wire [16:0] d2_next = {t22[15], t22} - factor_update_0;
  wire [16:0] d3_next = {t33p_dd[15], t33p_dd} - factor_update_0;

  always @(posedge clk) begin
    case (phase)
      2'd0: begin
        l10 <= l10_next[15:0];
        t33p <= t33 - factor_update_1;
        a21 <= a30_4 - factor_update_2;
        a31 <= a31_4 - factor_update_3;
        t33p_d <= t33p;
        t33p_dd <= t33p_d;
      end
      2'd1: begin
        l32 <= l32_next[15:0];
        l20 <= l20_l30_next[15:0];
        a32 <= t32 - factor_update_3;
        l20_d <= l20;
        l20_dd <= l20_d;
        a32_d <= a32;
        a32_dd <= a32_d;
        l32_d <= l32;
        l32_dd <= l32_d;
      end
      2'd2: begin
        l21 <= l21_next[15:0];
        l30 <= l20_l30_next[15:0];
        l31 <= l31_next[15:0];
        l30_d <= l30;
      end
      default: begin
        t33 <= $signed({1'b0, a33_4}) - factor_update_1;
        t22 <= $signed({1'b0, a22_4}) - factor_update_2;
        t32 <= 16'sd0 - factor_update_3;
      end
    endcase
  end

  always @(posedge clk) begin
    case (phase)
      2'd0: pivot <= slope_pivot(slot_left[0], slot_right[0], slot_enable[0][0], slot_lambda_a[0]);
      2'd1: pivot <= d2_next;
      2'd2: pivot <= d1_next;
      default: pivot <= d3_next;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
    end else begin
      case (phase)
        2'd0: pivot_valid <= slot_valid[0];
        2'd1: pivot_valid <= slot_valid[5];
        2'd2: pivot_valid <= slot_valid[2];
        default: pivot_valid <= slot_valid[7];
      endcase
    end
  end

  // substitution values
  // Ranges for every legal window: z1 below 2^23.4 in magnitude, z2 and z3
  // below 2^21.5, y2 2^27.8, y3 and xa 2^28.3. The accumulators fold the sum in
  // as -(b << 16), which keeps them below 2^37.2, so z = -((acc + p) >> 16) at
  // the end.
  reg signed [24:0] z1 [0:1];
  reg signed [24:0] z1_d [0:1];
  reg signed [38:0] acc2 [0:1];
  reg signed [22:0] z2 [0:1];
  reg signed [22:0] z2_d [0:1];
  reg signed [22:0] z2_dd [0:1];
  reg signed [38:0] acc3a [0:1];
  reg signed [38:0] acc3 [0:1];
  reg signed [38:0] acc3_d [0:1];
  reg signed [38:0] acc3_dd [0:1];
  reg signed [28:0] y2 [0:1];
  reg signed [28:0] y2_d [0:1];
  reg signed [28:0] y2_dd [0:1];
  reg signed [22:0] z3 [0:1];
  reg signed [22:0] z3_d [0:1];
  reg signed [29:0] y3 [0:1];
  reg signed [29:0] xa [0:1];

  // substitution multipliers
  // Three units for each part, 25 x 16 (units 0 and 1) and 30 x 16 (unit 2),
  // in three stages: byte products, their sum, then the operation.
  //
  //   unit  phase 0          phase 1          phase 2          phase 3
  //   0     z0 l10   t=12    z0 l20   t=17    z2 r2    t=30    z1 l21   t=19
  //   1     z0 l30   t=16    idle             z2 l32   t=30    z1 l31   t=19
  //   2     xa 23170 t=44    y3 l32   t=41    z3 r3    t=38    y3 23170 t=43
  wire signed [24:0] solve0_x [0:1];
  wire signed [24:0] solve1_x [0:1];
  wire signed [29:0] solve2_x [0:1];

  assign solve0_x[0] = by_phase_25(phase_solve[0], {slot_sum1[3][0][23], slot_sum1[3][0]}, {slot_sum1[4][0][23], slot_sum1[4][0]}, {{2{z2_dd[0][22]}}, z2_dd[0]}, z1_d[0]);
  assign solve0_x[1] = by_phase_25(phase_solve[0], {slot_sum1[3][1][23], slot_sum1[3][1]}, {slot_sum1[4][1][23], slot_sum1[4][1]}, {{2{z2_dd[1][22]}}, z2_dd[1]}, z1_d[1]);
  assign solve1_x[0] = by_phase_25(phase_solve[1], {slot_sum1[4][0][23], slot_sum1[4][0]}, z1_d[0], {{2{z2_dd[0][22]}}, z2_dd[0]}, z1_d[0]);
  assign solve1_x[1] = by_phase_25(phase_solve[1], {slot_sum1[4][1][23], slot_sum1[4][1]}, z1_d[1], {{2{z2_dd[1][22]}}, z2_dd[1]}, z1_d[1]);
  assign solve2_x[0] = by_phase_30(phase_solve[2], xa[0], y3[0], {{7{z3_d[0][22]}}, z3_d[0]}, y3[0]);
  assign solve2_x[1] = by_phase_30(phase_solve[2], xa[1], y3[1], {{7{z3_d[1][22]}}, z3_d[1]}, y3[1]);

  wire signed [15:0] solve0_y = by_phase_16(phase_solve[0], l10, l20_d, r2, l21);
  wire signed [15:0] solve1_y = by_phase_16(phase_solve[1], l30_d, l31, l32, l31);
  wire signed [15:0] solve2_y = by_phase_16(phase_solve[2], 16'sd23170, l32_dd, recip_operand, 16'sd23170);

  reg signed [33:0] solve0_low [0:1];
  reg signed [32:0] solve0_high [0:1];
  reg signed [33:0] solve1_low [0:1];
  reg signed [32:0] solve1_high [0:1];
  reg signed [38:0] solve2_low [0:1];
  reg signed [37:0] solve2_high [0:1];
  reg signed [40:0] solve0_product [0:1];
  reg signed [40:0] solve1_product [0:1];
  reg signed [45:0] solve2_product [0:1];

  always @(posedge clk) begin
    for (part = 0; part < 2; part = part + 1) begin
      solve0_low[part] <= solve0_x[part] * $signed({1'b0, solve0_y[7:0]});
      solve0_high[part] <= solve0_x[part] * $signed(solve0_y[15:8]);
      solve1_low[part] <= solve1_x[part] * $signed({1'b0, solve1_y[7:0]});
      solve1_high[part] <= solve1_x[part] * $signed(solve1_y[15:8]);
      solve2_low[part] <= solve2_x[part] * $signed({1'b0, solve2_y[7:0]});
      solve2_high[part] <= solve2_x[part] * $signed(solve2_y[15:8]);

      solve0_product[part] <= $signed({solve0_high[part], 8'd0}) + $signed({{7{solve0_low[part][33]}}, solve0_low[part]});
      solve1_product[part] <= $signed({solve1_high[part], 8'd0}) + $signed({{7{solve1_low[part][33]}}, solve1_low[part]});
      solve2_product[part] <= $signed({solve2_high[part], 8'd0}) + $signed({{7{solve2_low[part][38]}}, solve2_low[part]});
    end
  end

  // level to estimate
  // round(level * 23170 / 2^23), saturated to 16 bits, with the flag in bit 16
  function [16:0] round_estimate;
    input signed [45:0] product;
    reg signed   [45:0] biased;
    begin
      biased = product + 46'sd4194304;
      if (biased[45:38] != {8{biased[38]}}) begin
        round_estimate = {1'b1, biased[45], {15{~biased[45]}}};
      end else begin
        round_estimate = {1'b0, biased[38:23]};
      end
    end
  endfunction

  wire [16:0] rounded [0:1];

  assign rounded[0] = round_estimate(solve2_product[0]);
  assign rounded[1] = round_estimate(solve2_product[1]);

  reg [16:0] rounded_b [0:1];

  // operations after the products
  // The sums below are exact in the widths taken, because of the ranges above.
  wire signed [40:0] z2_sum [0:1];
  wire signed [40:0] z3_sum [0:1];
  wire signed [40:0] y2_next [0:1];
  wire signed [45:0] y3_next [0:1];

  assign z2_sum[0] = $signed({{2{acc2[0][38]}}, acc2[0]}) + solve0_product[0];
  assign z2_sum[1] = $signed({{2{acc2[1][38]}}, acc2[1]}) + solve0_product[1];
  assign z3_sum[0] = $signed({{2{acc3_dd[0][38]}}, acc3_dd[0]}) + solve1_product[0];
  assign z3_sum[1] = $signed({{2{acc3_dd[1][38]}}, acc3_dd[1]}) + solve1_product[1];
  assign y2_next[0] = solve0_product[0] >>> (e2 + 6'd1);
  assign y2_next[1] = solve0_product[1] >>> (e2 + 6'd1);
  assign y3_next[0] = solve2_product[0] >>> (e3 + 6'd1);
  assign y3_next[1] = solve2_product[1] >>> (e3 + 6'd1);

  always @(posedge clk) begin
    for (part = 0; part < 2; part = part + 1) begin
      case (phase)
        2'd0: begin
          y2[part] <= y2_next[part][28:0];
          z3[part] <= 23'sd0 - z3_sum[part][38:16];
          y3[part] <= y3_next[part][29:0];
          y2_d[part] <= y2[part];
          y2_dd[part] <= y2_d[part];
          z3_d[part] <= z3[part];
        end
        2'd1: begin
          z2[part] <= 23'sd0 - z2_sum[part][38:16];
          acc3[part] <= acc3a[part] + solve1_product[part][38:0];
          rounded_b[part] <= rounded[part];
          z2_d[part] <= z2[part];
          z2_dd[part] <= z2_d[part];
          acc3_d[part] <= acc3[part];
          acc3_dd[part] <= acc3_d[part];
        end
        2'd2: begin
          z1[part] <= {slot_sum3[3][part][23], slot_sum3[3][part]} - solve0_product[part][40:16];
          acc3a[part] <= solve1_product[part][38:0] - $signed({{2{slot_sum2[4][part][20]}}, slot_sum2[4][part], 16'd0});
          z1_d[part] <= z1[part];
        end
        default: begin
          acc2[part] <= solve0_product[part][38:0] - $signed({{2{slot_sum0[4][part][20]}}, slot_sum0[4][part], 16'd0});
          xa[part] <= {y2_dd[part][28], y2_dd[part]} - solve2_product[part][45:16];
        end
      endcase
    end
  end

  // estimates
  // A port that is off reads exactly zero and never counts as saturated.
  wire enable_a = slot_enable[11][0];
  wire enable_b = slot_enable[11][1];

  always @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= slot_valid[11] & (phase == 2'd2);
    end
  end

  always @(posedge clk) begin
    if (slot_valid[11] && phase == 2'd2) begin
      est_pair <= slot_pair[11];
      est_last <= slot_last[11];
      est_a_re <= enable_a ? rounded[0][15:0] : 16'd0;
      est_a_im <= enable_a ? rounded[1][15:0] : 16'd0;
      est_b_re <= enable_b ? rounded_b[0][15:0] : 16'd0;
      est_b_im <= enable_b ? rounded_b[1][15:0] : 16'd0;
      est_saturated <= (enable_a & (rounded[0][16] | rounded[1][16])) | (enable_b & (rounded_b[0][16] | rounded_b[1][16]));
    end
  end

  // explained energy
  // z = L^-1 b with the constant factors of the unregularized geometry, then
  // the sum of ((|z_i|^2 >> 8) * mantissa_i) >> (shift_i - 8). The chain of
  // each part runs on its own multiplier, and a third one serves both parts.
  // Table values are looked up a cycle ahead into coefficient registers, so
  // this path starts at t = 1.
  //
  //   unit       phase 0          phase 1          phase 2          phase 3
  //   chain      z1 l21   t=4     z0 l10   t=1     z0 l20   t=2     z2 l32   t=7
  //   shared     z0im l30 t=4     z1re l31 t=5     z1im l31 t=6     z0re l30 t=3
  //   square     z1       t=4     z0       t=1     z3       t=10    z2       t=7
  //   pivot      en3 m3   t=12    en2 m2   t=9     en1 m1   t=6     en0 m0   t=3
  wire [5:0] key_0 = {slot_left[0], slot_right[0], slot_enable[0]};
  wire [5:0] key_1 = {slot_left[1], slot_right[1], slot_enable[1]};
  wire [5:0] key_2 = {slot_left[2], slot_right[2], slot_enable[2]};

  wire [95:0] lower_0 = residual_lower(key_0);
  wire [95:0] lower_1 = residual_lower(key_1);
  wire [63:0] mantissa_0 = residual_mantissa(key_0);
  wire [63:0] mantissa_1 = residual_mantissa(key_1);
  wire [63:0] mantissa_2 = residual_mantissa(key_2);
  wire [19:0] shift_0 = residual_shift(key_0);
  wire [19:0] shift_1 = residual_shift(key_1);
  wire [19:0] shift_2 = residual_shift(key_2);

  reg signed [15:0] chain_y;
  reg signed [15:0] shared_y;
  reg        [15:0] pivot_mantissa;
  reg        [4:0]  pivot_shift;

  always @(posedge clk) begin
    case (phase)
      2'd0: begin
        chain_y <= lower_0[15:0];
        shared_y <= lower_1[79:64];
        pivot_mantissa <= mantissa_2[47:32];
        pivot_shift <= shift_2[14:10] - 5'd8;
      end
      2'd1: begin
        chain_y <= lower_0[31:16];
        shared_y <= lower_1[79:64];
        pivot_mantissa <= mantissa_1[31:16];
        pivot_shift <= shift_1[9:5] - 5'd8;
      end
      2'd2: begin
        chain_y <= lower_1[95:80];
        shared_y <= lower_0[63:48];
        pivot_mantissa <= mantissa_0[15:0];
        pivot_shift <= shift_0[4:0] - 5'd8;
      end
      default: begin
        chain_y <= lower_0[47:32];
        shared_y <= lower_0[63:48];
        pivot_mantissa <= mantissa_2[63:48];
        pivot_shift <= shift_2[19:15] - 5'd8;
      end
    endcase
  end

  // Ranges for every legal window: z1 below 2^23.4, z2 and z3 below 2^21.5,
  // the accumulators below 2^37.2, |z|^2 >> 8 below 2^39.8 and a term of the
  // sum below 2^42.7.
  reg signed [24:0] fixed_z1 [0:1];
  reg signed [38:0] fixed_acc2 [0:1];
  reg signed [22:0] fixed_z2 [0:1];
  reg signed [38:0] fixed_acc3a [0:1];
  reg signed [38:0] fixed_acc3 [0:1];
  reg signed [22:0] fixed_z3 [0:1];

  wire signed [24:0] chain_x [0:1];
  wire signed [24:0] shared_x;

  assign chain_x[0] = by_phase_25(phase_chain, fixed_z1[0], {slot_sum1[0][0][23], slot_sum1[0][0]}, {slot_sum1[0][0][23], slot_sum1[0][0]}, {{2{fixed_z2[0][22]}}, fixed_z2[0]});
  assign chain_x[1] = by_phase_25(phase_chain, fixed_z1[1], {slot_sum1[0][1][23], slot_sum1[0][1]}, {slot_sum1[0][1][23], slot_sum1[0][1]}, {{2{fixed_z2[1][22]}}, fixed_z2[1]});
  assign shared_x = by_phase_25(phase_shared, {slot_sum1[1][1][23], slot_sum1[1][1]}, fixed_z1[0], fixed_z1[1], {slot_sum1[0][0][23], slot_sum1[0][0]});

  reg signed [33:0] chain_low [0:1];
  reg signed [32:0] chain_high [0:1];
  reg signed [40:0] chain_product [0:1];
  reg signed [33:0] shared_low;
  reg signed [32:0] shared_high;
  reg signed [40:0] shared_product;

  always @(posedge clk) begin
    for (part = 0; part < 2; part = part + 1) begin
      chain_low[part] <= chain_x[part] * $signed({1'b0, chain_y[7:0]});
      chain_high[part] <= chain_x[part] * $signed(chain_y[15:8]);
      chain_product[part] <= $signed({chain_high[part], 8'd0}) + $signed({{7{chain_low[part][33]}}, chain_low[part]});
    end
    shared_low <= shared_x * $signed({1'b0, shared_y[7:0]});
    shared_high <= shared_x * $signed(shared_y[15:8]);
    shared_product <= $signed({shared_high, 8'd0}) + $signed({{7{shared_low[33]}}, shared_low});
  end

  wire signed [40:0] fixed_z2_sum [0:1];
  wire signed [40:0] fixed_z3_sum [0:1];

  assign fixed_z2_sum[0] = $signed({{2{fixed_acc2[0][38]}}, fixed_acc2[0]}) + chain_product[0];
  assign fixed_z2_sum[1] = $signed({{2{fixed_acc2[1][38]}}, fixed_acc2[1]}) + chain_product[1];
  assign fixed_z3_sum[0] = $signed({{2{fixed_acc3[0][38]}}, fixed_acc3[0]}) + chain_product[0];
  assign fixed_z3_sum[1] = $signed({{2{fixed_acc3[1][38]}}, fixed_acc3[1]}) + chain_product[1];

  always @(posedge clk) begin
    for (part = 0; part < 2; part = part + 1) begin
      case (phase)
        2'd0: begin
          fixed_acc2[part] <= chain_product[part][38:0];
        end
        2'd1: begin
          fixed_z3[part] <= {{2{slot_sum2[2][part][20]}}, slot_sum2[2][part]} - fixed_z3_sum[part][38:16];
        end
        2'd2: begin
          fixed_z2[part] <= {{2{slot_sum0[1][part][20]}}, slot_sum0[1][part]} - fixed_z2_sum[part][38:16];
        end
        default: begin
          fixed_z1[part] <= {slot_sum3[0][part][23], slot_sum3[0][part]} - chain_product[part][40:16];
        end
      endcase
    end

    case (phase)
      2'd0: fixed_acc3[1] <= fixed_acc3a[1] + shared_product[38:0];
      2'd1: fixed_acc3a[0] <= shared_product[38:0];
      2'd2: fixed_acc3a[1] <= shared_product[38:0];
      default: fixed_acc3[0] <= fixed_acc3a[0] + shared_product[38:0];
    endcase
  end

  // squares of both parts, |z_i|^2 >> 8
  wire signed [24:0] square_x [0:1];
  reg signed  [37:0] square_low [0:1];
  reg signed  [37:0] square_high [0:1];
  reg         [39:0] energy_term;

  assign square_x[0] = by_phase_25(phase_square, fixed_z1[0], {slot_sum1[0][0][23], slot_sum1[0][0]}, {{2{fixed_z3[0][22]}}, fixed_z3[0]}, {{2{fixed_z2[0][22]}}, fixed_z2[0]});
  assign square_x[1] = by_phase_25(phase_square, fixed_z1[1], {slot_sum1[0][1][23], slot_sum1[0][1]}, {{2{fixed_z3[1][22]}}, fixed_z3[1]}, {{2{fixed_z2[1][22]}}, fixed_z2[1]});

  // The sum of both squares is below 2^47.8, so 48 bits hold it.
  wire [47:0] square_both = {square_high[0][35:0], 12'd0} + {{10{square_low[0][37]}}, square_low[0]} + {square_high[1][35:0], 12'd0} + {{10{square_low[1][37]}}, square_low[1]};

  always @(posedge clk) begin
    for (part = 0; part < 2; part = part + 1) begin
      square_low[part] <= square_x[part] * $signed({1'b0, square_x[part][11:0]});
      square_high[part] <= square_x[part] * $signed(square_x[part][24:12]);
    end
    energy_term <= square_both[47:8];
  end

  // inverse pivots
  // The shift of each term travels with its product.
  reg [47:0] pivot_low;
  reg [47:0] pivot_high;
  reg [4:0]  pivot_low_shift;
  reg [55:0] pivot_product;
  reg [4:0]  pivot_product_shift;

  always @(posedge clk) begin
    pivot_low <= energy_term * pivot_mantissa[7:0];
    pivot_high <= energy_term * pivot_mantissa[15:8];
    pivot_low_shift <= pivot_shift;
    pivot_product <= {pivot_high, 8'd0} + {8'd0, pivot_low};
    pivot_product_shift <= pivot_low_shift;
  end

  reg [42:0] explained0;
  reg [43:0] explained1;
  reg [43:0] explained2;
  reg [43:0] explained3;

  wire [55:0] explained_term = pivot_product >> pivot_product_shift;

  always @(posedge clk) begin
    case (phase)
      2'd0: explained1 <= {1'b0, explained0} + {1'b0, explained_term[42:0]};
      2'd1: explained0 <= explained_term[42:0];
      2'd2: explained3 <= explained2 + {1'b0, explained_term[42:0]};
      default: explained2 <= explained1 + {1'b0, explained_term[42:0]};
    endcase
  end

  // residual
  // A group with no port on gives no residual and no degrees of freedom.
  wire        [1:0]  residual_ports = {1'b0, slot_enable[3][0]} + {1'b0, slot_enable[3][1]};
  wire        [3:0]  residual_dof = geometry_res(slot_left[3], slot_right[3]) - {1'b0, residual_ports, 1'b0};
  wire signed [44:0] residual_left = $signed({6'd0, slot_energy[3]}) - $signed({1'b0, explained3});

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= slot_valid[3] & (phase == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (slot_valid[3] && phase == 2'd3) begin
      res_last <= slot_last[3];
      if (slot_enable[3] == 2'd0) begin
        res_residual <= 39'd0;
        res_dof <= 4'd0;
      end else begin
        res_residual <= residual_left[44] ? 39'd0 : residual_left[38:0];
        res_dof <= residual_dof;
      end
    end
  end

endmodule
