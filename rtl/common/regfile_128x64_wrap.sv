// Queue payload register file with its BIST multiplexer
module regfile_128x64_wrap (
  input  logic        clk,
  input  logic        bist_sel,
  input  logic        func_wen,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_ren,
  input  logic [6:0]  func_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  output logic [63:0] rdata
);

  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [6:0]  raddr;

  assign wen   = bist_sel ? bist_wen   : func_wen;
  assign waddr = bist_sel ? bist_waddr : func_waddr;
  assign wdata = bist_sel ? bist_wdata : func_wdata;
  assign ren   = bist_sel ? bist_ren   : func_ren;
  assign raddr = bist_sel ? bist_raddr : func_raddr;

  // Both ports run on the one core clock
  fakeregfile_128x64 u_regfile (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
