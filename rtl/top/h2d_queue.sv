// Host-to-device side of the link. Snoops wait in a table of eight, and each is routed to
// the slice of its line. Once the slice has decided it and the slice's earlier memory
// commands have left their port, the recall buffer is asked whether an entry still holds
// the line. Only a clean answer from the recall buffer loads the snoop's answer into the
// d2h_rsp register. Responses and data beats of ownership requests are checked for the
// current epoch here and passed on to the recall buffer.
module h2d_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         intake_open,
  input  logic         snoop_close,
  input  logic         epoch,

  input  logic         h2d_req_valid,
  output logic         h2d_req_ready,
  input  logic [27:0]  h2d_req_line,
  input  logic [7:0]   h2d_req_tag,
  output logic         d2h_rsp_valid,
  input  logic         d2h_rsp_ready,
  output logic [7:0]   d2h_rsp_tag,

  output logic [3:0]   snp_valid,
  output logic [2:0]   snp_id,
  output logic [27:0]  snp_line,
  input  logic [3:0]   snp_credit,
  input  logic [3:0]   snp_done_valid,
  input  logic [11:0]  snp_done_id,
  output logic [3:0]   snp_ack_valid,
  output logic [2:0]   snp_ack_id,

  input  logic [11:0]  cmd_received,
  input  logic [11:0]  cmd_sent,

  output logic         query_valid,
  output logic [27:0]  query_line,
  input  logic         query_match,
  output logic [2:0]   hold_valid,
  output logic [83:0]  hold_line,

  input  logic         h2d_rsp_valid,
  output logic         h2d_rsp_ready,
  input  logic [6:0]   h2d_rsp_tag,
  input  logic         h2d_rsp_dirty,
  output logic         rsp_valid,
  output logic [5:0]   rsp_entry,
  output logic         rsp_dirty,
  output logic         rsp_drop,

  input  logic         h2d_data_valid,
  output logic         h2d_data_ready,
  input  logic [6:0]   h2d_data_tag,
  input  logic         h2d_data_beat,
  input  logic [255:0] h2d_data,
  input  logic         phase,
  output logic         data_move,
  output logic [5:0]   data_entry,
  output logic         data_beat,
  output logic [255:0] data_payload,
  output logic         data_drop,

  output logic         snoop_answered,
  output logic         idle
);

  localparam int SNOOPS = 8;
  localparam int SLICES = 4;

  // Snoop table
  logic [SNOOPS-1:0] used;
  logic [SNOOPS-1:0] routed;
  logic [SNOOPS-1:0] decided;
  logic [SNOOPS-1:0] drained;
  logic [SNOOPS-1:0] pending;
  logic [2:0]        target     [SNOOPS];
  logic [27:0]       snoop_line [SNOOPS];
  logic [7:0]        snoop_tag  [SNOOPS];
  logic [1:0]        snoop_slice [SNOOPS];

  logic [SNOOPS-1:0] allocate;
  logic [SNOOPS-1:0] release_entry;
  logic [SNOOPS-1:0] used_next;
  logic              snoop_accept;

  assign snoop_accept = h2d_req_valid && h2d_req_ready;

  always_comb begin
    allocate = '0;
    for (int i = SNOOPS - 1; i >= 0; i--)
      if (!used[i])
        allocate = SNOOPS'(1) << i;
    if (!snoop_accept)
      allocate = '0;
  end

  for (genvar i = 0; i < SNOOPS; i++) begin : g_snoop
    logic        snoop_clk;
    logic [27:0] line;
    logic [7:0]  tag;

    clock_gate u_snoop_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (snoop_clk)
    );

    always_ff @(posedge snoop_clk) begin
      line <= h2d_req_line;
      tag  <= h2d_req_tag;
    end

    assign snoop_line[i]  = line;
    assign snoop_tag[i]   = tag;
    assign snoop_slice[i] = line[12:11];
  end

  assign used_next = (used | allocate) & ~release_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      h2d_req_ready <= 1'b0;
    else
      h2d_req_ready <= intake_open && !snoop_close && (used_next != '1);
  end

  // Routing to the slices, one snoop a cycle, against each slice's snoop credits
  logic [SLICES-1:0][2:0] snoop_credits;
  logic [SLICES-1:0][2:0] snoop_credits_next;
  logic [SLICES-1:0]      snoop_credit_ok;
  logic [SLICES-1:0]      snoop_credit_return;
  logic [SNOOPS-1:0]      route_request;
  logic [SNOOPS-1:0]      route_grant;
  logic                   route;
  logic [2:0]             route_id;
  logic [SLICES-1:0]      route_slice;

  always_comb begin
    for (int i = 0; i < SNOOPS; i++)
      route_request[i] = used[i] && !routed[i] && snoop_credit_ok[snoop_slice[i]];
  end

  round_robin #(
    .WIDTH (SNOOPS)
  ) u_route_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (route_request),
    .advance (route),
    .grant   (route_grant)
  );

  assign route = (route_request != '0);

  always_comb begin
    route_id = '0;
    for (int i = 0; i < SNOOPS; i++)
      if (route_grant[i])
        route_id = route_id | 3'(i);
  end

  assign route_slice = route ? SLICES'(1) << snoop_slice[route_id] : '0;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      snoop_credits_next[s] = snoop_credits[s] + {2'd0, snoop_credit_return[s]} - {2'd0, route_slice[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid           <= '0;
      snoop_credit_return <= '0;
      snoop_credits       <= '0;
      snoop_credit_ok     <= '0;
    end else begin
      snp_valid           <= route_slice;
      snoop_credit_return <= snp_credit;
      snoop_credits       <= snoop_credits_next;
      for (int s = 0; s < SLICES; s++)
        snoop_credit_ok[s] <= (snoop_credits_next[s] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (route) begin
      snp_id   <= route_id;
      snp_line <= snoop_line[route_id];
    end
  end

  // Decisions from the slices
  logic [SLICES-1:0]      done_valid;
  logic [SLICES-1:0][2:0] done_id;
  logic [SNOOPS-1:0]      decide;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= '0;
    else
      done_valid <= snp_done_valid;
  end

  always_ff @(posedge clk) begin
    done_id <= snp_done_id;
  end

  always_comb begin
    for (int i = 0; i < SNOOPS; i++)
      decide[i] = done_valid[snoop_slice[i]] && (done_id[snoop_slice[i]] == 3'(i));
  end

  // Query of the recall buffer
  logic [SNOOPS-1:0] query_request;
  logic [SNOOPS-1:0] query_grant;
  logic              query_issue;
  logic [2:0]        query_id;
  logic [2:0]        issue_id;
  logic              check_valid;
  logic [2:0]        check_id;
  logic [27:0]       check_line;
  logic              answer_free;
  logic              answer_load;
  logic [2:0]        answer_id;
  logic [27:0]       answer_line;
  logic              answer_taken;

  assign query_request = used & decided & drained & ~pending;

  round_robin #(
    .WIDTH (SNOOPS)
  ) u_query_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (query_request),
    .advance (query_issue),
    .grant   (query_grant)
  );

  // Queries start only while the answer register is empty, to avoid retrying in a loop
  // while the host holds d2h_rsp_ready low.
  assign query_issue = (query_request != '0) && !d2h_rsp_valid;

  always_comb begin
    issue_id = '0;
    for (int i = 0; i < SNOOPS; i++)
      if (query_grant[i])
        issue_id = issue_id | 3'(i);
  end

  assign answer_taken = d2h_rsp_valid && d2h_rsp_ready;
  assign answer_free  = !d2h_rsp_valid || d2h_rsp_ready;
  assign answer_load  = check_valid && !query_match && answer_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid   <= 1'b0;
      check_valid   <= 1'b0;
      d2h_rsp_valid <= 1'b0;
    end else begin
      query_valid   <= query_issue;
      check_valid   <= query_valid;
      d2h_rsp_valid <= answer_load || (d2h_rsp_valid && !d2h_rsp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (query_issue) begin
      query_id   <= issue_id;
      query_line <= snoop_line[issue_id];
    end
    if (query_valid) begin
      check_id   <= query_id;
      check_line <= query_line;
    end
    if (answer_load) begin
      answer_id   <= check_id;
      answer_line <= check_line;
      d2h_rsp_tag <= snoop_tag[check_id];
    end
  end

  assign hold_valid = {d2h_rsp_valid, check_valid, query_valid};
  assign hold_line  = {answer_line, check_line, query_line};

  // Answer taken by the host, acknowledged to the snoop's slice
  always_comb begin
    release_entry = '0;
    if (answer_taken)
      release_entry[answer_id] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_ack_valid  <= '0;
      snoop_answered <= 1'b0;
    end else begin
      snp_ack_valid  <= answer_taken ? SLICES'(1) << snoop_slice[answer_id] : '0;
      snoop_answered <= answer_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_taken)
      snp_ack_id <= answer_id;
  end

  // Snoop state
  // An answer may go out only after the slice's earlier memory commands have been sent,
  // so the port's received count at the decision becomes the target of its sent count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used    <= '0;
      routed  <= '0;
      decided <= '0;
      drained <= '0;
      pending <= '0;
    end else begin
      used <= used_next;
      for (int i = 0; i < SNOOPS; i++) begin
        if (allocate[i]) begin
          routed[i]  <= 1'b0;
          decided[i] <= 1'b0;
          drained[i] <= 1'b0;
          pending[i] <= 1'b0;
        end else begin
          if (route_grant[i] && route)
            routed[i] <= 1'b1;
          if (decide[i]) begin
            decided[i] <= 1'b1;
            drained[i] <= (cmd_sent[snoop_slice[i]*3 +: 3] == cmd_received[snoop_slice[i]*3 +: 3]);
          end else if (decided[i] && (cmd_sent[snoop_slice[i]*3 +: 3] == target[i])) begin
            drained[i] <= 1'b1;
          end
          if (query_issue && query_grant[i])
            pending[i] <= 1'b1;
          else if (check_valid && (check_id == 3'(i)) && !answer_load)
            pending[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SNOOPS; i++)
      if (decide[i])
        target[i] <= cmd_received[snoop_slice[i]*3 +: 3];
  end

  // Responses to ownership requests
  logic       rsp_held;
  logic [6:0] rsp_tag;
  logic       rsp_epoch_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_rsp_ready <= 1'b0;
      rsp_held      <= 1'b0;
      rsp_drop      <= 1'b0;
    end else begin
      h2d_rsp_ready <= intake_open;
      rsp_held      <= h2d_rsp_valid && h2d_rsp_ready;
      rsp_drop      <= rsp_held && !rsp_epoch_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (h2d_rsp_valid && h2d_rsp_ready) begin
      rsp_tag   <= h2d_rsp_tag;
      rsp_dirty <= h2d_rsp_dirty;
    end
  end

  assign rsp_epoch_ok = (rsp_tag[6] == epoch);
  assign rsp_valid    = rsp_held && rsp_epoch_ok;
  assign rsp_entry    = rsp_tag[5:0];

  // Data beats
  // The recall buffer's two staging registers are followed here by a copy of their state,
  // taken from the moves and the write phase, so the ready path stays at this end.
  logic       beat_held;
  logic [6:0] beat_tag;
  logic       beat_accept;
  logic       beat_epoch_ok;
  logic       beat_hold;
  logic [1:0] write_slot;
  logic [1:0] write_slot_next;
  logic [1:0] stage_busy;
  logic [1:0] stage_busy_next;
  logic [1:0] can_take;
  logic [1:0] can_take_next;
  logic       data_ready_next;

  assign beat_accept     = h2d_data_valid && h2d_data_ready;
  assign beat_epoch_ok   = (beat_tag[6] == epoch);
  assign write_slot      = {phase, !phase};
  assign write_slot_next = {!phase, phase};
  assign can_take        = ~stage_busy | write_slot;
  assign data_move       = beat_held && beat_epoch_ok && can_take[data_beat];
  assign beat_hold       = beat_held && beat_epoch_ok && !can_take[data_beat];
  assign stage_busy_next = (stage_busy & ~write_slot) | (data_move ? (data_beat ? 2'b10 : 2'b01) : 2'b00);
  assign can_take_next   = ~stage_busy_next | write_slot_next;
  assign data_entry      = beat_tag[5:0];

  always_comb begin
    if (beat_hold)
      data_ready_next = intake_open && can_take_next[data_beat];
    else if (beat_accept)
      data_ready_next = intake_open && can_take_next[h2d_data_beat];
    else
      data_ready_next = intake_open;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_data_ready <= 1'b0;
      beat_held      <= 1'b0;
      stage_busy     <= '0;
      data_drop      <= 1'b0;
    end else begin
      h2d_data_ready <= data_ready_next;
      beat_held      <= beat_hold || beat_accept;
      stage_busy     <= stage_busy_next;
      data_drop      <= beat_held && !beat_epoch_ok;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tag     <= h2d_data_tag;
    data_beat    <= h2d_data_beat;
    data_payload <= h2d_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= (used == '0) && !beat_held && !rsp_held && (snp_valid == '0)
           && (snp_ack_valid == '0) && (done_valid == '0);
  end

endmodule
