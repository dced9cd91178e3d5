// Top of the long path case: one register that feeds the block and takes its output back.
module long_top (clk);
 input clk;

 wire to_block;
 wire from_block;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(from_block), .QN(to_block));
 leaf_block u_block (.clk(clk), .in_data(to_block), .out_data(from_block));
endmodule
