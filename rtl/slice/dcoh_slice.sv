// One slice of the coherency agent: the bias table for a quarter of the granules, the tracker
// and flip sequencer of its flips, and the queue of its held and outgoing requests. Requests
// and snoops wait in input buffers and enter the lookup one a cycle, a flip's bias write
// first, then a snoop, then a request, whenever the intake rule lets them. Every signal port
// to the top is registered here, and the wrapper port runs March C- on the three SRAMs.
module dcoh_slice #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        wrck,
  input  logic        rst_n,
  input  logic        wrstn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        wsp_selectwir,
  input  logic        wsp_shiftwr,
  input  logic        wsp_capturewr,
  input  logic        wsp_updatewr,
  input  logic        wsp_wsi,
  output logic        wsp_wso,

  input  logic        in_valid,
  input  logic [63:0] in_req,
  output logic        in_credit,

  input  logic        snp_valid,
  input  logic [2:0]  snp_id,
  input  logic [27:0] snp_line,
  output logic        snp_credit,
  output logic        snp_done_valid,
  output logic [2:0]  snp_done_id,
  input  logic        snp_ack_valid,
  input  logic [2:0]  snp_ack_id,

  output logic        own_valid,
  output logic [27:0] own_line,
  output logic [5:0]  own_entry,
  input  logic        own_credit,
  input  logic        done_rsp_valid,
  input  logic [5:0]  done_rsp_entry,
  input  logic        done_wb_valid,
  input  logic [5:0]  done_wb_entry,

  output logic        cmd_valid,
  output logic [63:0] cmd,
  input  logic        cmd_credit,

  output logic        flip_done,
  output logic        ready,
  output logic        idle
);

  localparam logic [1:0] KIND_REQUEST    = 2'd0;
  localparam logic [1:0] KIND_SNOOP      = 2'd1;
  localparam logic [1:0] KIND_BIAS_WRITE = 2'd2;

  localparam int REQUEST_SLOTS = 8;
  localparam int SNOOP_SLOTS   = 4;

  logic                                rst_n_core;

  // Boundary inputs
  logic                                in_valid_q;
  logic [63:0]                         in_req_q;
  logic                                snp_valid_q;
  logic [2:0]                          snp_id_q;
  logic [27:0]                         snp_line_q;
  logic                                snp_ack_valid_q;
  logic [2:0]                          snp_ack_id_q;
  logic                                own_credit_q;
  logic                                done_rsp_valid_q;
  logic [5:0]                          done_rsp_entry_q;
  logic                                done_wb_valid_q;
  logic [5:0]                          done_wb_entry_q;
  logic                                cmd_credit_q;
  logic                                in_req_clk;
  logic                                snp_clk;

  // Input buffers
  logic [REQUEST_SLOTS-1:0][63:0]      request_slot;
  logic [REQUEST_SLOTS-1:0]            request_clk;
  logic [2:0]                          request_read;
  logic [2:0]                          request_write;
  logic [3:0]                          request_count;
  logic                                request_waiting;
  logic [63:0]                         request_head;
  logic                                request_push;

  logic [SNOOP_SLOTS-1:0][30:0]        snoop_slot;
  logic [SNOOP_SLOTS-1:0]              snoop_clk;
  logic [1:0]                          snoop_read;
  logic [1:0]                          snoop_write;
  logic [2:0]                          snoop_count;
  logic                                snoop_waiting;
  logic [30:0]                         snoop_head;
  logic                                snoop_push;

  logic [3:0]                          in_credits_owed;
  logic [2:0]                          snp_credits_owed;

  // Intake
  logic                                open;
  logic                                take_bias_write;
  logic                                take_snoop;
  logic                                take_request;
  logic                                issue_valid;
  logic [1:0]                          issue_kind;
  logic [63:0]                         issue_payload;
  logic                                level_idle;

  // Units
  logic                                clearing;
  logic [1:0]                          bank_busy;
  logic [TRACKER_ENTRIES-1:0]          match;
  logic [TRACKER_ENTRIES-1:0]          flipping;
  logic [TRACKER_ENTRIES-1:0]          next_free;
  logic [TRACKER_ENTRIES-1:0]          entry_load;
  logic [TRACKER_ENTRIES-1:0][16:0]    granules;
  logic                                entries_ok;
  logic                                tracker_empty;
  logic [TRACKER_ENTRIES-1:0]          complete;
  logic                                lookup_request;
  logic [16:0]                         lookup_granule;
  logic [1:0]                          slots_in_lookup;
  logic                                lookup_empty;
  logic                                allocate;
  logic [TRACKER_ENTRIES-1:0]          release_entries;
  logic                                bias_write_decided;
  logic                                record_valid;
  logic                                record_attached;
  logic [2:0]                          record_id;
  logic [5:0]                          record_entry;
  logic [10:0]                         record_line;
  logic                                decided_memory;
  logic                                decided_hold;
  logic                                decided_answer;
  logic                                decided_release;
  logic [TRACKER_ENTRIES-1:0]          decided_entries;
  logic [63:0]                         decided_payload;
  logic                                slots_ok;
  logic [TRACKER_ENTRIES-1:0]          list_nonempty;
  logic                                queue_empty;
  logic [7:0]                          snoop_busy;
  logic                                bias_write_valid;
  logic [27:0]                         bias_write_line;
  logic                                sequencer_idle;

  // BIST
  logic                                mbist_instr;
  logic                                bist_hold;
  logic                                march_start;
  logic                                bist_sel;
  logic                                clear_start;
  logic                                march_done;
  logic                                results_valid;
  logic [28:0]                         results;
  logic                                bank0_done;
  logic                                bank0_pass;
  logic [7:0]                          bank0_fail_addr;
  logic                                bank0_bist_ce;
  logic                                bank0_bist_we;
  logic [7:0]                          bank0_bist_addr;
  logic [63:0]                         bank0_bist_wdata;
  logic [63:0]                         bank0_rdata;
  logic                                bank1_done;
  logic                                bank1_pass;
  logic [7:0]                          bank1_fail_addr;
  logic                                bank1_bist_ce;
  logic                                bank1_bist_we;
  logic [7:0]                          bank1_bist_addr;
  logic [63:0]                         bank1_bist_wdata;
  logic [63:0]                         bank1_rdata;
  logic                                queue_done;
  logic                                queue_pass;
  logic [6:0]                          queue_fail_addr;
  logic                                queue_bist_wen;
  logic [6:0]                          queue_bist_waddr;
  logic [63:0]                         queue_bist_wdata;
  logic                                queue_bist_ren;
  logic [6:0]                          queue_bist_raddr;
  logic [63:0]                         queue_rdata;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  // Boundary input registers
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      in_valid_q       <= 1'b0;
      snp_valid_q      <= 1'b0;
      snp_ack_valid_q  <= 1'b0;
      own_credit_q     <= 1'b0;
      done_rsp_valid_q <= 1'b0;
      done_wb_valid_q  <= 1'b0;
      cmd_credit_q     <= 1'b0;
    end else begin
      in_valid_q       <= in_valid;
      snp_valid_q      <= snp_valid;
      snp_ack_valid_q  <= snp_ack_valid;
      own_credit_q     <= own_credit;
      done_rsp_valid_q <= done_rsp_valid;
      done_wb_valid_q  <= done_wb_valid;
      cmd_credit_q     <= cmd_credit;
    end
  end

  always_ff @(posedge clk) begin
    snp_ack_id_q     <= snp_ack_id;
    done_rsp_entry_q <= done_rsp_entry;
    done_wb_entry_q  <= done_wb_entry;
  end

  clock_gate u_in_req_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_req_clk)
  );

  always_ff @(posedge in_req_clk) begin
    in_req_q <= in_req;
  end

  clock_gate u_snp_gate (
    .clk         (clk),
    .enable      (snp_valid),
    .test_enable (scan_en),
    .gated_clk   (snp_clk)
  );

  always_ff @(posedge snp_clk) begin
    snp_id_q   <= snp_id;
    snp_line_q <= snp_line;
  end

  // Request buffer
  // The boundary register feeds the lookup directly while the buffer is empty, and moves
  // into the buffer whenever its request is not taken.
  assign request_waiting = (request_count != 4'd0) || in_valid_q;
  assign request_head    = (request_count != 4'd0) ? request_slot[request_read] : in_req_q;
  assign request_push    = in_valid_q && !(take_request && (request_count == 4'd0));

  for (genvar slot = 0; slot < REQUEST_SLOTS; slot++) begin : g_request_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (request_push && (request_write == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (request_clk[slot])
    );

    logic [63:0] request;

    always_ff @(posedge request_clk[slot]) begin
      request <= in_req_q;
    end

    assign request_slot[slot] = request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      request_read  <= 3'd0;
      request_write <= 3'd0;
      request_count <= 4'd0;
    end else begin
      if (request_push)
        request_write <= request_write + 3'd1;
      if (take_request && (request_count != 4'd0))
        request_read <= request_read + 3'd1;
      request_count <= request_count + 4'(request_push)
                     - 4'(take_request && (request_count != 4'd0));
    end
  end

  // Snoop buffer
  assign snoop_waiting = (snoop_count != 3'd0) || snp_valid_q;
  assign snoop_head    = (snoop_count != 3'd0) ? snoop_slot[snoop_read] : {snp_id_q, snp_line_q};
  assign snoop_push    = snp_valid_q && !(take_snoop && (snoop_count == 3'd0));

  for (genvar slot = 0; slot < SNOOP_SLOTS; slot++) begin : g_snoop_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (snoop_push && (snoop_write == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (snoop_clk[slot])
    );

    logic [30:0] snoop;

    always_ff @(posedge snoop_clk[slot]) begin
      snoop <= {snp_id_q, snp_line_q};
    end

    assign snoop_slot[slot] = snoop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      snoop_read  <= 2'd0;
      snoop_write <= 2'd0;
      snoop_count <= 3'd0;
    end else begin
      if (snoop_push)
        snoop_write <= snoop_write + 2'd1;
      if (take_snoop && (snoop_count != 3'd0))
        snoop_read <= snoop_read + 2'd1;
      snoop_count <= snoop_count + 3'(snoop_push) - 3'(take_snoop && (snoop_count != 3'd0));
    end
  end

  // Intake
  // Requests stop as soon as a BIST is asked for. Snoops stop once the slice is idle in that
  // state, so that March starts on an empty lookup. A snoop whose id still has a row in the
  // sequencer's snoop table waits until the acknowledge or the re-request frees the row.
  assign open = !clearing && !bist_sel;

  assign take_bias_write = open && bias_write_valid && !bank_busy[bias_write_line[19]];

  assign take_snoop = open && !take_bias_write && snoop_waiting && !bank_busy[snoop_head[19]]
                   && slots_ok && !snoop_busy[snoop_head[30:28]] && !(bist_hold && level_idle);

  assign take_request = open && !take_bias_write && !take_snoop && request_waiting
                     && !bank_busy[request_head[19]] && slots_ok && entries_ok && !bist_hold;

  assign issue_valid = take_bias_write || take_snoop || take_request;

  always_comb begin
    if (take_bias_write) begin
      issue_kind    = KIND_BIAS_WRITE;
      issue_payload = {36'd0, bias_write_line};
    end else if (take_snoop) begin
      issue_kind    = KIND_SNOOP;
      issue_payload = {33'd0, snoop_head};
    end else begin
      issue_kind    = KIND_REQUEST;
      issue_payload = request_head;
    end
  end

  // Units
  conflict_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_conflict_tracker (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_granule   (issue_payload[27:13]),
    .match           (match),
    .lookup_request  (lookup_request),
    .lookup_granule  (lookup_granule),
    .allocate        (allocate),
    .release_entries (release_entries),
    .list_nonempty   (list_nonempty),
    .flipping        (flipping),
    .next_free       (next_free),
    .entry_load      (entry_load),
    .granules        (granules),
    .entries_ok      (entries_ok),
    .empty           (tracker_empty)
  );

  bias_lookup #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_bias_lookup (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en),
    .clear_start        (clear_start),
    .clearing           (clearing),
    .bist_sel           (bist_sel),
    .bank0_bist_ce      (bank0_bist_ce),
    .bank0_bist_we      (bank0_bist_we),
    .bank0_bist_addr    (bank0_bist_addr),
    .bank0_bist_wdata   (bank0_bist_wdata),
    .bank0_rdata        (bank0_rdata),
    .bank1_bist_ce      (bank1_bist_ce),
    .bank1_bist_we      (bank1_bist_we),
    .bank1_bist_addr    (bank1_bist_addr),
    .bank1_bist_wdata   (bank1_bist_wdata),
    .bank1_rdata        (bank1_rdata),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_payload      (issue_payload),
    .bank_busy          (bank_busy),
    .match              (match),
    .flipping           (flipping),
    .next_free          (next_free),
    .complete           (complete),
    .lookup_request     (lookup_request),
    .lookup_granule     (lookup_granule),
    .slots_in_lookup    (slots_in_lookup),
    .empty              (lookup_empty),
    .allocate           (allocate),
    .release_entries    (release_entries),
    .bias_write_decided (bias_write_decided),
    .record_valid       (record_valid),
    .record_attached    (record_attached),
    .record_id          (record_id),
    .record_entry       (record_entry),
    .record_line        (record_line),
    .decided_memory     (decided_memory),
    .decided_hold       (decided_hold),
    .decided_answer     (decided_answer),
    .decided_release    (decided_release),
    .decided_entries    (decided_entries),
    .decided_payload    (decided_payload)
  );

  flip_sequencer #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_flip_sequencer (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en),
    .flipping           (flipping),
    .entry_load         (entry_load),
    .granules           (granules),
    .done_rsp_valid     (done_rsp_valid_q),
    .done_rsp_entry     (done_rsp_entry_q),
    .done_wb_valid      (done_wb_valid_q),
    .done_wb_entry      (done_wb_entry_q),
    .record_valid       (record_valid),
    .record_attached    (record_attached),
    .record_id          (record_id),
    .record_entry       (record_entry),
    .record_line        (record_line),
    .decision_granule   (lookup_granule[16:2]),
    .allocate           (allocate),
    .allocate_entries   (next_free),
    .snp_ack_valid      (snp_ack_valid_q),
    .snp_ack_id         (snp_ack_id_q),
    .snoop_busy         (snoop_busy),
    .complete           (complete),
    .bias_write_valid   (bias_write_valid),
    .bias_write_line    (bias_write_line),
    .bias_write_taken   (take_bias_write),
    .bias_write_decided (bias_write_decided),
    .bias_write_entries (match),
    .own_credit         (own_credit_q),
    .own_valid          (own_valid),
    .own_line           (own_line),
    .own_entry          (own_entry),
    .idle               (sequencer_idle)
  );

  request_queue #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_request_queue (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .scan_en         (scan_en),
    .bist_sel        (bist_sel),
    .bist_wen        (queue_bist_wen),
    .bist_waddr      (queue_bist_waddr),
    .bist_wdata      (queue_bist_wdata),
    .bist_ren        (queue_bist_ren),
    .bist_raddr      (queue_bist_raddr),
    .bist_rdata      (queue_rdata),
    .decided_memory  (decided_memory),
    .decided_hold    (decided_hold),
    .decided_answer  (decided_answer),
    .decided_release (decided_release),
    .decided_entries (decided_entries),
    .decided_payload (decided_payload),
    .slots_in_lookup (slots_in_lookup),
    .slots_ok        (slots_ok),
    .list_nonempty   (list_nonempty),
    .empty           (queue_empty),
    .cmd_credit      (cmd_credit_q),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .snp_done_valid  (snp_done_valid),
    .snp_done_id     (snp_done_id)
  );

  // Credits to the top
  // The top's counters of the input buffers start at zero, so every slot is returned once
  // the bias table is clear. After that a credit goes back for each operation taken into the
  // lookup, and a take in the same cycle as an initial credit defers that one.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      in_credits_owed  <= 4'(REQUEST_SLOTS);
      snp_credits_owed <= 3'(SNOOP_SLOTS);
      in_credit        <= 1'b0;
      snp_credit       <= 1'b0;
    end else begin
      in_credit        <= take_request || (!clearing && (in_credits_owed != 4'd0));
      snp_credit       <= take_snoop || (!clearing && (snp_credits_owed != 3'd0));
      in_credits_owed  <= in_credits_owed - 4'(!take_request && !clearing && (in_credits_owed != 4'd0));
      snp_credits_owed <= snp_credits_owed - 3'(!take_snoop && !clearing && (snp_credits_owed != 3'd0));
    end
  end

  // Status outputs
  assign level_idle = lookup_empty && tracker_empty && queue_empty && sequencer_idle;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      flip_done <= 1'b0;
      ready     <= 1'b0;
      idle      <= 1'b0;
    end else begin
      flip_done <= decided_release;
      ready     <= !clearing;
      idle      <= level_idle && !request_waiting && !snoop_waiting && !bist_hold;
    end
  end

  // BIST
  test_port #(
    .RESULT_BITS (29)
  ) u_test_port (
    .wrck          (wrck),
    .wrstn         (wrstn),
    .test_mode     (test_mode),
    .wsp_selectwir (wsp_selectwir),
    .wsp_shiftwr   (wsp_shiftwr),
    .wsp_capturewr (wsp_capturewr),
    .wsp_updatewr  (wsp_updatewr),
    .wsp_wsi       (wsp_wsi),
    .wsp_wso       (wsp_wso),
    .mbist_instr   (mbist_instr),
    .results_valid (results_valid),
    .results       (results)
  );

  bist_control u_bist_control (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .mbist_instr   (mbist_instr),
    .level_idle    (level_idle),
    .march_done    (march_done),
    .bist_hold     (bist_hold),
    .march_start   (march_start),
    .bist_sel      (bist_sel),
    .clear_start   (clear_start),
    .clear_done    (!clearing),
    .results_valid (results_valid)
  );

  march_sp #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_march_bank0 (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .start     (march_start),
    .done      (bank0_done),
    .pass      (bank0_pass),
    .fail_addr (bank0_fail_addr),
    .ce        (bank0_bist_ce),
    .we        (bank0_bist_we),
    .addr      (bank0_bist_addr),
    .wdata     (bank0_bist_wdata),
    .rdata     (bank0_rdata)
  );

  march_sp #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_march_bank1 (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .start     (march_start),
    .done      (bank1_done),
    .pass      (bank1_pass),
    .fail_addr (bank1_fail_addr),
    .ce        (bank1_bist_ce),
    .we        (bank1_bist_we),
    .addr      (bank1_bist_addr),
    .wdata     (bank1_bist_wdata),
    .rdata     (bank1_rdata)
  );

  march_tp #(
    .ADDR_BITS (7),
    .DATA_BITS (64)
  ) u_march_queue (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .start     (march_start),
    .done      (queue_done),
    .pass      (queue_pass),
    .fail_addr (queue_fail_addr),
    .wen       (queue_bist_wen),
    .waddr     (queue_bist_waddr),
    .wdata     (queue_bist_wdata),
    .ren       (queue_bist_ren),
    .raddr     (queue_bist_raddr),
    .rdata     (queue_rdata)
  );

  assign march_done = bank0_done && bank1_done && queue_done;
  assign results    = {queue_fail_addr, queue_pass, queue_done,
                       bank1_fail_addr, bank1_pass, bank1_done,
                       bank0_fail_addr, bank0_pass, bank0_done};

endmodule
