// Flat netlist of the same design
module lost_cells(a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n;
  wire m;
  wire k;
  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n));
  BUFx2_ASAP7_75t_R _2_ (.A(n), .Y(m));
  BUFx2_ASAP7_75t_R _3_ (.A(m), .Y(y));
  INVx1_ASAP7_75t_R _4_ (.A(b), .Y(k));
  INVx1_ASAP7_75t_R _5_ (.A(k), .Y(z));
endmodule
