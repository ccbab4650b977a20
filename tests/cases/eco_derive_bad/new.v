module tsd(clk, scan_en, test_mode, scan_in, scan_out, a, b, c, y);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input a;
  input b;
  input c;
  output y;
  wire all3;
  wire first_n;
  wire second_n;

  AND3x1_ASAP7_75t_R _101_ (.A(a), .B(b), .C(c), .Y(all3));
  DFFHQNx1_ASAP7_75t_L \u_core.hold[0]$_DFF_P_  (.CLK(clk), .D(all3), .QN(first_n));
  DFFHQNx1_ASAP7_75t_L \u_core.hold[1]$_DFF_P_  (.CLK(clk), .D(first_n), .QN(second_n));
  INVx1_ASAP7_75t_R _102_ (.A(second_n), .Y(y));
  TIELOx1_ASAP7_75t_L _103_ (.L(scan_out));
endmodule
