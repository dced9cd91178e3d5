// Top level of Margarite-DCOH, with four slices around the request crossbar, the host link
// queues, the recall buffer, the memory ports, the register block and the top's BIST.
module dcoh_top (
  input  logic          clk,
  input  logic          csr_clk,
  input  logic          wrck,
  input  logic          rst_n,
  input  logic          csr_rst_n,
  input  logic          wrstn,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out,

  input  logic [3:0]    acc_req_valid,
  output logic [3:0]    acc_req_ready,
  input  logic [255:0]  acc_req,

  output logic [3:0]    mc_cmd_valid,
  output logic [255:0]  mc_cmd,
  input  logic [3:0]    mc_cmd_credit,
  output logic [3:0]    mc_wb_valid,
  output logic [3:0]    mc_wb_last,
  output logic [111:0]  mc_wb_line,
  output logic [1023:0] mc_wb_data,
  input  logic [3:0]    mc_wb_credit,
  output logic [3:0]    mc_credit_init,

  output logic          d2h_req_valid,
  input  logic          d2h_req_ready,
  output logic [27:0]   d2h_req_line,
  output logic [6:0]    d2h_req_tag,
  input  logic          h2d_rsp_valid,
  output logic          h2d_rsp_ready,
  input  logic [6:0]    h2d_rsp_tag,
  input  logic          h2d_rsp_dirty,
  input  logic          h2d_data_valid,
  output logic          h2d_data_ready,
  input  logic [6:0]    h2d_data_tag,
  input  logic          h2d_data_beat,
  input  logic [255:0]  h2d_data,
  input  logic          h2d_req_valid,
  output logic          h2d_req_ready,
  input  logic [27:0]   h2d_req_line,
  input  logic [7:0]    h2d_req_tag,
  output logic          d2h_rsp_valid,
  input  logic          d2h_rsp_ready,
  output logic [7:0]    d2h_rsp_tag,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [7:0]    axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  input  logic          wsp_selectwir,
  input  logic          wsp_shiftwr,
  input  logic          wsp_capturewr,
  input  logic          wsp_updatewr,
  input  logic          wsp_wsi,
  output logic          wsp_wso
);

  localparam int SLICES = 4;

  // Core reset, epoch and the restart of the memory credits
  // The epoch bit must survive a core reset, so it flips in the first cycle after the release
  // of a reset of the core alone, together with mc_credit_init. A reset in which both domains
  // are in reset at one clk edge, as at power-up, clears it and marks the reset as joint, and
  // the core's release that ends a joint reset leaves the epoch at 0, whichever domain is
  // released first. A reset of the register block alone leaves it as it is.
  logic core_rst_n;
  logic register_rst_n;
  logic core_rst_seen;
  logic reset_release;
  logic joint_reset;
  logic epoch;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk       (csr_clk),
    .rst_n_in  (csr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  assign reset_release = core_rst_n && !core_rst_seen;

  // csr_clk is phase aligned with clk and timed together with it, so the register domain's
  // synchronized reset is used on clk directly, without a synchronizer.
  always_ff @(posedge clk) begin
    core_rst_seen <= core_rst_n;
    if (!core_rst_n && !register_rst_n) begin
      epoch       <= 1'b0;
      joint_reset <= 1'b1;
    end else if (reset_release) begin
      epoch       <= joint_reset ? 1'b0 : !epoch;
      joint_reset <= 1'b0;
    end
  end

  // Slice boundary
  logic [SLICES-1:0]        in_valid;
  logic [255:0]             in_req;
  logic [SLICES-1:0]        in_credit;
  logic [SLICES-1:0]        snp_valid;
  logic [2:0]               snp_id;
  logic [27:0]              snp_line;
  logic [SLICES-1:0]        snp_credit;
  logic [SLICES-1:0]        snp_done_valid;
  logic [11:0]              snp_done_id;
  logic [SLICES-1:0]        snp_ack_valid;
  logic [2:0]               snp_ack_id;
  logic [SLICES-1:0]        own_valid;
  logic [111:0]             own_line;
  logic [23:0]              own_entry;
  logic [SLICES-1:0]        own_credit;
  logic [SLICES-1:0]        done_rsp_valid;
  logic [5:0]               done_rsp_entry;
  logic [SLICES-1:0]        done_wb_valid;
  logic [5:0]               done_wb_entry;
  logic [SLICES-1:0]        cmd_valid;
  logic [255:0]             cmd;
  logic [SLICES-1:0]        cmd_credit;
  logic [SLICES-1:0]        flip_done;
  logic [SLICES-1:0]        slice_ready;
  logic [SLICES-1:0]        slice_idle;
  logic [SLICES:0]          wsp_chain;
  logic [SLICES:0][8:0]     scan_chain;

  assign wsp_wso       = wsp_chain[SLICES];
  assign scan_chain[0] = scan_in[18:10];
  assign scan_out      = {scan_chain[SLICES], 10'd0};

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    dcoh_slice u_slice (
      .clk            (clk),
      .wrck           (wrck),
      .rst_n          (core_rst_n),
      .wrstn          (wrstn),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_chain[s]),
      .scan_out       (scan_chain[s+1]),
      .wsp_selectwir  (wsp_selectwir),
      .wsp_shiftwr    (wsp_shiftwr),
      .wsp_capturewr  (wsp_capturewr),
      .wsp_updatewr   (wsp_updatewr),
      .wsp_wsi        (wsp_chain[s]),
      .wsp_wso        (wsp_chain[s+1]),
      .in_valid       (in_valid[s]),
      .in_req         (in_req[s*64 +: 64]),
      .in_credit      (in_credit[s]),
      .snp_valid      (snp_valid[s]),
      .snp_id         (snp_id),
      .snp_line       (snp_line),
      .snp_credit     (snp_credit[s]),
      .snp_done_valid (snp_done_valid[s]),
      .snp_done_id    (snp_done_id[s*3 +: 3]),
      .snp_ack_valid  (snp_ack_valid[s]),
      .snp_ack_id     (snp_ack_id),
      .own_valid      (own_valid[s]),
      .own_line       (own_line[s*28 +: 28]),
      .own_entry      (own_entry[s*6 +: 6]),
      .own_credit     (own_credit[s]),
      .done_rsp_valid (done_rsp_valid[s]),
      .done_rsp_entry (done_rsp_entry),
      .done_wb_valid  (done_wb_valid[s]),
      .done_wb_entry  (done_wb_entry),
      .cmd_valid      (cmd_valid[s]),
      .cmd            (cmd[s*64 +: 64]),
      .cmd_credit     (cmd_credit[s]),
      .flip_done      (flip_done[s]),
      .ready          (slice_ready[s]),
      .idle           (slice_idle[s])
    );
  end

  // Readiness, intake and slice status
  logic              bist_hold;
  logic              bist_sel;
  logic              level_idle;
  logic [SLICES-1:0] slice_ready_seen;
  logic [SLICES-1:0] slice_idle_seen;
  logic [SLICES-1:0] flip_done_seen;
  logic              core_ready;
  logic              intake_open;
  logic              snoop_close;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ready_seen <= '0;
      slice_idle_seen  <= '0;
      flip_done_seen   <= '0;
      core_ready       <= 1'b0;
      intake_open      <= 1'b0;
    end else begin
      slice_ready_seen <= slice_ready;
      slice_idle_seen  <= slice_idle;
      flip_done_seen   <= flip_done;
      core_ready       <= (slice_ready_seen == '1);
      intake_open      <= core_ready && !bist_hold;
    end
  end

  assign snoop_close = bist_sel || (bist_hold && level_idle);

  // The host link opens once after every core reset, when the slices first report ready,
  // and stays open while a slice clears its bias table on leaving BIST, so that flips in
  // the other slices keep running.
  logic link_open;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      link_open <= 1'b0;
    else if (core_ready)
      link_open <= 1'b1;
  end

  // Ready and valid outputs
  // They drop as soon as the core reset is asserted, because the flops behind them have
  // synchronous resets and would otherwise hold their value until the next edge.
  logic [3:0] xbar_ready;
  logic [3:0] cmd_sending;
  logic [3:0] wb_sending;
  logic [3:0] credit_init;
  logic       snoop_ready;
  logic       answer_valid;
  logic       response_ready;
  logic       data_ready;
  logic       ownership_valid;

  // Readies fall as soon as the reset is asserted, so that no transfer is taken at the edge
  // that resets the logic behind the port. Valids are plain registers, cleared at that edge.
  // The gate takes the reset input itself rather than the synchronized core reset, whose
  // buffer tree made the path from rst_n to these outputs 226 ps too long at the slow corner.
  // The two differ only while the synchronizer releases, and then the ready registers are
  // still held at zero by the synchronized reset, so the outputs are the same in every cycle.
  assign acc_req_ready  = xbar_ready & {4{rst_n}};
  assign h2d_req_ready  = snoop_ready && rst_n;
  assign h2d_rsp_ready  = response_ready && rst_n;
  assign h2d_data_ready = data_ready && rst_n;
  assign mc_cmd_valid   = cmd_sending;
  assign mc_wb_valid    = wb_sending;
  assign mc_credit_init = credit_init;
  assign d2h_rsp_valid  = answer_valid;
  assign d2h_req_valid  = ownership_valid;

  // Request crossbar
  logic xbar_idle;

  req_xbar u_req_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .intake_open   (intake_open),
    .acc_req_valid (acc_req_valid),
    .acc_req_ready (xbar_ready),
    .acc_req       (acc_req),
    .in_valid      (in_valid),
    .in_req        (in_req),
    .in_credit     (in_credit),
    .idle          (xbar_idle)
  );

  // Memory ports
  logic [3:0]   wb_credit_ok;
  logic [3:0]   wb_take;
  logic [3:0]   wb_valid;
  logic         wb_last;
  logic [27:0]  wb_line;
  logic [255:0] wb_data;
  logic [11:0]  cmd_received;
  logic [11:0]  cmd_sent;
  logic [3:0]   mc_idle;

  for (genvar n = 0; n < SLICES; n++) begin : g_mc_port
    mc_port u_mc_port (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .reset_release  (reset_release),
      .cmd_valid      (cmd_valid[n]),
      .cmd            (cmd[n*64 +: 64]),
      .cmd_credit     (cmd_credit[n]),
      .mc_cmd_valid   (cmd_sending[n]),
      .mc_cmd         (mc_cmd[n*64 +: 64]),
      .mc_cmd_credit  (mc_cmd_credit[n]),
      .wb_valid       (wb_valid[n]),
      .wb_last        (wb_last),
      .wb_line        (wb_line),
      .wb_data        (wb_data),
      .wb_take        (wb_take[n]),
      .wb_credit_ok   (wb_credit_ok[n]),
      .mc_wb_valid    (wb_sending[n]),
      .mc_wb_last     (mc_wb_last[n]),
      .mc_wb_line     (mc_wb_line[n*28 +: 28]),
      .mc_wb_data     (mc_wb_data[n*256 +: 256]),
      .mc_wb_credit   (mc_wb_credit[n]),
      .mc_credit_init (credit_init[n]),
      .cmd_received   (cmd_received[n*3 +: 3]),
      .cmd_sent       (cmd_sent[n*3 +: 3]),
      .idle           (mc_idle[n])
    );
  end

  // Host link queues
  logic         query_valid;
  logic [27:0]  query_line;
  logic         query_match;
  logic [2:0]   hold_valid;
  logic [83:0]  hold_line;
  logic         rsp_valid;
  logic [5:0]   rsp_entry;
  logic         rsp_dirty;
  logic         phase;
  logic         data_move;
  logic [5:0]   data_entry;
  logic         data_beat;
  logic [255:0] data_payload;
  logic [3:0]   drop_events;
  logic         snoop_answered;
  logic         h2d_idle;
  logic         d2h_idle;

  h2d_queue u_h2d_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .intake_open    (link_open),
    .snoop_close    (snoop_close),
    .epoch          (epoch),
    .h2d_req_valid  (h2d_req_valid),
    .h2d_req_ready  (snoop_ready),
    .h2d_req_line   (h2d_req_line),
    .h2d_req_tag    (h2d_req_tag),
    .d2h_rsp_valid  (answer_valid),
    .d2h_rsp_ready  (d2h_rsp_ready),
    .d2h_rsp_tag    (d2h_rsp_tag),
    .snp_valid      (snp_valid),
    .snp_id         (snp_id),
    .snp_line       (snp_line),
    .snp_credit     (snp_credit),
    .snp_done_valid (snp_done_valid),
    .snp_done_id    (snp_done_id),
    .snp_ack_valid  (snp_ack_valid),
    .snp_ack_id     (snp_ack_id),
    .cmd_received   (cmd_received),
    .cmd_sent       (cmd_sent),
    .query_valid    (query_valid),
    .query_line     (query_line),
    .query_match    (query_match),
    .hold_valid     (hold_valid),
    .hold_line      (hold_line),
    .h2d_rsp_valid  (h2d_rsp_valid),
    .h2d_rsp_ready  (response_ready),
    .h2d_rsp_tag    (h2d_rsp_tag),
    .h2d_rsp_dirty  (h2d_rsp_dirty),
    .rsp_valid      (rsp_valid),
    .rsp_entry      (rsp_entry),
    .rsp_dirty      (rsp_dirty),
    .rsp_drop       (drop_events[0]),
    .h2d_data_valid (h2d_data_valid),
    .h2d_data_ready (data_ready),
    .h2d_data_tag   (h2d_data_tag),
    .h2d_data_beat  (h2d_data_beat),
    .h2d_data       (h2d_data),
    .phase          (phase),
    .data_move      (data_move),
    .data_entry     (data_entry),
    .data_beat      (data_beat),
    .data_payload   (data_payload),
    .data_drop      (drop_events[1]),
    .snoop_answered (snoop_answered),
    .idle           (h2d_idle)
  );

  logic         reserve_valid;
  logic [5:0]   reserve_entry;
  logic [27:0]  reserve_line;
  logic [5:0]   reserve_tracker;
  logic         free_rsp_valid;
  logic [5:0]   free_rsp_entry;
  logic         free_wb_valid;
  logic [5:0]   free_wb_entry;

  d2h_queue u_d2h_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .epoch           (epoch),
    .own_valid       (own_valid),
    .own_line        (own_line),
    .own_entry       (own_entry),
    .own_credit      (own_credit),
    .d2h_req_valid   (ownership_valid),
    .d2h_req_ready   (d2h_req_ready),
    .d2h_req_line    (d2h_req_line),
    .d2h_req_tag     (d2h_req_tag),
    .hold_valid      (hold_valid),
    .hold_line       (hold_line),
    .reserve_valid   (reserve_valid),
    .reserve_entry   (reserve_entry),
    .reserve_line    (reserve_line),
    .reserve_tracker (reserve_tracker),
    .free_rsp_valid  (free_rsp_valid),
    .free_rsp_entry  (free_rsp_entry),
    .free_wb_valid   (free_wb_valid),
    .free_wb_entry   (free_wb_entry),
    .idle            (d2h_idle)
  );

  // Recall buffer with its BIST engines
  logic         bist0_ce;
  logic         bist0_we;
  logic [5:0]   bist0_addr;
  logic [255:0] bist0_wdata;
  logic         bist1_ce;
  logic         bist1_we;
  logic [5:0]   bist1_addr;
  logic [255:0] bist1_wdata;
  logic [255:0] rdata0;
  logic [255:0] rdata1;
  logic         recall_idle;

  recall_buffer u_recall_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_sel        (bist_sel),
    .bist0_ce        (bist0_ce),
    .bist0_we        (bist0_we),
    .bist0_addr      (bist0_addr),
    .bist0_wdata     (bist0_wdata),
    .bist1_ce        (bist1_ce),
    .bist1_we        (bist1_we),
    .bist1_addr      (bist1_addr),
    .bist1_wdata     (bist1_wdata),
    .rdata0          (rdata0),
    .rdata1          (rdata1),
    .reserve_valid   (reserve_valid),
    .reserve_entry   (reserve_entry),
    .reserve_line    (reserve_line),
    .reserve_tracker (reserve_tracker),
    .rsp_valid       (rsp_valid),
    .rsp_entry       (rsp_entry),
    .rsp_dirty       (rsp_dirty),
    .rsp_drop        (drop_events[2]),
    .phase           (phase),
    .data_move       (data_move),
    .data_entry      (data_entry),
    .data_beat       (data_beat),
    .data_payload    (data_payload),
    .data_drop       (drop_events[3]),
    .query_valid     (query_valid),
    .query_line      (query_line),
    .query_match     (query_match),
    .done_rsp_valid  (done_rsp_valid),
    .done_rsp_entry  (done_rsp_entry),
    .done_wb_valid   (done_wb_valid),
    .done_wb_entry   (done_wb_entry),
    .free_rsp_valid  (free_rsp_valid),
    .free_rsp_entry  (free_rsp_entry),
    .free_wb_valid   (free_wb_valid),
    .free_wb_entry   (free_wb_entry),
    .wb_credit_ok    (wb_credit_ok),
    .wb_take         (wb_take),
    .wb_valid        (wb_valid),
    .wb_last         (wb_last),
    .wb_line         (wb_line),
    .wb_data         (wb_data),
    .idle            (recall_idle)
  );

  // Level idle
  // The units' idle flags are delayed once more to line up with the slices' flags, which
  // pass a register in the slice and one here, and the level counts as idle only after
  // four idle cycles in a row.
  logic       units_idle;
  logic       all_idle;
  logic [1:0] idle_run;

  assign all_idle = units_idle && (slice_idle_seen == '1) && core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      units_idle <= 1'b0;
      idle_run   <= '0;
      level_idle <= 1'b0;
    end else begin
      units_idle <= xbar_idle && h2d_idle && d2h_idle && recall_idle && (mc_idle == '1);
      idle_run   <= !all_idle ? 2'd0 : (idle_run == 2'd3) ? 2'd3 : idle_run + 2'd1;
      level_idle <= all_idle && (idle_run == 2'd3);
    end
  end

  // BIST of the recall SRAMs
  logic        mbist_instr;
  logic        march_start;
  logic        march_done;
  logic        results_valid;
  logic [15:0] results;
  logic        done0;
  logic        pass0;
  logic [5:0]  fail_addr0;
  logic        done1;
  logic        pass1;
  logic [5:0]  fail_addr1;

  test_port #(
    .RESULT_BITS (16)
  ) u_test_port (
    .wrck          (wrck),
    .wrstn         (wrstn),
    .test_mode     (test_mode),
    .wsp_selectwir (wsp_selectwir),
    .wsp_shiftwr   (wsp_shiftwr),
    .wsp_capturewr (wsp_capturewr),
    .wsp_updatewr  (wsp_updatewr),
    .wsp_wsi       (wsp_wsi),
    .wsp_wso       (wsp_chain[0]),
    .mbist_instr   (mbist_instr),
    .results_valid (results_valid),
    .results       (results)
  );

  bist_control u_bist_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_instr   (mbist_instr),
    .level_idle    (level_idle),
    .march_done    (march_done),
    .bist_hold     (bist_hold),
    .march_start   (march_start),
    .bist_sel      (bist_sel),
    .clear_start   (),
    .clear_done    (1'b1),
    .results_valid (results_valid)
  );

  march_sp #(
    .ADDR_BITS (6),
    .DATA_BITS (256)
  ) u_march_beat0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (march_start),
    .done      (done0),
    .pass      (pass0),
    .fail_addr (fail_addr0),
    .ce        (bist0_ce),
    .we        (bist0_we),
    .addr      (bist0_addr),
    .wdata     (bist0_wdata),
    .rdata     (rdata0)
  );

  march_sp #(
    .ADDR_BITS (6),
    .DATA_BITS (256)
  ) u_march_beat1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (march_start),
    .done      (done1),
    .pass      (pass1),
    .fail_addr (fail_addr1),
    .ce        (bist1_ce),
    .we        (bist1_we),
    .addr      (bist1_addr),
    .wdata     (bist1_wdata),
    .rdata     (rdata1)
  );

  assign march_done = done0 && done1;
  assign results    = {fail_addr1, pass1, done1, fail_addr0, pass0, done0};

  // Register block
  csr_regs u_csr_regs (
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .test_mode      (test_mode),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .core_ready     (core_ready),
    .bist_active    (bist_hold),
    .epoch          (epoch),
    .drop_events    (drop_events),
    .flip_done      (flip_done_seen),
    .snoop_answered (snoop_answered)
  );

endmodule
