// Bias SRAM with its BIST multiplexer
module ram_256x64_wrap (
  input  logic        clk,
  input  logic        bist_sel,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;

  assign ce    = bist_sel ? bist_ce    : func_ce;
  assign we    = bist_sel ? bist_we    : func_we;
  assign addr  = bist_sel ? bist_addr  : func_addr;
  assign wdata = bist_sel ? bist_wdata : func_wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
