// ============================================================================
// insertion_frozen.v: balanced core tree, reference of the insertion case
// ============================================================================
module ptw_top (clk_core, clk_reg, req_valid, rsp_valid, reg_req, reg_ack);
  input  clk_core;
  input  clk_reg;
  input  req_valid;
  output rsp_valid;
  input  reg_req;
  output reg_ack;

  wire core_tree, reg_tree;
  wire core_q0, core_q1, core_q2, core_q3, core_q4, core_q5, core_q6, core_q7;
  wire reg_q0, reg_q1;

  // Clock roots
  BUFx4_ASAP7_75t_L core_root (.A(clk_core), .Y(core_tree));
  BUFx4_ASAP7_75t_L reg_root (.A(clk_reg), .Y(reg_tree));

  // Core shift register from req_valid to rsp_valid
  DFFHQNx1_ASAP7_75t_L core_flop0 (.CLK(core_tree), .D(req_valid), .QN(core_q0));
  DFFHQNx1_ASAP7_75t_L core_flop1 (.CLK(core_tree), .D(core_q0), .QN(core_q1));
  DFFHQNx1_ASAP7_75t_L core_flop2 (.CLK(core_tree), .D(core_q1), .QN(core_q2));
  DFFHQNx1_ASAP7_75t_L core_flop3 (.CLK(core_tree), .D(core_q2), .QN(core_q3));
  DFFHQNx1_ASAP7_75t_L core_flop4 (.CLK(core_tree), .D(core_q3), .QN(core_q4));
  DFFHQNx1_ASAP7_75t_L core_flop5 (.CLK(core_tree), .D(core_q4), .QN(core_q5));
  DFFHQNx1_ASAP7_75t_L core_flop6 (.CLK(core_tree), .D(core_q5), .QN(core_q6));
  DFFHQNx1_ASAP7_75t_L core_flop7 (.CLK(core_tree), .D(core_q6), .QN(core_q7));
  BUFx2_ASAP7_75t_L core_out (.A(core_q7), .Y(rsp_valid));

  // Register-clock shift register from reg_req to reg_ack
  DFFHQNx1_ASAP7_75t_L reg_flop0 (.CLK(reg_tree), .D(reg_req), .QN(reg_q0));
  DFFHQNx1_ASAP7_75t_L reg_flop1 (.CLK(reg_tree), .D(reg_q0), .QN(reg_q1));
  BUFx2_ASAP7_75t_L reg_out (.A(reg_q1), .Y(reg_ack));
endmodule
