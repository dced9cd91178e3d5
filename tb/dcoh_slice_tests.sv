`timescale 1ns/1ps
// The slice run: thirty-eight flips at once in slice 0 with held snoops, BIST in slice 1, the
// wrapper port, and a reset in test_mode
module dcoh_slice_tests;

  import dcoh_tb_pkg::*;
  import dcoh_ref_model::*;

  localparam int FLIPS = 38;
  localparam int HELD_FLIPS = 9;
  localparam int SNOOPED = 8;

  logic [16:0] flipping [FLIPS];
  logic [27:0] snooped [SNOOPED];
  logic [1:0] all_bypass [PORTS] = '{WIR_BYPASS, WIR_BYPASS, WIR_BYPASS, WIR_BYPASS};
  logic [1:0] slice1_mbist [PORTS] = '{WIR_BYPASS, WIR_MBIST, WIR_BYPASS, WIR_BYPASS};

  task automatic tick(int count = 1);
    repeat (count) @(posedge dcoh_tb.clk);
  endtask

  function automatic bit flips_finished();
    foreach (snooped[i])
      if (!line_known(host_answered_at, snooped[i]))
        return 1'b0;
    foreach (flipping[k])
      if (state[flipping[k]] != G_DEVICE || waiting[flipping[k]] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Capture with the instruction register selected loads the active instruction of every
  // level, not what was last shifted in.
  task automatic instruction_capture();
    logic [1:0] codes [PORTS];
    logic [9:0] expected;
    wsp_op_t op;
    logic [255:0] shifted_out;

    codes = '{2'b10, 2'b11, 2'b00, 2'b11};
    dcoh_tb.set_instructions(2'b11, codes);
    expected = {2'b11, codes[0], codes[1], codes[2], codes[3]};

    op = '0;
    op.select_wir = 1'b1;
    op.bits = 10;
    op.data_in[9:0] = ~expected;
    dcoh_tb.wsp_run(op, shifted_out);

    op.capture = 1'b1;
    op.data_in[9:0] = expected;
    dcoh_tb.wsp_run(op, shifted_out);
    if (shifted_out[9:0] !== expected)
      fail($sformatf("instruction capture shifted out %03h, the active instructions are %03h", shifted_out[9:0],
                     expected));

    // Update raised with every shift, and then with the capture, changes no active
    // instruction: capture goes before shift, and shift before update. No level's code is 00,
    // and zeros are shifted in, so that an update at any of these edges would load a
    // different code into every level.
    codes = '{2'b10, 2'b11, 2'b10, 2'b11};
    dcoh_tb.set_instructions(2'b11, codes);
    expected = {2'b11, codes[0], codes[1], codes[2], codes[3]};
    op = '0;
    op.select_wir = 1'b1;
    op.update_with_shift = 1'b1;
    op.bits = 10;
    dcoh_tb.wsp_run(op, shifted_out);
    op = '0;
    op.select_wir = 1'b1;
    op.capture = 1'b1;
    op.update_with_capture = 1'b1;
    op.bits = 10;
    dcoh_tb.wsp_run(op, shifted_out);
    if (shifted_out[9:0] !== expected)
      fail($sformatf("update with every shift changed the active instructions to %03h from %03h", shifted_out[9:0],
                     expected));
    op.update_with_capture = 1'b0;
    dcoh_tb.wsp_run(op, shifted_out);
    if (shifted_out[9:0] !== expected)
      fail($sformatf("update with a capture changed the active instructions to %03h from %03h", shifted_out[9:0],
                     expected));
    dcoh_tb.set_instructions(WIR_BYPASS, all_bypass);
  endtask

  // a request to a device-bias granule leaves as a command within the limit
  task automatic expect_command(input int port, input logic [16:0] granule, input int offset, input string what);
    int waited = 0;
    dcoh_tb.send(port, line_in(granule, offset));
    while ((acc_queue[port].size() != 0 || waiting[granule] != 0) && waited < 150) begin
      tick();
      waited++;
    end
    if (waiting[granule] != 0 || acc_queue[port].size() != 0)
      fail($sformatf("%s: request to device-bias granule %05h got no command in 150 cycles", what, granule));
  endtask

  // Thirty-eight flips at once in slice 0, which take tracker entries 0 to 37 in order. The
  // first nine hold requests from three ports, the last six two more from port 3 once every
  // flip has started, the others one request each. Eight flips get a snoop of an early line, in an order that gives snoop id
  // 1 to entry 8, id 2 to entry 26 and id 5 to entry 36, next to entry 37 without one. The host holds the answers back until every flip has asked for its last line, and
  // returns each snooped line dirty to its extra ownership request with the data held. The
  // flips without a snoop must finish meanwhile, and those with one must wait.
  task automatic slice0_flips();
    logic [16:0] alone;
    logic [16:0] last;
    logic [27:0] late_snoop;
    logic [27:0] fillers [2];
    int order [SNOOPED];
    bit snooped_flip [FLIPS];
    longint unsigned started;
    int waited;
    int unsigned answered;
    bit ready;

    alone = make_granule(0, 12, 0, 200);
    last = make_granule(0, 13, 1, 200);
    flipping[0] = alone;
    flipping[1] = last;
    flipping[2] = make_granule(0, 14, 0, 200);
    for (int k = 3; k < FLIPS; k++)
      flipping[k] = make_granule(0, 20 + k, k % 2, 201 + k);

    // one tracker entry each, in this order
    foreach (flipping[k])
      dcoh_tb.send(0, line_in(flipping[k], 1000));
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < HELD_FLIPS; k++)
        dcoh_tb.send(1 + (i + k) % 2, line_in(flipping[k], 1001 + i), 4'(i % 2));

    // every flip past line 8, then the snoops in this order, which gives them ids 0 to 7
    waited = 0;
    do begin
      ready = 1'b1;
      foreach (flipping[k])
        if (next_line[flipping[k]] <= 8)
          ready = 1'b0;
      if (!ready) begin
        tick();
        waited++;
      end
    end while (!ready && waited < 8000);
    if (!ready)
      fail("the thirty-eight flips in slice 0 did not all start");
    // the last six flips' further requests, once every flip holds its entry
    for (int i = 0; i < 2; i++)
      for (int k = FLIPS - 6; k < FLIPS; k++)
        dcoh_tb.send(3, line_in(flipping[k], 1001 + i));
    tick(60);
    note($sformatf("thirty-eight flips in slice 0 under way, %0d ownership requests so far", own_requests_seen));

    host_rsp_ready_permille = 0;
    answered = snoops_answered;
    host_snoop_dirty_permille = 1000;
    order = '{1, 8, 26, 2, 3, 36, 5, 6};
    foreach (order[i]) begin
      snooped[i] = line_in(flipping[order[i]], 3);
      snooped_flip[order[i]] = 1'b1;
      host_data_hold[snooped[i]] = 1'b1;
      host_snoop_queue.push_back(snooped[i]);
    end

    // Slow responses keep the flips' last lines open after their last requests.
    waited = 0;
    while (next_line[alone] < LINES_PER_GRANULE - 100 && waited < 90000) begin
      tick();
      waited++;
    end
    host_delay_min = 30;
    host_delay_max = 50;
    do begin
      ready = 1'b1;
      foreach (flipping[k])
        if (next_line[flipping[k]] < LINES_PER_GRANULE)
          ready = 1'b0;
      if (!ready) begin
        tick();
        waited++;
      end
    end while (!ready && waited < 100000);
    if (!ready)
      fail("the thirty-eight flips in slice 0 did not all ask for their last lines");

    // A snoop holds only the flip that it is attached to: every flip without a snoop finishes
    // and releases its requests while the host still holds the answers, and every flip with
    // one keeps its requests.
    waited = 0;
    do begin
      ready = 1'b1;
      foreach (flipping[k])
        if (!snooped_flip[k] && waiting[flipping[k]] != 0)
          ready = 1'b0;
      if (!ready) begin
        tick();
        waited++;
      end
    end while (!ready && waited < 400);
    foreach (flipping[k])
      if (!snooped_flip[k] && waiting[flipping[k]] != 0)
        fail($sformatf("granule %05h of entry %0d, with no snoop, still holds %0d requests while the host holds the other flips' answers",
                       flipping[k], k, waiting[flipping[k]]));
      else if (snooped_flip[k] && (waiting[flipping[k]] == 0 || is_device(flipping[k])))
        fail($sformatf("granule %05h of entry %0d released its requests while the host held its snoop answer",
                       flipping[k], k));
    if (snoops_answered != answered)
      fail($sformatf("%0d snoop answers taken while the host held them", snoops_answered - answered));

    // The answers go while the host takes no ownership request, so the extra requests wait in
    // the slice.
    host_req_ready_permille = 0;
    host_rsp_ready_permille = 1000;
    tick(100);
    note($sformatf("granule %05h released its requests after its last line, %0d snoop answers taken", alone,
                   snoops_answered - answered));
    expect_command(0, alone, 20, "extra requests waiting for the host");

    // the extra requests go out, and their lines wait for the data
    host_req_ready_permille = 1000;
    waited = 0;
    do begin
      ready = 1'b1;
      foreach (snooped[i])
        if (!line_known(host_requested_at, snooped[i]) ||
            line_value(host_requested_at, snooped[i]) <= line_value(host_answered_at, snooped[i]))
          ready = 1'b0;
      if (!ready) begin
        tick();
        waited++;
      end
    end while (!ready && waited < 400);
    if (!ready)
      fail("the extra ownership requests of the snooped lines did not all reach the host");
    expect_command(0, alone, 21, "extra requests waiting for their data");

    // With the snoop rows free again, two snoops of idle granules in slices 1 and 3 take ids 0
    // and 1, and a snoop of a line of entry 1's flip takes id 2. Then the data of entry 26's
    // line comes back: its flip finishes while the host holds the answer of id 2.
    host_rsp_ready_permille = 0;
    answered = snoops_answered;
    fillers[0] = line_in(make_granule(1, 15, 0, 200), 7);
    fillers[1] = line_in(make_granule(3, 15, 0, 200), 7);
    late_snoop = line_in(flipping[1], 500);
    host_snoop_queue.push_back(fillers[0]);
    host_snoop_queue.push_back(fillers[1]);
    host_snoop_queue.push_back(late_snoop);
    waited = 0;
    while (!snoop_taken_at.exists(late_snoop) && waited < 300) begin
      tick();
      waited++;
    end
    tick(40);
    host_data_hold.delete(snooped[2]);
    waited = 0;
    while (waiting[flipping[26]] != 0 && waited < 400) begin
      tick();
      waited++;
    end
    if (waiting[flipping[26]] != 0 || !is_device(flipping[26]))
      fail($sformatf("granule %05h of entry 26 did not finish while the host held the answer of a snoop of another flip",
                     flipping[26]));
    if (snoops_answered != answered)
      fail($sformatf("%0d snoop answers taken while the host held them", snoops_answered - answered));

    foreach (snooped[i])
      host_data_hold.delete(snooped[i]);
    host_rsp_ready_permille = 1000;
    host_delay_min = 0;
    host_delay_max = 2;
    waited = 0;
    while (!(flips_finished() && line_known(host_answered_at, late_snoop)) && waited < 6000) begin
      tick();
      waited++;
    end
    if (!flips_finished())
      fail("the thirty-eight flips in slice 0 did not finish after the snooped lines came back");
    foreach (snooped[i])
      dcoh_tb.expect_request_after_answer(snooped[i], granule_of(snooped[i]), "snoop held during many flips");
    dcoh_tb.expect_request_after_answer(late_snoop, flipping[1], "snoop of a flip waiting for its data");

    // the last flip's bias write in bank 1 left the first granule's bit in bank 0
    started = flips_started;
    expect_command(0, alone, 9, "after the thirty-eight flips");
    expect_command(1, last, 9, "after the thirty-eight flips");

    // A snoop writes host bias into bank 0 word 200 while bank 1 is looked up every cycle at
    // another word. The other bit of the word stays, and the snooped granule flips again.
    for (int i = 0; i < 200; i++)
      dcoh_tb.send(0, line_in(flipping[3], 100 + i), 4'(i % 2));
    tick(60);
    host_snoop_queue.push_back(line_in(flipping[2], 50));
    waited = 0;
    while ((acc_queue[0].size() != 0 || waiting[flipping[3]] != 0 ||
            !line_known(host_answered_at, line_in(flipping[2], 50))) && waited < 1000) begin
      tick();
      waited++;
    end
    expect_command(1, alone, 10, "after a snoop in its bias word");
    if (flips_started != started)
      fail("a request to a granule of the thirty-eight flips started another flip");
    dcoh_tb.send(2, line_in(flipping[2], 51));
    tick(80);
    if (state[flipping[2]] != G_FLIPPING)
      fail($sformatf("snooped granule %05h did not start a flip at its next request", flipping[2]));
  endtask

  // Slice 1 runs March and keeps its instruction through two updates.
  task automatic slice1_bist();
    logic [15:0] top_result;
    logic [28:0] slice_result [PORTS];
    wsp_op_t op;
    logic [255:0] shifted_out;
    int polls;

    instruction_capture();

    dcoh_tb.set_instructions(WIR_BYPASS, slice1_mbist);
    polls = 0;
    do begin
      tick(polls == 0 ? 2600 : 600);
      dcoh_tb.read_results(1'b0, 4'b0010, top_result, slice_result);
      polls++;
    end while (!dcoh_tb.slice_done(slice_result[1]) && polls < 6);
    if (!dcoh_tb.slice_done(slice_result[1]))
      fail("slice 1 BIST did not finish");
    dcoh_tb.check_slice_result(1, slice_result[1]);

    // an update of the data register, then the same instructions again
    op = '0;
    op.update = 1'b1;
    dcoh_tb.wsp_run(op, shifted_out);
    dcoh_tb.set_instructions(WIR_BYPASS, slice1_mbist);
    dcoh_tb.read_results(1'b0, 4'b0010, top_result, slice_result);
    if (!dcoh_tb.slice_done(slice_result[1]))
      fail($sformatf("slice 1 BIST result %08h after updates that kept MBIST, March done before", slice_result[1]));
    dcoh_tb.check_slice_result(1, slice_result[1]);
    dcoh_tb.set_instructions(WIR_BYPASS, all_bypass);
    on_slice_clear(1);
  endtask

  // Bypass registers pass the data in test_mode, where the reset synchronizers pass wrstn raw.
  task automatic wrapper_in_test_mode();
    wsp_op_t op;
    logic [255:0] shifted_out;

    @(negedge dcoh_tb.wrck);
    dcoh_tb.test_mode = 1'b1;
    op = '0;
    op.bits = 32;
    op.data_in[31:0] = 32'h5A9C_3AE5;
    dcoh_tb.wsp_run(op, shifted_out);
    for (int i = 0; i < 27; i++)
      if (shifted_out[5 + i] !== op.data_in[i]) begin
        fail($sformatf("wrapper data path in test_mode shifted out %08h for %08h", shifted_out[31:0],
                       op.data_in[31:0]));
        break;
      end
    @(negedge dcoh_tb.wrck);
    dcoh_tb.test_mode = 1'b0;
  endtask

  // Clocks stop with clk low, and start again at a rising edge half a period on.
  task automatic stop_clocks();
    @(negedge dcoh_tb.clk);
    dcoh_tb.clocks_stopped = 1'b1;
    #(dcoh_tb.period_ns);
  endtask

  task automatic run_clocks(input int edges);
    dcoh_tb.clocks_stopped = 1'b0;
    tick(edges);
    stop_clocks();
  endtask

  // A reset in test_mode, applied as a tester does with the clocks stopped, drops a flip of
  // slice 2 in mid-sweep; the next request to its granule starts a new flip from line 0, which
  // the reference checks request by request. Once that flip has asked for 64 lines, a core
  // reset ends the run's traffic: a whole sweep would add 2,048 ownership requests to the run
  // and check nothing that the other flips of the bench do not.
  task automatic reset_in_test_mode();
    logic [16:0] granule;
    int waited;

    granule = make_granule(2, 9, 1, 210);
    dcoh_tb.send(2, line_in(granule, 5));
    waited = 0;
    while (next_line[granule] < 40 && waited < 2000) begin
      tick();
      waited++;
    end
    if (next_line[granule] < 40)
      fail($sformatf("the flip of granule %05h did not start", granule));

    stop_clocks();
    dcoh_tb.test_mode = 1'b1;
    #(1.0);
    dcoh_tb.rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      acc_flush(p);
    #(1.0);
    run_clocks(4);
    dcoh_tb.rst_n = 1'b1;
    #(1.0);
    run_clocks(3);
    dcoh_tb.test_mode = 1'b0;
    #(1.0);
    dcoh_tb.clocks_stopped = 1'b0;

    dcoh_tb.wait_open(600, "after a reset in test_mode");
    if (state[granule] != G_HOST)
      fail($sformatf("granule %05h in state %0d after a reset in test_mode", granule, state[granule]));
    dcoh_tb.send(2, line_in(granule, 6));
    waited = 0;
    while (next_line[granule] < 64 && waited < 400) begin
      tick();
      waited++;
    end
    if (state[granule] != G_FLIPPING || next_line[granule] < 64)
      fail($sformatf("granule %05h did not flip again from line 0 after a reset in test_mode", granule));
    dcoh_tb.core_reset_pulse(10);
    dcoh_tb.wait_open(600, "after the core reset that ends the flip");
  endtask

  task automatic run();
    dcoh_tb.watchdog_cycles = 130000;
    dcoh_tb.power_up();
    next_id = 32'hF5A0_0001;
    host_dirty_permille = 0;

    fork
      slice0_flips();
      slice1_bist();
    join

    // the flip started last is cut short
    dcoh_tb.core_reset_pulse(10);
    dcoh_tb.wait_open(600, "after the core reset");
    wrapper_in_test_mode();
    reset_in_test_mode();
    dcoh_tb.finish_run(1000);
  endtask

endmodule
