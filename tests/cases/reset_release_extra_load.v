// Bad case of the reset-release check, written for it: besides the synchronizer's two stages
// and its bypass gate, the buffered rst_n also reaches the data input of another register,
// so the check must fail.
module dcoh_slice (clk, rst_n, test_mode, out);
  input clk;
  input rst_n;
  input test_mode;
  output out;
  wire net1, net2, n_tm, stage0, stage1, hi, q_other;
  wire \u_reset_sync.bypass_low ;
  BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(net1));
  INVx1_ASAP7_75t_R _1_ (.A(test_mode),
    .Y(n_tm));
  NOR2x1_ASAP7_75t_R _2_ (.A(net1),
    .B(n_tm),
    .Y(\u_reset_sync.bypass_low ));
  TIEHIx1_ASAP7_75t_L tie_1 (.H(hi));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage[0]$_DFF_PN0_  (.CLK(clk),
    .D(hi),
    .QN(stage0),
    .RESETN(net1),
    .SETN(hi));
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.stage[1]$_DFF_PN0_  (.CLK(clk),
    .D(stage0),
    .QN(stage1),
    .RESETN(net1),
    .SETN(hi));
  BUFx2_ASAP7_75t_R _3_ (.A(net1),
    .Y(net2));
  DFFHQNx1_ASAP7_75t_R \u_other.flag$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(q_other));
  BUFx2_ASAP7_75t_R _4_ (.A(q_other),
    .Y(out));
  TIEHIx1_ASAP7_75t_L tie_2 (.H());
  TIEHIx1_ASAP7_75t_L tie_3 (.H());
endmodule
