// Cost of a bin in sixteenths of a bit, by probability state.
module tsd_bit_table (
  input  logic [5:0] probability,
  output logic [6:0] lps_bits,
  output logic [4:0] mps_bits
);

  // LEAST PROBABLE SYMBOL
  always_comb begin
    case (probability)
      6'd0: lps_bits = 7'd16;
      6'd1: lps_bits = 7'd17;
      6'd2: lps_bits = 7'd18;
      6'd3: lps_bits = 7'd20;
      6'd4: lps_bits = 7'd21;
      6'd5: lps_bits = 7'd22;
      6'd6: lps_bits = 7'd23;
      6'd7: lps_bits = 7'd24;
      6'd8: lps_bits = 7'd26;
      6'd9: lps_bits = 7'd27;
      6'd10: lps_bits = 7'd28;
      6'd11: lps_bits = 7'd29;
      6'd12: lps_bits = 7'd30;
      6'd13: lps_bits = 7'd32;
      6'd14: lps_bits = 7'd33;
      6'd15: lps_bits = 7'd34;
      6'd16: lps_bits = 7'd35;
      6'd17: lps_bits = 7'd36;
      6'd18: lps_bits = 7'd38;
      6'd19: lps_bits = 7'd39;
      6'd20: lps_bits = 7'd40;
      6'd21: lps_bits = 7'd41;
      6'd22: lps_bits = 7'd42;
      6'd23: lps_bits = 7'd44;
      6'd24: lps_bits = 7'd45;
      6'd25: lps_bits = 7'd46;
      6'd26: lps_bits = 7'd47;
      6'd27: lps_bits = 7'd48;
      6'd28: lps_bits = 7'd50;
      6'd29: lps_bits = 7'd51;
      6'd30: lps_bits = 7'd52;
      6'd31: lps_bits = 7'd53;
      6'd32: lps_bits = 7'd54;
      6'd33: lps_bits = 7'd56;
      6'd34: lps_bits = 7'd57;
      6'd35: lps_bits = 7'd58;
      6'd36: lps_bits = 7'd59;
      6'd37: lps_bits = 7'd61;
      6'd38: lps_bits = 7'd62;
      6'd39: lps_bits = 7'd63;
      6'd40: lps_bits = 7'd64;
      6'd41: lps_bits = 7'd65;
      6'd42: lps_bits = 7'd67;
      6'd43: lps_bits = 7'd68;
      6'd44: lps_bits = 7'd69;
      6'd45: lps_bits = 7'd70;
      6'd46: lps_bits = 7'd71;
      6'd47: lps_bits = 7'd73;
      6'd48: lps_bits = 7'd74;
      6'd49: lps_bits = 7'd75;
      6'd50: lps_bits = 7'd76;
      6'd51: lps_bits = 7'd77;
      6'd52: lps_bits = 7'd79;
      6'd53: lps_bits = 7'd80;
      6'd54: lps_bits = 7'd81;
      6'd55: lps_bits = 7'd82;
      6'd56: lps_bits = 7'd83;
      6'd57: lps_bits = 7'd85;
      6'd58: lps_bits = 7'd86;
      6'd59: lps_bits = 7'd87;
      6'd60: lps_bits = 7'd88;
      6'd61: lps_bits = 7'd89;
      6'd62: lps_bits = 7'd91;
      6'd63: lps_bits = 7'd92;
      default: lps_bits = 7'd0;
    endcase
  end

  // MOST PROBABLE SYMBOL
  always_comb begin
    case (probability)
      6'd0: mps_bits = 5'd16;
      6'd1: mps_bits = 5'd15;
      6'd2: mps_bits = 5'd14;
      6'd3: mps_bits = 5'd13;
      6'd4: mps_bits = 5'd12;
      6'd5: mps_bits = 5'd11;
      6'd6: mps_bits = 5'd11;
      6'd7: mps_bits = 5'd10;
      6'd8: mps_bits = 5'd9;
      6'd9: mps_bits = 5'd9;
      6'd10: mps_bits = 5'd8;
      6'd11: mps_bits = 5'd8;
      6'd12: mps_bits = 5'd7;
      6'd13: mps_bits = 5'd7;
      6'd14: mps_bits = 5'd6;
      6'd15: mps_bits = 5'd6;
      6'd16: mps_bits = 5'd6;
      6'd17: mps_bits = 5'd5;
      6'd18: mps_bits = 5'd5;
      6'd19: mps_bits = 5'd5;
      6'd20: mps_bits = 5'd4;
      6'd21: mps_bits = 5'd4;
      6'd22: mps_bits = 5'd4;
      6'd23: mps_bits = 5'd4;
      6'd24: mps_bits = 5'd4;
      6'd25: mps_bits = 5'd3;
      6'd26: mps_bits = 5'd3;
      6'd27: mps_bits = 5'd3;
      6'd28: mps_bits = 5'd3;
      6'd29: mps_bits = 5'd3;
      6'd30: mps_bits = 5'd3;
      6'd31: mps_bits = 5'd2;
      6'd32: mps_bits = 5'd2;
      6'd33: mps_bits = 5'd2;
      6'd34: mps_bits = 5'd2;
      6'd35: mps_bits = 5'd2;
      6'd36: mps_bits = 5'd2;
      6'd37: mps_bits = 5'd2;
      6'd38: mps_bits = 5'd2;
      6'd39: mps_bits = 5'd2;
      6'd40: mps_bits = 5'd1;
      6'd41: mps_bits = 5'd1;
      6'd42: mps_bits = 5'd1;
      6'd43: mps_bits = 5'd1;
      6'd44: mps_bits = 5'd1;
      6'd45: mps_bits = 5'd1;
      6'd46: mps_bits = 5'd1;
      6'd47: mps_bits = 5'd1;
      6'd48: mps_bits = 5'd1;
      6'd49: mps_bits = 5'd1;
      6'd50: mps_bits = 5'd1;
      6'd51: mps_bits = 5'd1;
      6'd52: mps_bits = 5'd1;
      6'd53: mps_bits = 5'd1;
      6'd54: mps_bits = 5'd1;
      6'd55: mps_bits = 5'd1;
      6'd56: mps_bits = 5'd1;
      6'd57: mps_bits = 5'd1;
      6'd58: mps_bits = 5'd1;
      6'd59: mps_bits = 5'd1;
      6'd60: mps_bits = 5'd1;
      6'd61: mps_bits = 5'd0;
      6'd62: mps_bits = 5'd0;
      6'd63: mps_bits = 5'd0;
      default: mps_bits = 5'd0;
    endcase
  end

endmodule
