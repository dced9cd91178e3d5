`timescale 1ns/1ps
// Self-checking top-level testbench of dcoh_top
module dcoh_tb;

  import dcoh_tb_pkg::*;
  import dcoh_ref_model::*;

  // clocks and resets
  real period_ns = 1.176;
  localparam real WRCK_HALF_NS = 10.0;
  localparam real WRCK_OFFSET_NS = 3.71;

  logic clk;
  logic csr_clk;
  logic wrck;
  logic rst_n;
  logic csr_rst_n;
  logic wrstn;
  logic test_mode;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  logic [3:0]    acc_req_valid;
  logic [3:0]    acc_req_ready;
  logic [255:0]  acc_req;
  logic [3:0]    mc_cmd_valid;
  logic [255:0]  mc_cmd;
  logic [3:0]    mc_cmd_credit;
  logic [3:0]    mc_wb_valid;
  logic [3:0]    mc_wb_last;
  logic [111:0]  mc_wb_line;
  logic [1023:0] mc_wb_data;
  logic [3:0]    mc_wb_credit;
  logic [3:0]    mc_credit_init;
  logic          d2h_req_valid;
  logic          d2h_req_ready;
  logic [27:0]   d2h_req_line;
  logic [6:0]    d2h_req_tag;
  logic          h2d_rsp_valid;
  logic          h2d_rsp_ready;
  logic [6:0]    h2d_rsp_tag;
  logic          h2d_rsp_dirty;
  logic          h2d_data_valid;
  logic          h2d_data_ready;
  logic [6:0]    h2d_data_tag;
  logic          h2d_data_beat;
  logic [255:0]  h2d_data;
  logic          h2d_req_valid;
  logic          h2d_req_ready;
  logic [27:0]   h2d_req_line;
  logic [7:0]    h2d_req_tag;
  logic          d2h_rsp_valid;
  logic          d2h_rsp_ready;
  logic [7:0]    d2h_rsp_tag;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [7:0]    axil_awaddr;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [7:0]    axil_araddr;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          wsp_selectwir;
  logic          wsp_shiftwr;
  logic          wsp_capturewr;
  logic          wsp_updatewr;
  logic          wsp_wsi;
  logic          wsp_wso;

  // clk and csr_clk rise together, csr_clk at half the rate; a tester may stop both
  bit clocks_stopped = 1'b0;

  initial begin
    clk = 1'b0;
    csr_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clocks_stopped) begin
        clk = 1'b1;
        csr_clk = !csr_clk;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wrck = 1'b0;
    #(WRCK_OFFSET_NS);
    forever begin
      wrck = 1'b1;
      #(WRCK_HALF_NS);
      wrck = 1'b0;
      #(WRCK_HALF_NS);
    end
  end

  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wrstn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  dcoh_top dut (
    .clk            (clk),
    .csr_clk        (csr_clk),
    .wrck           (wrck),
    .rst_n          (rst_n),
    .csr_rst_n      (csr_rst_n),
    .wrstn          (wrstn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .acc_req_valid  (acc_req_valid),
    .acc_req_ready  (acc_req_ready),
    .acc_req        (acc_req),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_cmd         (mc_cmd),
    .mc_cmd_credit  (mc_cmd_credit),
    .mc_wb_valid    (mc_wb_valid),
    .mc_wb_last     (mc_wb_last),
    .mc_wb_line     (mc_wb_line),
    .mc_wb_data     (mc_wb_data),
    .mc_wb_credit   (mc_wb_credit),
    .mc_credit_init (mc_credit_init),
    .d2h_req_valid  (d2h_req_valid),
    .d2h_req_ready  (d2h_req_ready),
    .d2h_req_line   (d2h_req_line),
    .d2h_req_tag    (d2h_req_tag),
    .h2d_rsp_valid  (h2d_rsp_valid),
    .h2d_rsp_ready  (h2d_rsp_ready),
    .h2d_rsp_tag    (h2d_rsp_tag),
    .h2d_rsp_dirty  (h2d_rsp_dirty),
    .h2d_data_valid (h2d_data_valid),
    .h2d_data_ready (h2d_data_ready),
    .h2d_data_tag   (h2d_data_tag),
    .h2d_data_beat  (h2d_data_beat),
    .h2d_data       (h2d_data),
    .h2d_req_valid  (h2d_req_valid),
    .h2d_req_ready  (h2d_req_ready),
    .h2d_req_line   (h2d_req_line),
    .h2d_req_tag    (h2d_req_tag),
    .d2h_rsp_valid  (d2h_rsp_valid),
    .d2h_rsp_ready  (d2h_rsp_ready),
    .d2h_rsp_tag    (d2h_rsp_tag),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .wsp_selectwir  (wsp_selectwir),
    .wsp_shiftwr    (wsp_shiftwr),
    .wsp_capturewr  (wsp_capturewr),
    .wsp_updatewr   (wsp_updatewr),
    .wsp_wsi        (wsp_wsi),
    .wsp_wso        (wsp_wso)
  );

  // bench components
  dcoh_acc_driver u_acc (
    .clk           (clk),
    .acc_req_valid (acc_req_valid),
    .acc_req_ready (acc_req_ready),
    .acc_req       (acc_req)
  );

  dcoh_host_model u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .d2h_req_valid  (d2h_req_valid),
    .d2h_req_ready  (d2h_req_ready),
    .d2h_req_line   (d2h_req_line),
    .d2h_req_tag    (d2h_req_tag),
    .h2d_rsp_valid  (h2d_rsp_valid),
    .h2d_rsp_ready  (h2d_rsp_ready),
    .h2d_rsp_tag    (h2d_rsp_tag),
    .h2d_rsp_dirty  (h2d_rsp_dirty),
    .h2d_data_valid (h2d_data_valid),
    .h2d_data_ready (h2d_data_ready),
    .h2d_data_tag   (h2d_data_tag),
    .h2d_data_beat  (h2d_data_beat),
    .h2d_data       (h2d_data),
    .h2d_req_valid  (h2d_req_valid),
    .h2d_req_ready  (h2d_req_ready),
    .h2d_req_line   (h2d_req_line),
    .h2d_req_tag    (h2d_req_tag),
    .d2h_rsp_valid  (d2h_rsp_valid),
    .d2h_rsp_ready  (d2h_rsp_ready),
    .d2h_rsp_tag    (d2h_rsp_tag)
  );

  for (genvar n = 0; n < PORTS; n++) begin : g_mem
    dcoh_mem_model #(.PORT(n)) u_mem (
      .clk         (clk),
      .rst_n       (rst_n),
      .cmd_valid   (mc_cmd_valid[n]),
      .cmd         (mc_cmd[n*64 +: 64]),
      .cmd_credit  (mc_cmd_credit[n]),
      .wb_valid    (mc_wb_valid[n]),
      .wb_last     (mc_wb_last[n]),
      .wb_line     (mc_wb_line[n*28 +: 28]),
      .wb_data     (mc_wb_data[n*256 +: 256]),
      .wb_credit   (mc_wb_credit[n]),
      .credit_init (mc_credit_init[n])
    );
  end

  dcoh_axil_driver u_axil (
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  dcoh_wsp_driver u_wsp (
    .wrck          (wrck),
    .wrstn         (wrstn),
    .wsp_selectwir (wsp_selectwir),
    .wsp_shiftwr   (wsp_shiftwr),
    .wsp_capturewr (wsp_capturewr),
    .wsp_updatewr  (wsp_updatewr),
    .wsp_wsi       (wsp_wsi),
    .wsp_wso       (wsp_wso)
  );

  dcoh_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .acc_req_valid  (acc_req_valid),
    .acc_req_ready  (acc_req_ready),
    .acc_req        (acc_req),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_cmd         (mc_cmd),
    .mc_wb_valid    (mc_wb_valid),
    .mc_wb_last     (mc_wb_last),
    .mc_wb_line     (mc_wb_line),
    .mc_wb_data     (mc_wb_data),
    .d2h_req_valid  (d2h_req_valid),
    .d2h_req_ready  (d2h_req_ready),
    .d2h_req_line   (d2h_req_line),
    .d2h_req_tag    (d2h_req_tag),
    .h2d_rsp_valid  (h2d_rsp_valid),
    .h2d_rsp_ready  (h2d_rsp_ready),
    .h2d_rsp_tag    (h2d_rsp_tag),
    .h2d_rsp_dirty  (h2d_rsp_dirty),
    .h2d_data_valid (h2d_data_valid),
    .h2d_data_ready (h2d_data_ready),
    .h2d_data_tag   (h2d_data_tag),
    .h2d_data_beat  (h2d_data_beat),
    .h2d_data       (h2d_data),
    .h2d_req_valid  (h2d_req_valid),
    .h2d_req_ready  (h2d_req_ready),
    .h2d_req_line   (h2d_req_line),
    .h2d_req_tag    (h2d_req_tag),
    .d2h_rsp_valid  (d2h_rsp_valid),
    .d2h_rsp_ready  (d2h_rsp_ready),
    .d2h_rsp_tag    (d2h_rsp_tag)
  );

  dcoh_protocol_checker u_checker (
    .clk            (clk),
    .csr_clk        (csr_clk),
    .rst_n          (rst_n),
    .csr_rst_n      (csr_rst_n),
    .acc_req_valid  (acc_req_valid),
    .acc_req_ready  (acc_req_ready),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_wb_valid    (mc_wb_valid),
    .mc_wb_last     (mc_wb_last),
    .mc_wb_line     (mc_wb_line),
    .mc_credit_init (mc_credit_init),
    .d2h_req_valid  (d2h_req_valid),
    .d2h_req_ready  (d2h_req_ready),
    .d2h_req_line   (d2h_req_line),
    .d2h_req_tag    (d2h_req_tag),
    .h2d_rsp_valid  (h2d_rsp_valid),
    .h2d_rsp_ready  (h2d_rsp_ready),
    .h2d_data_valid (h2d_data_valid),
    .h2d_data_ready (h2d_data_ready),
    .h2d_req_valid  (h2d_req_valid),
    .h2d_req_ready  (h2d_req_ready),
    .d2h_rsp_valid  (d2h_rsp_valid),
    .d2h_rsp_ready  (d2h_rsp_ready),
    .d2h_rsp_tag    (d2h_rsp_tag),
    .axil_awready   (axil_awready),
    .axil_wready    (axil_wready),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arready   (axil_arready),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  dcoh_slice_tests u_slice_tests ();

  // ---------------------------------------------------------------------------------------------
  // run control

  string test_name = "";
  longint unsigned watchdog_cycles = 100000;
  bit ports_must_close = 1'b0;

  task automatic end_run();
    $display("summary: %0d requests accepted, %0d commands, %0d ownership requests (%0d extra), %0d write-backs",
             accepted_total, commands_seen, own_requests_seen, extra_requests_seen, writebacks_seen);
    $display("summary: %0d flips started, %0d completed, %0d snoops answered", flips_started, flips_completed,
             snoops_answered);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      end_run();
    end
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      end_run();
    end
  end

  // the top's BIST state holds every accelerator port
  always @(posedge clk)
    if (ports_must_close && rst_n === 1'b1 && acc_req_ready !== 4'b0)
      fail($sformatf("acc_req_ready %b while the top is in its BIST state", acc_req_ready));

  // csr_clk edges since csr_rst_n was last released, and the edge of the first read transfer after it
  int csr_edges = 0;
  int csr_first_read_edge = 0;
  always @(posedge csr_clk)
    if (csr_rst_n !== 1'b1) begin
      csr_edges = 0;
      csr_first_read_edge = 0;
    end else begin
      csr_edges++;
      if (csr_first_read_edge == 0 && axil_arvalid === 1'b1 && axil_arready === 1'b1)
        csr_first_read_edge = csr_edges;
    end

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // register port

  task automatic csr_access(input axil_op_t op, output axil_result_t result);
    int waited = 0;
    axil_ops.push_back(op);
    while (axil_results.size() == 0) begin
      @(posedge csr_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %02h got no response", op.addr));
        axil_ops.delete();
        result = '0;
        result.aborted = 1'b1;
        return;
      end
    end
    result = axil_results.pop_front();
  endtask

  task automatic csr_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axil_op_t op;
    axil_result_t result;
    op = '0;
    op.kind = AXI_READ;
    op.addr = addr;
    op.ready_delay = $urandom_range(2);
    csr_access(op, result);
    data = result.read_data;
    resp = result.read_resp;
  endtask

  task automatic csr_write(input logic [7:0] addr, input logic [31:0] data, input byte order,
                           output logic [1:0] resp);
    axil_op_t op;
    axil_result_t result;
    op = '0;
    op.kind = AXI_WRITE;
    op.order = order;
    op.addr = addr;
    op.data = data;
    op.ready_delay = $urandom_range(2);
    csr_access(op, result);
    resp = result.write_resp;
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    csr_read(addr, data, resp);
    if (resp !== RESP_OKAY || data !== expected)
      fail($sformatf("%s: register %02h reads %08h (resp %0d), expected %08h", what, addr, data, resp, expected));
  endtask

  task automatic expect_status(input bit core_ready, input bit bist_active, input string what);
    expect_register(REG_STATUS, {29'd0, epoch, bist_active, core_ready}, what);
  endtask

  task automatic check_counters(input string what);
    expect_register(REG_FLIP_COUNT, flips_completed, {what, ", FLIP_COUNT"});
    expect_register(REG_SNOOP_COUNT, snoops_answered, {what, ", SNOOP_COUNT"});
    expect_register(REG_DROP_COUNT, drops_expected, {what, ", DROP_COUNT"});
  endtask

  // ---------------------------------------------------------------------------------------------
  // wrapper serial port

  task automatic wsp_run(input wsp_op_t op, output logic [255:0] shifted_out);
    longint unsigned limit;
    limit = cycle + (op.bits + 8) * 2 * int'(WRCK_HALF_NS / period_ns + 1.0) + 100;
    wsp_ops.push_back(op);
    while (wsp_results.size() == 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("wrapper port operation did not finish");
        shifted_out = '0;
        return;
      end
    end
    shifted_out = wsp_results.pop_front();
  endtask

  // the first bit shifted in ends at slice 3, the far end of the path
  task automatic set_instructions(input logic [1:0] top, input logic [1:0] slice [PORTS]);
    wsp_op_t op;
    logic [255:0] shifted_out;
    op = '0;
    op.select_wir = 1'b1;
    op.update = 1'b1;
    op.bits = 10;
    op.data_in[9:0] = {top, slice[0], slice[1], slice[2], slice[3]};
    wsp_run(op, shifted_out);
  endtask

  // The results leave slice 3 first and the top last. With shifts given, only that many bits
  // are shifted out after the capture, and the results beyond them read as zero.
  task automatic read_results(input bit top_mbist, input logic [3:0] slice_mbist, output logic [15:0] top_result,
                              output logic [28:0] slice_result [PORTS], input int shifts = 0);
    wsp_op_t op;
    logic [255:0] shifted_out;
    int offset;
    op = '0;
    op.capture = 1'b1;
    op.bits = top_mbist ? TOP_RESULT_BITS : 1;
    for (int s = 0; s < PORTS; s++)
      op.bits += slice_mbist[s] ? SLICE_RESULT_BITS : 1;
    if (shifts > 0 && shifts < op.bits)
      op.bits = shifts;
    wsp_run(op, shifted_out);
    for (int i = op.bits; i < 256; i++)
      shifted_out[i] = 1'b0;
    offset = 0;
    for (int s = PORTS - 1; s >= 0; s--) begin
      slice_result[s] = '0;
      if (slice_mbist[s]) begin
        slice_result[s] = shifted_out[offset +: SLICE_RESULT_BITS];
        offset += SLICE_RESULT_BITS;
      end else begin
        offset += 1;
      end
    end
    top_result = top_mbist ? shifted_out[offset +: TOP_RESULT_BITS] : '0;
  endtask

  function automatic bit slice_done(logic [28:0] result);
    return result[0] && result[10] && result[20];
  endfunction

  function automatic bit top_done(logic [15:0] result);
    return result[0] && result[8];
  endfunction

  function automatic void check_slice_result(int slice, logic [28:0] result);
    if (!(result[1] && result[9:2] == 0))
      fail($sformatf("slice %0d bias bank 0 BIST: pass %0d, first failing address %0d", slice, result[1], result[9:2]));
    if (!(result[11] && result[19:12] == 0))
      fail($sformatf("slice %0d bias bank 1 BIST: pass %0d, first failing address %0d", slice, result[11],
                     result[19:12]));
    if (!(result[21] && result[28:22] == 0))
      fail($sformatf("slice %0d queue SRAM BIST: pass %0d, first failing address %0d", slice, result[21],
                     result[28:22]));
  endfunction

  // the clk cycle of the last capture on the wrapper port
  longint unsigned captured_at = 0;
  always @(posedge wrck)
    if (wsp_capturewr === 1'b1)
      captured_at = cycle;

  function automatic void check_march_not_done(int slice, logic [28:0] result, longint unsigned earliest_start);
    if (captured_at < earliest_start + 2400 && (result[0] || result[10]))
      fail($sformatf("slice %0d bias BIST done %0d cycles after its March could begin (result %08h)", slice,
                     longint'(captured_at) - longint'(earliest_start), result));
    if (captured_at < earliest_start + 1200 && result[20])
      fail($sformatf("slice %0d queue SRAM BIST done %0d cycles after its March could begin (result %08h)", slice,
                     longint'(captured_at) - longint'(earliest_start), result));
  endfunction

  function automatic void check_top_result(logic [15:0] result);
    if (!(result[1] && result[7:2] == 0))
      fail($sformatf("recall beat 0 SRAM BIST: pass %0d, first failing address %0d", result[1], result[7:2]));
    if (!(result[9] && result[15:10] == 0))
      fail($sformatf("recall beat 1 SRAM BIST: pass %0d, first failing address %0d", result[9], result[15:10]));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // traffic and waits

  function automatic void send(int port, logic [27:0] line, logic [3:0] opcode = 4'd0, int unsigned gap = 0);
    acc_item_t item;
    item.request = make_request(line, opcode);
    item.gap = gap;
    acc_queue[port].push_back(item);
  endfunction

  function automatic logic [27:0] random_line(logic [16:0] granule);
    return line_in(granule, $urandom_range(LINES_PER_GRANULE - 1));
  endfunction

  function automatic bit agent_idle();
    return acc_pending() == 0 && outstanding() == 0 && host_jobs == 0 && host_snoops_open == 0 &&
           host_snoop_queue.size() == 0 && host_inject.size() == 0 && recall_busy() == 0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (!agent_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d queued, %0d waiting requests, %0d host jobs, %0d snoops, %0d recall entries)",
                       what, limit, acc_pending(), outstanding(), host_jobs, host_snoops_open, recall_busy()));
        return;
      end
    end
    tick(4);
  endtask

  task automatic wait_open(input int limit, input string what);
    int waited = 0;
    while (acc_req_ready !== 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: accelerator ports not open after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_own_requests(input longint unsigned count, input int limit, input string what);
    longint unsigned target;
    int waited = 0;
    target = own_requests_seen + count;
    while (own_requests_seen < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: only %0d of %0d ownership requests", what, own_requests_seen - (target - count), count));
        return;
      end
    end
  endtask

  // which: 0 the host took the ownership request, 1 it responded, 2 it got the snoop answer
  task automatic wait_host_event(input logic [27:0] line, input int which, input int limit, input string what);
    int waited = 0;
    forever begin
      if (which == 0 && line_known(host_requested_at, line))
        return;
      if (which == 1 && line_known(host_responded_at, line))
        return;
      if (which == 2 && line_known(host_answered_at, line))
        return;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: host event %0d for %s did not come", what, which, line_text(line)));
        return;
      end
    end
  endtask

  task automatic wait_answer_valid(input int limit, input string what);
    int waited = 0;
    while (d2h_rsp_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no snoop answer on d2h_rsp after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // once the top has left its BIST state, a snoop is taken at once
  task automatic expect_snoop_taken(input logic [27:0] line, input string what);
    int waited = 0;
    host_snoop_queue.push_back(line);
    while (!snoop_taken_at.exists(line) && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (!snoop_taken_at.exists(line))
      fail($sformatf("%s: snoop of %s not taken within 40 cycles", what, line_text(line)));
  endtask

  function automatic bit host_owns(logic [27:0] line);
    return line_known(u_host.cache, line) && line_value(u_host.cache, line) != 0;
  endfunction

  // Opens d2h_rsp_ready once the flip's own request of the line has been answered, or after
  // 300 cycles, because a flip may also wait for the answer before it asks for the line.
  task automatic release_answer(input logic [27:0] line, input string what);
    int waited = 0;
    while (!line_known(host_responded_at, line) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    tick(20);
    note($sformatf("%s released %0s, %0d lines of the flip asked for", what, line_known(host_responded_at, line) ?
                   "after the flip's own request of the line was answered" :
                   "with the flip's own request of the line not yet answered", next_line[granule_of(line)]));
    host_rsp_ready_permille = 1000;
    wait_host_event(line, 2, 500, what);
  endtask

  // after its flip, a snooped line was asked for again once the host had the answer
  function automatic void expect_request_after_answer(logic [27:0] line, logic [16:0] granule, string what);
    if (!line_known(host_answered_at, line))
      fail($sformatf("%s: the snoop of %s was never answered", what, line_text(line)));
    else if (!line_known(host_requested_at, line) ||
             line_value(host_requested_at, line) <= line_value(host_answered_at, line))
      fail($sformatf("%s: no ownership request for %s after its snoop answer at cycle %0d", what, line_text(line),
                     line_value(host_answered_at, line)));
    if (!is_device(granule))
      fail($sformatf("%s: granule %05h did not reach device bias", what, granule));
    if (host_owns(line))
      fail($sformatf("%s: the host owns %s of a device-bias granule", what, line_text(line)));
  endfunction

  // Places a request at edge 0 and a snoop at edge offset, both queued half a cycle ahead, and
  // returns their handshake distance.
  task automatic request_and_snoop(input int port, input logic [27:0] request_line, input logic [27:0] snoop_line,
                                   input int offset, output int distance);
    int unsigned id;
    id = next_id;
    for (int t = offset < 0 ? offset : 0; t <= (offset > 0 ? offset : 0); t++) begin
      @(negedge clk);
      if (t == 0)
        send(port, request_line);
      if (t == offset)
        host_snoop_queue.push_back(snoop_line);
    end
    while (!(requests.exists(id) && snoop_taken_at.exists(snoop_line)))
      @(posedge clk);
    distance = int'(snoop_taken_at[snoop_line]) - int'(requests[id].accepted_at);
  endtask

  // one request to each granule, and wait until every flip has finished
  task automatic make_device(input logic [16:0] granules [$]);
    foreach (granules[i])
      send(granules[i][1:0], random_line(granules[i]), 4'd0);
    wait_idle(2200 * granules.size() + 6000, "flips to device bias");
    foreach (granules[i])
      if (!is_device(granules[i]))
        fail($sformatf("granule %05h did not reach device bias", granules[i]));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      acc_flush(p);
    tick(cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] status;
    logic [1:0] resp;
    dcoh_ref_model::init();
    tick(8);
    checks_on = 1'b1;
    tick(8);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wrstn = 1'b1;
    wait_open(1000, "power-up");
    csr_read(REG_STATUS, status, resp);
    if (resp !== RESP_OKAY || status[1:0] !== 2'b01 || status[31:3] !== 0 || $isunknown(status))
      fail($sformatf("STATUS after power-up reads %08h (resp %0d)", status, resp));
    // the core and register domains were reset together, so the epoch starts at 0
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS.epoch after the power-up reset of both domains reads %0d, not 0", status[2]));
    epoch = status[2];
    epoch_known = 1'b1;
    check_counters("after power-up");
  endtask

  task automatic finish_run(input int limit);
    wait_idle(limit, "end of test");
    check_counters("end of test");
    for (int e = 0; e < RECALL_ENTRIES; e++)
      if (recall[e].busy)
        fail($sformatf("recall entry %0d still holds %s", e, line_text(recall[e].line)));
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  // Sustained load: each port sends to the slices in turn, one host-bias granule per slice is
  // flipped inside the window with dirty lines streaming through the recall buffer, and every
  // other request hits a device-bias granule.
  task automatic test_workload();
    localparam int PER_PORT = 5600;
    localparam int WARMUP = 200;
    localparam int WINDOW = 5000;
    logic [16:0] device [$];
    logic [16:0] flipping [PORTS];
    int sent_to [PORTS][PORTS];
    longint unsigned start_cycle;
    longint unsigned start_count;
    real rate;
    real start_ns;
    int most_held [PORTS];

    watchdog_cycles = 30000;
    power_up();
    host_dirty_permille = 0;
    for (int s = 0; s < PORTS; s++) begin
      device.push_back(make_granule(s, 1, 0, 10 + s));
      flipping[s] = make_granule(s, 9, 1, 40 + s);
      most_held[s] = 0;
      for (int p = 0; p < PORTS; p++)
        sent_to[p][s] = 0;
    end
    make_device(device);

    // a request in 128 of each slice's goes to its flipping granule
    host_dirty_permille = 450;
    for (int k = 0; k < PER_PORT; k++)
      for (int p = 0; p < PORTS; p++) begin
        int s;
        s = (p + k) % PORTS;
        if (sent_to[p][s] % 128 == 1)
          send(p, random_line(flipping[s]), 4'($urandom_range(1)));
        else
          send(p, random_line(device[s]), 4'($urandom_range(1)));
        sent_to[p][s]++;
      end

    tick(WARMUP);
    start_cycle = cycle;
    start_count = accepted_total;
    start_ns = $realtime;
    for (int t = 0; t < WINDOW; t++) begin
      @(posedge clk);
      for (int s = 0; s < PORTS; s++)
        if (waiting[flipping[s]] > most_held[s])
          most_held[s] = waiting[flipping[s]];
    end
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    $display("workload window: %0.1f ns to %0.1f ns, %0d requests in %0d cycles, %0d ownership requests so far",
             start_ns, $realtime, accepted_total - start_count, cycle - start_cycle, own_requests_seen);
    $display("most requests held on a flip: %0d %0d %0d %0d", most_held[0], most_held[1], most_held[2], most_held[3]);
    for (int s = 0; s < PORTS; s++) begin
      if (most_held[s] >= QUEUE_SLOTS)
        fail($sformatf("slice %0d held %0d requests, the run must stay below the queue", s, most_held[s]));
      if (state[flipping[s]] == G_HOST)
        fail($sformatf("no flip in slice %0d during the window", s));
    end
    $display("FIGURE requests_per_cycle %0.3f", rate);
    finish_run(15000);
  endtask

  // Device-bias reads from every port to every slice with nothing else in flight.
  task automatic test_latency();
    logic [16:0] device [$];

    watchdog_cycles = 16000;
    power_up();
    for (int s = 0; s < PORTS; s++)
      device.push_back(make_granule(s, 2, 0, 12 + s));
    make_device(device);

    measure_latency = 1'b1;
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < PORTS; s++) begin
          send(p, random_line(device[s]), 4'd0);
          wait_idle(200, "latency probe");
        end
    measure_latency = 1'b0;

    if (latency_count != 3 * PORTS * PORTS)
      fail($sformatf("only %0d of %0d latency probes were measured", latency_count, 3 * PORTS * PORTS));
    if (max_latency > LATENCY_BOUND)
      fail($sformatf("device-bias read took %0d cycles, the bound is %0d", max_latency, LATENCY_BOUND));
    $display("device-bias read latency: %0d probes, mean %0.2f, largest %0d cycles", latency_count,
             real'(latency_sum) / real'(latency_count), max_latency);
    $display("FIGURE device_read_latency %0d", max_latency);

    // Four ports streaming into one slice share it evenly under its round-robin arbiter. Each
    // port keeps requests waiting all through the window.
    for (int s = 0; s < PORTS; s++) begin
      longint unsigned at_start [PORTS];
      longint unsigned taken [PORTS];
      longint unsigned least;
      longint unsigned most;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 90; i++)
          send(p, random_line(device[s]), 4'($urandom_range(1)));
      tick(40);
      for (int p = 0; p < PORTS; p++)
        at_start[p] = accepted_port[p];
      tick(200);
      least = 200;
      most = 0;
      for (int p = 0; p < PORTS; p++) begin
        taken[p] = accepted_port[p] - at_start[p];
        if (taken[p] < least)
          least = taken[p];
        if (taken[p] > most)
          most = taken[p];
      end
      $display("slice %0d shared by four ports over 200 cycles: %0d %0d %0d %0d", s, taken[0], taken[1], taken[2],
               taken[3]);
      if (most - least > 2 || least < 40)
        fail($sformatf("slice %0d arbiter served the ports %0d %0d %0d %0d times in 200 cycles", s, taken[0],
                       taken[1], taken[2], taken[3]));
      wait_idle(600, "four ports into one slice");
    end
    finish_run(1000);
  endtask

  // Uniformly random slices and lines, first at full rate for the rate, then with random
  // stalls on every channel, snoops and new flips.
  task automatic test_random();
    localparam int PER_PORT = 3000;
    logic [16:0] device [$];
    logic [16:0] fresh [$];
    longint unsigned start_cycle;
    longint unsigned start_count;

    watchdog_cycles = 40000;
    power_up();
    for (int s = 0; s < PORTS; s++)
      device.push_back(make_granule(s, 3, 0, 14 + s));
    make_device(device);

    for (int k = 0; k < PER_PORT; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, random_line(device[$urandom_range(PORTS - 1)]), 4'($urandom_range(1)));
    tick(100);
    start_cycle = cycle;
    start_count = accepted_total;
    tick(PER_PORT - 400);
    $display("random traffic rate: %0.3f requests per cycle", real'(accepted_total - start_count) /
             real'(cycle - start_cycle));
    wait_idle(5000, "random traffic at full rate");

    // Every memory port stops while all ports send, so that each slice stores commands until
    // its request queue is full. They then leave in order.
    for (int p = 0; p < PORTS; p++)
      mem_stall[p] = 1'b1;
    for (int k = 0; k < 200; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, random_line(device[(p + k) % PORTS]), 4'($urandom_range(1)));
    tick(400);
    begin
      int stored [PORTS];
      for (int s = 0; s < PORTS; s++)
        stored[s] = 0;
      foreach (requests[id])
        stored[slice_of(requests[id].request[27:0])]++;
      $display("requests waiting per slice behind stalled memory ports: %0d %0d %0d %0d", stored[0], stored[1],
               stored[2], stored[3]);
      for (int s = 0; s < PORTS; s++)
        if (stored[s] < QUEUE_SLOTS)
          fail($sformatf("only %0d requests wait for slice %0d, its request queue is not full", stored[s], s));
    end
    for (int p = 0; p < PORTS; p++)
      mem_stall[p] = 1'b0;
    wait_idle(3000, "commands stored behind stalled memory ports");

    // stalls everywhere, snoops to other granules and into two new flips
    for (int p = 0; p < PORTS; p++) begin
      acc_valid_permille[p] = 700;
      mem_drain_permille[p] = 600;
    end
    host_req_ready_permille = 700;
    host_rsp_ready_permille = 600;
    host_dirty_permille = 300;
    host_delay_max = 12;
    host_step_gap_max = 3;
    host_reorder = 1'b1;
    fresh.push_back(make_granule(1, 4, 1, 60));
    fresh.push_back(make_granule(2, 5, 1, 61));
    for (int k = 0; k < 900; k++)
      for (int p = 0; p < PORTS; p++) begin
        if ($urandom_range(149) == 0)
          send(p, random_line(fresh[$urandom_range(1)]), 4'($urandom_range(1)), $urandom_range(3));
        else
          send(p, random_line(device[$urandom_range(PORTS - 1)]), 4'($urandom_range(1)), $urandom_range(3));
      end
    for (int t = 0; t < 2000; t++) begin
      @(posedge clk);
      if (t % 20 == 0)
        host_snoop_queue.push_back(random_line(make_granule($urandom_range(PORTS - 1), 5, 0, 200 + $urandom_range(9))));
      if (t % 97 == 0) begin
        logic [16:0] target;
        target = fresh[$urandom_range(1)];
        if (state[target] == G_FLIPPING)
          host_snoop_queue.push_back(random_line(target));
      end
    end
    finish_run(20000);
  endtask

  // Clean and dirty flips, snoops before, during and after them.
  task automatic test_flips();
    logic [16:0] clean_granule;
    logic [16:0] dirty_granule;
    logic [16:0] held_granule;
    logic [16:0] snooped_granule;
    logic [27:0] held_line;
    logic [27:0] done_line;
    logic [27:0] later_line;
    logic [16:0] pending_granules [2];
    logic [27:0] pending_lines [2];
    logic [27:0] racing_lines [2];
    logic [27:0] taken_line;
    longint unsigned started;
    int placed;

    watchdog_cycles = 34000;
    power_up();
    clean_granule = make_granule(0, 3, 0, 20);
    dirty_granule = make_granule(1, 3, 0, 21);
    held_granule = make_granule(2, 3, 0, 22);
    snooped_granule = make_granule(3, 3, 0, 23);
    held_line = line_in(held_granule, 100);
    done_line = line_in(snooped_granule, 10);
    later_line = line_in(snooped_granule, 2000);

    // every placement of the beats against the response in the dirty flip
    host_dirty_permille = 0;
    for (int i = 0; i < LINES_PER_GRANULE; i++) begin
      line_plan_t plan;
      plan.dirty = $urandom_range(1);
      plan.place = byte'(PLACE_BEFORE + i % 3);
      host_plan[line_in(dirty_granule, i)] = plan;
    end
    host_plan[held_line] = '{dirty: 1'b1, place: PLACE_AFTER};
    host_data_hold[held_line] = 1'b1;
    for (int i = 200; i < 300; i++)
      host_plan[line_in(snooped_granule, i)] = '{dirty: 1'b1, place: byte'(PLACE_BEFORE + i % 3)};
    host_snoop_dirty_permille = 1000;

    // a snoop decided before the dirty granule's flip, its answer held until the flip has line 0
    taken_line = line_in(dirty_granule, 0);
    host_rsp_ready_permille = 0;
    host_snoop_queue.push_back(taken_line);
    wait_answer_valid(300, "snoop answer held ahead of a flip");

    send(0, line_in(clean_granule, 0));
    send(1, line_in(dirty_granule, 7), 4'd1);
    send(2, line_in(held_granule, 5));
    send(3, line_in(snooped_granule, 9));
    send(0, line_in(clean_granule, 2047), 4'd1);
    send(1, line_in(dirty_granule, 7));
    release_answer(taken_line, "snoop answer held ahead of a flip");

    // Memory ports 1 and 3 stop in mid-flip, so that dirty lines must wait for write-back
    // credits instead of overrunning the controller.
    fork
      begin
        int waiting_lines;
        while (next_line[snooped_granule] < 200)
          @(posedge clk);
        mem_stall[1] = 1'b1;
        mem_stall[3] = 1'b1;
        tick(150);
        waiting_lines = 0;
        for (int e = 0; e < RECALL_ENTRIES; e++)
          if (recall[e].busy && recall[e].beats == 2'b11 && !recall[e].wb_started && slice_of(recall[e].line) == 2'd3)
            waiting_lines++;
        note($sformatf("%0d dirty lines of slice 3 wait for write-back credits at the end of the stall", waiting_lines));
        if (waiting_lines == 0)
          fail("the stall of memory port 3 left no dirty line waiting for a write-back credit");
        mem_stall[1] = 1'b0;
        mem_stall[3] = 1'b0;
      end
    join_none

    // a snoop between a dirty response and its data waits for the write-back
    wait_host_event(held_line, 1, 12000, "dirty response of the held line");
    host_snoop_queue.push_back(held_line);
    tick(80);
    if (line_known(host_answered_at, held_line))
      fail("snoop answered before the dirty line's data was written back");
    host_data_hold.delete(held_line);

    // A snoop of a line already done and of one not yet asked for. Their answers are held past
    // the flip's last line, and the flip must wait for them with its request held.
    wait_host_event(done_line, 1, 12000, "response of a done line");
    tick(20);
    host_rsp_ready_permille = 0;
    host_snoop_queue.push_back(done_line);
    host_snoop_queue.push_back(later_line);
    wait_host_event(line_in(snooped_granule, LINES_PER_GRANULE - 1), 1, 12000, "response of the last line");
    tick(100);
    if (waiting[snooped_granule] != 1 || is_device(snooped_granule))
      fail($sformatf("granule %05h released its request while two snoop answers waited for the host",
                     snooped_granule));
    host_rsp_ready_permille = 1000;
    wait_idle(16000, "flips with snoops");
    if (extra_requests_seen < 4)
      fail($sformatf("only %0d extra ownership requests after four snoops into flips", extra_requests_seen));
    expect_request_after_answer(taken_line, dirty_granule, "flip after a snoop answer held ahead of it");

    // finished flips stay device-biased
    started = flips_started;
    send(0, line_in(clean_granule, 1));
    send(1, line_in(dirty_granule, 1));
    send(2, line_in(held_granule, 100), 4'd0);
    send(3, line_in(snooped_granule, 2000), 4'd0);
    wait_idle(2000, "requests after the flips");
    if (flips_started != started)
      fail("a request to a finished flip's granule started another flip");

    // a snoop after the flip returns the granule to host bias, the next request flips it
    host_snoop_dirty_permille = 500;
    host_snoop_queue.push_back(line_in(clean_granule, 7));
    wait_idle(2000, "snoop of a device-bias granule");
    host_plan[line_in(clean_granule, 2047)] = '{dirty: 1'b0, place: PLACE_JUNK_BEAT};
    send(0, line_in(clean_granule, 7), 4'd0);
    wait_idle(8000, "flip after a snoop");
    if (flips_started != started + 1)
      fail("the request after the snoop did not flip its granule again");

    // Snoops of a host-bias granule with no entry, their answers held back by d2h_rsp_ready,
    // then a request that flips the granule: one snoop long before the request, one decided a
    // cycle ahead of it. The flip must take both snoops over, ask for each line again once the
    // host has its answer, and only then write device bias.
    // Slices 2 and 1 do this at once.
    for (int k = 0; k < 2; k++) begin
      pending_granules[k] = make_granule(2 - k, 4, 0, 24 + k);
      pending_lines[k] = line_in(pending_granules[k], 5 + k);
      racing_lines[k] = line_in(pending_granules[k], k);
    end
    host_dirty_permille = 0;
    host_snoop_dirty_permille = 1000;
    host_rsp_ready_permille = 0;
    // The top's table gives each snoop its lowest free id. Four snoops of idle granules in
    // slices 3 and 0 come between the two held ones, so that slice 1's takes id 5, and the
    // racing snoops then take ids 6 and 7: the slices' snoop rows are used far from row 0.
    host_snoop_queue.push_back(pending_lines[0]);
    for (int i = 0; i < 4; i++)
      host_snoop_queue.push_back(line_in(make_granule(3 * (i % 2), 5, 0, 26 + i), 40 + i));
    host_snoop_queue.push_back(pending_lines[1]);
    wait_answer_valid(300, "held snoop answer");
    started = flips_started;
    for (int k = 0; k < 2; k++) begin
      request_and_snoop(2 - k, line_in(pending_granules[k], 100), racing_lines[k], -1, placed);
      if (placed != -1)
        fail($sformatf("snoop placed %0d cycles after the allocating request in slice %0d, -1 intended", placed,
                       2 - k));
    end
    wait_host_event(racing_lines[1], 0, 500, "ownership request of slice 1's racing line");
    release_answer(racing_lines[0], "held snoop answers");
    for (int k = 0; k < 2; k++)
      wait_host_event(pending_lines[k], 2, 500, "held snoop answer");
    wait_idle(9000, "flips that took over waiting snoops");
    for (int k = 0; k < 2; k++) begin
      expect_request_after_answer(racing_lines[k], pending_granules[k], "flip after a snoop just ahead of its request");
      expect_request_after_answer(pending_lines[k], pending_granules[k], "flip after a held snoop answer");
    end
    if (flips_started != started + 2)
      fail($sformatf("the requests after the held snoops started %0d flips, expected 2", flips_started - started));
    send(2, pending_lines[0]);
    send(1, pending_lines[1]);
    wait_idle(500, "read of the line that the host returned");
    finish_run(2000);
  endtask

  // A snoop whose answer waits for the command of a device-bias request that finds no credit
  // was decided after that request. Every other command has left, so nothing else can hold
  // the answer.
  task automatic probe_order(input logic [16:0] device_granule, input logic [27:0] snoop_line, input int offset,
                             output bit behind, output int distance);
    longint unsigned previous;
    int credits;
    mem_stall[0] = 1'b1;
    do
      @(posedge clk);
    while (mem_agent_credits[0] + mem_busy[0] != mem_cmd_depth[0]);
    credits = mem_agent_credits[0];
    previous = commands_seen;
    for (int i = 0; i < credits; i++)
      send(0, line_in(device_granule, 1000 + i));
    while (commands_seen < previous + credits)
      @(posedge clk);
    tick(10);
    request_and_snoop(0, line_in(device_granule, 1500), snoop_line, offset, distance);
    tick(40);
    behind = !line_known(host_answered_at, snoop_line);
    mem_stall[0] = 1'b0;
    wait_idle(400, "order probe");
  endtask

  // A host-bias granule streamed through its flip and release while another slice flips to
  // device bias, then a stream into that device-bias granule.
  task automatic test_stream();
    localparam int DEVICE_STREAM = 512;
    localparam int HOST_STREAM = 700;
    logic [16:0] device_granule;
    logic [16:0] host_granule;
    longint unsigned first;
    longint unsigned last;
    longint unsigned count;
    longint unsigned longest_stop;
    longint unsigned stop;
    longint unsigned resumed;
    longint unsigned resumed_count;
    logic [16:0] probe_granule;
    logic [16:0] joined_granule;
    logic [27:0] joined_line;
    bit behind [7];
    int distance [7];
    int first_behind;
    int placed;
    string table_text;

    watchdog_cycles = 24000;
    power_up();
    device_granule = make_granule(0, 4, 0, 30);
    host_granule = make_granule(1, 5, 0, 31);

    // host bias: held until the flip, then released while the stream goes on
    send(0, random_line(device_granule));
    count = accepted_port[1];
    for (int i = 0; i < HOST_STREAM; i++)
      send(1, line_in(host_granule, i), 4'($urandom_range(1)));
    longest_stop = 0;
    stop = 0;
    resumed = 0;
    resumed_count = 0;
    while (accepted_port[1] < count + HOST_STREAM && cycle < 14000) begin
      longint unsigned previous;
      previous = accepted_port[1];
      @(posedge clk);
      #0;
      if (accepted_port[1] == previous) begin
        stop++;
      end else begin
        if (stop > 1000) begin
          resumed = cycle;
          resumed_count = previous;
        end
        stop = 0;
      end
      if (stop > longest_stop)
        longest_stop = stop;
    end
    $display("host-bias stream: the port stopped for %0d cycles during the flip, then took %0d requests in %0d cycles",
             longest_stop, accepted_port[1] - resumed_count, resumed == 0 ? 0 : cycle - resumed + 1);
    wait_idle(6000, "host-bias stream and flip");
    if (!is_device(device_granule))
      fail("the device-bias granule did not flip");

    // device bias: one request a cycle
    measure_latency = 1'b1;
    count = accepted_port[0];
    for (int i = 0; i < DEVICE_STREAM; i++)
      send(0, line_in(device_granule, i), 4'($urandom_range(1)));
    first = 0;
    last = 0;
    while (accepted_port[0] < count + DEVICE_STREAM && cycle < 15000) begin
      longint unsigned previous;
      previous = accepted_port[0];
      @(posedge clk);
      #0;
      if (accepted_port[0] != previous) begin
        if (first == 0)
          first = cycle;
        last = cycle;
      end
    end
    wait_idle(500, "device-bias stream");
    measure_latency = 1'b0;
    $display("device-bias stream: %0d requests in %0d cycles, latency mean %0.2f, largest %0d", DEVICE_STREAM,
             last - first + 1, real'(latency_sum) / real'(latency_count), max_latency);
    if (last - first + 1 > DEVICE_STREAM + 4)
      fail($sformatf("device-bias stream took %0d cycles for %0d requests", last - first + 1, DEVICE_STREAM));
    if (max_latency > LATENCY_BOUND)
      fail($sformatf("device-bias stream latency reached %0d cycles", max_latency));

    // the handshake distance at which a snoop enters the lookup right behind a request
    probe_granule = make_granule(0, 41, 0, 32);
    first_behind = -1;
    table_text = "";
    for (int k = 0; k < 7; k++) begin
      probe_order(device_granule, line_in(probe_granule, 10 + k), k - 2, behind[k], distance[k]);
      table_text = {table_text, $sformatf(" %0d%s", distance[k], behind[k] ? "b" : "a")};
      if (behind[k] && first_behind < 0)
        first_behind = k;
      if (!behind[k] && first_behind >= 0)
        fail($sformatf("a snoop %0d cycles after a request went ahead of it, one %0d cycles after did not",
                       distance[k], distance[first_behind]));
    end
    $display("snoop order against a request, by handshake distance (a ahead, b behind):%s", table_text);
    if (first_behind <= 0)
      fail("no handshake distance puts a snoop right behind a request");

    // A snoop of line 0 in the lookup cycle right after the request that allocates the
    // granule's flip. Its answer is held until the flip has counted line 0, so the flip must
    // ask for the line once more after the answer.
    if (first_behind > 0) begin
      joined_granule = make_granule(0, 42, 0, 33);
      joined_line = line_in(joined_granule, 0);
      host_snoop_dirty_permille = 1000;
      host_rsp_ready_permille = 0;
      request_and_snoop(0, line_in(joined_granule, 700), joined_line, first_behind - 2, placed);
      if (placed != distance[first_behind])
        fail($sformatf("snoop placed %0d cycles after the allocating request, %0d intended", placed,
                       distance[first_behind]));
      for (int i = 1; i < 64; i++)
        send(0, line_in(joined_granule, 700 + i), 4'($urandom_range(1)), i == 1 ? 8 : 0);
      release_answer(joined_line, "snoop answer behind the allocating request");
      wait_idle(6000, "flip with a snoop right behind its allocating request");
      expect_request_after_answer(joined_line, joined_granule, "snoop behind the allocating request");
    end
    finish_run(2000);
  endtask

  // Full queue, full tracker and no memory credits at once. The 32 flips would take far longer
  // than the bench may run at the slice's flip rate, so once the stop has been measured and the
  // held commands have drained, a core reset ends them.
  task automatic test_full();
    logic [16:0] device0;
    logic [16:0] device1;
    logic [16:0] hosts [$];
    longint unsigned other_previous;
    longint unsigned slice_previous;
    longint unsigned commands_previous;
    longint unsigned stop_start;
    int granules_total;
    int flipping;
    logic [6:0] stale [$];
    logic [16:0] tracked [$];
    longint unsigned started;

    watchdog_cycles = 14000;
    power_up();
    device0 = make_granule(0, 6, 0, 50);
    device1 = make_granule(1, 6, 0, 51);
    make_device('{device0, device1});

    // port 3 keeps another slice busy all along
    for (int i = 0; i < 1500; i++)
      send(3, random_line(device1), 4'($urandom_range(1)));

    mem_stall[0] = 1'b1;
    host_hold = 1'b1;
    granules_total = TRACKER_ENTRIES + 2;
    for (int i = 0; i < granules_total; i++)
      hosts.push_back(make_granule(0, i % 64, 1, 70 + (i % 3) * 2));

    // 31 tracker entries, then held requests and stored commands past the queue's 128
    for (int i = 0; i < TRACKER_ENTRIES - 1; i++)
      send(0, random_line(hosts[i]), 4'd0, 1);
    for (int i = 0; i < 120; i++)
      send(1, random_line(hosts[$urandom_range(TRACKER_ENTRIES - 2)]), 4'($urandom_range(1)));
    for (int i = 0; i < 60; i++)
      send(2, random_line(device0), 4'($urandom_range(1)));
    tick(400);

    // three new host-bias granules in consecutive cycles, with one tracker entry left
    for (int i = TRACKER_ENTRIES - 1; i < granules_total; i++)
      send(0, random_line(hosts[i]), 4'($urandom_range(1)));
    for (int i = 0; i < 100; i++)
      send(0, random_line(device0), 4'($urandom_range(1)));

    // the stop, and the other slice's traffic during it
    other_previous = accepted_port[3];
    slice_previous = accepted_slice[0];
    stop_start = cycle;
    tick(300);
    $display("while slice 0 is full, port 3 took %0d requests for slice 1 in 300 cycles and slice 0 took %0d",
             accepted_port[3] - other_previous, accepted_slice[0] - slice_previous);
    if (accepted_port[3] - other_previous < 285)
      fail("requests to another slice did not keep flowing while slice 0 was full");
    if (acc_queue[0].size() + acc_queue[1].size() + acc_queue[2].size() == 0)
      fail("slice 0 took every request, the queue and tracker were not filled");

    // no more flips than tracker entries
    flipping = 0;
    foreach (hosts[i])
      if (state[hosts[i]] != G_HOST)
        flipping++;
    $display("%0d of %0d requested host-bias granules are flipping, %0d recall entries busy", flipping,
             granules_total, recall_busy());
    if (flipping > TRACKER_ENTRIES)
      fail($sformatf("%0d flips run in a slice of %0d tracker entries", flipping, TRACKER_ENTRIES));

    // credits return: the stored commands leave in order, the tracker stop stays
    commands_previous = commands_seen;
    slice_previous = accepted_slice[0];
    mem_stall[0] = 1'b0;
    tick(400);
    $display("after the credits returned, %0d commands left and slice 0 took %0d more requests",
             commands_seen - commands_previous, accepted_slice[0] - slice_previous);
    if (commands_seen == commands_previous)
      fail("no stored command left slice 0 once its credits returned");
    $display("slice 0 stopped for %0d cycles, until the core reset", cycle - stop_start);

    // end the flips
    core_reset_pulse(10);
    host_hold = 1'b0;
    stale = host_stale_tags;
    foreach (stale[i]) begin
      raw_message_t message;
      message = '0;
      message.tag = stale[i];
      host_inject.push_back(message);
    end
    wait_open(600, "after the core reset");
    wait_idle(2000, "old-epoch responses");
    if (drops_expected != stale.size())
      fail($sformatf("%0d of %0d old-epoch responses counted", drops_expected, stale.size()));

    // Forty flips at once in every slice, their granules mostly ones in the bits that the
    // tracker compares. Eight take over snoops whose answers wait, and every flip gets a snoop
    // of one line. A second request to each granule must join its flip and start no other. A
    // core reset ends the flips.
    host_stale_tags.delete();
    started = flips_started;
    for (int i = 0; i < 40; i++)
      for (int s = 0; s < PORTS; s++)
        tracked.push_back(make_granule(s, 63 - i, 1, 255 - (i % 2)));
    host_rsp_ready_permille = 0;
    for (int i = 0; i < SNOOP_LIMIT; i++)
      host_snoop_queue.push_back(line_in(tracked[i], 0));
    wait_answer_valid(300, "snoop answers held ahead of the flips");
    foreach (tracked[i])
      send(i % PORTS, line_in(tracked[i], 0));
    foreach (tracked[i])
      send(i % PORTS, random_line(tracked[i]), 4'($urandom_range(1)), i < PORTS ? 20 : 0);
    tick(200);
    host_rsp_ready_permille = 1000;
    foreach (tracked[i])
      host_snoop_queue.push_back(line_in(tracked[i], 3));
    tick(1300);
    $display("%0d flips started for %0d granules", flips_started - started, tracked.size());
    if (flips_started - started != tracked.size())
      fail($sformatf("%0d flips started for %0d granules", flips_started - started, tracked.size()));
    core_reset_pulse(10);
    stale = host_stale_tags;
    foreach (stale[i]) begin
      raw_message_t message;
      message = '0;
      message.tag = stale[i];
      host_inject.push_back(message);
    end
    wait_open(600, "after the second core reset");
    wait_idle(2000, "old-epoch responses after the second reset");
    if (drops_expected != stale.size())
      fail($sformatf("%0d of %0d old-epoch responses counted after the second reset", drops_expected, stale.size()));
    finish_run(1000);
  endtask

  // BIST at both levels during traffic and a flip, then two slices' BIST, one left by a new
  // instruction and one cut by wrstn.
  task automatic test_bist();
    logic [1:0] all_mbist [PORTS];
    logic [1:0] all_bypass [PORTS];
    logic [1:0] held_mbist [PORTS];
    logic [1:0] slice1_mbist [PORTS];
    logic [15:0] top_result;
    logic [28:0] slice_result [PORTS];
    logic [16:0] device0;
    logic [16:0] device1;
    logic [16:0] flipping;
    longint unsigned started;
    longint unsigned entered;
    longint unsigned flip_end;
    logic [16:0] busy_granule;
    int unsigned held_ids [2];
    int unsigned answered;
    bit done;
    int polls;

    watchdog_cycles = 40000;
    all_mbist = '{WIR_MBIST, WIR_MBIST, WIR_MBIST, WIR_MBIST};
    all_bypass = '{WIR_BYPASS, WIR_BYPASS, WIR_BYPASS, WIR_BYPASS};
    held_mbist = '{WIR_BYPASS, WIR_MBIST, WIR_BYPASS, WIR_MBIST};
    slice1_mbist = '{WIR_BYPASS, WIR_MBIST, WIR_BYPASS, WIR_BYPASS};
    power_up();
    device0 = make_granule(0, 7, 0, 90);
    device1 = make_granule(1, 7, 0, 91);
    flipping = make_granule(2, 7, 0, 92);
    make_device('{device0, device1});

    // traffic and a flip under way
    host_dirty_permille = 300;
    host_delay_max = 4;
    send(2, line_in(flipping, 3));
    send(2, line_in(flipping, 4), 4'd1);
    for (int p = 0; p < 2; p++) begin
      acc_valid_permille[p] = 500;
      for (int i = 0; i < 400; i++)
        send(p, random_line(p == 0 ? device0 : device1), 4'($urandom_range(1)));
    end
    wait_own_requests(300, 4000, "flip before BIST");

    // Both levels: the slices run March first and the top's waits for them to leave. The
    // ports stop sending as the instruction is shifted in, so that no accepted request waits
    // in a slice, and the top's March could start as soon as the slices are idle.
    acc_flush(0);
    acc_flush(1);
    set_instructions(WIR_MBIST, all_mbist);
    entered = cycle;
    tick(30);
    ports_must_close = 1'b1;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 50; i++)
        send(p, random_line(p == 0 ? device0 : device1), 4'($urandom_range(1)));
    expect_status(1'b1, 1'b1, "top BIST state");

    // March C- makes ten accesses to each word, so no bias bank (256 words) can be done 2,400
    // cycles after its March may have begun, nor the queue SRAM (128 words) after 1,200. Slice 2
    // starts only once its flip has finished.
    while (cycle < entered + 900)
      @(posedge clk);
    read_results(1'b1, 4'hF, top_result, slice_result, PORTS * SLICE_RESULT_BITS);
    for (int s = 0; s < PORTS; s++)
      check_march_not_done(s, slice_result[s], entered);
    while (!is_device(flipping) && cycle < entered + 6000)
      @(posedge clk);
    flip_end = cycle;
    // Read again once slice 2 has drained, so that its March has begun: slices 3 and 2 lie
    // nearest the serial output, so their 58 bits are enough. The first poll for the end of
    // every March comes once slice 2's could have finished.
    while (waiting[flipping] != 0 && cycle < flip_end + 500)
      @(posedge clk);
    tick(100);
    read_results(1'b1, 4'hF, top_result, slice_result, 2 * SLICE_RESULT_BITS);
    check_march_not_done(2, slice_result[2], flip_end);
    while (cycle < flip_end + 2800)
      @(posedge clk);
    done = 1'b0;
    polls = 0;
    while (!done && polls < 8) begin
      if (polls > 0)
        tick(1000);
      read_results(1'b1, 4'hF, top_result, slice_result);
      note($sformatf("BIST results: top %04h, slices %08h %08h %08h %08h", top_result, slice_result[0],
                     slice_result[1], slice_result[2], slice_result[3]));
      polls++;
      done = 1'b1;
      for (int s = 0; s < PORTS; s++)
        done &= slice_done(slice_result[s]);
    end
    $display("slice BIST results read %0d cycles after the instruction", cycle - entered);
    if (!done)
      fail("slice BIST did not finish");
    for (int s = 0; s < PORTS; s++)
      check_slice_result(s, slice_result[s]);
    if (top_result[0] || top_result[8])
      fail("the top ran March while the slices were still in their BIST state");
    if (waiting[flipping] != 0)
      fail("the flip's held requests had not finished when slice 2 ran March");

    // The slices leave and clear, and the top's March follows once everything is idle. The
    // clear takes about 260 cycles and March C- on 64 words 640, so the top cannot be done at
    // the first poll, 600 cycles after the slices left, unless it ran March while the idle
    // slices were still in their BIST state.
    started = flips_started;
    set_instructions(WIR_MBIST, all_bypass);
    for (int s = 0; s < PORTS; s++)
      on_slice_clear(s);
    entered = cycle;
    done = 1'b0;
    polls = 0;
    while (!done && polls < 16) begin
      tick(600);
      read_results(1'b1, 4'h0, top_result, slice_result);
      polls++;
      done = top_done(top_result);
      if (polls == 1 && (top_result[0] || top_result[8]))
        fail($sformatf("the top ran March while the idle slices were still in their BIST state (result %04h)",
                       top_result));
    end
    $display("top BIST result read %0d cycles after the slices left BIST", cycle - entered);
    if (!done)
      fail("top BIST did not finish");
    check_top_result(top_result);
    if (outstanding() != 0)
      fail($sformatf("%0d accepted requests had not finished when the top ran March", outstanding()));
    expect_status(1'b1, 1'b1, "top BIST state after March");

    // ports open again, and requests to the cleared granules flip them
    ports_must_close = 1'b0;
    set_instructions(WIR_BYPASS, all_bypass);
    wait_open(600, "after BIST");
    expect_snoop_taken(line_in(make_granule(3, 7, 1, 96), 2), "after BIST");
    expect_status(1'b1, 1'b0, "after BIST");

    // The top enters its BIST state while the flips run and leaves it before its March could
    // start. No March may follow the exit, since the dirty lines of the flips pass through the
    // recall SRAMs, and the result register never shows a failure of a healthy SRAM.
    set_instructions(WIR_MBIST, all_bypass);
    tick(30);
    ports_must_close = 1'b1;
    expect_status(1'b1, 1'b1, "top BIST state during flips");
    read_results(1'b1, 4'h0, top_result, slice_result);
    if ((top_result[0] && !(top_result[1] && top_result[7:2] == 0)) ||
        (top_result[8] && !(top_result[9] && top_result[15:10] == 0)))
      fail($sformatf("top BIST result %04h shows a failure of a healthy SRAM", top_result));
    ports_must_close = 1'b0;
    set_instructions(WIR_BYPASS, all_bypass);
    wait_open(600, "after a BIST state left before March");
    expect_snoop_taken(line_in(make_granule(3, 7, 1, 96), 3), "after a BIST state left before March");
    wait_idle(8000, "traffic after BIST");
    if (flips_started != started + 2)
      fail($sformatf("requests after BIST started %0d flips, expected 2", flips_started - started));

    // Slices 1 and 3 in their BIST state, with traffic going on elsewhere and slice 3 still busy
    // with a flip. A request to each of them waits until it reopens, and so does a snoop to
    // slice 1, which runs March. Slice 3 may still take snoops before its March.
    acc_valid_permille[0] = 1000;
    for (int i = 0; i < 300; i++)
      send(0, random_line(device0), 4'($urandom_range(1)));
    busy_granule = make_granule(3, 7, 0, 97);
    send(3, line_in(busy_granule, 0));
    while (state[busy_granule] == G_HOST)
      @(posedge clk);
    set_instructions(WIR_BYPASS, held_mbist);
    entered = cycle;
    tick(200);
    started = flips_started;
    answered = snoops_answered;
    held_ids[0] = next_id;
    send(1, random_line(device1));
    held_ids[1] = next_id;
    send(3, line_in(make_granule(3, 7, 0, 93), 1));
    host_snoop_queue.push_back(line_in(make_granule(1, 7, 1, 94), 1));
    read_results(1'b0, 4'b1010, top_result, slice_result);
    if (slice_done(slice_result[1]) || slice_done(slice_result[3]))
      $display("note: the March of slice 1 or 3 had finished before wrstn");
    if (!requests.exists(held_ids[0]) || !requests.exists(held_ids[1]) || flips_started != started)
      fail("a slice in its BIST state took a request");
    if (snoops_answered != answered)
      fail($sformatf("%0d snoops answered by a slice running March", snoops_answered - answered));

    // slice 3 leaves by a new instruction once its flip is done, slice 1 by wrstn
    while (!is_device(busy_granule) && cycle < entered + 6000)
      @(posedge clk);
    set_instructions(WIR_BYPASS, slice1_mbist);
    on_slice_clear(3);
    @(negedge wrck);
    #(3.0);
    wrstn = 1'b0;
    on_slice_clear(1);
    tick(60);
    wrstn = 1'b1;
    wait_idle(10000, "requests held through BIST");
    if (flips_started != started + 2)
      fail($sformatf("requests held through BIST cut by wrstn started %0d flips, expected 2", flips_started - started));
    finish_run(2000);
  endtask

  // Each reset alone in mid-traffic: csr_rst_n and wrstn first, then rst_n between the two
  // beats of a write-back and in mid-flip. The two device-bias granules serve both parts.
  task automatic test_resets();
    logic [16:0] device0;
    logic [16:0] device1;
    logic [16:0] flipping;
    logic [31:0] status;
    logic [1:0] resp;
    logic [6:0] stale [$];
    int waited;
    int stale_count;
    logic [16:0] kept_granule;
    int kept_responses;
    int kept_beats;
    int discarded;

    watchdog_cycles = 36000;
    power_up();
    device0 = make_granule(0, 8, 0, 100);
    device1 = make_granule(1, 8, 0, 101);
    flipping = make_granule(2, 8, 0, 102);
    make_device('{device0, device1});
    other_resets_alone(device0, device1);

    // traffic, slow memory on port 0, credit noise on port 1, a dirty flip on slice 2
    mem_drain_permille[0] = 250;
    mem_reset_noise[1] = 1'b1;
    host_dirty_permille = 600;
    host_delay_max = 6;
    send(2, line_in(flipping, 1));
    send(2, line_in(flipping, 2), 4'd1);
    for (int p = 0; p < PORTS; p++) begin
      acc_valid_permille[p] = 600;
      for (int i = 0; i < 1500; i++)
        send(p, random_line(p % 2 == 1 ? device1 : device0), 4'($urandom_range(1)));
    end
    wait_own_requests(200, 4000, "flip before the reset");

    // assert rst_n while beat 0 of a write-back is on the port
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(mc_wb_valid[2] === 1'b1 && mc_wb_last[2] === 1'b0) && waited < 4000);
    if (waited >= 4000)
      fail("no write-back on port 2 to cut");
    #(period_ns / 8.0);
    rst_n = 1'b0;
    host_stale_tags.delete();
    for (int p = 0; p < PORTS; p++)
      acc_flush(p);
    $display("core reset with %0d commands in memory port 0 and a write-back cut after beat 0", mem_busy[0]);
    tick(6);
    csr_read(REG_STATUS, status, resp);
    if (status[0] !== 1'b0)
      fail("STATUS.core_ready reads 1 during the core reset");
    tick(4);

    // requests and old-epoch host messages, all from the first cycle after
    stale = host_stale_tags;
    host_stale_tags.delete();
    stale_count = 0;
    send(0, random_line(device0));
    send(1, random_line(device1));
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    foreach (stale[i]) begin
      raw_message_t message;
      message = '0;
      message.tag = stale[i];
      message.dirty = i % 2;
      host_inject.push_back(message);
      stale_count++;
      if (i < 4) begin
        message.is_data = 1'b1;
        message.beat = i % 2;
        message.data = {8{32'hDEAD_0000 + i}};
        host_inject.push_back(message);
        stale_count++;
      end
    end
    $display("core reset released with %0d old-epoch messages waiting", stale_count);
    // Port 0's slow memory has served its purpose, holding commands at the reset. At full
    // speed again, it lets the dirty lines of the flips that follow be written back at the
    // rate of their ownership requests.
    mem_drain_permille[0] = 1000;
    tick(2);
    csr_read(REG_STATUS, status, resp);
    if (status[0] !== 1'b0)
      fail("STATUS.core_ready reads 1 before the bias tables are clear");
    wait_open(600, "after the core reset");
    expect_status(1'b1, 1'b0, "after the core reset");
    expect_register(REG_FLIP_COUNT, 0, "FLIP_COUNT after the core reset");
    expect_register(REG_SNOOP_COUNT, 0, "SNOOP_COUNT after the core reset");
    wait_idle(7000, "flips after the core reset");
    if (drops_expected != stale_count)
      fail($sformatf("%0d of %0d old-epoch host messages counted as dropped", drops_expected, stale_count));
    check_counters("after the core reset");

    // every credit restarted right: stalled ports must not be overrun
    mem_stall[0] = 1'b1;
    mem_stall[1] = 1'b1;
    for (int i = 0; i < 40; i++) begin
      send(0, random_line(device0));
      send(1, random_line(device1));
    end
    tick(300);
    mem_stall[0] = 1'b0;
    mem_stall[1] = 1'b0;
    wait_idle(2000, "credit check after the core reset");

    // rst_n in mid-flip with answers outstanding, then the same granule in the first cycle after
    host_dirty_permille = 300;
    host_delay_min = 10;
    host_delay_max = 40;
    send(2, line_in(flipping, 9));
    wait_own_requests(300, 4000, "second flip before the reset");
    core_reset_pulse(8);
    send(2, line_in(flipping, 9));
    stale = host_stale_tags;
    host_stale_tags.delete();
    host_delay_min = 0;
    host_delay_max = 4;
    foreach (stale[i]) begin
      raw_message_t message;
      message = '0;
      message.tag = stale[i];
      host_inject.push_back(message);
    end
    wait_open(600, "after the second core reset");
    wait_idle(7000, "flip after the second core reset");
    if (drops_expected != stale.size())
      fail($sformatf("%0d of %0d old-epoch responses counted", drops_expected, stale.size()));

    // The host keeps the answers that it had not sent at a core reset and sends them after it,
    // responses and data beats of the old epoch, which the agent drops and counts.
    kept_granule = make_granule(3, 8, 0, 103);
    host_dirty_permille = 1000;
    host_delay_min = 0;
    host_delay_max = 2;
    host_keep_stale = 1'b1;
    host_hold = 1'b1;
    send(3, line_in(kept_granule, 0));
    wait_own_requests(6, 2000, "ownership requests before the reset");
    core_reset_pulse(6);
    host_hold = 1'b0;
    kept_responses = 0;
    kept_beats = 0;
    foreach (host_inject[i])
      if (host_inject[i].is_data)
        kept_beats++;
      else
        kept_responses++;
    host_stale_sent = 0;
    $display("core reset with %0d responses and %0d data beats waiting in the host", kept_responses, kept_beats);
    if (kept_responses == 0 || kept_beats == 0)
      fail("no response or no data beat waited in the host at the core reset");
    wait_open(600, "after the reset with answers waiting");
    waited = 0;
    while (host_stale_sent < kept_responses + kept_beats && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    tick(4);
    if (host_stale_sent != kept_responses + kept_beats)
      fail($sformatf("the host sent %0d of %0d old-epoch messages", host_stale_sent, kept_responses + kept_beats));
    if (drops_expected != kept_responses + kept_beats)
      fail($sformatf("%0d of %0d old-epoch messages were dropped by the reference", drops_expected,
                     kept_responses + kept_beats));
    check_counters("old-epoch messages sent after a core reset");

    // Two core resets in a row while answers wait. The host discards them at the second reset,
    // because the epoch bit is back at the value that their tags carry.
    host_hold = 1'b1;
    send(3, line_in(kept_granule, 0));
    wait_own_requests(6, 2000, "ownership requests before two resets");
    core_reset_pulse(6);
    host_hold = 1'b0;
    discarded = host_stale_discarded;
    stale_count = host_inject.size();
    tick(20);
    core_reset_pulse(6);
    if (host_stale_discarded - discarded != stale_count)
      fail($sformatf("%0d of %0d old-epoch messages discarded at the second reset", host_stale_discarded - discarded,
                     stale_count));
    host_keep_stale = 1'b0;
    wait_open(600, "after two resets in a row");
    tick(100);
    if (drops_expected != 0)
      fail($sformatf("%0d host messages reached the agent after two resets in a row, expected none", drops_expected));
    check_counters("after two resets in a row");
    finish_run(1000);
  endtask

  // csr_rst_n alone and wrstn alone in mid-traffic to two device-bias granules
  task automatic other_resets_alone(input logic [16:0] device0, input logic [16:0] device1);
    axil_op_t op;
    axil_result_t result;
    wsp_op_t wsp;
    logic [255:0] shifted_out;
    logic [23:0] pattern;
    logic [9:0] wir_patterns [3];
    logic [9:0] expected_wir;
    longint unsigned previous;
    longint unsigned released_at;
    bit found;

    for (int p = 0; p < PORTS; p++) begin
      acc_valid_permille[p] = 500;
      for (int i = 0; i < 1000; i++)
        send(p, random_line($urandom_range(1) ? device1 : device0), 4'($urandom_range(1)));
    end
    tick(50);

    // csr_rst_n while a read waits for its ready
    op = '0;
    op.kind = AXI_READ;
    op.addr = REG_FLIP_COUNT;
    op.ready_delay = 30;
    axil_ops.push_back(op);
    repeat (8) @(posedge csr_clk);
    previous = accepted_total;
    #(period_ns / 2.0);
    csr_rst_n = 1'b0;
    repeat (6) @(posedge csr_clk);
    while (axil_results.size() > 0)
      void'(axil_results.pop_front());
    op.ready_delay = 0;
    axil_ops.push_back(op);
    #(period_ns / 2.0);
    csr_rst_n = 1'b1;
    released_at = cycle;
    while (axil_results.size() == 0 && cycle < released_at + 100)
      @(posedge clk);
    if (axil_results.size() == 0) begin
      fail("register read after csr_rst_n got no response");
    end else begin
      result = axil_results.pop_front();
      if (result.read_resp !== RESP_OKAY || result.read_data !== flips_completed)
        fail($sformatf("FLIP_COUNT after csr_rst_n reads %0d (resp %0d), expected %0d", result.read_data,
                       result.read_resp, flips_completed));
      $display("first register read after csr_rst_n answered %0d cycles after the release", cycle - released_at);
    end

    // The two-stage synchronizer releases the register port at the second csr_clk edge, and a
    // read on show from the first edge on transfers at the third.
    if (csr_first_read_edge != 3)
      fail($sformatf("first read after csr_rst_n transferred at csr_clk edge %0d after the release, expected 3",
                     csr_first_read_edge));
    if (accepted_total - previous < 20)
      fail("core traffic stopped during csr_rst_n");

    // The ten instruction bits come out ten shifts after they went in, and an update copies
    // them without touching the shift path. A capture loads the active instructions, so that
    // a capture and update in a row keep them. Every code here is a bypass code.
    wir_patterns = '{10'b10_11_00_10_11, 10'b11_10_11_00_10, 10'b00_00_11_11_10};
    expected_wir = 10'b0;
    for (int k = 0; k < 3; k++) begin
      wsp = '0;
      wsp.select_wir = 1'b1;
      wsp.bits = 10;
      wsp.update = k < 2;
      wsp.data_in[9:0] = wir_patterns[k];
      wsp_run(wsp, shifted_out);
      if (shifted_out[9:0] !== expected_wir)
        fail($sformatf("instruction path shifted out %03h, expected %03h", shifted_out[9:0], expected_wir));
      expected_wir = wir_patterns[k];
    end
    wsp = '0;
    wsp.select_wir = 1'b1;
    wsp.capture = 1'b1;
    wsp.update = 1'b1;
    wsp_run(wsp, shifted_out);
    wsp = '0;
    wsp.select_wir = 1'b1;
    wsp.capture = 1'b1;
    wsp.bits = 10;
    wsp.data_in[9:0] = wir_patterns[2];
    wsp_run(wsp, shifted_out);
    if (shifted_out[9:0] !== wir_patterns[1])
      fail($sformatf("instruction capture after a capture and update shifted out %03h, expected the active %03h",
                     shifted_out[9:0], wir_patterns[1]));

    // five bypass registers between wsi and wso
    wsp = '0;
    wsp.bits = 13;
    wsp.data_in[12:0] = 13'h15A6;
    wsp_run(wsp, shifted_out);
    if (shifted_out[12:5] !== 8'hA6)
      fail($sformatf("data path in bypass shifted out %04h for %04h, expected five bits of delay", shifted_out[12:0],
                     13'h15A6));

    // wrstn: fill the wrapper registers with ones, reset them in mid-traffic
    wsp = '0;
    wsp.select_wir = 1'b1;
    wsp.bits = 10;
    wsp.data_in = '1;
    wsp_run(wsp, shifted_out);
    wsp = '0;
    wsp.bits = 5;
    wsp.data_in = '1;
    wsp_run(wsp, shifted_out);
    previous = accepted_total;
    @(negedge wrck);
    #(3.0);
    wrstn = 1'b0;
    #(3 * 2 * WRCK_HALF_NS);
    pattern = 24'hB3_5A_C7;
    wsp = '0;
    wsp.bits = 32;
    wsp.data_in[23:0] = pattern;
    wsp_ops.push_back(wsp);
    wrstn = 1'b1;
    while (wsp_results.size() == 0)
      @(posedge clk);
    shifted_out = wsp_results.pop_front();
    if (accepted_total - previous < 20)
      fail("core traffic stopped during wrstn");

    // five bypass registers, reset to zero; the first shifts may fall in the synchronized release
    found = 1'b0;
    for (int skip = 0; skip <= 3 && !found; skip++) begin
      bit match;
      match = 1'b1;
      for (int i = 0; i < 5 + skip; i++)
        if (shifted_out[i] !== 1'b0)
          match = 1'b0;
      for (int i = 0; i + skip < 24; i++)
        if (shifted_out[5 + skip + i] !== pattern[skip + i])
          match = 1'b0;
      if (match) begin
        found = 1'b1;
        $display("wrapper path after wrstn: five bypass bits, first %0d shifts held by the release", skip);
      end
    end
    if (!found)
      fail($sformatf("wrapper data path after wrstn is not five reset bypass bits: shifted out %08h",
                     shifted_out[31:0]));
    wsp = '0;
    wsp.select_wir = 1'b1;
    wsp.bits = 10;
    wsp_run(wsp, shifted_out);
    if (shifted_out[9:0] !== 10'b0)
      fail($sformatf("instruction registers after wrstn shift out %03h, expected 0", shifted_out[9:0]));
    wait_idle(6000, "traffic after csr_rst_n and wrstn");
    check_counters("after csr_rst_n and wrstn");
  endtask

  // Registers, their clear, SLVERR and concurrent accesses.
  task automatic test_registers();
    logic [16:0] granule;
    logic [31:0] data;
    logic [1:0] resp;
    axil_op_t op;
    axil_result_t result;
    logic [7:0] unaligned [$];
    logic [7:0] unmapped [$];

    watchdog_cycles = 10000;
    power_up();
    granule = make_granule(0, 10, 0, 110);

    // one flip, three snoops and two drops to count
    send(0, random_line(granule));
    for (int i = 0; i < 3; i++)
      host_snoop_queue.push_back(random_line(make_granule(1, 10 + i, 0, 111)));
    for (int i = 0; i < 2; i++) begin
      raw_message_t message;
      message = '0;
      message.tag = {epoch, 6'(50 + i)};
      host_inject.push_back(message);
    end
    wait_idle(7000, "flip to count");
    if (flips_completed != 1 || snoops_answered != 3 || drops_expected != 2)
      fail("bench did not reach the counts it set up");
    check_counters("counts");
    expect_status(1'b1, 1'b0, "STATUS");

    // a write of any value clears a counter, with address and data in any order
    csr_write(REG_DROP_COUNT, 32'hFFFF_FFFF, ORDER_TOGETHER, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write to DROP_COUNT answered %0d", resp));
    csr_write(REG_FLIP_COUNT, 32'h0000_0001, ORDER_ADDRESS_FIRST, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write to FLIP_COUNT answered %0d", resp));
    csr_write(REG_SNOOP_COUNT, 32'h1234_5678, ORDER_DATA_FIRST, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write to SNOOP_COUNT answered %0d", resp));
    flips_completed = 0;
    snoops_answered = 0;
    drops_expected = 0;
    check_counters("after the clear");

    // SLVERR for unaligned and unmapped addresses, with reads of zero and no effect
    begin
      raw_message_t message;
      message = '0;
      message.tag = {epoch, 6'd9};
      host_inject.push_back(message);
    end
    wait_idle(200, "drop after the clear");
    unaligned = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0B, 8'h0D};
    unmapped = '{8'h10, 8'h14, 8'h40, 8'h80, 8'hFC};
    foreach (unaligned[i]) begin
      csr_read(unaligned[i], data, resp);
      if (resp !== RESP_SLVERR || data !== 0)
        fail($sformatf("read of unaligned %02h gave %08h with resp %0d", unaligned[i], data, resp));
      csr_write(unaligned[i], 32'h0, byte'(i % 3), resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to unaligned %02h answered %0d", unaligned[i], resp));
    end
    foreach (unmapped[i]) begin
      csr_read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR || data !== 0)
        fail($sformatf("read of unmapped %02h gave %08h with resp %0d", unmapped[i], data, resp));
      csr_write(unmapped[i], 32'h0, byte'(i % 3), resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to unmapped %02h answered %0d", unmapped[i], resp));
    end
    check_counters("after accesses that must fail");

    // STATUS is read-only
    csr_write(REG_STATUS, 32'hFFFF_FFFF, ORDER_TOGETHER, resp);
    $display("write to STATUS answered %0d", resp);
    expect_status(1'b1, 1'b0, "STATUS after a write to it");

    // a write and a read at once, and responses taken late
    op = '0;
    op.kind = AXI_WRITE_AND_READ;
    op.addr = REG_DROP_COUNT;
    op.data = 32'h0;
    op.read_addr = REG_STATUS;
    op.ready_delay = 6;
    csr_access(op, result);
    if (result.write_resp !== RESP_OKAY || result.read_resp !== RESP_OKAY ||
        result.read_data !== {29'd0, epoch, 2'b01})
      fail($sformatf("write and read at once: write resp %0d, read %08h resp %0d", result.write_resp,
                     result.read_data, result.read_resp));
    drops_expected = 0;
    op = '0;
    op.kind = AXI_READ;
    op.addr = REG_SNOOP_COUNT;
    op.ready_delay = 9;
    csr_access(op, result);
    if (result.read_resp !== RESP_OKAY || result.read_data !== 0)
      fail($sformatf("late-taken read of SNOOP_COUNT gave %08h", result.read_data));
    finish_run(1000);
  endtask

  // Requests and snoops that meet on one line, granule or bias word.
  task automatic test_order();
    logic [16:0] word_a;
    logic [16:0] word_b;
    logic [16:0] word_e;
    logic [16:0] device1;
    logic [16:0] host2;
    logic [16:0] host3;
    logic [16:0] quiet;
    logic [27:0] before_line;
    logic [27:0] after_line;
    logic [27:0] write_line;
    longint unsigned started;
    longint unsigned previous;
    int waited;

    watchdog_cycles = 34000;
    power_up();
    word_a = make_granule(0, 20, 1, 124);
    word_b = make_granule(0, 21, 1, 124);
    word_e = make_granule(0, 23, 1, 124);
    device1 = make_granule(1, 11, 0, 121);
    host2 = make_granule(2, 11, 0, 122);
    host3 = make_granule(3, 11, 0, 123);
    before_line = line_in(host3, 40);
    after_line = line_in(host3, 41);

    // two flips in one bias word, three ports to one host-bias line in one cycle, a snoop
    // against the write-back of its own line with data before and after the response
    host_plan[before_line] = '{dirty: 1'b1, place: PLACE_BEFORE};
    host_plan[after_line] = '{dirty: 1'b1, place: PLACE_AFTER};
    host_snoop_dirty_permille = 1000;
    send(1, line_in(host2, 5), 4'd1);
    send(2, line_in(host2, 5), 4'd0);
    send(3, line_in(host2, 5), 4'd1);
    send(0, random_line(word_a));
    send(0, random_line(word_b));
    send(1, random_line(device1));
    send(3, line_in(host3, 0));
    wait_host_event(before_line, 0, 8000, "ownership request of the line");
    host_snoop_queue.push_back(before_line);
    wait_host_event(after_line, 1, 8000, "response of the line");
    host_snoop_queue.push_back(after_line);
    wait_idle(14000, "flips in one word and snoops against write-backs");

    // both bits stay set, and ports meeting on one device-bias line
    host_snoop_dirty_permille = 0;
    started = flips_started;
    send(0, random_line(word_a));
    send(1, random_line(word_b));
    wait_idle(500, "requests after flips in one word");
    for (int round = 0; round < 6; round++) begin
      logic [27:0] line;
      line = line_in(word_b, round);
      send(0, line, 4'd1);
      send(1, line, 4'd0);
      if (round % 2 == 1) begin
        send(2, line, 4'd1);
        send(3, line, 4'd0);
      end
      wait_idle(200, "ports meeting on one line");
    end
    if (flips_started != started)
      fail("a flip in the same bias word undid another");

    // a snoop answer never passes an earlier command of its slice
    quiet = make_granule(0, 30, 0, 125);
    mem_stall[0] = 1'b1;
    for (int i = 0; i < 24; i++)
      send(0, random_line(word_b));
    tick(60);
    foreach (requests[id])
      if (slice_of(requests[id].request[27:0]) == 2'd0)
        barrier_ids.push_back(id);
    barrier_slice = 0;
    $display("snoop behind %0d commands held by memory credits", barrier_ids.size());
    host_snoop_queue.push_back(line_in(quiet, 1));
    tick(150);
    mem_stall[0] = 1'b0;
    wait_idle(2000, "snoop behind held commands");

    // a flip and a snoop in one word, the snoop arriving as the flip ends
    send(0, random_line(word_e));
    waited = 0;
    while (next_line[word_e] < LINES_PER_GRANULE - 8 && waited < 7000) begin
      @(posedge clk);
      waited++;
    end
    host_snoop_queue.push_back(line_in(word_a, 3));
    wait_idle(3000, "flip and snoop in one word");
    started = flips_started;
    send(1, random_line(word_e));
    wait_idle(300, "request after a flip next to a snoop");
    if (flips_started != started)
      fail("the flip next to a snoop in its word did not stay device-biased");

    // the snooped granule flips again; meanwhile, a snoop to a device-bias granule whose
    // answer waits behind held commands, then a request that flips that granule: the flip asks
    // for the snooped line before the host has the answer, and the host may own the line when
    // the granule is device-biased again
    send(0, line_in(word_a, 3));
    mem_stall[1] = 1'b1;
    for (int i = 0; i < 24; i++)
      send(1, random_line(device1));
    tick(60);
    host_snoop_queue.push_back(line_in(device1, 0));
    tick(20);
    send(1, line_in(device1, 9));
    tick(300);
    mem_stall[1] = 1'b0;
    wait_idle(7000, "snoop and flip of one granule");
    if (flips_started != started + 2)
      fail($sformatf("%0d flips after snoops into device-bias granules, expected 2", flips_started - started));

    // An accelerator write waits in the controller while a snoop of its line, a new flip of
    // the granule and the host's dirty write-back of the line pass it. The controller performs
    // the write first, so the line ends with the host's data.
    write_line = line_in(device1, 33);
    host_dirty_permille = 0;
    host_snoop_dirty_permille = 1000;
    mem_hold_line[1] = write_line;
    mem_hold_on[1] = 1'b1;
    previous = commands_seen;
    send(1, write_line, 4'd1);
    waited = 0;
    while (commands_seen == previous && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (commands_seen == previous)
      fail("the accelerator write did not reach the memory port");
    host_snoop_queue.push_back(write_line);
    wait_host_event(write_line, 2, 600, "answer of the snoop behind a waiting write");
    started = flips_started;
    waited = mem_wb_waited[1];
    send(1, line_in(device1, 34));
    waited = 0;
    while (!is_device(device1) && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    tick(40);
    if (mem_wb_waited[1] == waited)
      fail($sformatf("the write-back of %s did not wait behind the accelerator write", line_text(write_line)));
    mem_hold_on[1] = 1'b0;
    wait_idle(1000, "write, write-back and read of one line");
    if (flips_started != started + 1)
      fail("the request after the snoop of a waiting write did not flip its granule");
    if (!newest.exists(write_line))
      fail($sformatf("the host returned no data for %s", line_text(write_line)));
    else if (!mem_image.exists(write_line) || mem_image[write_line] != newest[write_line])
      fail($sformatf("memory holds other data for %s than the host's write-back", line_text(write_line)));
    send(1, write_line);
    wait_idle(300, "read after the waiting write");
    finish_run(1000);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "flips": test_flips();
      "stream": test_stream();
      "full": test_full();
      "bist": test_bist();
      "resets": test_resets();
      "registers": test_registers();
      "order": test_order();
      "slice": u_slice_tests.run();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
