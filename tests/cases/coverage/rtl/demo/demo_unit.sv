// ============================================================================
// demo_unit.sv : 100 lines for the coverage gate self-test
// ============================================================================

module demo_unit (
  input  logic       clock,
  input  logic [6:0] select,
  output logic [7:0] value
);
  always_ff @(posedge clock)
    case (select)
      7'd0: value <= 8'd11;
      7'd1: value <= 8'd48;
      7'd2: value <= 8'd85;
      7'd3: value <= 8'd122;
      7'd4: value <= 8'd159;
      7'd5: value <= 8'd196;
      7'd6: value <= 8'd233;
      7'd7: value <= 8'd14;
      7'd8: value <= 8'd51;
      7'd9: value <= 8'd88;
      7'd10: value <= 8'd125;
      7'd11: value <= 8'd162;
      7'd12: value <= 8'd199;
      7'd13: value <= 8'd236;
      7'd14: value <= 8'd17;
      7'd15: value <= 8'd54;
      7'd16: value <= 8'd91;
      7'd17: value <= 8'd128;
      7'd18: value <= 8'd165;
      7'd19: value <= 8'd202;
      7'd20: value <= 8'd239;
      7'd21: value <= 8'd20;
      7'd22: value <= 8'd57;
      7'd23: value <= 8'd94;
      7'd24: value <= 8'd131;
      7'd25: value <= 8'd168;
      7'd26: value <= 8'd205;
      7'd27: value <= 8'd242;
      7'd28: value <= 8'd23;
      7'd29: value <= 8'd60;
      7'd30: value <= 8'd97;
      7'd31: value <= 8'd134;
      7'd32: value <= 8'd171;
      7'd33: value <= 8'd208;
      7'd34: value <= 8'd245;
      7'd35: value <= 8'd26;
      7'd36: value <= 8'd63;
      7'd37: value <= 8'd100;
      7'd38: value <= 8'd137;
      7'd39: value <= 8'd174;
      7'd40: value <= 8'd211;
      7'd41: value <= 8'd248;
      7'd42: value <= 8'd29;
      7'd43: value <= 8'd66;
      7'd44: value <= 8'd103;
      7'd45: value <= 8'd140;
      7'd46: value <= 8'd177;
      7'd47: value <= 8'd214;
      7'd48: value <= 8'd251;
      7'd49: value <= 8'd32;
      7'd50: value <= 8'd69;
      7'd51: value <= 8'd106;
      7'd52: value <= 8'd143;
      7'd53: value <= 8'd180;
      7'd54: value <= 8'd217;
      7'd55: value <= 8'd254;
      7'd56: value <= 8'd35;
      7'd57: value <= 8'd72;
      7'd58: value <= 8'd109;
      7'd59: value <= 8'd146;
      7'd60: value <= 8'd183;
      7'd61: value <= 8'd220;
      7'd62: value <= 8'd1;
      7'd63: value <= 8'd38;
      7'd64: value <= 8'd75;
      7'd65: value <= 8'd112;
      7'd66: value <= 8'd149;
      7'd67: value <= 8'd186;
      7'd68: value <= 8'd223;
      7'd69: value <= 8'd4;
      7'd70: value <= 8'd41;
      7'd71: value <= 8'd78;
      7'd72: value <= 8'd115;
      7'd73: value <= 8'd152;
      7'd74: value <= 8'd189;
      7'd75: value <= 8'd226;
      7'd76: value <= 8'd7;
      7'd77: value <= 8'd44;
      7'd78: value <= 8'd81;
      7'd79: value <= 8'd118;
      7'd80: value <= 8'd155;
      7'd81: value <= 8'd192;
      7'd82: value <= 8'd229;
      7'd83: value <= 8'd10;
      7'd84: value <= 8'd47;
      7'd85: value <= 8'd84;
      7'd86: value <= 8'd121;
      7'd87: value <= 8'd158;
      7'd88: value <= 8'd195;
      7'd89: value <= 8'd232;
      7'd90: value <= 8'd13;
      7'd91: value <= 8'd50;
      default: value <= 8'd0;
    endcase
endmodule
