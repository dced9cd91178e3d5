// Synthesized netlist of tests/cases/growth_stray_cell.def, before the scan flops and the layout
module stray_cell(clk, scan_en, scan_in);
  input clk;
  input scan_en;
  input scan_in;
  wire flop0_qn;
  wire loop;
  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(loop), .QN(flop0_qn));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(loop), .QN());
  INVx1_ASAP7_75t_R _1_ (.A(flop0_qn), .Y(loop));
endmodule
