`timescale 1ns/1ps
// One memory controller port: command and write-back buffers with their credits
module dcoh_mem_model #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_valid,
  output logic cmd_credit,
  input  logic wb_valid,
  input  logic wb_last,
  output logic wb_credit,
  input  logic credit_init
);

  import dcoh_tb_pkg::*;

  longint unsigned cmd_entries [$];
  longint unsigned wb_entries [$];
  bit wb_partial = 1'b0;
  bit started = 1'b0;

  // credits owed to the agent, and the agent's count as we see it
  int cmd_owed = 0;
  int wb_owed = 0;
  int agent_cmd = 0;
  int agent_wb = 0;

  initial begin
    cmd_credit = 1'b0;
    wb_credit = 1'b0;
  end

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

      // commands
      if (cmd_valid === 1'b1) begin
        if (agent_cmd == 0)
          fail($sformatf("memory port %0d took a command without a credit", PORT));
        else
          agent_cmd--;
        cmd_entries.push_back(cycle + mem_latency);
        if (cmd_entries.size() > mem_cmd_depth[PORT])
          fail($sformatf("memory port %0d command buffer overrun", PORT));
      end

      // write-backs, one credit a line, taken at beat 0
      if (wb_valid === 1'b1 && wb_last === 1'b0) begin
        if (agent_wb == 0)
          fail($sformatf("memory port %0d took a write-back without a credit", PORT));
        else
          agent_wb--;
        wb_entries.push_back(0);
        wb_partial = 1'b1;
        if (wb_entries.size() > mem_wb_depth[PORT])
          fail($sformatf("memory port %0d write-back buffer overrun", PORT));
      end else if (wb_valid === 1'b1 && wb_last === 1'b1 && wb_partial) begin
        wb_entries[wb_entries.size() - 1] = cycle + mem_latency;
        wb_partial = 1'b0;
      end

      // drain
      if (!mem_stall[PORT] && $urandom_range(999) < mem_drain_permille[PORT]) begin
        if (cmd_entries.size() > 0 && cmd_entries[0] <= cycle) begin
          void'(cmd_entries.pop_front());
          cmd_owed++;
        end
        if (wb_entries.size() > 0 && wb_entries[0] != 0 && wb_entries[0] <= cycle) begin
          void'(wb_entries.pop_front());
          wb_owed++;
        end
      end
    end
    mem_busy[PORT] = cmd_entries.size();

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
