module tsd (clk,
    mb_valid,
    mb_ready);
 input clk;
 input mb_valid;
 output mb_ready;

 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(mb_valid),
    .QN(mb_ready));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
 BUFx2_ASAP7_75t_R u_buf (.A(mb_valid));
endmodule
