`timescale 1ns/1ps
// Transfer rules at the ports of dcoh_top, and quiet ports during each reset
module dcoh_protocol_checker (
  input logic          clk,
  input logic          csr_clk,
  input logic          rst_n,
  input logic          csr_rst_n,
  input logic [3:0]    acc_req_valid,
  input logic [3:0]    acc_req_ready,
  input logic [3:0]    mc_cmd_valid,
  input logic [3:0]    mc_wb_valid,
  input logic [3:0]    mc_wb_last,
  input logic [111:0]  mc_wb_line,
  input logic [3:0]    mc_credit_init,
  input logic          d2h_req_valid,
  input logic          d2h_req_ready,
  input logic [27:0]   d2h_req_line,
  input logic [6:0]    d2h_req_tag,
  input logic          h2d_rsp_valid,
  input logic          h2d_rsp_ready,
  input logic          h2d_data_valid,
  input logic          h2d_data_ready,
  input logic          h2d_req_valid,
  input logic          h2d_req_ready,
  input logic          d2h_rsp_valid,
  input logic          d2h_rsp_ready,
  input logic [7:0]    d2h_rsp_tag,
  input logic          axil_awready,
  input logic          axil_wready,
  input logic          axil_bvalid,
  input logic          axil_bready,
  input logic [1:0]    axil_bresp,
  input logic          axil_arready,
  input logic          axil_rvalid,
  input logic          axil_rready,
  input logic [31:0]   axil_rdata,
  input logic [1:0]    axil_rresp
);

  import dcoh_tb_pkg::*;

  // the synchronizer may hold a domain in reset for up to this many edges after the release
  localparam int RELEASE_EDGES = 3;
  localparam int INIT_WINDOW = 8;
  localparam int OPEN_WINDOW = 400;

  int core_low = 0;
  int core_since_release = 1000000;
  bit core_closed = 1'b0;
  bit init_seen = 1'b1;
  int csr_low = 0;
  int csr_since_release = 1000000;

  logic held_req_valid = 1'b0;
  logic [34:0] held_req = '0;
  logic held_rsp_valid = 1'b0;
  logic [7:0] held_rsp = '0;
  logic [3:0] wb_beat0 = '0;
  logic [111:0] wb_line_q = '0;
  logic held_b = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_r = 1'b0;
  logic [33:0] held_r_payload = '0;

  always @(posedge clk) begin
    bit quiet;
    if (rst_n !== 1'b1) begin
      core_low++;
      core_since_release = 0;
    end else begin
      if (core_low > 0) begin
        core_closed = 1'b1;
        init_seen = 1'b0;
      end
      core_low = 0;
      core_since_release++;
    end

    if (checks_on) begin
      // no control output unknown once reset has acted
      if ($isunknown({acc_req_ready, mc_cmd_valid, mc_wb_valid, mc_credit_init, d2h_req_valid, d2h_rsp_valid,
                      h2d_rsp_ready, h2d_data_ready, h2d_req_ready}))
        fail("a control output of the core domain is unknown");

      // quiet while the core domain is in reset, from the second edge on
      quiet = core_low >= 2 || (core_low == 0 && core_since_release <= RELEASE_EDGES);
      if (quiet && (acc_req_ready !== 4'b0 || h2d_rsp_ready !== 1'b0 || h2d_data_ready !== 1'b0 ||
                    h2d_req_ready !== 1'b0))
        fail("a core port is ready during the core reset");
      if (quiet && (mc_cmd_valid !== 4'b0 || mc_wb_valid !== 4'b0 || d2h_req_valid !== 1'b0 ||
                    d2h_rsp_valid !== 1'b0))
        fail("a core output is valid during the core reset");

      // After the release nothing leaves the core until the accelerator ports open. The host
      // channels may open a few cycles earlier, since the same clear can reach them first.
      if (core_closed && rst_n === 1'b1) begin
        if (mc_cmd_valid !== 4'b0 || mc_wb_valid !== 4'b0 || d2h_req_valid !== 1'b0 || d2h_rsp_valid !== 1'b0)
          fail("a core output is valid before the bias tables are clear");
        if (acc_req_ready !== 4'b0) begin
          core_closed = 1'b0;
          note($sformatf("accelerator ports open %0d cycles after the core reset", core_since_release));
        end else if (core_since_release > OPEN_WINDOW) begin
          fail($sformatf("accelerator ports still closed %0d cycles after the core reset", OPEN_WINDOW));
          core_closed = 1'b0;
        end
      end

      // credit restart: one cycle on every port, early after the release
      if (mc_credit_init !== 4'b0) begin
        if (mc_credit_init !== 4'hF)
          fail($sformatf("mc_credit_init %b is not on every port at once", mc_credit_init));
        if (init_seen)
          fail("mc_credit_init repeated or outside the first cycles after a core reset");
        if (rst_n !== 1'b1)
          fail("mc_credit_init during the core reset");
        init_seen = 1'b1;
      end
      if (!init_seen && rst_n === 1'b1 && core_since_release > INIT_WINDOW) begin
        fail("no mc_credit_init after the core reset");
        init_seen = 1'b1;
      end

      // valid held with its payload until the transfer, unless a reset cut it
      if (rst_n === 1'b1) begin
        if (held_req_valid && (d2h_req_valid !== 1'b1 || {d2h_req_line, d2h_req_tag} !== held_req))
          fail("d2h_req dropped or changed before its transfer");
        if (held_rsp_valid && (d2h_rsp_valid !== 1'b1 || d2h_rsp_tag !== held_rsp))
          fail("d2h_rsp dropped or changed before its transfer");
      end

      // beat 1 right after beat 0, with the same line
      for (int n = 0; n < PORTS; n++) begin
        if (wb_beat0[n] && rst_n === 1'b1 &&
            !(mc_wb_valid[n] === 1'b1 && mc_wb_last[n] === 1'b1 && mc_wb_line[n*28 +: 28] === wb_line_q[n*28 +: 28]))
          fail($sformatf("memory port %0d: beat 1 does not follow beat 0 of its line", n));
        if (!wb_beat0[n] && mc_wb_valid[n] === 1'b1 && mc_wb_last[n] === 1'b1)
          fail($sformatf("memory port %0d: beat 1 without beat 0", n));
      end
    end

    held_req_valid = d2h_req_valid === 1'b1 && d2h_req_ready !== 1'b1;
    held_req = {d2h_req_line, d2h_req_tag};
    held_rsp_valid = d2h_rsp_valid === 1'b1 && d2h_rsp_ready !== 1'b1;
    held_rsp = d2h_rsp_tag;
    for (int n = 0; n < PORTS; n++)
      wb_beat0[n] = mc_wb_valid[n] === 1'b1 && mc_wb_last[n] === 1'b0;
    wb_line_q = mc_wb_line;
  end

  // register port
  always @(posedge csr_clk) begin
    bit quiet;
    if (csr_rst_n !== 1'b1) begin
      csr_low++;
      csr_since_release = 0;
    end else begin
      csr_low = 0;
      csr_since_release++;
    end

    if (checks_on) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail("a control output of the register port is unknown");
      quiet = csr_low >= 2;
      if (quiet && {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
        fail("the register port is ready or valid during its reset");
      if (csr_rst_n === 1'b1 && csr_low == 0 && csr_since_release > RELEASE_EDGES) begin
        if (held_b && (axil_bvalid !== 1'b1 || axil_bresp !== held_bresp))
          fail("AXI write response dropped or changed before its transfer");
        if (held_r && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== held_r_payload))
          fail("AXI read data dropped or changed before its transfer");
      end
    end

    held_b = axil_bvalid === 1'b1 && axil_bready !== 1'b1;
    held_bresp = axil_bresp;
    held_r = axil_rvalid === 1'b1 && axil_rready !== 1'b1;
    held_r_payload = {axil_rresp, axil_rdata};
  end

endmodule
