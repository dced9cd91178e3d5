// Kept hierarchy that lost two of the flat netlist's cells
module inner(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inverter (.A(a), .Y(y));
endmodule

module lost_cells(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n;
  inner u_inner (.a(a), .y(n));
  BUFx2_ASAP7_75t_R u_buffer (.A(n), .Y(y));
  INVx1_ASAP7_75t_R \g_side[0].u_inverter  (.A(b), .Y(z));
endmodule
