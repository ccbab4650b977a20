// Context state transition after one regular bin.
module tsd_ctx_update (
  input  logic [6:0] state,       // {valMPS, pStateIdx}
  input  logic       bin,
  output logic [6:0] next_state
);

  logic       most_probable;
  logic [5:0] probability;
  logic [5:0] mps_index;
  logic [5:0] lps_index;

  assign most_probable = state[6];
  assign probability = state[5:0];

  // MPS TRANSITION
  // States 62 and 63 keep their index.
  assign mps_index = (probability[5:1] == 5'b11111) ? probability : probability + 6'd1;

  // LPS TRANSITION
  always_comb begin
    case (probability)
      6'd0: lps_index = 6'd0;
      6'd1: lps_index = 6'd0;
      6'd2: lps_index = 6'd1;
      6'd3: lps_index = 6'd2;
      6'd4: lps_index = 6'd2;
      6'd5: lps_index = 6'd4;
      6'd6: lps_index = 6'd4;
      6'd7: lps_index = 6'd5;
      6'd8: lps_index = 6'd6;
      6'd9: lps_index = 6'd7;
      6'd10: lps_index = 6'd8;
      6'd11: lps_index = 6'd9;
      6'd12: lps_index = 6'd9;
      6'd13: lps_index = 6'd11;
      6'd14: lps_index = 6'd11;
      6'd15: lps_index = 6'd12;
      6'd16: lps_index = 6'd13;
      6'd17: lps_index = 6'd13;
      6'd18: lps_index = 6'd15;
      6'd19: lps_index = 6'd15;
      6'd20: lps_index = 6'd16;
      6'd21: lps_index = 6'd16;
      6'd22: lps_index = 6'd18;
      6'd23: lps_index = 6'd18;
      6'd24: lps_index = 6'd19;
      6'd25: lps_index = 6'd19;
      6'd26: lps_index = 6'd21;
      6'd27: lps_index = 6'd21;
      6'd28: lps_index = 6'd22;
      6'd29: lps_index = 6'd22;
      6'd30: lps_index = 6'd23;
      6'd31: lps_index = 6'd24;
      6'd32: lps_index = 6'd24;
      6'd33: lps_index = 6'd25;
      6'd34: lps_index = 6'd26;
      6'd35: lps_index = 6'd26;
      6'd36: lps_index = 6'd27;
      6'd37: lps_index = 6'd27;
      6'd38: lps_index = 6'd28;
      6'd39: lps_index = 6'd29;
      6'd40: lps_index = 6'd29;
      6'd41: lps_index = 6'd30;
      6'd42: lps_index = 6'd30;
      6'd43: lps_index = 6'd30;
      6'd44: lps_index = 6'd31;
      6'd45: lps_index = 6'd32;
      6'd46: lps_index = 6'd32;
      6'd47: lps_index = 6'd33;
      6'd48: lps_index = 6'd33;
      6'd49: lps_index = 6'd33;
      6'd50: lps_index = 6'd34;
      6'd51: lps_index = 6'd34;
      6'd52: lps_index = 6'd35;
      6'd53: lps_index = 6'd35;
      6'd54: lps_index = 6'd35;
      6'd55: lps_index = 6'd36;
      6'd56: lps_index = 6'd36;
      6'd57: lps_index = 6'd36;
      6'd58: lps_index = 6'd37;
      6'd59: lps_index = 6'd37;
      6'd60: lps_index = 6'd37;
      6'd61: lps_index = 6'd38;
      6'd62: lps_index = 6'd38;
      6'd63: lps_index = 6'd63;
      default: lps_index = 6'd0;
    endcase
  end

  // NEXT STATE
  always_comb begin
    if (bin == most_probable) begin
      next_state = {most_probable, mps_index};
    end else begin
      next_state = {most_probable ^ (probability == 6'd0), lps_index};
    end
  end

endmodule
