module tsd(clk, scan_en, test_mode, scan_in, scan_out, a, b, y);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input a;
  input b;
  output y;
  wire both;
  wire first_n;
  wire second_n;

  AND2x2_ASAP7_75t_R _101_ (.A(a), .B(b), .Y(both));
  SDFHx1_ASAP7_75t_L \u_core.hold[0]$_DFF_P_  (.CLK(clk), .D(both), .SE(scan_en), .SI(scan_in), .QN(first_n));
  SDFHx1_ASAP7_75t_L \u_core.hold[1]$_DFF_P_  (.CLK(clk), .D(first_n), .SE(scan_en), .SI(first_n), .QN(second_n));
  INVx1_ASAP7_75t_R _102_ (.A(second_n), .Y(y));
  BUFx2_ASAP7_75t_R _103_ (.A(second_n), .Y(scan_out));
endmodule
