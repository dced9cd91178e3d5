// Two scan chains of three flops. The middle flop of chain 1 has its scan enable tied low,
// so it loads its functional input and chain 1 never shifts its pattern through.
module scan_broken (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire tie_low;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain0_2), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(tie_low), .SE(tie_low), .SI(chain1_1), .QN(chain1_2));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(chain1_2), .QN(scan_out[1]));
endmodule
