module rce (clk_core,
    l2_0_rd_ready,
    noc_valid,
    noc_ready);
 input clk_core;
 input l2_0_rd_ready;
 input noc_valid;
 output noc_ready;

 wire noc_q;
 wire slice_clock;
 wire credit0;
 wire credit1;
 wire credit2;
 wire credit3;
 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire chain_0;
 wire chain_1;
 wire chain_2;
 wire chain_3;
 wire chain_4;
 wire chain_5;
 wire chain_6;
 wire chain_7;
 wire chain_8;
 wire chain_9;
 wire chain_10;
 wire chain_11;
 wire chain_12;
 wire chain_13;
 wire chain_14;
 wire chain_15;

 DFFHQNx1_ASAP7_75t_L noc_reg (.CLK(clk_core),
    .D(noc_valid),
    .QN(noc_q));
 INVx1_ASAP7_75t_L chain0 (.A(noc_q),
    .Y(chain_0));
 INVx1_ASAP7_75t_L chain1 (.A(chain_0),
    .Y(chain_1));
 INVx1_ASAP7_75t_L chain2 (.A(chain_1),
    .Y(chain_2));
 INVx1_ASAP7_75t_L chain3 (.A(chain_2),
    .Y(chain_3));
 INVx1_ASAP7_75t_L chain4 (.A(chain_3),
    .Y(chain_4));
 INVx1_ASAP7_75t_L chain5 (.A(chain_4),
    .Y(chain_5));
 INVx1_ASAP7_75t_L chain6 (.A(chain_5),
    .Y(chain_6));
 INVx1_ASAP7_75t_L chain7 (.A(chain_6),
    .Y(chain_7));
 INVx1_ASAP7_75t_L chain8 (.A(chain_7),
    .Y(chain_8));
 INVx1_ASAP7_75t_L chain9 (.A(chain_8),
    .Y(chain_9));
 INVx1_ASAP7_75t_L chain10 (.A(chain_9),
    .Y(chain_10));
 INVx1_ASAP7_75t_L chain11 (.A(chain_10),
    .Y(chain_11));
 INVx1_ASAP7_75t_L chain12 (.A(chain_11),
    .Y(chain_12));
 INVx1_ASAP7_75t_L chain13 (.A(chain_12),
    .Y(chain_13));
 INVx1_ASAP7_75t_L chain14 (.A(chain_13),
    .Y(chain_14));
 INVx1_ASAP7_75t_L chain15 (.A(chain_14),
    .Y(chain_15));
 BUFx2_ASAP7_75t_L clock0 (.A(clk_core),
    .Y(clock_1));
 BUFx2_ASAP7_75t_L clock1 (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_L clock2 (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_L clock3 (.A(clock_3),
    .Y(clock_4));
 BUFx2_ASAP7_75t_L clock4 (.A(clock_4),
    .Y(clock_5));
 BUFx2_ASAP7_75t_L clock5 (.A(clock_5),
    .Y(clock_6));
 BUFx2_ASAP7_75t_L clock6 (.A(clock_6),
    .Y(clock_7));
 BUFx2_ASAP7_75t_L clock7 (.A(clock_7),
    .Y(slice_clock));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk_core),
    .D(credit0),
    .QN(noc_ready));
 rce_slice u_slice0 (.clk_core(slice_clock),
    .l2_rd_ready(l2_0_rd_ready),
    .lnk_valid(chain_15),
    .lnk_credit(credit0));
 rce_slice u_slice1 (.clk_core(slice_clock),
    .l2_rd_ready(l2_0_rd_ready),
    .lnk_valid(noc_q),
    .lnk_credit(credit1));
 rce_slice u_slice2 (.clk_core(slice_clock),
    .l2_rd_ready(l2_0_rd_ready),
    .lnk_valid(noc_q),
    .lnk_credit(credit2));
 rce_slice u_slice3 (.clk_core(slice_clock),
    .l2_rd_ready(l2_0_rd_ready),
    .lnk_valid(noc_q),
    .lnk_credit(credit3));
endmodule
