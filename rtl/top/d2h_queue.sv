// Device-to-host ownership requests. Each slice's flip requests wait in a buffer of five,
// and a round-robin arbiter picks one a cycle. The request reserves a free recall entry,
// whose number with the epoch bit becomes the request's tag, and is held in the d2h_req
// register until the host takes it. A request is held back while a snoop of the same line
// is being checked or answered, so an answer never goes out while its line is recalled.
module d2h_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,

  input  logic [3:0]   own_valid,
  input  logic [111:0] own_line,
  input  logic [23:0]  own_entry,
  output logic [3:0]   own_credit,

  output logic         d2h_req_valid,
  input  logic         d2h_req_ready,
  output logic [27:0]  d2h_req_line,
  output logic [6:0]   d2h_req_tag,

  input  logic [2:0]   hold_valid,
  input  logic [83:0]  hold_line,

  output logic         reserve_valid,
  output logic [5:0]   reserve_entry,
  output logic [27:0]  reserve_line,
  output logic [5:0]   reserve_tracker,

  input  logic         free_rsp_valid,
  input  logic [5:0]   free_rsp_entry,
  input  logic         free_wb_valid,
  input  logic [5:0]   free_wb_entry,

  output logic         idle
);

  localparam int SLICES  = 4;
  localparam int ENTRIES = 64;

  // Ownership buffers, five slots for each slice
  // A slice decides a request two edges before it reaches the boundary register, so its
  // credit loop is five cycles long: five slots let a slice flipping alone send one request
  // a cycle.
  localparam int SLOTS = 5;

  logic [SLICES-1:0][2:0] buffer_count;
  logic [SLICES-1:0][2:0] buffer_read;
  logic [SLICES-1:0][2:0] buffer_write;
  logic [27:0]            slot_line  [SLICES][SLOTS];
  logic [5:0]             slot_entry [SLICES][SLOTS];
  logic [27:0]            head_line  [SLICES];
  logic [5:0]             head_entry [SLICES];
  logic [SLICES-1:0]      pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (own_valid[s] && (buffer_write[s] == 3'(k))) begin
          slot_line[s][k]  <= own_line[s*28 +: 28];
          slot_entry[s][k] <= own_entry[s*6 +: 6];
        end
      end
    end

    // The read pointer names slots 0 to 4 only, so each slot is selected by its own
    // compare and no index falls outside the buffer.
    always_comb begin
      head_line[s]  = 28'd0;
      head_entry[s] = 6'd0;
      for (int k = 0; k < SLOTS; k++)
        if (buffer_read[s] == 3'(k)) begin
          head_line[s]  = slot_line[s][k];
          head_entry[s] = slot_entry[s][k];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_read  <= '0;
      buffer_write <= '0;
      own_credit   <= '0;
    end else begin
      own_credit <= pop;
      for (int s = 0; s < SLICES; s++) begin
        buffer_count[s] <= buffer_count[s] + 3'(own_valid[s]) - 3'(pop[s]);
        if (own_valid[s])
          buffer_write[s] <= (buffer_write[s] == 3'(SLOTS - 1)) ? 3'd0 : buffer_write[s] + 3'd1;
        if (pop[s])
          buffer_read[s] <= (buffer_read[s] == 3'(SLOTS - 1)) ? 3'd0 : buffer_read[s] + 3'd1;
      end
    end
  end

  // Arbitration
  // The winner is checked against the held snoop lines after the arbiter, and the arbiter
  // moves on even when the winner is held back, so a held line never stalls other slices.
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] grant;
  logic [27:0]       pick_line;
  logic [5:0]        pick_tracker;
  logic              held_back;
  logic              out_free;
  logic              try;
  logic              reserve;

  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] free_set;
  logic [ENTRIES-1:0] reserve_set;
  logic [ENTRIES-1:0] free_select;
  logic               entry_free;
  logic [5:0]         free_entry;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      request[s] = (buffer_count[s] != 3'd0);
  end

  assign out_free = !d2h_req_valid || d2h_req_ready;
  assign try      = (request != '0) && out_free && entry_free;

  round_robin #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (try),
    .grant   (grant)
  );

  always_comb begin
    pick_line    = '0;
    pick_tracker = '0;
    for (int s = 0; s < SLICES; s++) begin
      pick_line    = pick_line | (grant[s] ? head_line[s] : 28'd0);
      pick_tracker = pick_tracker | (grant[s] ? head_entry[s] : 6'd0);
    end
  end

  always_comb begin
    held_back = 1'b0;
    for (int h = 0; h < 3; h++)
      held_back = held_back || (hold_valid[h] && (hold_line[h*28 +: 28] == pick_line));
  end

  assign reserve = try && !held_back;
  assign pop     = reserve ? grant : '0;

  // Recall entries
  always_comb begin
    logic lower_used;
    lower_used = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      free_select[e] = !in_use[e] && lower_used;
      lower_used     = lower_used && in_use[e];
    end
  end

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (free_select[e])
        free_entry = free_entry | 6'(e);
  end

  assign entry_free  = (in_use != '1);
  assign reserve_set = reserve ? free_select : '0;

  always_comb begin
    free_set = '0;
    if (free_rsp_valid)
      free_set[free_rsp_entry] = 1'b1;
    if (free_wb_valid)
      free_set[free_wb_entry] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use        <= '0;
      d2h_req_valid <= 1'b0;
      reserve_valid <= 1'b0;
    end else begin
      in_use        <= (in_use & ~free_set) | reserve_set;
      d2h_req_valid <= reserve || (d2h_req_valid && !d2h_req_ready);
      reserve_valid <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      d2h_req_line    <= pick_line;
      d2h_req_tag     <= {epoch, free_entry};
      reserve_tracker <= pick_tracker;
    end
  end

  // The recall buffer writes the entry from the request register in the cycle after
  assign reserve_entry = d2h_req_tag[5:0];
  assign reserve_line  = d2h_req_line;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= (buffer_count == '0) && !d2h_req_valid && !reserve_valid;
  end

endmodule
