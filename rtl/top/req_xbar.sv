// Request crossbar between the four accelerator ports and the four slices. Every port has
// a skid register and behind it a two-entry queue for each slice. A request whose queue is
// empty is offered to the slice's arbiter straight from the skid register, so an idle path
// costs no cycle. The handshake edge loads the skid register and the next edge loads the
// output register that drives the slice. Each slice has a round-robin arbiter over the ports
// and sends only against credits for the slice's input buffer.
module req_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         intake_open,
  input  logic [3:0]   acc_req_valid,
  output logic [3:0]   acc_req_ready,
  input  logic [255:0] acc_req,
  output logic [3:0]   in_valid,
  output logic [255:0] in_req,
  input  logic [3:0]   in_credit,
  output logic         idle
);

  localparam int PORTS  = 4;
  localparam int SLICES = 4;

  logic [PORTS-1:0]                 accept;
  logic [PORTS-1:0][SLICES-1:0]     accept_slice;
  logic [PORTS-1:0]                 skid_valid;
  logic [PORTS-1:0][SLICES-1:0]     skid_slice;
  logic [63:0]                      skid_req      [PORTS];
  logic [PORTS-1:0]                 skid_leave;
  logic [PORTS-1:0]                 skid_hold;
  logic [PORTS-1:0]                 ready_next;

  logic [PORTS-1:0][SLICES-1:0][1:0] queue_count;
  logic [PORTS-1:0][SLICES-1:0]     queue_read;
  logic [PORTS-1:0][SLICES-1:0]     queue_write;
  logic [PORTS-1:0][SLICES-1:0]     queue_empty;
  logic [PORTS-1:0][SLICES-1:0]     room_now;
  logic [PORTS-1:0][SLICES-1:0]     room_next;
  logic [PORTS-1:0][SLICES-1:0]     enqueue;
  logic [PORTS-1:0][SLICES-1:0]     dequeue;
  logic [PORTS-1:0][SLICES-1:0]     bypass;
  logic [63:0]                      entry_req     [PORTS][SLICES][2];

  logic [SLICES-1:0][PORTS-1:0]     candidate;
  logic [SLICES-1:0][PORTS-1:0]     grant;
  logic [SLICES-1:0]                send;
  logic [SLICES-1:0][3:0]           credit;
  logic [SLICES-1:0]                credit_return;
  logic [63:0]                      send_req      [SLICES];

  // Port intake
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      accept[p]       = acc_req_valid[p] && acc_req_ready[p];
      accept_slice[p] = SLICES'(1) << acc_req[p*64 + 11 +: 2];
    end
  end

  // Candidates per slice
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        queue_empty[p][s] = (queue_count[p][s] == 2'd0);
        room_now[p][s]    = (queue_count[p][s] != 2'd2);
        candidate[s][p]   = !queue_empty[p][s] || (skid_valid[p] && skid_slice[p][s]);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_arbiter
    round_robin #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate[s]),
      .advance (send[s]),
      .grant   (grant[s])
    );

    assign send[s] = (candidate[s] != '0) && (credit[s] != 4'd0);
  end

  // Queue movement
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        dequeue[p][s]   = send[s] && grant[s][p] && !queue_empty[p][s];
        bypass[p][s]    = send[s] && grant[s][p] && queue_empty[p][s];
        enqueue[p][s]   = skid_valid[p] && skid_slice[p][s] && room_now[p][s] && !bypass[p][s];
        room_next[p][s] = dequeue[p][s] || queue_empty[p][s]
                       || ((queue_count[p][s] == 2'd1) && !(skid_valid[p] && skid_slice[p][s]));
      end
      skid_leave[p] = skid_valid[p] && ((skid_slice[p] & room_now[p]) != '0);
      skid_hold[p]  = skid_valid[p] && !skid_leave[p];
    end
  end

  // Ready for the next cycle
  // The registered ready promises that the skid register is empty or leaves at the next
  // edge, which holds whenever the queue behind it is not full.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (skid_hold[p])
        ready_next[p] = intake_open && ((skid_slice[p] & room_next[p]) != '0);
      else if (accept[p])
        ready_next[p] = intake_open && ((accept_slice[p] & room_next[p]) != '0);
      else
        ready_next[p] = intake_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid    <= '0;
      acc_req_ready <= '0;
      queue_count   <= '0;
      queue_read    <= '0;
      queue_write   <= '0;
    end else begin
      skid_valid    <= skid_hold | accept;
      acc_req_ready <= ready_next;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SLICES; s++) begin
          queue_count[p][s] <= queue_count[p][s] + {1'b0, enqueue[p][s]} - {1'b0, dequeue[p][s]};
          if (enqueue[p][s])
            queue_write[p][s] <= !queue_write[p][s];
          if (dequeue[p][s])
            queue_read[p][s] <= !queue_read[p][s];
        end
      end
    end
  end

  // Skid registers and queue entries
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic              skid_clk;
    logic [63:0]       held_req;
    logic [SLICES-1:0] held_slice;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (accept[p]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      held_req   <= acc_req[p*64 +: 64];
      held_slice <= accept_slice[p];
    end

    assign skid_req[p]   = held_req;
    assign skid_slice[p] = held_slice;

    for (genvar s = 0; s < SLICES; s++) begin : g_queue
      for (genvar e = 0; e < 2; e++) begin : g_entry
        logic        entry_clk;
        logic [63:0] entry;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (enqueue[p][s] && (queue_write[p][s] == 1'(e))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
          entry <= skid_req[p];

        assign entry_req[p][s][e] = entry;
      end
    end
  end

  // Credits of the slices' input buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit        <= '0;
    end else begin
      credit_return <= in_credit;
      for (int s = 0; s < SLICES; s++)
        credit[s] <= credit[s] + {3'd0, credit_return[s]} - {3'd0, send[s]};
    end
  end

  // Output registers toward the slices
  // The winner's request is picked with one-hot selects over the skid register and both
  // queue entries of every port, a single AND-OR level per bit.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      send_req[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        send_req[s] = send_req[s]
                    | ({64{grant[s][p] && queue_empty[p][s]}} & skid_req[p])
                    | ({64{grant[s][p] && !queue_empty[p][s] && !queue_read[p][s]}} & entry_req[p][s][0])
                    | ({64{grant[s][p] && !queue_empty[p][s] && queue_read[p][s]}} & entry_req[p][s][1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= '0;
    else
      in_valid <= send;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_output
    logic        output_clk;
    logic [63:0] output_req;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (send[s]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk)
      output_req <= send_req[s];

    assign in_req[s*64 +: 64] = output_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= (skid_valid == '0) && (queue_count == '0) && (in_valid == '0);
  end

endmodule
