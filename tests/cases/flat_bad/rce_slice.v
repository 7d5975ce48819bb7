module rce_slice (clk_core,
    l2_rd_ready,
    lnk_valid,
    lnk_credit);
 input clk_core;
 input l2_rd_ready;
 input lnk_valid;
 output lnk_credit;

 wire l2_q;

 DFFHQNx1_ASAP7_75t_SL link_reg (.CLK(clk_core),
    .D(lnk_valid),
    .QN(lnk_credit));
 DFFHQNx1_ASAP7_75t_SL l2_reg (.CLK(clk_core),
    .D(l2_rd_ready),
    .QN(l2_q));
endmodule
