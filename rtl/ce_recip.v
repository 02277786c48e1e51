// Pipelined reciprocal, one result a cycle
//
// The value is normalized to 16 bits with its leading one at bit 15, a
// 128-entry table gives a first estimate from the seven bits below the leading
// one, and one Newton step refines it. The result is 1/value ~ mantissa *
// 2^-(15 + exponent) with the mantissa in [16384, 32767], STAGES cycles after
// the value. With STAGES = 6 each product of the Newton step is split over two
// stages, with STAGES = 3 it is done whole. A value of 0 gives the result of 1.
module ce_recip #(
  parameter W = 17,
  parameter STAGES = 6
) (
  input          clk,
  input          in_valid,
  input  [W-1:0] in_value,
  output         out_valid,
  output [15:0]  out_mantissa,
  output [5:0]   out_exponent
);

  integer bit_index;

  // round(2^23 / (257 + 2 * index))
  function [14:0] estimate_table;
    input [6:0] index;
    begin
      case (index)
        7'd0: estimate_table = 15'd32640;
        7'd1: estimate_table = 15'd32388;
        7'd2: estimate_table = 15'd32140;
        7'd3: estimate_table = 15'd31896;
        7'd4: estimate_table = 15'd31655;
        7'd5: estimate_table = 15'd31418;
        7'd6: estimate_table = 15'd31184;
        7'd7: estimate_table = 15'd30954;
        7'd8: estimate_table = 15'd30728;
        7'd9: estimate_table = 15'd30504;
        7'd10: estimate_table = 15'd30284;
        7'd11: estimate_table = 15'd30067;
        7'd12: estimate_table = 15'd29853;
        7'd13: estimate_table = 15'd29642;
        7'd14: estimate_table = 15'd29434;
        7'd15: estimate_table = 15'd29229;
        7'd16: estimate_table = 15'd29026;
        7'd17: estimate_table = 15'd28827;
        7'd18: estimate_table = 15'd28630;
        7'd19: estimate_table = 15'd28436;
        7'd20: estimate_table = 15'd28244;
        7'd21: estimate_table = 15'd28056;
        7'd22: estimate_table = 15'd27869;
        7'd23: estimate_table = 15'd27685;
        7'd24: estimate_table = 15'd27504;
        7'd25: estimate_table = 15'd27324;
        7'd26: estimate_table = 15'd27148;
        7'd27: estimate_table = 15'd26973;
        7'd28: estimate_table = 15'd26801;
        7'd29: estimate_table = 15'd26631;
        7'd30: estimate_table = 15'd26462;
        7'd31: estimate_table = 15'd26297;
        7'd32: estimate_table = 15'd26133;
        7'd33: estimate_table = 15'd25971;
        7'd34: estimate_table = 15'd25811;
        7'd35: estimate_table = 15'd25653;
        7'd36: estimate_table = 15'd25497;
        7'd37: estimate_table = 15'd25343;
        7'd38: estimate_table = 15'd25191;
        7'd39: estimate_table = 15'd25041;
        7'd40: estimate_table = 15'd24892;
        7'd41: estimate_table = 15'd24745;
        7'd42: estimate_table = 15'd24600;
        7'd43: estimate_table = 15'd24457;
        7'd44: estimate_table = 15'd24315;
        7'd45: estimate_table = 15'd24175;
        7'd46: estimate_table = 15'd24036;
        7'd47: estimate_table = 15'd23899;
        7'd48: estimate_table = 15'd23764;
        7'd49: estimate_table = 15'd23630;
        7'd50: estimate_table = 15'd23498;
        7'd51: estimate_table = 15'd23367;
        7'd52: estimate_table = 15'd23237;
        7'd53: estimate_table = 15'd23109;
        7'd54: estimate_table = 15'd22982;
        7'd55: estimate_table = 15'd22857;
        7'd56: estimate_table = 15'd22733;
        7'd57: estimate_table = 15'd22611;
        7'd58: estimate_table = 15'd22490;
        7'd59: estimate_table = 15'd22370;
        7'd60: estimate_table = 15'd22251;
        7'd61: estimate_table = 15'd22134;
        7'd62: estimate_table = 15'd22017;
        7'd63: estimate_table = 15'd21902;
        7'd64: estimate_table = 15'd21789;
        7'd65: estimate_table = 15'd21676;
        7'd66: estimate_table = 15'd21565;
        7'd67: estimate_table = 15'd21454;
        7'd68: estimate_table = 15'd21345;
        7'd69: estimate_table = 15'd21237;
        7'd70: estimate_table = 15'd21130;
        7'd71: estimate_table = 15'd21024;
        7'd72: estimate_table = 15'd20919;
        7'd73: estimate_table = 15'd20815;
        7'd74: estimate_table = 15'd20713;
        7'd75: estimate_table = 15'd20611;
        7'd76: estimate_table = 15'd20510;
        7'd77: estimate_table = 15'd20410;
        7'd78: estimate_table = 15'd20311;
        7'd79: estimate_table = 15'd20214;
        7'd80: estimate_table = 15'd20117;
        7'd81: estimate_table = 15'd20021;
        7'd82: estimate_table = 15'd19925;
        7'd83: estimate_table = 15'd19831;
        7'd84: estimate_table = 15'd19738;
        7'd85: estimate_table = 15'd19645;
        7'd86: estimate_table = 15'd19554;
        7'd87: estimate_table = 15'd19463;
        7'd88: estimate_table = 15'd19373;
        7'd89: estimate_table = 15'd19284;
        7'd90: estimate_table = 15'd19196;
        7'd91: estimate_table = 15'd19108;
        7'd92: estimate_table = 15'd19022;
        7'd93: estimate_table = 15'd18936;
        7'd94: estimate_table = 15'd18851;
        7'd95: estimate_table = 15'd18766;
        7'd96: estimate_table = 15'd18683;
        7'd97: estimate_table = 15'd18600;
        7'd98: estimate_table = 15'd18518;
        7'd99: estimate_table = 15'd18437;
        7'd100: estimate_table = 15'd18356;
        7'd101: estimate_table = 15'd18276;
        7'd102: estimate_table = 15'd18197;
        7'd103: estimate_table = 15'd18118;
        7'd104: estimate_table = 15'd18040;
        7'd105: estimate_table = 15'd17963;
        7'd106: estimate_table = 15'd17886;
        7'd107: estimate_table = 15'd17810;
        7'd108: estimate_table = 15'd17735;
        7'd109: estimate_table = 15'd17660;
        7'd110: estimate_table = 15'd17586;
        7'd111: estimate_table = 15'd17513;
        7'd112: estimate_table = 15'd17440;
        7'd113: estimate_table = 15'd17368;
        7'd114: estimate_table = 15'd17296;
        7'd115: estimate_table = 15'd17225;
        7'd116: estimate_table = 15'd17155;
        7'd117: estimate_table = 15'd17085;
        7'd118: estimate_table = 15'd17015;
        7'd119: estimate_table = 15'd16947;
        7'd120: estimate_table = 15'd16878;
        7'd121: estimate_table = 15'd16811;
        7'd122: estimate_table = 15'd16744;
        7'd123: estimate_table = 15'd16677;
        7'd124: estimate_table = 15'd16611;
        7'd125: estimate_table = 15'd16546;
        7'd126: estimate_table = 15'd16481;
        7'd127: estimate_table = 15'd16416;
      endcase
    end
  endfunction

  // leading one
  reg [5:0] leading;

  always @(*) begin
    leading = 6'd0;
    for (bit_index = 0; bit_index < W; bit_index = bit_index + 1) begin
      if (in_value[bit_index]) begin
        leading = bit_index[5:0];
      end
    end
  end

  generate
    if (STAGES == 3) begin : g_short

      // normalize and look up the first estimate
      // Shifting {value, 15 zeros} right by the exponent puts the leading one at
      // bit 15 whether the value is shorter or longer than 16 bits.
      wire [W+14:0] aligned = {in_value, 15'd0} >> leading;

      reg        valid_1;
      reg [15:0] norm_1;
      reg [14:0] estimate_1;
      reg [5:0]  exponent_1;

      always @(posedge clk) begin
        valid_1 <= in_valid;
        norm_1 <= {1'b1, aligned[14:0]};
        estimate_1 <= estimate_table(aligned[14:8]);
        exponent_1 <= leading;
      end

      // Newton step, first product
      // The product lies in [32640, 32894] for every normalized value, so the
      // correction 2^16 - product fits 16 bits.
      wire [30:0] check = norm_1 * estimate_1;

      reg        valid_2;
      reg [15:0] correction_2;
      reg [14:0] estimate_2;
      reg [5:0]  exponent_2;

      always @(posedge clk) begin
        valid_2 <= valid_1;
        correction_2 <= 16'd0 - check[30:15];
        estimate_2 <= estimate_1;
        exponent_2 <= exponent_1;
      end

      // Newton step, second product
      wire [30:0] refined = estimate_2 * correction_2;

      reg        valid_3;
      reg [15:0] mantissa_3;
      reg [5:0]  exponent_3;

      always @(posedge clk) begin
        valid_3 <= valid_2;
        mantissa_3 <= refined[30:15];
        exponent_3 <= exponent_2;
      end

      assign out_valid = valid_3;
      assign out_mantissa = mantissa_3;
      assign out_exponent = exponent_3;

    end else begin : g_long

      reg         valid_1;
      reg [W-1:0] value_1;
      reg [5:0]   exponent_1;

      always @(posedge clk) begin
        valid_1 <= in_valid;
        value_1 <= in_value;
        exponent_1 <= leading;
      end

      // normalize and look up the first estimate
      // Shifting {value, 15 zeros} right by the exponent puts the leading one at
      // bit 15 whether the value is shorter or longer than 16 bits.
      wire [W+14:0] aligned = {value_1, 15'd0} >> exponent_1;

      reg        valid_2;
      reg [15:0] norm_2;
      reg [14:0] estimate_2;
      reg [5:0]  exponent_2;

      always @(posedge clk) begin
        valid_2 <= valid_1;
        norm_2 <= {1'b1, aligned[14:0]};
        estimate_2 <= estimate_table(aligned[14:8]);
        exponent_2 <= exponent_1;
      end

      // Newton step, first product
      reg        valid_3;
      reg [23:0] check_low_3;
      reg [22:0] check_high_3;
      reg [14:0] estimate_3;
      reg [5:0]  exponent_3;

      always @(posedge clk) begin
        valid_3 <= valid_2;
        check_low_3 <= norm_2 * estimate_2[7:0];
        check_high_3 <= norm_2 * estimate_2[14:8];
        estimate_3 <= estimate_2;
        exponent_3 <= exponent_2;
      end

      // The product lies in [32640, 32894] for every normalized value, so the
      // correction 2^16 - product fits 16 bits.
      wire [30:0] check = {check_high_3, 8'd0} + {7'd0, check_low_3};

      reg        valid_4;
      reg [15:0] correction_4;
      reg [14:0] estimate_4;
      reg [5:0]  exponent_4;

      always @(posedge clk) begin
        valid_4 <= valid_3;
        correction_4 <= 16'd0 - check[30:15];
        estimate_4 <= estimate_3;
        exponent_4 <= exponent_3;
      end

      // Newton step, second product
      reg        valid_5;
      reg [22:0] refined_low_5;
      reg [22:0] refined_high_5;
      reg [5:0]  exponent_5;

      always @(posedge clk) begin
        valid_5 <= valid_4;
        refined_low_5 <= estimate_4 * correction_4[7:0];
        refined_high_5 <= estimate_4 * correction_4[15:8];
        exponent_5 <= exponent_4;
      end

      wire [30:0] refined = {refined_high_5, 8'd0} + {8'd0, refined_low_5};

      reg        valid_6;
      reg [15:0] mantissa_6;
      reg [5:0]  exponent_6;

      always @(posedge clk) begin
        valid_6 <= valid_5;
        mantissa_6 <= refined[30:15];
        exponent_6 <= exponent_5;
      end

      assign out_valid = valid_6;
      assign out_mantissa = mantissa_6;
      assign out_exponent = exponent_6;

    end
  endgenerate

endmodule
