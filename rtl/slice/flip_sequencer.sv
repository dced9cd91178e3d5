// Flip sequencer of a slice. Each flipping tracker entry sweeps lines 0 to 2047 of its
// granule with ownership requests, one request a cycle for the whole slice, round robin over
// the entries and against the top's ownership credits. Every decided snoop stays in the snoop
// table until the host has accepted its answer. A snoop attached to a flip, at its decision
// or when a request takes an entry for its granule, queues one more request for its line once
// the answer is accepted, and these go ahead of the sweep. When every request of a flip is
// done and no snoop attached to it is pending, the flip sends its bias write into the lookup.
module flip_sequencer #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [TRACKER_ENTRIES-1:0]       flipping,
  input  logic [TRACKER_ENTRIES-1:0]       entry_load,
  input  logic [TRACKER_ENTRIES-1:0][16:0] granules,

  input  logic                             done_rsp_valid,
  input  logic [5:0]                       done_rsp_entry,
  input  logic                             done_wb_valid,
  input  logic [5:0]                       done_wb_entry,

  input  logic                             record_valid,
  input  logic                             record_attached,
  input  logic [2:0]                       record_id,
  input  logic [5:0]                       record_entry,
  input  logic [10:0]                      record_line,
  input  logic [14:0]                      decision_granule,
  input  logic                             allocate,
  input  logic [TRACKER_ENTRIES-1:0]       allocate_entries,
  input  logic                             snp_ack_valid,
  input  logic [2:0]                       snp_ack_id,
  output logic [7:0]                       snoop_busy,

  output logic [TRACKER_ENTRIES-1:0]       complete,
  output logic                             bias_write_valid,
  output logic [27:0]                      bias_write_line,
  input  logic                             bias_write_taken,
  input  logic                             bias_write_decided,
  input  logic [TRACKER_ENTRIES-1:0]       bias_write_entries,

  input  logic                             own_credit,
  output logic                             own_valid,
  output logic [27:0]                      own_line,
  output logic [5:0]                       own_entry,

  output logic                             idle
);

  // Outstanding requests of one flip are bounded by the top's recall entries and ownership
  // buffer, well under the counter's range.
  localparam int COUNT_BITS = 8;

  // Slots of the top's ownership buffer for this slice
  localparam logic [2:0] OWN_SLOTS = 3'd5;

  localparam logic [1:0] SNOOP_EMPTY  = 2'd0;
  localparam logic [1:0] SNOOP_OPEN   = 2'd1;
  localparam logic [1:0] SNOOP_WAIT   = 2'd2;
  localparam logic [1:0] SNOOP_QUEUED = 2'd3;

  localparam logic [1:0] STAGE_SWEEP  = 2'd0;
  localparam logic [1:0] STAGE_REPEAT = 2'd1;
  localparam logic [1:0] STAGE_BIAS   = 2'd2;

  logic [TRACKER_ENTRIES-1:0][10:0]            line_pointer;
  logic [TRACKER_ENTRIES-1:0]                  pointer_clk;
  logic [TRACKER_ENTRIES-1:0]                  swept;
  logic [TRACKER_ENTRIES-1:0]                  bias_pending;
  logic [TRACKER_ENTRIES-1:0][COUNT_BITS-1:0]  outstanding;

  logic [7:0][1:0]                             snoop_state;
  logic [7:0][5:0]                             snoop_entry;
  logic [7:0][10:0]                            snoop_line;
  logic [7:0][14:0]                            snoop_granule;

  logic [2:0]                                  own_credits;
  logic [TRACKER_ENTRIES-1:0]                  sweep_mask;

  logic                                        stage_valid;
  logic [1:0]                                  stage_kind;
  logic [TRACKER_ENTRIES-1:0]                  stage_entries;
  logic [10:0]                                 stage_line;
  logic                                        own_clk;
  logic                                        bias_clk;

  logic [TRACKER_ENTRIES-1:0]                  snoop_hold;
  logic [7:0]                                  attached;
  logic [7:0]                                  recorded;
  logic [7:0]                                  acked;
  logic [7:0]                                  same_granule;
  logic [7:0]                                  attach;
  logic [7:0]                                  attach_rows;
  logic [5:0]                                  allocate_entry;
  logic [5:0]                                  attach_entry;
  logic [TRACKER_ENTRIES-1:0]                  in_stage;
  logic [TRACKER_ENTRIES-1:0]                  counts_zero;
  logic [TRACKER_ENTRIES-1:0]                  bias_candidates;
  logic [TRACKER_ENTRIES-1:0]                  bias_pick;
  logic                                        bias_go;
  logic                                        credit_ok;
  logic [7:0]                                  queued;
  logic [2:0]                                  queued_pick;
  logic                                        repeat_go;
  logic [TRACKER_ENTRIES-1:0]                  repeat_entries;
  logic [TRACKER_ENTRIES-1:0]                  last_issue;
  logic [TRACKER_ENTRIES-1:0]                  sweep_candidates;
  logic [TRACKER_ENTRIES-1:0]                  sweep_masked;
  logic [TRACKER_ENTRIES-1:0]                  sweep_grant;
  logic                                        sweep_go;

  logic [16:0]                                 selected_granule;
  logic [10:0]                                 selected_pointer;
  logic [10:0]                                 pointer_next;
  logic [5:0]                                  selected_entry;
  logic                                        stage_sweep;
  logic                                        stage_request;

  // Snoops pending per entry
  always_comb begin
    snoop_hold = '0;
    for (int row = 0; row < 8; row++)
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
        if (attached[row] && (snoop_entry[row] == 6'(entry)))
          snoop_hold[entry] = 1'b1;
  end

  for (genvar row = 0; row < 8; row++) begin : g_busy
    assign snoop_busy[row] = snoop_state[row] != SNOOP_EMPTY;
    assign attached[row]   = snoop_state[row][1];
    assign queued[row]     = snoop_state[row] == SNOOP_QUEUED;
  end

  // Completion
  // An entry in the issue stage has a request that its count does not show yet.
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_complete
    assign in_stage[entry]    = stage_valid && stage_entries[entry];
    assign counts_zero[entry] = outstanding[entry] == '0;
    assign last_issue[entry]  = stage_sweep && stage_entries[entry] && (&line_pointer[entry]);
  end

  assign complete = flipping & swept & counts_zero & ~snoop_hold & ~in_stage;

  // Selection
  // One request a cycle: a bias write first, then queued re-requests, then the sweep.
  assign bias_candidates = complete & ~bias_pending;
  assign bias_pick       = bias_candidates & (~bias_candidates + 1'b1);
  assign bias_go         = |bias_candidates && !bias_write_valid && !(stage_valid && stage_kind == STAGE_BIAS);

  assign credit_ok = (own_credits != 3'd0) || own_credit;

  always_comb begin
    queued_pick = 3'd0;
    for (int row = 7; row >= 0; row--)
      if (queued[row])
        queued_pick = 3'(row);
  end

  assign repeat_go = !bias_go && credit_ok && |queued;

  always_comb begin
    repeat_entries = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      repeat_entries[entry] = snoop_entry[queued_pick] == 6'(entry);
  end

  // Sweep arbiter, round robin from the entry after the last grant
  assign sweep_candidates = flipping & ~swept & ~last_issue;
  assign sweep_masked     = sweep_candidates & sweep_mask;
  assign sweep_grant      = |sweep_masked ? (sweep_masked & (~sweep_masked + 1'b1))
                                          : (sweep_candidates & (~sweep_candidates + 1'b1));
  assign sweep_go         = !bias_go && !repeat_go && credit_ok && |sweep_candidates;

  // The mask follows the grant one cycle late, from the issue stage, to keep the arbiter
  // out of its own update path. An entry may then win twice in a row.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_mask <= '0;
    else if (stage_sweep)
      sweep_mask <= ~(stage_entries | (stage_entries - 1'b1));
  end

  // Issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_kind  <= STAGE_SWEEP;
    end else begin
      stage_valid <= bias_go || repeat_go || sweep_go;
      stage_kind  <= bias_go ? STAGE_BIAS : repeat_go ? STAGE_REPEAT : STAGE_SWEEP;
    end
  end

  always_ff @(posedge clk) begin
    stage_entries <= bias_go ? bias_pick : repeat_go ? repeat_entries : sweep_grant;
    stage_line    <= snoop_line[queued_pick];
  end

  assign stage_sweep   = stage_valid && (stage_kind == STAGE_SWEEP);
  assign stage_request = stage_valid && (stage_kind != STAGE_BIAS);

  always_comb begin
    selected_granule = 17'd0;
    selected_pointer = 11'd0;
    selected_entry   = 6'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      selected_granule = selected_granule | (granules[entry] & {17{stage_entries[entry]}});
      selected_pointer = selected_pointer | (line_pointer[entry] & {11{stage_entries[entry]}});
      selected_entry   = selected_entry | (6'(entry) & {6{stage_entries[entry]}});
    end
  end

  // Line pointers
  // A sweep ends with the pointer back at zero, so the pointer needs clearing only at reset.
  assign pointer_next = rst_n ? selected_pointer + 11'd1 : 11'd0;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_pointer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (stage_sweep && stage_entries[entry])),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk[entry])
    );

    logic [10:0] pointer;

    always_ff @(posedge pointer_clk[entry]) begin
      pointer <= pointer_next;
    end

    assign line_pointer[entry] = pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      swept <= '0;
    else
      swept <= (swept & ~entry_load)
             | ({TRACKER_ENTRIES{stage_sweep && (&selected_pointer)}} & stage_entries);
  end

  // Outstanding counts
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_count
    logic issued;
    logic answered;
    logic written_back;

    assign issued       = stage_request && stage_entries[entry];
    assign answered     = done_rsp_valid && (done_rsp_entry == 6'(entry));
    assign written_back = done_wb_valid && (done_wb_entry == 6'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[entry] <= '0;
      else
        outstanding[entry] <= outstanding[entry] + COUNT_BITS'(issued)
                            - COUNT_BITS'(answered) - COUNT_BITS'(written_back);
    end
  end

  // Snoop table, indexed by the top's snoop id
  // A request that takes an entry attaches the open rows of its granule one edge later, which
  // keeps the bias bit's path short. The new flip has swept no line by then, so it cannot be
  // complete before its rows are attached. A row whose acknowledge arrives before the attach
  // is freed, because the host took its answer before the flip's first request.
  always_comb begin
    allocate_entry = 6'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      if (allocate_entries[entry])
        allocate_entry = allocate_entry | 6'(entry);
  end

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign recorded[row]     = record_valid && (record_id == 3'(row));
    assign acked[row]        = snp_ack_valid && (snp_ack_id == 3'(row));
    assign same_granule[row] = (snoop_state[row] == SNOOP_OPEN)
                            && (snoop_granule[row] == decision_granule);
    assign attach[row]       = attach_rows[row] && (snoop_state[row] == SNOOP_OPEN);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      attach_rows <= '0;
    else
      attach_rows <= same_granule & {8{allocate}};
  end

  always_ff @(posedge clk) begin
    attach_entry <= allocate_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_state <= '0;
    end else begin
      for (int row = 0; row < 8; row++) begin
        if (repeat_go && (queued_pick == 3'(row)))
          snoop_state[row] <= SNOOP_EMPTY;
        else if (recorded[row])
          snoop_state[row] <= record_attached ? SNOOP_WAIT : SNOOP_OPEN;
        else if (attach[row])
          snoop_state[row] <= acked[row] ? SNOOP_QUEUED : SNOOP_WAIT;
        else if (acked[row] && (snoop_state[row] == SNOOP_OPEN))
          snoop_state[row] <= SNOOP_EMPTY;
        else if (acked[row] && (snoop_state[row] == SNOOP_WAIT))
          snoop_state[row] <= SNOOP_QUEUED;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (recorded[row]) begin
        snoop_entry[row]   <= record_entry;
        snoop_line[row]    <= record_line;
        snoop_granule[row] <= decision_granule;
      end else if (attach[row]) begin
        snoop_entry[row]   <= attach_entry;
      end
    end
  end

  // Credits and bias writes in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_credits  <= OWN_SLOTS;
      bias_pending <= '0;
    end else begin
      own_credits  <= own_credits - 3'(repeat_go || sweep_go) + 3'(own_credit);
      bias_pending <= (bias_pending | ({TRACKER_ENTRIES{bias_go}} & bias_pick))
                    & ~({TRACKER_ENTRIES{bias_write_decided}} & bias_write_entries);
    end
  end

  // Ownership request register
  always_ff @(posedge clk) begin
    if (!rst_n)
      own_valid <= 1'b0;
    else
      own_valid <= stage_request;
  end

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (stage_request),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_line  <= {selected_granule, stage_sweep ? selected_pointer : stage_line};
    own_entry <= selected_entry;
  end

  // Bias write request
  always_ff @(posedge clk) begin
    if (!rst_n)
      bias_write_valid <= 1'b0;
    else if (stage_valid && (stage_kind == STAGE_BIAS))
      bias_write_valid <= 1'b1;
    else if (bias_write_taken)
      bias_write_valid <= 1'b0;
  end

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (stage_valid && (stage_kind == STAGE_BIAS)),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias_write_line <= {selected_granule, 11'd0};
  end

  assign idle = !(|snoop_busy) && !stage_valid && !bias_write_valid && !own_valid;

endmodule
