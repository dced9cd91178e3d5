// Bias table of a slice and its lookup pipeline. An operation enters with its word address on
// the SRAM pins, reads the word at the next edge together with the tracker match, and is
// decided at the edge after that, where requests go to memory, are held or take a tracker
// entry, snoops are recorded for the flip sequencer and may clear the bias, and flips set it.
// A bias write is a read-modify-write whose new word is written in the cycle after the
// decision, and the operation right behind it reads that word through the bypass at the
// macro pins.
module bias_lookup #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             clear_start,
  output logic                             clearing,

  input  logic                             bist_sel,
  input  logic                             bank0_bist_ce,
  input  logic                             bank0_bist_we,
  input  logic [7:0]                       bank0_bist_addr,
  input  logic [63:0]                      bank0_bist_wdata,
  output logic [63:0]                      bank0_rdata,
  input  logic                             bank1_bist_ce,
  input  logic                             bank1_bist_we,
  input  logic [7:0]                       bank1_bist_addr,
  input  logic [63:0]                      bank1_bist_wdata,
  output logic [63:0]                      bank1_rdata,

  input  logic                             issue_valid,
  input  logic [1:0]                       issue_kind,
  input  logic [63:0]                      issue_payload,
  output logic [1:0]                       bank_busy,

  input  logic [TRACKER_ENTRIES-1:0]       match,
  input  logic [TRACKER_ENTRIES-1:0]       flipping,
  input  logic [TRACKER_ENTRIES-1:0]       next_free,
  input  logic [TRACKER_ENTRIES-1:0]       complete,
  output logic                             lookup_request,
  output logic [16:0]                      lookup_granule,
  output logic [1:0]                       slots_in_lookup,
  output logic                             empty,
  output logic                             allocate,
  output logic [TRACKER_ENTRIES-1:0]       release_entries,

  output logic                             bias_write_decided,
  output logic                             record_valid,
  output logic                             record_attached,
  output logic [2:0]                       record_id,
  output logic [5:0]                       record_entry,
  output logic [10:0]                      record_line,

  output logic                             decided_memory,
  output logic                             decided_hold,
  output logic                             decided_answer,
  output logic                             decided_release,
  output logic [TRACKER_ENTRIES-1:0]       decided_entries,
  output logic [63:0]                      decided_payload
);

  localparam logic [1:0] KIND_REQUEST    = 2'd0;
  localparam logic [1:0] KIND_SNOOP      = 2'd1;
  localparam logic [1:0] KIND_BIAS_WRITE = 2'd2;

  logic [7:0]                  clear_addr;

  logic                        lookup_valid;
  logic [1:0]                  lookup_kind;
  logic [63:0]                 lookup_payload;
  logic                        lookup_same_granule;
  logic                        lookup_same_word;
  logic                        payload_clk;

  logic                        decided_valid;
  logic [1:0]                  decided_kind;
  logic                        decided_write;
  logic                        decided_bank;
  logic [7:0]                  decided_word;
  logic [63:0]                 decided_wdata;
  logic                        decision_clk;

  logic [1:0]                  bank_ce;
  logic [1:0]                  bank_we;
  logic [1:0][7:0]             bank_addr;
  logic [63:0]                 bank_wdata;

  logic                        bank;
  logic [5:0]                  bit_index;
  logic [63:0]                 bit_mask;
  logic                        bypass;
  logic [63:0]                 word;
  logic                        bias;
  logic [TRACKER_ENTRIES-1:0]  table_entries;
  logic                        table_hit;
  logic                        forward;
  logic                        held;
  logic [TRACKER_ENTRIES-1:0]  held_entries;
  logic                        is_request;
  logic                        is_snoop;
  logic                        is_bias_write;
  logic                        flip_ready;
  logic                        clear_bias;

  // Clear after reset and on BIST exit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff)
        clearing <= 1'b0;
    end
  end

  // Macro pins
  // The write of the decided operation owns its bank for one cycle. The issue logic keeps
  // reads of that bank out of the cycle, so the pins never see both.
  assign bank_busy = {decided_write && decided_bank, decided_write && !decided_bank};

  for (genvar index = 0; index < 2; index++) begin : g_bank_pins
    logic issue_here;

    assign issue_here       = issue_valid && (issue_payload[19] == 1'(index));
    assign bank_ce[index]   = clearing || bank_busy[index] || issue_here;
    assign bank_we[index]   = clearing || bank_busy[index];
    assign bank_addr[index] = clearing ? clear_addr : bank_busy[index] ? decided_word : issue_payload[27:20];
  end

  assign bank_wdata = clearing ? 64'd0 : decided_wdata;

  ram_256x64_wrap u_bank0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .func_ce    (bank_ce[0]),
    .func_we    (bank_we[0]),
    .func_addr  (bank_addr[0]),
    .func_wdata (bank_wdata),
    .bist_ce    (bank0_bist_ce),
    .bist_we    (bank0_bist_we),
    .bist_addr  (bank0_bist_addr),
    .bist_wdata (bank0_bist_wdata),
    .rdata      (bank0_rdata)
  );

  ram_256x64_wrap u_bank1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .func_ce    (bank_ce[1]),
    .func_we    (bank_we[1]),
    .func_addr  (bank_addr[1]),
    .func_wdata (bank_wdata),
    .bist_ce    (bank1_bist_ce),
    .bist_we    (bank1_bist_we),
    .bist_addr  (bank1_bist_addr),
    .bist_wdata (bank1_bist_wdata),
    .rdata      (bank1_rdata)
  );

  // Read stage
  // The entering operation is compared here with the one ahead of it, which is decided at
  // the next edge. A request behind a request of its granule takes that request's entry, and
  // any operation behind a write of its word reads the word through the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid        <= 1'b0;
      lookup_kind         <= KIND_REQUEST;
      lookup_same_granule <= 1'b0;
      lookup_same_word    <= 1'b0;
    end else begin
      lookup_valid        <= issue_valid;
      lookup_kind         <= issue_kind;
      lookup_same_granule <= issue_valid && lookup_valid && (lookup_kind == KIND_REQUEST)
                             && (issue_payload[27:13] == lookup_payload[27:13]);
      lookup_same_word    <= issue_valid && lookup_valid && (issue_payload[27:19] == lookup_payload[27:19]);
    end
  end

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    lookup_payload <= issue_payload;
  end

  assign lookup_request  = is_request;
  assign lookup_granule  = lookup_payload[27:11];
  assign slots_in_lookup = 2'(lookup_valid && (lookup_kind != KIND_BIAS_WRITE))
                         + 2'(decided_valid && (decided_kind != KIND_BIAS_WRITE));
  assign empty           = !lookup_valid && !decided_valid;

  // Bit select and bypass
  assign bank      = lookup_payload[19];
  assign bit_index = lookup_payload[18:13];
  assign bit_mask  = 64'd1 << bit_index;
  assign bypass    = lookup_same_word && decided_write;
  assign word      = bypass ? decided_wdata : bank ? bank1_rdata : bank0_rdata;
  assign bias      = word[bit_index];

  // Decision
  // A request or snoop behind a request of its granule that was held or took an entry
  // joins that entry, since the entry may be younger than its own compare.
  assign is_request    = lookup_valid && (lookup_kind == KIND_REQUEST);
  assign is_snoop      = lookup_valid && (lookup_kind == KIND_SNOOP);
  assign is_bias_write = lookup_valid && (lookup_kind == KIND_BIAS_WRITE);

  assign table_entries = match & flipping;
  assign table_hit     = |table_entries;
  assign forward       = lookup_same_granule && decided_hold;
  assign held          = table_hit || forward;
  assign held_entries  = table_hit ? table_entries : decided_entries;

  // A flip writes its bias only if no snoop decided since the flip was found complete.
  assign flip_ready = |(table_entries & complete);
  assign clear_bias = is_snoop && !held && bias;

  assign allocate        = is_request && !held && !bias;
  assign release_entries = (is_bias_write && flip_ready) ? table_entries : '0;

  assign bias_write_decided = is_bias_write;
  assign record_valid       = is_snoop;
  assign record_attached    = held;
  assign record_id          = lookup_payload[30:28];
  assign record_line        = lookup_payload[10:0];

  always_comb begin
    record_entry = 6'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      if (held_entries[entry])
        record_entry = record_entry | 6'(entry);
  end

  // Decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid   <= 1'b0;
      decided_kind    <= KIND_REQUEST;
      decided_memory  <= 1'b0;
      decided_hold    <= 1'b0;
      decided_answer  <= 1'b0;
      decided_release <= 1'b0;
      decided_write   <= 1'b0;
    end else begin
      decided_valid   <= lookup_valid;
      decided_kind    <= lookup_kind;
      decided_memory  <= is_request && !held && bias;
      decided_hold    <= is_request && (held || !bias);
      decided_answer  <= is_snoop;
      decided_release <= is_bias_write && flip_ready;
      decided_write   <= clear_bias || (is_bias_write && flip_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (is_bias_write)
      decided_entries <= table_entries;
    else if (held)
      decided_entries <= held_entries;
    else
      decided_entries <= next_free;
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decided_bank    <= bank;
    decided_word    <= lookup_payload[27:20];
    decided_wdata   <= is_snoop ? (word & ~bit_mask) : (word | bit_mask);
    decided_payload <= lookup_payload;
  end

endmodule
