// ============================================================================
// chain_cut.v: chain 3 cut, one flop shifts from a tie
// ============================================================================
module ptw_top (clk_core, clk_reg, rst_core_n, rst_reg_n, test_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire zero;
  wire chain0_q0, chain0_q1, chain0_q2, chain1_q0, chain1_q1, chain1_q2, chain2_q0, chain2_q1, chain2_q2, chain3_q0, chain3_q1, chain3_q2, chain4_q0, chain4_q1, chain4_q2, chain5_q0, chain5_q1, chain5_q2, chain6_q0, chain6_q1, chain6_q2, chain7_q0, chain7_q1, chain7_q2;

  TIELOx1_ASAP7_75t_L tie_low (.L(zero));

  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_reg), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx2_ASAP7_75t_L chain0_out (.A(chain0_q2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx2_ASAP7_75t_L chain1_out (.A(chain1_q2), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx2_ASAP7_75t_L chain2_out (.A(chain2_q2), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(zero), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  BUFx2_ASAP7_75t_L chain3_out (.A(chain3_q2), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_L chain4_out (.A(chain4_q2), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  BUFx2_ASAP7_75t_L chain5_out (.A(chain5_q2), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx2_ASAP7_75t_L chain6_out (.A(chain6_q2), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(clk_core), .D(zero), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx2_ASAP7_75t_L chain7_out (.A(chain7_q2), .Y(scan_out[7]));
endmodule
