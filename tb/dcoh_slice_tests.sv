`timescale 1ns/1ps
// The slice run: nine flips at once in slice 0 with held snoops, BIST in slice 1, and the wrapper port
module dcoh_slice_tests;

  import dcoh_tb_pkg::*;
  import dcoh_ref_model::*;

  localparam int FLIPS = 9;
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
      if (!host_answered_at.exists(snooped[i]))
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

  // Nine flips at once in slice 0, each with held requests from two ports. Eight of them get a
  // snoop of an early line. The host holds the answers back until the flip without a snoop has
  // asked for its last line, and returns each snooped line dirty to its extra ownership request
  // with the data held. The flip without a snoop must finish meanwhile.
  task automatic slice0_flips();
    logic [16:0] alone;
    logic [16:0] last;
    int order [SNOOPED];
    longint unsigned started;
    int waited;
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
      foreach (flipping[k])
        dcoh_tb.send(1 + (i + k) % 2, line_in(flipping[k], 1001 + i), 4'(i % 2));

    // every flip past line 8, then the snoops, the one of the ninth entry third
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
    end while (!ready && waited < 3000);
    if (!ready)
      fail("the nine flips in slice 0 did not all start");
    tick(60);
    note($sformatf("nine flips in slice 0 under way, %0d ownership requests so far", own_requests_seen));

    host_rsp_ready_permille = 0;
    host_snoop_dirty_permille = 1000;
    order = '{1, 2, 8, 3, 4, 5, 6, 7};
    foreach (order[i]) begin
      snooped[i] = line_in(flipping[order[i]], 3);
      host_data_hold[snooped[i]] = 1'b1;
      host_snoop_queue.push_back(snooped[i]);
    end

    // The answers go once the flip without a snoop has asked for its last line, while the host
    // takes no ownership request, so the extra requests wait in the slice. Slow responses keep
    // that flip's last lines open until then.
    waited = 0;
    while (next_line[alone] < LINES_PER_GRANULE - 100 && waited < 30000) begin
      tick();
      waited++;
    end
    host_delay_min = 30;
    host_delay_max = 50;
    while (next_line[alone] < LINES_PER_GRANULE && waited < 30000) begin
      tick();
      waited++;
    end
    host_req_ready_permille = 0;
    host_rsp_ready_permille = 1000;
    waited = 0;
    while (waiting[alone] != 0 && waited < 300) begin
      tick();
      waited++;
    end
    if (waiting[alone] != 0)
      fail($sformatf("granule %05h, with no snoop, still holds %0d requests while extra requests of other flips wait",
                     alone, waiting[alone]));
    else
      note($sformatf("granule %05h released its requests after its last line, %0d snoop answers taken", alone,
                     snoops_answered));
    expect_command(0, alone, 20, "extra requests waiting for the host");

    // the extra requests go out, and their lines wait for the data
    host_req_ready_permille = 1000;
    tick(100);
    expect_command(0, alone, 21, "extra requests waiting for their data");
    foreach (snooped[i])
      host_data_hold.delete(snooped[i]);
    host_delay_min = 0;
    host_delay_max = 2;
    waited = 0;
    while (!flips_finished() && waited < 6000) begin
      tick();
      waited++;
    end
    if (!flips_finished())
      fail("the nine flips in slice 0 did not finish after the snooped lines came back");
    foreach (snooped[i])
      dcoh_tb.expect_request_after_answer(snooped[i], granule_of(snooped[i]), "snoop held during nine flips");

    // the last flip's bias write in bank 1 left the first granule's bit in bank 0
    started = flips_started;
    expect_command(0, alone, 9, "after the nine flips");
    expect_command(1, last, 9, "after the nine flips");

    // A snoop writes host bias into bank 0 word 200 while bank 1 is looked up every cycle at
    // another word. The other bit of the word stays, and the snooped granule flips again.
    for (int i = 0; i < 200; i++)
      dcoh_tb.send(0, line_in(flipping[3], 100 + i), 4'(i % 2));
    tick(60);
    host_snoop_queue.push_back(line_in(flipping[2], 50));
    waited = 0;
    while ((acc_queue[0].size() != 0 || waiting[flipping[3]] != 0 ||
            !host_answered_at.exists(line_in(flipping[2], 50))) && waited < 1000) begin
      tick();
      waited++;
    end
    expect_command(1, alone, 10, "after a snoop in its bias word");
    if (flips_started != started)
      fail("a request to a granule of the nine flips started another flip");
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

  task automatic run();
    dcoh_tb.watchdog_cycles = 40000;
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
    dcoh_tb.finish_run(1000);
  endtask

endmodule
