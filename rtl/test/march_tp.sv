// March C- on the two-port register file, reads on the read port and writes on the write port
module march_tp #(
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,
  output logic                 pass,
  output logic [ADDR_BITS-1:0] fail_addr,
  output logic                 wen,
  output logic [ADDR_BITS-1:0] waddr,
  output logic [DATA_BITS-1:0] wdata,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] raddr,
  input  logic [DATA_BITS-1:0] rdata
);

  logic                 ce;
  logic                 we;
  logic [ADDR_BITS-1:0] addr;

  march_sp #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .done      (done),
    .pass      (pass),
    .fail_addr (fail_addr),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  // One operation per cycle, so the two ports never act together
  assign wen   = we;
  assign ren   = ce && !we;
  assign waddr = addr;
  assign raddr = addr;

endmodule
