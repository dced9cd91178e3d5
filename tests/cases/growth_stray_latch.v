// Synthesized netlist of tests/cases/growth_stray_latch.def, before the scan flops and the layout
module stray_latch(clk, scan_en, scan_in, scan_out, result);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output result;
  wire flop0_qn;
  wire flop1_qn;
  wire loop;
  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(loop), .QN(flop0_qn));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(loop), .QN(flop1_qn));
  INVx1_ASAP7_75t_R _1_ (.A(flop0_qn), .Y(loop));
  NAND2x1_ASAP7_75t_R _2_ (.A(loop), .B(flop1_qn), .Y(result));
endmodule
