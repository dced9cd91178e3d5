`timescale 1ns/1ps
// Accelerator ports: each presents the head of its stimulus queue and holds it until the transfer
module dcoh_acc_driver (
  input  logic         clk,
  output logic [3:0]   acc_req_valid,
  input  logic [3:0]   acc_req_ready,
  output logic [255:0] acc_req
);

  import dcoh_tb_pkg::*;

  bit presenting [PORTS] = '{default: 1'b0};
  bit gap_loaded [PORTS] = '{default: 1'b0};
  int unsigned idle_left [PORTS] = '{default: 0};

  initial begin
    acc_req_valid = '0;
    acc_req = '0;
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin

      // transfer of the request on show, or a queue flushed under it
      if (acc_flushed[p]) begin
        acc_flushed[p] = 1'b0;
        presenting[p] = 1'b0;
        gap_loaded[p] = 1'b0;
      end else if (presenting[p]) begin
        if (acc_req_ready[p] === 1'b1) begin
          void'(acc_queue[p].pop_front());
          presenting[p] = 1'b0;
          gap_loaded[p] = 1'b0;
        end
      end

      // next request, after its gap and any random idle cycles
      if (!presenting[p] && acc_queue[p].size() > 0) begin
        if (!gap_loaded[p]) begin
          idle_left[p] = acc_queue[p][0].gap;
          gap_loaded[p] = 1'b1;
        end
        if (idle_left[p] > 0)
          idle_left[p]--;
        else if ($urandom_range(999) < acc_valid_permille[p])
          presenting[p] = 1'b1;
      end

      acc_req_valid[p] <= presenting[p];
      if (presenting[p])
        acc_req[p*64 +: 64] <= acc_queue[p][0].request;
    end
  end

endmodule
