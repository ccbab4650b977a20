module banned_cell (
  input  clk,
  input  a,
  input  b,
  input  c,
  input  d,
  output y
);
  wire nand_out;
  wire aoi_out;
  wire inv_out;
  wire buf_out;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(nand_out));
  AOI31xp33_ASAP7_75t_SL u_aoi (.A1(nand_out), .A2(b), .A3(c), .B(d), .Y(aoi_out));
  INVx2_ASAP7_75t_SL u_inv (.A(aoi_out), .Y(inv_out));
  BUFx2_ASAP7_75t_L u_buf (.A(inv_out), .Y(buf_out));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(buf_out), .QN(y));
endmodule
