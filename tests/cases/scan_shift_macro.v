// =============================================================================
// scan_shift_macro.v       Scan chains with a macro enabled in shift
// =============================================================================

// The chains of the small scan case with two stand-in macros on chain flops.
// The register file in u_bank has both enables gated by scan_en. The chip
// enable of the single-port macro comes straight from a chain flop, so it
// toggles with the shifted data.

module scan_case (clk_core, rst_core, test_mode, scan_en, scan_in, scan_out, data_in);
  input clk_core;
  input rst_core;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [7:0] data_in;
  wire low;
  wire gated_clk;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain1_q3;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  wire chain2_q3;
  wire chain2_q4;
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_inv;
  wire chain3_q2;
  wire chain3_q3;
  wire chain3_q4;
  wire chain3_q5;
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  wire chain4_q3;
  wire chain4_q4;
  wire chain4_q5;
  wire chain4_q6;
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  wire chain5_q3;
  wire chain5_q4;
  wire chain5_q5;
  wire chain5_q6;
  wire chain5_q7;
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  wire chain6_q3;
  wire chain6_q4;
  wire chain6_q5;
  wire chain6_q6;
  wire chain6_q7;
  wire chain6_q8;
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;
  wire chain7_q3;
  wire chain7_q4;
  wire chain7_mid;
  wire chain7_q5;
  wire chain7_q6;
  wire chain7_q7;
  wire chain7_q8;
  wire chain7_q9;
  wire queue_enable;

  scan_case_bank u_bank (.clk(clk_core), .scan_en(scan_en), .read(chain1_q1), .write(chain2_q2),
    .address(chain5_q4));

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L \chain0_reg[0]  (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L \chain0_reg[1]  (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L \chain0_reg[2]  (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  DLLx1_ASAP7_75t_L u_chain0_lockup (.CLK(clk_core), .D(chain0_q2), .Q(scan_out[0]));

  SDFHx1_ASAP7_75t_L \chain1_reg[0]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L \chain1_reg[1]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L \chain1_reg[2]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  SDFHx1_ASAP7_75t_L \chain1_reg[3]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(chain1_q2), .QN(chain1_q3));
  BUFx2_ASAP7_75t_L u_chain1_out (.A(chain1_q3), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L \chain2_reg[0]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L \chain2_reg[1]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L \chain2_reg[2]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  SDFHx1_ASAP7_75t_L \chain2_reg[3]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q2), .QN(chain2_q3));
  SDFHx1_ASAP7_75t_L \chain2_reg[4]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q3), .QN(chain2_q4));
  BUFx2_ASAP7_75t_L u_chain2_out (.A(chain2_q4), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L \chain3_reg[0]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L \chain3_reg[1]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  INVx1_ASAP7_75t_L u_chain3_inv (.A(chain3_q1), .Y(chain3_inv));
  SDFHx1_ASAP7_75t_L \chain3_reg[2]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_inv), .QN(chain3_q2));
  SDFHx1_ASAP7_75t_L \chain3_reg[3]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q2), .QN(chain3_q3));
  SDFHx1_ASAP7_75t_L \chain3_reg[4]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q3), .QN(chain3_q4));
  SDFHx1_ASAP7_75t_L \chain3_reg[5]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q4), .QN(chain3_q5));
  BUFx2_ASAP7_75t_L u_chain3_out (.A(chain3_q5), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L \chain4_reg[0]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L \chain4_reg[1]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L \chain4_reg[2]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  SDFHx1_ASAP7_75t_L \chain4_reg[3]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q2), .QN(chain4_q3));
  SDFHx1_ASAP7_75t_L \chain4_reg[4]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q3), .QN(chain4_q4));
  SDFHx1_ASAP7_75t_L \chain4_reg[5]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q4), .QN(chain4_q5));
  SDFHx1_ASAP7_75t_L \chain4_reg[6]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q5), .QN(chain4_q6));
  DLLx1_ASAP7_75t_L u_chain4_lockup (.CLK(clk_core), .D(chain4_q6), .Q(scan_out[4]));

  SDFHx1_ASAP7_75t_L \chain5_reg[0]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L \chain5_reg[1]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L \chain5_reg[2]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  SDFHx1_ASAP7_75t_L \chain5_reg[3]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q2), .QN(chain5_q3));
  SDFHx1_ASAP7_75t_L \chain5_reg[4]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q3), .QN(chain5_q4));
  SDFHx1_ASAP7_75t_L \chain5_reg[5]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q4), .QN(chain5_q5));
  SDFHx1_ASAP7_75t_L \chain5_reg[6]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q5), .QN(chain5_q6));
  SDFHx1_ASAP7_75t_L \chain5_reg[7]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q6), .QN(chain5_q7));
  BUFx2_ASAP7_75t_L u_chain5_out (.A(chain5_q7), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L \chain6_reg[0]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L \chain6_reg[1]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L \chain6_reg[2]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  SDFHx1_ASAP7_75t_L \chain6_reg[3]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q2), .QN(chain6_q3));
  SDFHx1_ASAP7_75t_L \chain6_reg[4]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q3), .QN(chain6_q4));
  SDFHx1_ASAP7_75t_L \chain6_reg[5]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q4), .QN(chain6_q5));
  SDFHx1_ASAP7_75t_L \chain6_reg[6]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q5), .QN(chain6_q6));
  SDFHx1_ASAP7_75t_L \chain6_reg[7]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q6), .QN(chain6_q7));
  SDFHx1_ASAP7_75t_L \chain6_reg[8]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q7), .QN(chain6_q8));
  BUFx2_ASAP7_75t_L u_chain6_out (.A(chain6_q8), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L \chain7_reg[0]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L \chain7_reg[1]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L \chain7_reg[2]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  SDFHx1_ASAP7_75t_L \chain7_reg[3]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q2), .QN(chain7_q3));
  SDFHx1_ASAP7_75t_L \chain7_reg[4]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q3), .QN(chain7_q4));
  DLLx1_ASAP7_75t_L u_chain7_lockup (.CLK(clk_core), .D(chain7_q4), .Q(chain7_mid));
  SDFHx1_ASAP7_75t_L \chain7_reg[5]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_mid), .QN(chain7_q5));
  SDFHx1_ASAP7_75t_L \chain7_reg[6]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q5), .QN(chain7_q6));
  SDFHx1_ASAP7_75t_L \chain7_reg[7]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q6), .QN(chain7_q7));
  SDFHx1_ASAP7_75t_L \chain7_reg[8]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q7), .QN(chain7_q8));
  SDFHx1_ASAP7_75t_L \chain7_reg[9]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q8), .QN(chain7_q9));
  BUFx2_ASAP7_75t_L u_chain7_out (.A(chain7_q9), .Y(scan_out[7]));

  BUFx2_ASAP7_75t_L u_queue_enable (.A(chain3_q3), .Y(queue_enable));
  fakeram7_64x256 \u_queue.u_macro  (.clk(clk_core), .ce_in(queue_enable), .we_in(chain4_q1),
    .addr_in({low, low, low, low, low, chain6_q2}), .wd_in({256{chain7_q3}}), .rd_out());

endmodule

module scan_case_bank (clk, scan_en, read, write, address);
  input clk;
  input scan_en;
  input read;
  input write;
  input address;
  wire read_enable;
  wire write_enable;

  NOR2xp33_ASAP7_75t_L u_read_gate (.A(scan_en), .B(read), .Y(read_enable));
  NOR2xp33_ASAP7_75t_L u_write_gate (.A(scan_en), .B(write), .Y(write_enable));
  fakeregfile_128x64 \u_sram.u_macro  (.rclk(clk), .wclk(clk), .ren_in(read_enable), .wen_in(write_enable),
    .raddr_in({7{address}}), .waddr_in({7{address}}), .wdata_in({64{address}}), .wmask_in({64{1'b1}}),
    .rdata_out());
endmodule

// -----------------------------------------------------------------------------
// Stand-in macros
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);
  input rclk;
  input wclk;
  input ren_in;
  input wen_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  output [63:0] rdata_out;
  assign rdata_out = 64'b0;
endmodule

module fakeram7_64x256 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [5:0] addr_in;
  input [255:0] wd_in;
  output [255:0] rd_out;
  assign rd_out = 256'b0;
endmodule
