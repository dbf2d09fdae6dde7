// ============================================================================
// late_port_register.v: port register clocked 8 buffers late
// ============================================================================
module ptw_top (clk_core, clk_reg, req_valid, rsp_valid, reg_req, reg_ack);
  input  clk_core;
  input  clk_reg;
  input  req_valid;
  output rsp_valid;
  input  reg_req;
  output reg_ack;

  wire core_tree, reg_tree;
  wire core_delay1, core_delay2, core_delay3, core_delay4, core_delay5, core_delay6, core_delay7, core_delay8;
  wire core_q0, core_q1, core_q2, core_q3, core_q4, core_q5, core_q6, core_q7, core_q8, core_q9, core_q10, core_q11, core_q12, core_q13, core_q14, core_q15;
  wire reg_q0, reg_q1, reg_q2, reg_q3;

  // Clock roots
  BUFx4_ASAP7_75t_L core_root (.A(clk_core), .Y(core_tree));
  BUFx4_ASAP7_75t_L reg_root (.A(clk_reg), .Y(reg_tree));

  // Delay in front of the request register only
  BUFx2_ASAP7_75t_L core_delay_buffer1 (.A(core_tree), .Y(core_delay1));
  BUFx2_ASAP7_75t_L core_delay_buffer2 (.A(core_delay1), .Y(core_delay2));
  BUFx2_ASAP7_75t_L core_delay_buffer3 (.A(core_delay2), .Y(core_delay3));
  BUFx2_ASAP7_75t_L core_delay_buffer4 (.A(core_delay3), .Y(core_delay4));
  BUFx2_ASAP7_75t_L core_delay_buffer5 (.A(core_delay4), .Y(core_delay5));
  BUFx2_ASAP7_75t_L core_delay_buffer6 (.A(core_delay5), .Y(core_delay6));
  BUFx2_ASAP7_75t_L core_delay_buffer7 (.A(core_delay6), .Y(core_delay7));
  BUFx2_ASAP7_75t_L core_delay_buffer8 (.A(core_delay7), .Y(core_delay8));

  // Core shift register from req_valid to rsp_valid
  DFFHQNx1_ASAP7_75t_L core_flop0 (.CLK(core_delay8), .D(req_valid), .QN(core_q0));
  DFFHQNx1_ASAP7_75t_L core_flop1 (.CLK(core_tree), .D(core_q0), .QN(core_q1));
  DFFHQNx1_ASAP7_75t_L core_flop2 (.CLK(core_tree), .D(core_q1), .QN(core_q2));
  DFFHQNx1_ASAP7_75t_L core_flop3 (.CLK(core_tree), .D(core_q2), .QN(core_q3));
  DFFHQNx1_ASAP7_75t_L core_flop4 (.CLK(core_tree), .D(core_q3), .QN(core_q4));
  DFFHQNx1_ASAP7_75t_L core_flop5 (.CLK(core_tree), .D(core_q4), .QN(core_q5));
  DFFHQNx1_ASAP7_75t_L core_flop6 (.CLK(core_tree), .D(core_q5), .QN(core_q6));
  DFFHQNx1_ASAP7_75t_L core_flop7 (.CLK(core_tree), .D(core_q6), .QN(core_q7));
  DFFHQNx1_ASAP7_75t_L core_flop8 (.CLK(core_tree), .D(core_q7), .QN(core_q8));
  DFFHQNx1_ASAP7_75t_L core_flop9 (.CLK(core_tree), .D(core_q8), .QN(core_q9));
  DFFHQNx1_ASAP7_75t_L core_flop10 (.CLK(core_tree), .D(core_q9), .QN(core_q10));
  DFFHQNx1_ASAP7_75t_L core_flop11 (.CLK(core_tree), .D(core_q10), .QN(core_q11));
  DFFHQNx1_ASAP7_75t_L core_flop12 (.CLK(core_tree), .D(core_q11), .QN(core_q12));
  DFFHQNx1_ASAP7_75t_L core_flop13 (.CLK(core_tree), .D(core_q12), .QN(core_q13));
  DFFHQNx1_ASAP7_75t_L core_flop14 (.CLK(core_tree), .D(core_q13), .QN(core_q14));
  DFFHQNx1_ASAP7_75t_L core_flop15 (.CLK(core_tree), .D(core_q14), .QN(core_q15));
  BUFx2_ASAP7_75t_L core_out (.A(core_q15), .Y(rsp_valid));

  // Register-clock shift register from reg_req to reg_ack
  DFFHQNx1_ASAP7_75t_L reg_flop0 (.CLK(reg_tree), .D(reg_req), .QN(reg_q0));
  DFFHQNx1_ASAP7_75t_L reg_flop1 (.CLK(reg_tree), .D(reg_q0), .QN(reg_q1));
  DFFHQNx1_ASAP7_75t_L reg_flop2 (.CLK(reg_tree), .D(reg_q1), .QN(reg_q2));
  DFFHQNx1_ASAP7_75t_L reg_flop3 (.CLK(reg_tree), .D(reg_q2), .QN(reg_q3));
  BUFx2_ASAP7_75t_L reg_out (.A(reg_q3), .Y(reg_ack));
endmodule
