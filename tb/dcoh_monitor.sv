`timescale 1ns/1ps
// Samples every transfer at the ports and feeds the reference model in a fixed order
module dcoh_monitor (
  input logic          clk,
  input logic          rst_n,
  input logic [3:0]    acc_req_valid,
  input logic [3:0]    acc_req_ready,
  input logic [255:0]  acc_req,
  input logic [3:0]    mc_cmd_valid,
  input logic [255:0]  mc_cmd,
  input logic [3:0]    mc_wb_valid,
  input logic [3:0]    mc_wb_last,
  input logic [111:0]  mc_wb_line,
  input logic [1023:0] mc_wb_data,
  input logic          d2h_req_valid,
  input logic          d2h_req_ready,
  input logic [27:0]   d2h_req_line,
  input logic [6:0]    d2h_req_tag,
  input logic          h2d_rsp_valid,
  input logic          h2d_rsp_ready,
  input logic [6:0]    h2d_rsp_tag,
  input logic          h2d_rsp_dirty,
  input logic          h2d_data_valid,
  input logic          h2d_data_ready,
  input logic [6:0]    h2d_data_tag,
  input logic          h2d_data_beat,
  input logic [255:0]  h2d_data,
  input logic          h2d_req_valid,
  input logic          h2d_req_ready,
  input logic [27:0]   h2d_req_line,
  input logic [7:0]    h2d_req_tag,
  input logic          d2h_rsp_valid,
  input logic          d2h_rsp_ready,
  input logic [7:0]    d2h_rsp_tag
);

  import dcoh_tb_pkg::*;
  import dcoh_ref_model::*;

  int reset_edges = 0;

  // Commands and write-backs go first, so that a host message sampled at the same edge
  // cannot excuse them, and answers go before new ownership requests, which the host takes
  // as arriving after the answer.
  always @(posedge clk) begin
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;

    if (checks_on) begin
      for (int n = 0; n < PORTS; n++)
        if (mc_cmd_valid[n] === 1'b1)
          on_command(n, mc_cmd[n*64 +: 64]);

      for (int n = 0; n < PORTS; n++)
        if (mc_wb_valid[n] === 1'b1)
          on_writeback(n, mc_wb_last[n], mc_wb_line[n*28 +: 28], mc_wb_data[n*256 +: 256]);

      if (d2h_rsp_valid === 1'b1 && d2h_rsp_ready === 1'b1)
        on_answer(d2h_rsp_tag);

      if (d2h_req_valid === 1'b1 && d2h_req_ready === 1'b1)
        on_own_request(d2h_req_line, d2h_req_tag);

      if (h2d_rsp_valid === 1'b1 && h2d_rsp_ready === 1'b1)
        on_response(h2d_rsp_tag, h2d_rsp_dirty);

      if (h2d_data_valid === 1'b1 && h2d_data_ready === 1'b1)
        on_data(h2d_data_tag, h2d_data_beat, h2d_data);

      if (h2d_req_valid === 1'b1 && h2d_req_ready === 1'b1)
        on_snoop(h2d_req_line, h2d_req_tag);

      // a transfer at the first edge of a core reset is dropped with the rest
      for (int p = 0; p < PORTS; p++)
        if (acc_req_valid[p] === 1'b1 && acc_req_ready[p] === 1'b1 && rst_n === 1'b1) begin
          on_accept(p, acc_req[p*64 +: 64], measure_latency);
          accepted_total++;
          accepted_port[p]++;
          accepted_slice[slice_of(acc_req[p*64 +: 28])]++;
        end

      if (!rst_n && reset_edges == 0)
        on_core_reset();
    end
  end

endmodule
