// Request queue of a slice: 128 slots whose payload is kept in the two-port register file,
// with the links and slot kinds in flops. Each tracker entry has a list of the requests held
// on its flip, and one ready list orders the memory commands and snoop answers that wait to
// leave. A release splices the entry's list onto the tail of the ready list in one cycle. A
// command decided while the ready list is empty and a credit is free goes straight to the
// command register.
module request_queue #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            bist_sel,
  input  logic                            bist_wen,
  input  logic [6:0]                      bist_waddr,
  input  logic [63:0]                     bist_wdata,
  input  logic                            bist_ren,
  input  logic [6:0]                      bist_raddr,
  output logic [63:0]                     bist_rdata,

  input  logic                            decided_memory,
  input  logic                            decided_hold,
  input  logic                            decided_answer,
  input  logic                            decided_release,
  input  logic [TRACKER_ENTRIES-1:0]      decided_entries,
  input  logic [63:0]                     decided_payload,

  input  logic [1:0]                      slots_in_lookup,
  output logic                            slots_ok,
  output logic [TRACKER_ENTRIES-1:0]      list_nonempty,
  output logic                            empty,

  input  logic                            cmd_credit,
  output logic                            cmd_valid,
  output logic [63:0]                     cmd,
  output logic                            snp_done_valid,
  output logic [2:0]                      snp_done_id
);

  localparam int SLOTS = 128;

  logic [SLOTS-1:0]                   slot_free;
  logic [SLOTS-1:0]                   slot_answer;
  logic [SLOTS-1:0][6:0]              link;
  logic [SLOTS/8-1:0]                 link_clk;
  logic [6:0]                         next_slot;
  logic [7:0]                         free_count;

  logic [TRACKER_ENTRIES-1:0][6:0]    list_head;
  logic [TRACKER_ENTRIES-1:0][6:0]    list_tail;
  logic [TRACKER_ENTRIES/8-1:0]       list_clk;

  logic [6:0]                         ready_head;
  logic [6:0]                         ready_tail;
  logic                               ready_nonempty;

  logic                               pop_q;
  logic                               pop_answer_q;
  logic [2:0]                         credits;
  logic                               cmd_clk;
  logic [63:0]                        payload_rdata;

  logic                               has_credit;
  logic                               head_answer;
  logic [6:0]                         head_link;
  logic                               ready_single;
  logic                               pop;
  logic                               direct;
  logic                               append_ready;
  logic                               append;
  logic [6:0]                         selected_head;
  logic [6:0]                         selected_tail;
  logic                               selected_nonempty;
  logic                               splice;
  logic                               ready_remains;
  logic                               incoming;
  logic [6:0]                         incoming_head;
  logic [6:0]                         incoming_tail;
  logic                               link_write;
  logic [6:0]                         link_addr;
  logic [6:0]                         link_data;
  logic [SLOTS-1:0]                   named_slot;
  logic [SLOTS-1:0]                   popped_slot;
  logic [SLOTS-1:0]                   slot_candidates;
  logic [SLOTS-1:0]                   lowest_candidate;
  logic [6:0]                         lowest_index;
  logic                               send_popped;

  // Ready list head
  // A credit is usable in the cycle that it arrives at the boundary register, which keeps the
  // round trip to the top's buffer within its four slots at one command a cycle.
  assign has_credit   = (credits != 3'd0) || cmd_credit;
  assign head_answer  = slot_answer[ready_head];
  assign head_link    = link[ready_head];
  assign ready_single = ready_head == ready_tail;
  assign pop          = ready_nonempty && (head_answer || has_credit);

  // Decided operation
  // The direct path also waits while a popped command is still reading its payload, since
  // both would load the command register at the same edge.
  assign direct       = decided_memory && !ready_nonempty && !pop_q && has_credit;
  assign append_ready = (decided_memory && !direct) || decided_answer;
  assign append       = append_ready || decided_hold;

  always_comb begin
    selected_head     = 7'd0;
    selected_tail     = 7'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      selected_head = selected_head | (list_head[entry] & {7{decided_entries[entry]}});
      selected_tail = selected_tail | (list_tail[entry] & {7{decided_entries[entry]}});
    end
  end

  assign selected_nonempty = |(decided_entries & list_nonempty);
  assign splice            = decided_release && selected_nonempty;

  // Ready list
  assign ready_remains = ready_nonempty && !(pop && ready_single);
  assign incoming      = append_ready || splice;
  assign incoming_head = append_ready ? next_slot : selected_head;
  assign incoming_tail = append_ready ? next_slot : selected_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_head     <= 7'd0;
      ready_tail     <= 7'd0;
      ready_nonempty <= 1'b0;
    end else if (incoming) begin
      ready_tail     <= incoming_tail;
      ready_nonempty <= 1'b1;
      if (!ready_remains)
        ready_head <= incoming_head;
      else if (pop)
        ready_head <= head_link;
    end else if (pop) begin
      ready_head <= head_link;
      if (ready_single)
        ready_nonempty <= 1'b0;
    end
  end

  // Links
  // One link is written a cycle at most: behind an entry list's tail, or behind the ready
  // list's tail for an append or a splice.
  assign link_write = (decided_hold && selected_nonempty) || (incoming && ready_remains);
  assign link_addr  = decided_hold ? selected_tail : ready_tail;
  assign link_data  = decided_hold ? next_slot : incoming_head;

  // The links are clocked in groups of eight slots, one gate a group, and a slot's enable
  // selects it within the group: a gate a slot would give the simulator 128 clocks a slice.
  for (genvar group = 0; group < SLOTS / 8; group++) begin : g_link_group
    clock_gate u_gate (
      .clk         (clk),
      .enable      (link_write && (link_addr[6:3] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (link_clk[group])
    );

    for (genvar member = 0; member < 8; member++) begin : g_link
      logic [6:0] next;

      always_ff @(posedge link_clk[group]) begin
        if (link_addr[2:0] == 3'(member))
          next <= link_data;
      end

      assign link[group * 8 + member] = next;
    end
  end

  // Entry lists
  // Head and tail registers are clocked in groups of eight entries, one gate a group.
  if (TRACKER_ENTRIES % 8 != 0) begin : g_entries_check
    $error("request_queue: TRACKER_ENTRIES must be a multiple of eight");
  end

  for (genvar group = 0; group < TRACKER_ENTRIES / 8; group++) begin : g_list_group
    clock_gate u_gate (
      .clk         (clk),
      .enable      (decided_hold && |decided_entries[group * 8 +: 8]),
      .test_enable (scan_en),
      .gated_clk   (list_clk[group])
    );

    for (genvar member = 0; member < 8; member++) begin : g_list
      logic [6:0] head;
      logic [6:0] tail;

      always_ff @(posedge list_clk[group]) begin
        if (decided_entries[group * 8 + member] && !list_nonempty[group * 8 + member])
          head <= next_slot;
        if (decided_entries[group * 8 + member])
          tail <= next_slot;
      end

      assign list_head[group * 8 + member] = head;
      assign list_tail[group * 8 + member] = tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      list_nonempty <= '0;
    else
      list_nonempty <= (list_nonempty | ({TRACKER_ENTRIES{decided_hold}} & decided_entries))
                     & ~({TRACKER_ENTRIES{decided_release}} & decided_entries);
  end

  // Free slots
  // next_slot moves every cycle to the lowest free slot other than itself, and stays only when
  // it is the last free slot, so the search does not wait for this cycle's append. The search
  // sees the free map before this cycle's pop, so free_count takes a popped slot one cycle
  // late, and every slot that the count promises is one that next_slot can name.
  assign named_slot       = SLOTS'(1) << next_slot;
  assign popped_slot      = pop ? (SLOTS'(1) << ready_head) : '0;
  assign slot_candidates  = slot_free & ~named_slot;
  assign lowest_candidate = slot_candidates & (~slot_candidates + 1'b1);

  // Each bit of the index is set by the slots whose number has it. The index and the slot
  // kinds below are written as operations on whole vectors, which a simulator evaluates once a
  // cycle rather than once for each slot.
  function automatic logic [SLOTS-1:0] slots_with_bit(input int index_bit);
    for (int slot = 0; slot < SLOTS; slot++)
      slots_with_bit[slot] = 1'((slot >> index_bit) & 1);
  endfunction

  for (genvar index_bit = 0; index_bit < 7; index_bit++) begin : g_index
    localparam logic [SLOTS-1:0] WITH_BIT = slots_with_bit(index_bit);
    assign lowest_index[index_bit] = |(lowest_candidate & WITH_BIT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free  <= '1;
      next_slot  <= 7'd0;
      free_count <= 8'(SLOTS);
    end else begin
      slot_free  <= (slot_free & ~(append ? named_slot : '0)) | popped_slot;
      if (|slot_candidates)
        next_slot <= lowest_index;
      free_count <= free_count - 8'(append) + 8'(pop_q);
    end
  end

  always_ff @(posedge clk) begin
    if (append)
      slot_answer <= (slot_answer & ~named_slot) | (decided_answer ? named_slot : '0);
  end

  assign slots_ok = free_count > 8'(slots_in_lookup);
  assign empty    = (free_count == 8'(SLOTS)) && !pop_q;

  // Payload
  regfile_128x64_wrap u_payload (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .func_wen   (append),
    .func_waddr (next_slot),
    .func_wdata (decided_payload),
    .func_ren   (pop),
    .func_raddr (ready_head),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .rdata      (payload_rdata)
  );

  assign bist_rdata = payload_rdata;

  // Command credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'd4;
    else
      credits <= credits - 3'(direct || (pop && !head_answer)) + 3'(cmd_credit);
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q          <= 1'b0;
      pop_answer_q   <= 1'b0;
      cmd_valid      <= 1'b0;
      snp_done_valid <= 1'b0;
    end else begin
      pop_q          <= pop;
      pop_answer_q   <= pop && head_answer;
      cmd_valid      <= direct || send_popped;
      snp_done_valid <= pop_q && pop_answer_q;
    end
  end

  assign send_popped = pop_q && !pop_answer_q;

  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (direct || send_popped),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd <= direct ? decided_payload : payload_rdata;
  end

  always_ff @(posedge clk) begin
    if (pop_q && pop_answer_q)
      snp_done_id <= payload_rdata[30:28];
  end

endmodule
