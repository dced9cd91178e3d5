// Hardened block of the long path case: six buffers between its input and its register.
module leaf_block (clk,
    in_data,
    out_data);
 input clk;
 input in_data;
 output out_data;

 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire stage6;

 BUFx2_ASAP7_75t_R buffer0 (.A(in_data), .Y(stage1));
 BUFx2_ASAP7_75t_R buffer1 (.A(stage1), .Y(stage2));
 BUFx2_ASAP7_75t_R buffer2 (.A(stage2), .Y(stage3));
 BUFx2_ASAP7_75t_R buffer3 (.A(stage3), .Y(stage4));
 BUFx2_ASAP7_75t_R buffer4 (.A(stage4), .Y(stage5));
 BUFx2_ASAP7_75t_R buffer5 (.A(stage5), .Y(stage6));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(stage6), .QN(out_data));
endmodule
