module tsd (clk,
    mb_valid,
    mb_ready,
    VDD);
 input clk;
 input mb_valid;
 output mb_ready;
 inout VDD;

 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(mb_valid),
    .QN(mb_ready),
    .VDD(VDD));
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 (.VDD(VDD),
    .VSS(VSS));
 DECAPx2_ASAP7_75t_L FILLER_0_2 (.VDD(VDD),
    .VSS(VSS));
 FILLER_ASAP7_75t_L FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
