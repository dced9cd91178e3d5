`timescale 1ns/1ps
// One memory controller port: command and write-back buffers with their credits, and the line contents
module dcoh_mem_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [63:0]  cmd,
  output logic         cmd_credit,
  input  logic         wb_valid,
  input  logic         wb_last,
  input  logic [27:0]  wb_line,
  input  logic [255:0] wb_data,
  output logic         wb_credit,
  input  logic         credit_init
);

  import dcoh_tb_pkg::*;

  // An access is ordered by its arrival: a command by its cycle, a write-back by the cycle of
  // its beat 1. A command and a write-back beat 1 in one cycle sort command first, but the
  // agent must never send that pair for one line.
  typedef struct {
    longint unsigned ready_at;
    longint unsigned order;
    logic [27:0] line;
    bit write;
    bit complete;
    logic [511:0] data;
  } access_t;

  access_t cmd_entries [$];
  access_t wb_entries [$];
  bit wb_partial = 1'b0;
  bit started = 1'b0;
  line_values_t last_order [logic [16:0]];

  // credits owed to the agent, and the agent's count as we see it
  int cmd_owed = 0;
  int wb_owed = 0;
  int agent_cmd = 0;
  int agent_wb = 0;

  initial begin
    cmd_credit = 1'b0;
    wb_credit = 1'b0;
  end

  // an older access of the line in the other channel
  function automatic bit older_pending(ref access_t entries [$], input logic [27:0] line, input longint unsigned order);
    foreach (entries[i])
      if (entries[i].complete && entries[i].line == line && entries[i].order < order)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void perform(access_t access);
    if (line_known(last_order, access.line) && line_value(last_order, access.line) > access.order)
      fail($sformatf("memory port %0d performed an access to line %07h out of its order", PORT, access.line));
    set_line_value(last_order, access.line, access.order);
    if (access.write)
      mem_image[access.line] = access.data;
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin

      // restart of both channels
      if (credit_init === 1'b1) begin
        if (wb_partial) begin
          void'(wb_entries.pop_back());
          wb_partial = 1'b0;
        end
        cmd_owed = mem_cmd_depth[PORT] - cmd_entries.size();
        wb_owed = mem_wb_depth[PORT] - wb_entries.size();
        agent_cmd = 0;
        agent_wb = 0;
        started = 1'b1;
      end else if (started && rst_n === 1'b1) begin
        agent_cmd += cmd_credit;
        agent_wb += wb_credit;
      end
      if (rst_n !== 1'b1)
        started = 1'b0;

      // the agent's side of the order rule
      if (cmd_valid === 1'b1 && wb_valid === 1'b1 && cmd[27:0] === wb_line)
        fail($sformatf("memory port %0d got a command and a write-back beat %0d of line %07h in one cycle", PORT,
                       wb_last, wb_line));

      // commands
      if (cmd_valid === 1'b1) begin
        access_t access;
        if (agent_cmd == 0)
          fail($sformatf("memory port %0d took a command without a credit", PORT));
        else
          agent_cmd--;
        access.ready_at = cycle + mem_latency;
        access.order = 2 * cycle;
        access.line = cmd[27:0];
        access.write = cmd[47:44] == 4'd1;
        access.complete = 1'b1;
        access.data = write_pattern(cmd);
        cmd_entries.push_back(access);
        if (cmd_entries.size() > mem_cmd_depth[PORT])
          fail($sformatf("memory port %0d command buffer overrun", PORT));
      end

      // write-backs, one credit a line, taken at beat 0
      if (wb_valid === 1'b1 && wb_last === 1'b0) begin
        access_t access;
        if (agent_wb == 0)
          fail($sformatf("memory port %0d took a write-back without a credit", PORT));
        else
          agent_wb--;
        access.ready_at = 0;
        access.order = 0;
        access.line = wb_line;
        access.write = 1'b1;
        access.complete = 1'b0;
        access.data = {256'b0, wb_data};
        wb_entries.push_back(access);
        wb_partial = 1'b1;
        if (wb_entries.size() > mem_wb_depth[PORT])
          fail($sformatf("memory port %0d write-back buffer overrun", PORT));
      end else if (wb_valid === 1'b1 && wb_last === 1'b1 && wb_partial) begin
        int last;
        last = wb_entries.size() - 1;
        wb_entries[last].ready_at = cycle + mem_latency;
        wb_entries[last].order = 2 * cycle + 1;
        wb_entries[last].complete = 1'b1;
        wb_entries[last].data[511:256] = wb_data;
        wb_partial = 1'b0;
      end

      // Drain, each channel in its order. A head waits while the other channel holds an older
      // access of its line, so the accesses to one line are performed as they arrived.
      if (!mem_stall[PORT] && $urandom_range(999) < mem_drain_permille[PORT]) begin
        bit cmd_go;
        bit wb_go;
        cmd_go = cmd_entries.size() > 0 && cmd_entries[0].ready_at <= cycle &&
                 !(mem_hold_on[PORT] && cmd_entries[0].line == mem_hold_line[PORT]) &&
                 !older_pending(wb_entries, cmd_entries[0].line, cmd_entries[0].order);
        wb_go = wb_entries.size() > 0 && wb_entries[0].complete && wb_entries[0].ready_at <= cycle;
        if (wb_go && older_pending(cmd_entries, wb_entries[0].line, wb_entries[0].order)) begin
          wb_go = 1'b0;
          mem_wb_waited[PORT]++;
        end
        if (cmd_go) begin
          perform(cmd_entries.pop_front());
          cmd_owed++;
        end
        if (wb_go) begin
          perform(wb_entries.pop_front());
          wb_owed++;
        end
      end
    end
    mem_busy[PORT] = cmd_entries.size();
    mem_agent_credits[PORT] = agent_cmd;

    // Credits go out only once the agent has restarted the port, except for the noise that
    // a test asks for during a core reset, which the agent must ignore.
    if (cmd_owed > 0 && ((started && rst_n === 1'b1) || (rst_n !== 1'b1 && mem_reset_noise[PORT]))) begin
      cmd_owed--;
      cmd_credit <= 1'b1;
    end else begin
      cmd_credit <= 1'b0;
    end
    if (wb_owed > 0 && ((started && rst_n === 1'b1) || (rst_n !== 1'b1 && mem_reset_noise[PORT]))) begin
      wb_owed--;
      wb_credit <= 1'b1;
    end else begin
      wb_credit <= 1'b0;
    end
  end

endmodule
