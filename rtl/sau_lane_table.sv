module sau_lane_table (
  input  logic [1:0]         quadrant,
  input  logic [5:0]         index,
  output logic signed [15:0] c,
  output logic signed [15:0] s
);

  // round(32767 * sin(pi * (2j + 1) / 256))
  function automatic logic [14:0] quarter_wave(input logic [5:0] j);
    logic [14:0] magnitude;
    case (j)
      6'd0: magnitude = 15'd402;
      6'd1: magnitude = 15'd1206;
      6'd2: magnitude = 15'd2009;
      6'd3: magnitude = 15'd2811;
      6'd4: magnitude = 15'd3612;
      6'd5: magnitude = 15'd4410;
      6'd6: magnitude = 15'd5205;
      6'd7: magnitude = 15'd5998;
      6'd8: magnitude = 15'd6786;
      6'd9: magnitude = 15'd7571;
      6'd10: magnitude = 15'd8351;
      6'd11: magnitude = 15'd9126;
      6'd12: magnitude = 15'd9896;
      6'd13: magnitude = 15'd10659;
      6'd14: magnitude = 15'd11417;
      6'd15: magnitude = 15'd12167;
      6'd16: magnitude = 15'd12910;
      6'd17: magnitude = 15'd13645;
      6'd18: magnitude = 15'd14372;
      6'd19: magnitude = 15'd15090;
      6'd20: magnitude = 15'd15800;
      6'd21: magnitude = 15'd16499;
      6'd22: magnitude = 15'd17189;
      6'd23: magnitude = 15'd17869;
      6'd24: magnitude = 15'd18537;
      6'd25: magnitude = 15'd19195;
      6'd26: magnitude = 15'd19841;
      6'd27: magnitude = 15'd20475;
      6'd28: magnitude = 15'd21096;
      6'd29: magnitude = 15'd21705;
      6'd30: magnitude = 15'd22301;
      6'd31: magnitude = 15'd22884;
      6'd32: magnitude = 15'd23452;
      6'd33: magnitude = 15'd24007;
      6'd34: magnitude = 15'd24547;
      6'd35: magnitude = 15'd25072;
      6'd36: magnitude = 15'd25582;
      6'd37: magnitude = 15'd26077;
      6'd38: magnitude = 15'd26556;
      6'd39: magnitude = 15'd27019;
      6'd40: magnitude = 15'd27466;
      6'd41: magnitude = 15'd27896;
      6'd42: magnitude = 15'd28310;
      6'd43: magnitude = 15'd28706;
      6'd44: magnitude = 15'd29085;
      6'd45: magnitude = 15'd29447;
      6'd46: magnitude = 15'd29791;
      6'd47: magnitude = 15'd30117;
      6'd48: magnitude = 15'd30424;
      6'd49: magnitude = 15'd30714;
      6'd50: magnitude = 15'd30985;
      6'd51: magnitude = 15'd31237;
      6'd52: magnitude = 15'd31470;
      6'd53: magnitude = 15'd31685;
      6'd54: magnitude = 15'd31880;
      6'd55: magnitude = 15'd32057;
      6'd56: magnitude = 15'd32213;
      6'd57: magnitude = 15'd32351;
      6'd58: magnitude = 15'd32469;
      6'd59: magnitude = 15'd32567;
      6'd60: magnitude = 15'd32646;
      6'd61: magnitude = 15'd32705;
      6'd62: magnitude = 15'd32745;
      6'd63: magnitude = 15'd32765;
    endcase
    return magnitude;
  endfunction

  logic [14:0] c_magnitude;
  logic [14:0] s_magnitude;
  logic        c_negative;
  logic        s_negative;

  // odd quadrants swap T[i] and T[63-i]
  assign c_magnitude = quarter_wave(quadrant[0] ? index : ~index);
  assign s_magnitude = quarter_wave(quadrant[0] ? ~index : index);

  assign c_negative = quadrant[1] ^ quadrant[0];
  assign s_negative = quadrant[1];

  assign c = c_negative ? -signed'({1'b0, c_magnitude}) : signed'({1'b0, c_magnitude});
  assign s = s_negative ? -signed'({1'b0, s_magnitude}) : signed'({1'b0, s_magnitude});

endmodule
