// Recall SRAM with its BIST multiplexer
module ram_64x256_wrap (
  input  logic         clk,
  input  logic         bist_sel,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [5:0]   func_addr,
  input  logic [255:0] func_wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] rdata
);

  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] wdata;

  assign ce    = bist_sel ? bist_ce    : func_ce;
  assign we    = bist_sel ? bist_we    : func_we;
  assign addr  = bist_sel ? bist_addr  : func_addr;
  assign wdata = bist_sel ? bist_wdata : func_wdata;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
