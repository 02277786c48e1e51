// Pipelined reciprocal, one result a cycle
//
// The value is normalized to 16 bits with its leading one at bit 15, a
// 128-entry table gives a first estimate from the seven bits below the leading
// one, and one Newton step refines it. The result is 1/value ~ mantissa *
// 2^-(15 + exponent) with the mantissa in [16384, 32767], six cycles after the
// value. A value of 0 gives the result of 1.
module ce_recip #(
  parameter W = 17
) (
  input          clk,
  input          in_valid,
  input  [W-1:0] in_value,
  output         out_valid,
  output [15:0]  out_mantissa,
  output [5:0]   out_exponent
);

  integer bit_index;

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
  wire [6:0]    table_index = aligned[14:8];
  reg  [14:0]   table_estimate;

  // round(2^23 / (257 + 2 * index))
  always @(*) begin
    case (table_index)
      7'd0: table_estimate = 15'd32640;
      7'd1: table_estimate = 15'd32388;
      7'd2: table_estimate = 15'd32140;
      7'd3: table_estimate = 15'd31896;
      7'd4: table_estimate = 15'd31655;
      7'd5: table_estimate = 15'd31418;
      7'd6: table_estimate = 15'd31184;
      7'd7: table_estimate = 15'd30954;
      7'd8: table_estimate = 15'd30728;
      7'd9: table_estimate = 15'd30504;
      7'd10: table_estimate = 15'd30284;
      7'd11: table_estimate = 15'd30067;
      7'd12: table_estimate = 15'd29853;
      7'd13: table_estimate = 15'd29642;
      7'd14: table_estimate = 15'd29434;
      7'd15: table_estimate = 15'd29229;
      7'd16: table_estimate = 15'd29026;
      7'd17: table_estimate = 15'd28827;
      7'd18: table_estimate = 15'd28630;
      7'd19: table_estimate = 15'd28436;
      7'd20: table_estimate = 15'd28244;
      7'd21: table_estimate = 15'd28056;
      7'd22: table_estimate = 15'd27869;
      7'd23: table_estimate = 15'd27685;
      7'd24: table_estimate = 15'd27504;
      7'd25: table_estimate = 15'd27324;
      7'd26: table_estimate = 15'd27148;
      7'd27: table_estimate = 15'd26973;
      7'd28: table_estimate = 15'd26801;
      7'd29: table_estimate = 15'd26631;
      7'd30: table_estimate = 15'd26462;
      7'd31: table_estimate = 15'd26297;
      7'd32: table_estimate = 15'd26133;
      7'd33: table_estimate = 15'd25971;
      7'd34: table_estimate = 15'd25811;
      7'd35: table_estimate = 15'd25653;
      7'd36: table_estimate = 15'd25497;
      7'd37: table_estimate = 15'd25343;
      7'd38: table_estimate = 15'd25191;
      7'd39: table_estimate = 15'd25041;
      7'd40: table_estimate = 15'd24892;
      7'd41: table_estimate = 15'd24745;
      7'd42: table_estimate = 15'd24600;
      7'd43: table_estimate = 15'd24457;
      7'd44: table_estimate = 15'd24315;
      7'd45: table_estimate = 15'd24175;
      7'd46: table_estimate = 15'd24036;
      7'd47: table_estimate = 15'd23899;
      7'd48: table_estimate = 15'd23764;
      7'd49: table_estimate = 15'd23630;
      7'd50: table_estimate = 15'd23498;
      7'd51: table_estimate = 15'd23367;
      7'd52: table_estimate = 15'd23237;
      7'd53: table_estimate = 15'd23109;
      7'd54: table_estimate = 15'd22982;
      7'd55: table_estimate = 15'd22857;
      7'd56: table_estimate = 15'd22733;
      7'd57: table_estimate = 15'd22611;
      7'd58: table_estimate = 15'd22490;
      7'd59: table_estimate = 15'd22370;
      7'd60: table_estimate = 15'd22251;
      7'd61: table_estimate = 15'd22134;
      7'd62: table_estimate = 15'd22017;
      7'd63: table_estimate = 15'd21902;
      7'd64: table_estimate = 15'd21789;
      7'd65: table_estimate = 15'd21676;
      7'd66: table_estimate = 15'd21565;
      7'd67: table_estimate = 15'd21454;
      7'd68: table_estimate = 15'd21345;
      7'd69: table_estimate = 15'd21237;
      7'd70: table_estimate = 15'd21130;
      7'd71: table_estimate = 15'd21024;
      7'd72: table_estimate = 15'd20919;
      7'd73: table_estimate = 15'd20815;
      7'd74: table_estimate = 15'd20713;
      7'd75: table_estimate = 15'd20611;
      7'd76: table_estimate = 15'd20510;
      7'd77: table_estimate = 15'd20410;
      7'd78: table_estimate = 15'd20311;
      7'd79: table_estimate = 15'd20214;
      7'd80: table_estimate = 15'd20117;
      7'd81: table_estimate = 15'd20021;
      7'd82: table_estimate = 15'd19925;
      7'd83: table_estimate = 15'd19831;
      7'd84: table_estimate = 15'd19738;
      7'd85: table_estimate = 15'd19645;
      7'd86: table_estimate = 15'd19554;
      7'd87: table_estimate = 15'd19463;
      7'd88: table_estimate = 15'd19373;
      7'd89: table_estimate = 15'd19284;
      7'd90: table_estimate = 15'd19196;
      7'd91: table_estimate = 15'd19108;
      7'd92: table_estimate = 15'd19022;
      7'd93: table_estimate = 15'd18936;
      7'd94: table_estimate = 15'd18851;
      7'd95: table_estimate = 15'd18766;
      7'd96: table_estimate = 15'd18683;
      7'd97: table_estimate = 15'd18600;
      7'd98: table_estimate = 15'd18518;
      7'd99: table_estimate = 15'd18437;
      7'd100: table_estimate = 15'd18356;
      7'd101: table_estimate = 15'd18276;
      7'd102: table_estimate = 15'd18197;
      7'd103: table_estimate = 15'd18118;
      7'd104: table_estimate = 15'd18040;
      7'd105: table_estimate = 15'd17963;
      7'd106: table_estimate = 15'd17886;
      7'd107: table_estimate = 15'd17810;
      7'd108: table_estimate = 15'd17735;
      7'd109: table_estimate = 15'd17660;
      7'd110: table_estimate = 15'd17586;
      7'd111: table_estimate = 15'd17513;
      7'd112: table_estimate = 15'd17440;
      7'd113: table_estimate = 15'd17368;
      7'd114: table_estimate = 15'd17296;
      7'd115: table_estimate = 15'd17225;
      7'd116: table_estimate = 15'd17155;
      7'd117: table_estimate = 15'd17085;
      7'd118: table_estimate = 15'd17015;
      7'd119: table_estimate = 15'd16947;
      7'd120: table_estimate = 15'd16878;
      7'd121: table_estimate = 15'd16811;
      7'd122: table_estimate = 15'd16744;
      7'd123: table_estimate = 15'd16677;
      7'd124: table_estimate = 15'd16611;
      7'd125: table_estimate = 15'd16546;
      7'd126: table_estimate = 15'd16481;
      7'd127: table_estimate = 15'd16416;
    endcase
  end

  reg        valid_2;
  reg [15:0] norm_2;
  reg [14:0] estimate_2;
  reg [5:0]  exponent_2;

  always @(posedge clk) begin
    valid_2 <= valid_1;
    norm_2 <= {1'b1, aligned[14:0]};
    estimate_2 <= table_estimate;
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

endmodule
