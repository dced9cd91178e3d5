// Recall buffer of 64 line entries, with beat 0 of each line in one SRAM and beat 1 in the other.
// Each SRAM writes on one phase of a two-cycle rhythm and reads on the other, with the two
// SRAMs in opposite phases, so a line can come in and a line can drain every two cycles,
// and the two beats of a drained line come out in consecutive cycles. Entry state and the
// line address live in flops, where the host's responses, the snoop match and the
// completions to the slices use them.
module recall_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bist_sel,
  input  logic         bist0_ce,
  input  logic         bist0_we,
  input  logic [5:0]   bist0_addr,
  input  logic [255:0] bist0_wdata,
  input  logic         bist1_ce,
  input  logic         bist1_we,
  input  logic [5:0]   bist1_addr,
  input  logic [255:0] bist1_wdata,
  output logic [255:0] rdata0,
  output logic [255:0] rdata1,

  input  logic         reserve_valid,
  input  logic [5:0]   reserve_entry,
  input  logic [27:0]  reserve_line,
  input  logic [5:0]   reserve_tracker,

  input  logic         rsp_valid,
  input  logic [5:0]   rsp_entry,
  input  logic         rsp_dirty,
  output logic         rsp_drop,

  output logic         phase,
  input  logic         data_move,
  input  logic [5:0]   data_entry,
  input  logic         data_beat,
  input  logic [255:0] data_payload,
  output logic         data_drop,

  input  logic         query_valid,
  input  logic [27:0]  query_line,
  output logic         query_match,

  output logic [3:0]   done_rsp_valid,
  output logic [5:0]   done_rsp_entry,
  output logic [3:0]   done_wb_valid,
  output logic [5:0]   done_wb_entry,
  output logic         free_rsp_valid,
  output logic [5:0]   free_rsp_entry,
  output logic         free_wb_valid,
  output logic [5:0]   free_wb_entry,

  input  logic [3:0]   wb_credit_ok,
  output logic [3:0]   wb_take,
  output logic [3:0]   wb_valid,
  output logic         wb_last,
  output logic [27:0]  wb_line,
  output logic [255:0] wb_data,

  output logic         idle
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] rsp_in;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] beat0_in;
  logic [ENTRIES-1:0] beat1_in;
  logic [ENTRIES-1:0] wb_issued;
  logic [ENTRIES-1:0] wb_sent;
  logic [ENTRIES-1:0] candidate;

  logic [27:0]        entry_line    [ENTRIES];
  logic [5:0]         entry_tracker [ENTRIES];

  logic [ENTRIES-1:0] reserve_set;
  logic [ENTRIES-1:0] clean_free;
  logic [ENTRIES-1:0] wb_free;
  logic [ENTRIES-1:0] dirty_set;
  logic [ENTRIES-1:0] beat0_set;
  logic [ENTRIES-1:0] beat1_set;
  logic [ENTRIES-1:0] issue_set;
  logic [ENTRIES-1:0] sent_set;

  // Entry lookups
  // Every lookup by entry number is a decode followed by one AND-OR level, which keeps the
  // 64-way selects small.
  logic [ENTRIES-1:0] rsp_select;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] complete_select;
  logic [1:0]         rsp_slice;
  logic [5:0]         rsp_tracker;
  logic [27:0]        read_line;
  logic [1:0]         complete_slice;
  logic [5:0]         complete_tracker;
  logic [5:0]         read_entry;
  logic [5:0]         write_entry;
  logic [5:0]         complete_entry;

  always_comb begin
    rsp_select   = '0;
    write_select = '0;
    read_select  = '0;
    rsp_select[rsp_entry]     = 1'b1;
    write_select[write_entry] = 1'b1;
    read_select[read_entry]   = 1'b1;
  end

  always_comb begin
    rsp_slice        = '0;
    rsp_tracker      = '0;
    read_line        = '0;
    complete_slice   = '0;
    complete_tracker = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      rsp_slice        = rsp_slice | ({2{rsp_select[e]}} & entry_line[e][12:11]);
      rsp_tracker      = rsp_tracker | ({6{rsp_select[e]}} & entry_tracker[e]);
      read_line        = read_line | ({28{read_select[e]}} & entry_line[e]);
      complete_slice   = complete_slice | ({2{complete_select[e]}} & entry_line[e][12:11]);
      complete_tracker = complete_tracker | ({6{complete_select[e]}} & entry_tracker[e]);
    end
  end

  // Host response
  // A clean response for a line whose data has started to arrive is taken as dirty, so the
  // beats already in the buffer are written back instead of being left in a freed entry.
  logic rsp_accept;
  logic rsp_clean;

  assign rsp_accept = rsp_valid && ((busy & ~rsp_in & rsp_select) != '0);
  assign rsp_clean  = !rsp_dirty && (((beat0_in | beat1_in) & rsp_select) == '0);
  assign clean_free = (rsp_accept && rsp_clean) ? rsp_select : '0;
  assign dirty_set  = (rsp_accept && !rsp_clean) ? rsp_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_drop       <= 1'b0;
      done_rsp_valid <= '0;
      free_rsp_valid <= 1'b0;
    end else begin
      rsp_drop       <= rsp_valid && !rsp_accept;
      done_rsp_valid <= (rsp_accept && rsp_clean) ? 4'(1) << rsp_slice : 4'd0;
      free_rsp_valid <= rsp_accept && rsp_clean;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_accept) begin
      done_rsp_entry <= rsp_tracker;
      free_rsp_entry <= rsp_entry;
    end
  end

  // Data beats
  // A beat waits in the staging register of its SRAM until that SRAM's write cycle, and its
  // entry is checked only then, so the link side has no path into the entry state. SRAM 0
  // writes while phase is 0 and SRAM 1 while phase is 1.
  logic [1:0]   stage_load;
  logic [1:0]   stage_slot;
  logic [1:0]   stage_write;
  logic [1:0]   stage_valid;
  logic [5:0]   stage_entry [2];
  logic [255:0] stage_data  [2];
  logic         write_pending;
  logic         write_accept;

  assign stage_load    = data_move ? (data_beat ? 2'b10 : 2'b01) : 2'b00;
  assign stage_slot    = {phase, !phase};
  assign write_pending = (stage_valid & stage_slot) != '0;
  assign write_entry   = phase ? stage_entry[1] : stage_entry[0];
  assign write_accept  = write_pending
                      && ((busy & ~(phase ? beat1_in : beat0_in) & write_select) != '0);
  assign stage_write   = write_accept ? stage_slot : 2'b00;
  assign beat0_set     = stage_write[0] ? write_select : '0;
  assign beat1_set     = stage_write[1] ? write_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      stage_valid <= '0;
      data_drop   <= 1'b0;
    end else begin
      phase       <= !phase;
      stage_valid <= (stage_valid & ~stage_slot) | stage_load;
      data_drop   <= write_pending && !write_accept;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic         stage_clk;
    logic [5:0]   entry;
    logic [255:0] data;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry <= data_entry;
      data  <= data_payload;
    end

    assign stage_entry[k] = entry;
    assign stage_data[k]  = data;
  end

  // Write-back selection
  // The candidates are registered, so a beat is always in its SRAM by the time its line is
  // read, and the credit of the line's port is the one that will be held in the decision
  // cycle.
  logic [ENTRIES-1:0] credit_ok;
  logic [ENTRIES-1:0] pick;
  logic               decide;
  logic [5:0]         pick_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      credit_ok[e] = wb_credit_ok[entry_line[e][12:11]];
  end

  assign decide = !phase && (candidate != '0);

  round_robin #(
    .WIDTH (ENTRIES)
  ) u_wb_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (decide),
    .grant   (pick)
  );

  always_comb begin
    pick_entry = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (pick[e])
        pick_entry = pick_entry | 6'(e);
  end

  assign issue_set = decide ? pick : '0;

  // Read pipeline, SRAM 0 in the cycle after the decision and SRAM 1 in the next
  logic       read_valid;
  logic [3:0] read_port;
  logic [3:0] pick_port;
  logic       beat0_valid;
  logic [5:0] beat0_entry;
  logic [3:0] beat0_port;
  logic       beat1_valid;
  logic [5:0] beat1_entry;
  logic [3:0] beat1_port;

  always_comb begin
    pick_port = '0;
    for (int e = 0; e < ENTRIES; e++)
      pick_port = pick_port | ({4{pick[e]}} & (4'(1) << entry_line[e][12:11]));
  end

  assign wb_take = read_valid ? read_port : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
    end else begin
      read_valid  <= decide;
      beat0_valid <= read_valid;
      beat1_valid <= beat0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      read_entry <= pick_entry;
      read_port  <= pick_port;
    end
    if (read_valid) begin
      beat0_entry <= read_entry;
      beat0_port  <= read_port;
    end
    if (beat0_valid) begin
      beat1_entry <= beat0_entry;
      beat1_port  <= beat0_port;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      wb_line <= read_line;
  end

  always_comb begin
    sent_set = '0;
    sent_set[beat1_entry] = beat1_valid;
  end

  assign wb_valid = (beat0_valid ? beat0_port : 4'd0) | (beat1_valid ? beat1_port : 4'd0);
  assign wb_last  = beat1_valid;
  assign wb_data  = beat1_valid ? rdata1 : rdata0;

  // SRAMs
  logic         func0_ce;
  logic [5:0]   func0_addr;
  logic         func1_ce;
  logic [5:0]   func1_addr;

  assign func0_ce   = stage_write[0] || read_valid;
  assign func0_addr = phase ? read_entry : stage_entry[0];
  assign func1_ce   = stage_write[1] || beat0_valid;
  assign func1_addr = phase ? stage_entry[1] : beat0_entry;

  ram_64x256_wrap u_ram_beat0 (
    .clk         (clk),
    .bist_sel    (bist_sel),
    .func_ce     (func0_ce),
    .func_we     (!phase),
    .func_addr   (func0_addr),
    .func_wdata  (stage_data[0]),
    .bist_ce     (bist0_ce),
    .bist_we     (bist0_we),
    .bist_addr   (bist0_addr),
    .bist_wdata  (bist0_wdata),
    .rdata       (rdata0)
  );

  ram_64x256_wrap u_ram_beat1 (
    .clk         (clk),
    .bist_sel    (bist_sel),
    .func_ce     (func1_ce),
    .func_we     (phase),
    .func_addr   (func1_addr),
    .func_wdata  (stage_data[1]),
    .bist_ce     (bist1_ce),
    .bist_we     (bist1_we),
    .bist_addr   (bist1_addr),
    .bist_wdata  (bist1_wdata),
    .rdata       (rdata1)
  );

  // Completion of dirty lines, one a cycle
  logic [ENTRIES-1:0] complete;
  logic               complete_any;

  assign complete     = busy & dirty & wb_sent;
  assign complete_any = (complete != '0);

  always_comb begin
    logic lower_clear;
    lower_clear    = 1'b1;
    complete_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      complete_select[e] = complete[e] && lower_clear;
      lower_clear        = lower_clear && !complete[e];
      if (complete_select[e])
        complete_entry = complete_entry | 6'(e);
    end
  end

  assign wb_free = complete_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_wb_valid <= '0;
      free_wb_valid <= 1'b0;
    end else begin
      done_wb_valid <= complete_any ? 4'(1) << complete_slice : 4'd0;
      free_wb_valid <= complete_any;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_any) begin
      done_wb_entry <= complete_tracker;
      free_wb_entry <= complete_entry;
    end
  end

  // Entry state
  always_comb begin
    reserve_set = '0;
    if (reserve_valid)
      reserve_set[reserve_entry] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= '0;
      rsp_in    <= '0;
      dirty     <= '0;
      beat0_in  <= '0;
      beat1_in  <= '0;
      wb_issued <= '0;
      wb_sent   <= '0;
      candidate <= '0;
    end else begin
      busy      <= (busy | reserve_set) & ~clean_free & ~wb_free;
      rsp_in    <= (rsp_in & ~reserve_set) | dirty_set;
      dirty     <= (dirty & ~reserve_set) | dirty_set;
      beat0_in  <= (beat0_in & ~reserve_set) | beat0_set;
      beat1_in  <= (beat1_in & ~reserve_set) | beat1_set;
      wb_issued <= (wb_issued & ~reserve_set) | issue_set;
      wb_sent   <= (wb_sent & ~reserve_set) | sent_set;
      candidate <= busy & beat0_in & beat1_in & ~wb_issued & ~issue_set & credit_ok;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [27:0] line;
    logic [5:0]  tracker;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reserve_set[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line    <= reserve_line;
      tracker <= reserve_tracker;
    end

    assign entry_line[e]    = line;
    assign entry_tracker[e] = tracker;
  end

  // Snoop match against every held line, including the reservation written this cycle
  logic [ENTRIES-1:0] line_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      line_match[e] = busy[e] && (entry_line[e] == query_line);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      query_match <= 1'b0;
    else
      query_match <= query_valid
                  && ((line_match != '0) || (reserve_valid && (reserve_line == query_line)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= (busy == '0) && (stage_valid == '0) && !read_valid && !beat0_valid && !beat1_valid
           && (done_rsp_valid == '0) && (done_wb_valid == '0);
  end

endmodule
