`timescale 1ns/1ps
// Wrapper serial port driver: controls change at the falling edge of wrck, wso is read just before the rising one.
// An operation may also raise update together with its capture or its shifts.
module dcoh_wsp_driver (
  input  logic wrck,
  input  logic wrstn,
  output logic wsp_selectwir,
  output logic wsp_shiftwr,
  output logic wsp_capturewr,
  output logic wsp_updatewr,
  output logic wsp_wsi,
  input  logic wsp_wso
);

  import dcoh_tb_pkg::*;

  localparam real SAMPLE_DELAY_NS = 9.0;

  initial begin
    wsp_selectwir = 1'b0;
    wsp_shiftwr = 1'b0;
    wsp_capturewr = 1'b0;
    wsp_updatewr = 1'b0;
    wsp_wsi = 1'b0;
  end

  task automatic idle();
    wsp_shiftwr = 1'b0;
    wsp_capturewr = 1'b0;
    wsp_updatewr = 1'b0;
    wsp_wsi = 1'b0;
  endtask

  task automatic run(input wsp_op_t op, output logic [255:0] shifted_out);
    shifted_out = '0;
    wsp_selectwir = op.select_wir;

    if (op.capture) begin
      @(negedge wrck);
      idle();
      wsp_capturewr = 1'b1;
      wsp_updatewr = op.update_with_capture;
    end

    for (int i = 0; i < op.bits; i++) begin
      @(negedge wrck);
      idle();
      wsp_shiftwr = 1'b1;
      wsp_updatewr = op.update_with_shift;
      wsp_wsi = op.data_in[i];
      #(SAMPLE_DELAY_NS);
      shifted_out[i] = wsp_wso;
    end

    if (op.update) begin
      @(negedge wrck);
      idle();
      wsp_updatewr = 1'b1;
    end

    @(negedge wrck);
    idle();
    wsp_selectwir = 1'b0;
  endtask

  initial begin
    logic [255:0] shifted_out;
    forever begin
      @(negedge wrck);
      if (wsp_ops.size() > 0 && wrstn === 1'b1) begin
        run(wsp_ops[0], shifted_out);
        void'(wsp_ops.pop_front());
        wsp_results.push_back(shifted_out);
      end
    end
  end

endmodule
