// Wrapper serial port of a level: a two-bit instruction register, the bypass register and
// the BIST result register, all on wrck. The MBIST instruction is passed to the core clock
// through bist_control's synchronizer, and the results are captured only while the
// synchronized results_valid is high.
module test_port #(
  parameter int RESULT_BITS = 29
) (
  input  logic                   wrck,
  input  logic                   wrstn,
  input  logic                   test_mode,
  input  logic                   wsp_selectwir,
  input  logic                   wsp_shiftwr,
  input  logic                   wsp_capturewr,
  input  logic                   wsp_updatewr,
  input  logic                   wsp_wsi,
  output logic                   wsp_wso,
  output logic                   mbist_instr,
  input  logic                   results_valid,
  input  logic [RESULT_BITS-1:0] results
);

  localparam logic [1:0] INSTR_MBIST = 2'b01;

  logic                   rst_n;
  logic                   results_ready;
  logic [1:0]             wir_shift;
  logic [1:0]             wir_active;
  logic                   mbist_active;
  logic                   bypass;
  logic                   select_wir;
  logic [RESULT_BITS-1:0] result_shift;

  reset_sync u_reset_sync (
    .clk       (wrck),
    .rst_n_in  (wrstn),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  sync_2ff u_valid_sync (
    .clk (wrck),
    .d   (results_valid),
    .q   (results_ready)
  );

  // Instruction register
  always_ff @(posedge wrck) begin
    if (!rst_n) begin
      wir_shift    <= 2'b00;
      wir_active   <= 2'b00;
      mbist_active <= 1'b0;
    end else if (wsp_selectwir) begin
      if (wsp_capturewr)
        wir_shift <= wir_active;
      else if (wsp_shiftwr)
        wir_shift <= {wsp_wsi, wir_shift[1]};
      else if (wsp_updatewr) begin
        wir_active   <= wir_shift;
        mbist_active <= (wir_shift == INSTR_MBIST);
      end
    end
  end

  // The request drops as soon as wrstn is asserted, without waiting for a wrck edge. It comes
  // from a register of its own, so that no decode of two bits can glitch into the core
  // clock's synchronizer.
  assign mbist_instr = mbist_active & rst_n;

  // Bypass register
  always_ff @(posedge wrck) begin
    if (!rst_n)
      bypass <= 1'b0;
    else if (!wsp_selectwir && !mbist_active) begin
      if (wsp_capturewr)
        bypass <= 1'b0;
      else if (wsp_shiftwr)
        bypass <= wsp_wsi;
    end
  end

  // Result register
  always_ff @(posedge wrck) begin
    if (!wsp_selectwir && mbist_active) begin
      if (wsp_capturewr)
        result_shift <= results_ready ? results : '0;
      else if (wsp_shiftwr)
        result_shift <= {wsp_wsi, result_shift[RESULT_BITS-1:1]};
    end
  end

  // The output select is registered, so wsp_wso leaves a register path and the port keeps its
  // 10 ns budgets on both sides. A shift sequence must start one edge after the selection.
  always_ff @(posedge wrck) begin
    if (!rst_n)
      select_wir <= 1'b0;
    else
      select_wir <= wsp_selectwir;
  end

  // Serial output
  always_comb begin
    if (select_wir)
      wsp_wso = wir_shift[0];
    else if (mbist_active)
      wsp_wso = result_shift[0];
    else
      wsp_wso = bypass;
  end

endmodule
