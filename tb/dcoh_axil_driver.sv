`timescale 1ns/1ps
// AXI4-Lite manager on csr_clk, reset with the register block
module dcoh_axil_driver (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [7:0]  axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [7:0]  axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);

  import dcoh_tb_pkg::*;

  bit busy = 1'b0;
  axil_op_t op = '0;
  axil_result_t result = '0;
  bit aw_open = 1'b0;
  bit w_open = 1'b0;
  bit ar_open = 1'b0;
  bit write_due = 1'b0;
  bit read_due = 1'b0;
  bit second_pending = 1'b0;
  int unsigned second_wait = 0;
  int unsigned ready_wait = 0;

  initial begin
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
  end

  always @(posedge csr_clk) begin
    if (csr_rst_n !== 1'b1) begin
      // the manager is reset with the register port, abandoning its transaction
      if (busy) begin
        result.aborted = 1'b1;
        axil_results.push_back(result);
      end
      busy = 1'b0;
      aw_open = 1'b0;
      w_open = 1'b0;
      ar_open = 1'b0;
      write_due = 1'b0;
      read_due = 1'b0;
      second_pending = 1'b0;
    end else begin

      // responses
      if (checks_on && axil_bvalid === 1'b1 && !(write_due && !second_pending && !aw_open && !w_open))
        fail("AXI write response without a write whose address and data have transferred");
      if (checks_on && axil_rvalid === 1'b1 && !(read_due && !ar_open))
        fail("AXI read data without a read whose address has transferred");
      if (write_due && !second_pending && !aw_open && !w_open && axil_bvalid === 1'b1 && axil_bready) begin
        result.write_resp = axil_bresp;
        write_due = 1'b0;
      end
      if (read_due && !ar_open && axil_rvalid === 1'b1 && axil_rready) begin
        result.read_resp = axil_rresp;
        result.read_data = axil_rdata;
        read_due = 1'b0;
      end

      // address and data transfers
      if (aw_open && axil_awready === 1'b1)
        aw_open = 1'b0;
      if (w_open && axil_wready === 1'b1)
        w_open = 1'b0;
      if (ar_open && axil_arready === 1'b1)
        ar_open = 1'b0;

      if (busy && !write_due && !read_due) begin
        axil_results.push_back(result);
        busy = 1'b0;
      end

      // next operation
      if (!busy && axil_ops.size() > 0) begin
        op = axil_ops.pop_front();
        result = '0;
        busy = 1'b1;
        write_due = op.kind != AXI_READ;
        read_due = op.kind != AXI_WRITE;
        aw_open = write_due && op.order != ORDER_DATA_FIRST;
        w_open = write_due && op.order != ORDER_ADDRESS_FIRST;
        second_pending = write_due && op.order != ORDER_TOGETHER;
        second_wait = 2;
        ar_open = read_due;
        ready_wait = op.ready_delay;
      end else if (busy) begin
        if (ready_wait > 0)
          ready_wait--;

        // the held-back half of a write follows two cycles after the first half transferred
        if (second_pending && !(op.order == ORDER_ADDRESS_FIRST ? aw_open : w_open)) begin
          if (second_wait > 0) begin
            second_wait--;
          end else begin
            second_pending = 1'b0;
            if (op.order == ORDER_ADDRESS_FIRST)
              w_open = 1'b1;
            else
              aw_open = 1'b1;
          end
        end
      end
    end

    axil_awvalid <= aw_open;
    axil_awaddr <= op.addr;
    axil_wvalid <= w_open;
    axil_wdata <= op.data;
    axil_arvalid <= ar_open;
    axil_araddr <= (op.kind == AXI_WRITE_AND_READ) ? op.read_addr : op.addr;
    axil_bready <= busy && write_due && ready_wait == 0;
    axil_rready <= busy && read_due && ready_wait == 0;
  end

endmodule
