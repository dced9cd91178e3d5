`timescale 1ns/1ps
// Host side of the link: a cache state per line, answers to ownership requests, and snoops
module dcoh_host_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         d2h_req_valid,
  output logic         d2h_req_ready,
  input  logic [27:0]  d2h_req_line,
  input  logic [6:0]   d2h_req_tag,
  output logic         h2d_rsp_valid,
  input  logic         h2d_rsp_ready,
  output logic [6:0]   h2d_rsp_tag,
  output logic         h2d_rsp_dirty,
  output logic         h2d_data_valid,
  input  logic         h2d_data_ready,
  output logic [6:0]   h2d_data_tag,
  output logic         h2d_data_beat,
  output logic [255:0] h2d_data,
  output logic         h2d_req_valid,
  input  logic         h2d_req_ready,
  output logic [27:0]  h2d_req_line,
  output logic [7:0]   h2d_req_tag,
  input  logic         d2h_rsp_valid,
  output logic         d2h_rsp_ready,
  input  logic [7:0]   d2h_rsp_tag
);

  import dcoh_tb_pkg::*;

  localparam byte NOT_OWNED = 0;
  localparam byte OWNED_CLEAN = 1;
  localparam byte OWNED_DIRTY = 2;

  // steps of an answer, sent strictly in turn
  localparam byte STEP_RESPONSE = 0;
  localparam byte STEP_BEAT0 = 1;
  localparam byte STEP_BEAT1 = 2;

  typedef struct packed {
    int unsigned serial;
    logic [6:0] tag;
    logic [27:0] line;
    bit dirty;
    logic [511:0] data;
    logic [2:0][7:0] steps;
    int unsigned count;
    int unsigned next;
    longint unsigned ready_at;
    bit on_channel;
  } job_t;

  line_values_t cache [logic [16:0]];
  job_t jobs [$];
  logic [27:0] open_snoops [logic [7:0]];
  logic [7:0] next_snoop_tag = '0;
  int unsigned nonce = 0;

  int unsigned next_serial = 1;

  // messages on show
  bit rsp_on = 1'b0;
  bit rsp_stale = 1'b0;
  logic [6:0] rsp_tag = '0;
  bit rsp_dirty = 1'b0;
  int unsigned rsp_serial = 0;
  bit data_on = 1'b0;
  bit data_stale = 1'b0;
  logic [6:0] data_tag = '0;
  bit data_beat = 1'b0;
  logic [255:0] data_word = '0;
  int unsigned data_serial = 0;
  bit snoop_on = 1'b0;
  logic [7:0] snoop_tag = '0;
  logic [27:0] snoop_line = '0;

  initial begin
    d2h_req_ready = 1'b0;
    h2d_rsp_valid = 1'b0;
    h2d_rsp_tag = '0;
    h2d_rsp_dirty = 1'b0;
    h2d_data_valid = 1'b0;
    h2d_data_tag = '0;
    h2d_data_beat = 1'b0;
    h2d_data = '0;
    h2d_req_valid = 1'b0;
    h2d_req_line = '0;
    h2d_req_tag = '0;
    d2h_rsp_ready = 1'b0;
  end

  function automatic logic [511:0] line_data(logic [27:0] line);
    logic [511:0] data;
    nonce++;
    for (int w = 0; w < 16; w++)
      data[w*32 +: 32] = $urandom();
    data[27:0] = line;
    data[63:32] = nonce;
    data[283:256] = line;
    data[319:288] = nonce;
    return data;
  endfunction

  function automatic int find_job(int unsigned serial);
    foreach (jobs[i])
      if (jobs[i].serial == serial)
        return i;
    return -1;
  endfunction

  // an ownership request: give the line up and plan the answer
  function automatic void take_request(logic [27:0] line, logic [6:0] tag);
    job_t job;
    byte line_state;
    byte place;
    bit junk_beat;
    bit beat_swap;
    logic [27:0] key;
    key = line;
    if (line_known(cache, key))
      line_state = byte'(line_value(cache, key));
    else
      line_state = ($urandom_range(999) < host_dirty_permille) ? OWNED_DIRTY : OWNED_CLEAN;
    place = PLACE_RANDOM;
    junk_beat = 1'b0;
    if (host_plan.exists(key)) begin
      line_state = host_plan[key].dirty ? OWNED_DIRTY : OWNED_CLEAN;
      place = host_plan[key].place;
      junk_beat = place == PLACE_JUNK_BEAT;
      host_plan.delete(key);
    end
    set_line_value(cache, key, NOT_OWNED);
    set_line_value(host_requested_at, key, cycle);

    job = '0;
    job.serial = next_serial;
    next_serial++;
    job.tag = tag;
    job.line = line;
    job.dirty = line_state == OWNED_DIRTY;
    job.ready_at = cycle + $urandom_range(host_delay_max, host_delay_min);
    if (!job.dirty) begin
      job.steps[0] = STEP_RESPONSE;
      job.count = 1;
      // a beat after a clean response, which the agent must drop
      if (junk_beat) begin
        job.steps[1] = STEP_BEAT0;
        job.count = 2;
        job.data = line_data(line);
      end
    end else begin
      job.data = line_data(line);
      job.count = 3;
      if (place == PLACE_RANDOM || place == PLACE_JUNK_BEAT)
        place = byte'($urandom_range(PLACE_AROUND, PLACE_BEFORE));
      beat_swap = $urandom_range(1);
      case (place)
        PLACE_BEFORE: job.steps = {STEP_RESPONSE, beat_swap ? STEP_BEAT0 : STEP_BEAT1, beat_swap ? STEP_BEAT1 : STEP_BEAT0};
        PLACE_AFTER: job.steps = {beat_swap ? STEP_BEAT0 : STEP_BEAT1, beat_swap ? STEP_BEAT1 : STEP_BEAT0, STEP_RESPONSE};
        default: job.steps = {beat_swap ? STEP_BEAT0 : STEP_BEAT1, STEP_RESPONSE, beat_swap ? STEP_BEAT1 : STEP_BEAT0};
      endcase
    end
    jobs.push_back(job);
  endfunction

  // pick the job whose next step goes on a channel
  function automatic int pick_job(bit data_channel);
    int found [$];
    foreach (jobs[i]) begin
      byte step;
      if (jobs[i].on_channel || jobs[i].ready_at > cycle)
        continue;
      step = jobs[i].steps[jobs[i].next];
      if ((step != STEP_RESPONSE) != data_channel)
        continue;
      if (data_channel && host_data_hold.exists(jobs[i].line))
        continue;
      found.push_back(i);
      if (!host_reorder)
        break;
    end
    if (found.size() == 0)
      return -1;
    return found[$urandom_range(found.size() - 1)];
  endfunction

  function automatic void step_done(int index);
    jobs[index].on_channel = 1'b0;
    jobs[index].next++;
    jobs[index].ready_at = cycle + $urandom_range(host_step_gap_max);
    if (jobs[index].steps[jobs[index].next - 1] == STEP_RESPONSE)
      set_line_value(host_responded_at, jobs[index].line, cycle);
    if (jobs[index].next == jobs[index].count)
      jobs.delete(index);
  endfunction

  // the steps that a job has not sent yet, as old-epoch messages
  function automatic void keep_stale(job_t job, int unsigned serial);
    for (int k = job.next; k < job.count; k++) begin
      raw_message_t message;
      message = '0;
      message.tag = job.tag;
      message.dirty = job.dirty;
      message.is_data = job.steps[k] != STEP_RESPONSE;
      message.beat = job.steps[k] == STEP_BEAT1;
      message.data = message.beat ? job.data[511:256] : job.data[255:0];
      message.from_job = 1'b1;
      message.epoch_serial = serial;
      host_inject.push_back(message);
    end
  endfunction

  function automatic bit send_injected();
    raw_message_t message;
    message = host_inject.pop_front();
    if (message.from_job && host_resets - message.epoch_serial > 1)
      fail($sformatf("host sent a message of tag %02h from before the last two core resets", message.tag));
    return message.from_job;
  endfunction

  bit in_reset = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      // The host's coherence state is reset with the core. Old-epoch messages still waiting
      // from the reset before are discarded, so that none outlives two resets.
      if (!in_reset) begin
        in_reset = 1'b1;
        foreach (host_inject[i])
          if (host_inject[i].from_job)
            host_stale_discarded++;
        host_stale_discarded += rsp_on && rsp_stale;
        host_stale_discarded += data_on && data_stale;
        host_inject.delete();
        if (host_keep_stale)
          foreach (jobs[i])
            keep_stale(jobs[i], host_resets);
        host_resets++;
      end
      foreach (jobs[i])
        host_stale_tags.push_back(jobs[i].tag);
      jobs.delete();
      cache.delete();
      open_snoops.delete();
      rsp_on = 1'b0;
      data_on = 1'b0;
      snoop_on = 1'b0;
      rsp_serial = 0;
      data_serial = 0;
      d2h_req_ready <= 1'b0;
      d2h_rsp_ready <= 1'b0;
    end else begin
      int index;
      in_reset = 1'b0;

      // transfers of the host's own messages
      if (rsp_on && h2d_rsp_ready === 1'b1) begin
        host_stale_sent += rsp_stale;
        index = find_job(rsp_serial);
        if (index >= 0)
          step_done(index);
        rsp_on = 1'b0;
      end
      if (data_on && h2d_data_ready === 1'b1) begin
        host_stale_sent += data_stale;
        index = find_job(data_serial);
        if (index >= 0)
          step_done(index);
        data_on = 1'b0;
      end
      if (snoop_on && h2d_req_ready === 1'b1) begin
        open_snoops[snoop_tag] = snoop_line;
        void'(host_snoop_queue.pop_front());
        snoop_on = 1'b0;
      end

      // messages from the agent
      if (d2h_req_valid === 1'b1 && d2h_req_ready)
        take_request(d2h_req_line, d2h_req_tag);
      if (d2h_rsp_valid === 1'b1 && d2h_rsp_ready && open_snoops.exists(d2h_rsp_tag)) begin
        logic [27:0] key;
        key = open_snoops[d2h_rsp_tag];
        set_line_value(cache, key, ($urandom_range(999) < host_snoop_dirty_permille) ? OWNED_DIRTY : OWNED_CLEAN);
        set_line_value(host_answered_at, key, cycle);
        open_snoops.delete(d2h_rsp_tag);
      end

      // response channel, injected messages first
      if (!rsp_on && !host_hold) begin
        rsp_serial = 0;
        if (host_inject.size() > 0 && !host_inject[0].is_data) begin
          rsp_tag = host_inject[0].tag;
          rsp_dirty = host_inject[0].dirty;
          rsp_on = 1'b1;
          rsp_stale = send_injected();
        end else begin
          index = pick_job(1'b0);
          if (index >= 0) begin
            jobs[index].on_channel = 1'b1;
            rsp_serial = jobs[index].serial;
            rsp_tag = jobs[index].tag;
            rsp_dirty = jobs[index].dirty;
            rsp_on = 1'b1;
            rsp_stale = 1'b0;
          end
        end
      end

      // data channel
      if (!data_on && !host_hold) begin
        data_serial = 0;
        if (host_inject.size() > 0 && host_inject[0].is_data) begin
          data_tag = host_inject[0].tag;
          data_beat = host_inject[0].beat;
          data_word = host_inject[0].data;
          data_on = 1'b1;
          data_stale = send_injected();
        end else begin
          index = pick_job(1'b1);
          if (index >= 0) begin
            jobs[index].on_channel = 1'b1;
            data_serial = jobs[index].serial;
            data_tag = jobs[index].tag;
            data_beat = jobs[index].steps[jobs[index].next] == STEP_BEAT1;
            data_word = data_beat ? jobs[index].data[511:256] : jobs[index].data[255:0];
            data_on = 1'b1;
            data_stale = 1'b0;
          end
        end
      end

      // snoops, at most eight open, each with a tag of its own
      if (!snoop_on && host_snoop_queue.size() > 0 && open_snoops.num() < SNOOP_LIMIT) begin
        while (open_snoops.exists(next_snoop_tag))
          next_snoop_tag++;
        snoop_tag = next_snoop_tag;
        snoop_line = host_snoop_queue[0];
        snoop_on = 1'b1;
        next_snoop_tag++;
      end

      d2h_req_ready <= $urandom_range(999) < host_req_ready_permille;
      d2h_rsp_ready <= $urandom_range(999) < host_rsp_ready_permille;
    end

    h2d_rsp_valid <= rsp_on;
    h2d_rsp_tag <= rsp_tag;
    h2d_rsp_dirty <= rsp_dirty;
    h2d_data_valid <= data_on;
    h2d_data_tag <= data_tag;
    h2d_data_beat <= data_beat;
    h2d_data <= data_word;
    h2d_req_valid <= snoop_on;
    h2d_req_tag <= snoop_tag;
    h2d_req_line <= snoop_line;
    host_jobs = jobs.size();
    host_snoops_open = open_snoops.num() + (snoop_on ? 1 : 0);
  end

endmodule
