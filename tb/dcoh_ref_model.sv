`timescale 1ns/1ps
// Reference model of the agent as seen at its ports, fed by the monitor
package dcoh_ref_model;

  import dcoh_tb_pkg::*;

  // granule states
  localparam byte G_HOST = 0;
  localparam byte G_FLIPPING = 1;
  localparam byte G_REQUESTED = 2;
  localparam byte G_DEVICE = 3;
  localparam byte G_SNOOPED = 4;

  typedef struct packed {
    logic [63:0] request;
    int port;
    longint unsigned accepted_at;
    bit measured;
  } request_t;

  typedef struct packed {
    bit busy;
    logic [27:0] line;
    bit responded;
    bit dirty;
    bit [1:0] beats;
    logic [511:0] data;
    bit wb_started;
    bit wb_done;
  } recall_t;

  // accepted requests not yet seen as memory commands
  request_t requests [int unsigned];
  int unsigned order_queue [int unsigned][$];

  // bias and ownership view per granule and line
  byte state [GRANULES];
  int next_line [GRANULES];
  int released [GRANULES];
  int waiting [GRANULES];
  bit cleared [GRANULES];
  line_values_t line_released [logic [16:0]];
  int extra_allowed [logic [27:0]];
  int open_entries [logic [27:0]];

  // memory image and the newest data of each line
  localparam byte DATA_MEMORY = 1;
  localparam byte DATA_IN_FLIGHT = 2;
  byte golden_state [logic [27:0]];
  logic [511:0] newest [logic [27:0]];
  logic [511:0] memory [logic [27:0]];
  logic [255:0] partial_beat [PORTS];
  logic [27:0] partial_line [PORTS];
  int partial_entry [PORTS];
  bit partial_open [PORTS];

  recall_t recall [RECALL_ENTRIES];

  // snoops sent and not yet answered
  logic [27:0] snoop_line [logic [7:0]];
  longint unsigned snoop_taken_at [logic [27:0]];
  int unsigned snoop_barrier [logic [7:0]][$];
  int unsigned barrier_ids [$];
  int barrier_slice = -1;

  bit epoch = 1'b0;
  bit epoch_known = 1'b0;

  // counters as the registers should show them
  int unsigned flips_completed = 0;
  int unsigned snoops_answered = 0;
  int unsigned drops_expected = 0;

  // statistics
  longint unsigned commands_seen = 0;
  longint unsigned own_requests_seen = 0;
  longint unsigned extra_requests_seen = 0;
  longint unsigned writebacks_seen = 0;
  longint unsigned flips_started = 0;
  bit measure_latency = 1'b0;
  int max_latency = 0;
  longint unsigned latency_count = 0;
  longint unsigned latency_sum = 0;

  function automatic int unsigned order_key(int port, logic [16:0] granule);
    return (port << 17) | granule;
  endfunction

  function automatic string line_text(logic [27:0] line);
    return $sformatf("line %07h (granule %05h, line %0d)", line, granule_of(line), line[10:0]);
  endfunction

  function automatic void init();
    for (int g = 0; g < GRANULES; g++) begin
      state[g] = G_HOST;
      next_line[g] = 0;
      released[g] = 0;
      waiting[g] = 0;
      cleared[g] = 1'b0;
    end
    for (int e = 0; e < RECALL_ENTRIES; e++)
      recall[e] = '0;
    for (int p = 0; p < PORTS; p++) begin
      partial_open[p] = 1'b0;
      partial_beat[p] = '0;
      partial_line[p] = '0;
      partial_entry[p] = -1;
    end
    requests.delete();
    order_queue.delete();
    line_released.delete();
    extra_allowed.delete();
    open_entries.delete();
    snoop_line.delete();
    snoop_barrier.delete();
    barrier_ids.delete();
    barrier_slice = -1;
    flips_completed = 0;
    snoops_answered = 0;
    drops_expected = 0;
  endfunction

  function automatic int outstanding();
    return requests.num();
  endfunction

  function automatic int recall_busy();
    int count = 0;
    for (int e = 0; e < RECALL_ENTRIES; e++)
      if (recall[e].busy)
        count++;
    return count;
  endfunction

  function automatic bit is_device(logic [16:0] granule);
    return state[granule] == G_DEVICE;
  endfunction

  // line bookkeeping
  function automatic void release_line(logic [27:0] line);
    if (!(line_known(line_released, line) && line_value(line_released, line) != 0)) begin
      set_line_value(line_released, line, 1);
      released[granule_of(line)]++;
    end
  endfunction

  function automatic void host_takes_line(logic [27:0] line);
    if (line_known(line_released, line) && line_value(line_released, line) != 0) begin
      set_line_value(line_released, line, 0);
      released[granule_of(line)]--;
    end
  endfunction

  function automatic void entry_done(int entry);
    logic [27:0] line;
    line = recall[entry].line;
    open_entries[line]--;
    if (open_entries[line] == 0)
      open_entries.delete(line);
    recall[entry].busy = 1'b0;
    release_line(line);
  endfunction

  // accelerator port
  function automatic void on_accept(int port, logic [63:0] request, bit measured);
    int unsigned id;
    logic [16:0] granule;
    request_t entry;
    id = request_id(request);
    granule = granule_of(request[27:0]);
    if (requests.exists(id)) begin
      fail($sformatf("request %0d accepted twice", id));
      return;
    end
    entry.request = request;
    entry.port = port;
    entry.accepted_at = cycle;
    entry.measured = measured;
    requests[id] = entry;
    order_queue[order_key(port, granule)].push_back(id);
    waiting[granule]++;
  endfunction

  // memory command channel
  function automatic void on_command(int port, logic [63:0] command);
    int unsigned id;
    int unsigned key;
    logic [27:0] line;
    logic [16:0] granule;
    request_t entry;
    int latency;
    id = request_id(command);
    line = command[27:0];
    granule = granule_of(line);
    commands_seen++;
    if (!requests.exists(id)) begin
      fail($sformatf("port %0d command %016h matches no waiting request (dropped by a reset, a duplicate or altered)",
                     port, command));
      return;
    end
    entry = requests[id];
    if (entry.request != command)
      fail($sformatf("port %0d command %016h differs from request %016h", port, command, entry.request));
    if (slice_of(line) != port[1:0])
      fail($sformatf("command for %s left on memory port %0d", line_text(line), port));

    // order per accelerator port and granule
    key = order_key(entry.port, granule);
    if (order_queue[key].size() == 0 || order_queue[key][0] != id) begin
      fail($sformatf("request %0d from port %0d to granule %05h overtook request %0d", id, entry.port, granule,
                     order_queue[key].size() > 0 ? order_queue[key][0] : 0));
      for (int i = 0; i < order_queue[key].size(); i++)
        if (order_queue[key][i] == id) begin
          order_queue[key].delete(i);
          break;
        end
    end else begin
      void'(order_queue[key].pop_front());
    end
    if (order_queue[key].size() == 0)
      order_queue.delete(key);

    // no line of the granule at the host, and a flip since the last clear of its bias
    if (released[granule] != LINES_PER_GRANULE)
      fail($sformatf("command for %s while the host may hold %0d lines of its granule", line_text(line),
                     LINES_PER_GRANULE - released[granule]));
    else if (cleared[granule])
      fail($sformatf("command for %s with no flip since its bias was cleared", line_text(line)));
    if (state[granule] == G_REQUESTED) begin
      state[granule] = G_DEVICE;
      flips_completed++;
    end

    // a read finds the host's newest data of the line in memory
    if (command[47:44] == 4'd0 && golden_state.exists(line)) begin
      if (golden_state[line] == DATA_IN_FLIGHT)
        fail($sformatf("read of %s reached memory before the line's write-back", line_text(line)));
      else if (!memory.exists(line) || memory[line] != newest[line])
        fail($sformatf("read of %s finds other data in memory than the host wrote back last", line_text(line)));
    end

    latency = int'(cycle - entry.accepted_at) - 1;
    if (entry.measured) begin
      latency_count++;
      latency_sum += latency;
      if (latency > max_latency)
        max_latency = latency;
    end

    waiting[granule]--;
    requests.delete(id);
  endfunction

  // memory write-back channel
  function automatic void on_writeback(int port, bit last, logic [27:0] line, logic [255:0] data);
    int entry;
    if (!last) begin
      if (slice_of(line) != port[1:0])
        fail($sformatf("write-back of %s left on memory port %0d", line_text(line), port));
      partial_open[port] = 1'b1;
      partial_line[port] = line;
      partial_beat[port] = data;
      partial_entry[port] = -1;
      if (!open_entries.exists(line)) begin
        fail($sformatf("write-back of %s with no ownership request open for it", line_text(line)));
        return;
      end

      // a line may have two requests open, after a snoop, so match on the data
      for (int e = 0; e < RECALL_ENTRIES; e++)
        if (recall[e].busy && recall[e].line == line && recall[e].beats == 2'b11 && !recall[e].wb_started &&
            recall[e].data[255:0] == data) begin
          partial_entry[port] = e;
          recall[e].wb_started = 1'b1;
          break;
        end
      if (partial_entry[port] < 0)
        fail($sformatf("write-back beat 0 of %s matches no data that the host has sent for it", line_text(line)));
      return;
    end
    if (!partial_open[port] || partial_line[port] != line)
      return;
    partial_open[port] = 1'b0;
    memory[line] = {data, partial_beat[port]};
    writebacks_seen++;
    entry = partial_entry[port];
    if (entry < 0)
      return;
    if (data != recall[entry].data[511:256])
      fail($sformatf("write-back beat 1 of %s carries wrong data", line_text(line)));
    recall[entry].wb_done = 1'b1;
    golden_state[line] = DATA_MEMORY;
    newest[line] = recall[entry].data;
    if (recall[entry].responded && recall[entry].dirty)
      entry_done(entry);
  endfunction

  // a core reset discards a write-back that lacks beat 1
  function automatic void drop_partial_writebacks();
    for (int p = 0; p < PORTS; p++)
      partial_open[p] = 1'b0;
  endfunction

  // snoop answers
  function automatic void on_answer(logic [7:0] tag);
    logic [27:0] line;
    logic [16:0] granule;
    if (!snoop_line.exists(tag)) begin
      fail($sformatf("snoop answer with tag %02h that no open snoop has", tag));
      return;
    end
    line = snoop_line[tag];
    granule = granule_of(line);
    if (open_entries.exists(line))
      fail($sformatf("snoop %02h answered while a recall entry holds %s", tag, line_text(line)));
    if (snoop_barrier.exists(tag)) begin
      for (int i = 0; i < snoop_barrier[tag].size(); i++)
        if (requests.exists(snoop_barrier[tag][i]))
          fail($sformatf("snoop %02h answered before the earlier command of request %0d", tag,
                         snoop_barrier[tag][i]));
      snoop_barrier.delete(tag);
    end
    snoop_line.delete(tag);
    snoops_answered++;

    // the host may own the line from now on
    host_takes_line(line);
    if (state[granule] == G_DEVICE || state[granule] == G_SNOOPED)
      state[granule] = G_HOST;
    if (extra_allowed.exists(line))
      extra_allowed[line]++;
    else
      extra_allowed[line] = 1;
  endfunction

  // ownership requests
  function automatic void on_own_request(logic [27:0] line, logic [6:0] tag);
    int entry;
    logic [16:0] granule;
    int offset;
    bit sequential;
    entry = tag[5:0];
    granule = granule_of(line);
    offset = line[10:0];
    own_requests_seen++;
    if (epoch_known && tag[6] != epoch)
      fail($sformatf("ownership request for %s carries epoch %0d, expected %0d", line_text(line), tag[6], epoch));
    if (recall[entry].busy)
      fail($sformatf("ownership request for %s reuses recall entry %0d of %s", line_text(line), entry,
                     line_text(recall[entry].line)));
    if (waiting[granule] == 0)
      fail($sformatf("ownership request for %s while no request waits on its granule", line_text(line)));

    // the flip's own sequence, or one more request after a snoop
    sequential = 1'b0;
    if (state[granule] == G_FLIPPING && offset == next_line[granule]) begin
      sequential = 1'b1;
    end else if (offset == 0 && (state[granule] == G_HOST || state[granule] == G_SNOOPED ||
                                 state[granule] == G_DEVICE)) begin
      if (state[granule] == G_DEVICE)
        fail($sformatf("flip started for device-bias granule %05h", granule));
      state[granule] = G_FLIPPING;
      next_line[granule] = 0;
      flips_started++;
      sequential = 1'b1;
    end
    if (sequential) begin
      next_line[granule]++;
      if (next_line[granule] == LINES_PER_GRANULE) begin
        state[granule] = G_REQUESTED;
        cleared[granule] = 1'b0;
      end
    end else if (extra_allowed.exists(line) && extra_allowed[line] > 0) begin
      extra_allowed[line]--;
      extra_requests_seen++;
    end else begin
      fail($sformatf("ownership request for %s out of sequence (granule state %0d, next line %0d)",
                     line_text(line), state[granule], next_line[granule]));
    end

    recall[entry] = '0;
    recall[entry].busy = 1'b1;
    recall[entry].line = line;
    if (open_entries.exists(line))
      open_entries[line]++;
    else
      open_entries[line] = 1;
  endfunction

  // host responses and data
  function automatic bit stale_tag(logic [6:0] tag);
    return !epoch_known || tag[6] != epoch || !recall[tag[5:0]].busy;
  endfunction

  function automatic void on_response(logic [6:0] tag, bit dirty);
    int entry;
    entry = tag[5:0];
    if (stale_tag(tag) || recall[entry].responded) begin
      drops_expected++;
      return;
    end
    recall[entry].responded = 1'b1;
    recall[entry].dirty = dirty;
    if (!dirty) begin
      if (recall[entry].beats != 2'b00)
        fail($sformatf("bench sent data for clean %s", line_text(recall[entry].line)));
      entry_done(entry);
      return;
    end
    if (recall[entry].wb_done)
      entry_done(entry);
    else
      golden_state[recall[entry].line] = DATA_IN_FLIGHT;
  endfunction

  function automatic void on_data(logic [6:0] tag, bit beat, logic [255:0] data);
    int entry;
    entry = tag[5:0];
    if (stale_tag(tag) || (recall[entry].responded && !recall[entry].dirty) || recall[entry].beats[beat]) begin
      drops_expected++;
      return;
    end
    recall[entry].beats[beat] = 1'b1;
    if (beat)
      recall[entry].data[511:256] = data;
    else
      recall[entry].data[255:0] = data;
    golden_state[recall[entry].line] = DATA_IN_FLIGHT;
  endfunction

  // host snoops
  function automatic void on_snoop(logic [27:0] line, logic [7:0] tag);
    logic [16:0] granule;
    granule = granule_of(line);
    if (snoop_line.exists(tag))
      fail($sformatf("bench reused open snoop tag %02h", tag));
    snoop_line[tag] = line;
    snoop_taken_at[line] = cycle;
    if (state[granule] == G_DEVICE)
      state[granule] = G_SNOOPED;
    if (barrier_slice == int'(slice_of(line))) begin
      snoop_barrier[tag] = barrier_ids;
      barrier_ids.delete();
      barrier_slice = -1;
    end
  endfunction

  // resets and BIST exits
  function automatic void on_core_reset();
    logic [27:0] stale_lines [$];
    for (int g = 0; g < GRANULES; g++) begin
      state[g] = G_HOST;
      next_line[g] = 0;
      released[g] = 0;
      waiting[g] = 0;
      cleared[g] = 1'b0;
    end
    for (int e = 0; e < RECALL_ENTRIES; e++)
      recall[e] = '0;
    requests.delete();
    order_queue.delete();
    line_released.delete();
    extra_allowed.delete();
    open_entries.delete();
    snoop_line.delete();
    snoop_barrier.delete();
    barrier_ids.delete();
    barrier_slice = -1;
    foreach (golden_state[line])
      if (golden_state[line] == DATA_IN_FLIGHT)
        stale_lines.push_back(line);
    foreach (stale_lines[i])
      golden_state.delete(stale_lines[i]);
    drop_partial_writebacks();
    epoch = !epoch;
    flips_completed = 0;
    snoops_answered = 0;
    drops_expected = 0;
  endfunction

  function automatic void on_slice_clear(int slice);
    for (int g = slice; g < GRANULES; g += PORTS) begin
      if (state[g] == G_DEVICE || state[g] == G_SNOOPED)
        state[g] = G_HOST;
      cleared[g] = 1'b1;
    end
  endfunction

endpackage
