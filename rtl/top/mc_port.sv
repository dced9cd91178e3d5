// Memory controller port of one slice. Commands from the slice wait in a buffer of four,
// whose head register drives mc_cmd, and leave only against command credits of the
// controller. Each command that leaves returns a buffer credit to the slice. Write-back
// beats from the recall buffer pass through the port's own output registers, and the
// recall buffer takes a write-back credit from this port before it reads a line.
module mc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_release,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd,
  output logic         cmd_credit,

  output logic         mc_cmd_valid,
  output logic [63:0]  mc_cmd,
  input  logic         mc_cmd_credit,

  input  logic         wb_valid,
  input  logic         wb_last,
  input  logic [27:0]  wb_line,
  input  logic [255:0] wb_data,
  input  logic         wb_take,
  output logic         wb_credit_ok,

  output logic         mc_wb_valid,
  output logic         mc_wb_last,
  output logic [27:0]  mc_wb_line,
  output logic [255:0] mc_wb_data,
  input  logic         mc_wb_credit,

  output logic         mc_credit_init,

  output logic [2:0]   cmd_received,
  output logic [2:0]   cmd_sent,
  output logic         idle
);

  logic        credit_open;
  logic        cmd_credit_in;
  logic        wb_credit_in;
  logic [7:0]  cmd_credits;
  logic [7:0]  wb_credits;
  logic [7:0]  wb_credits_next;

  logic        head_valid;
  logic        head_free;
  logic        head_load;
  logic [63:0] head_next;
  logic        head_next_valid;
  logic        send_next;

  logic [1:0]  fifo_count;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        fifo_push;
  logic        fifo_pop;
  logic [63:0] fifo_head;

  // Credit restart
  // Credits are counted only from the cycle after mc_credit_init, because the controller
  // rebuilds its count of free entries on that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_credit_init <= 1'b0;
      credit_open    <= 1'b0;
      cmd_credit_in  <= 1'b0;
      wb_credit_in   <= 1'b0;
    end else begin
      mc_credit_init <= reset_release;
      credit_open    <= credit_open || mc_credit_init;
      cmd_credit_in  <= mc_cmd_credit && credit_open;
      wb_credit_in   <= mc_wb_credit && credit_open;
    end
  end

  // Command buffer, the head register and three slots behind it
  assign head_free       = !head_valid || mc_cmd_valid;
  assign fifo_pop        = head_free && (fifo_count != 2'd0);
  assign fifo_push       = cmd_valid && !(head_free && (fifo_count == 2'd0));
  assign head_load       = head_free && ((fifo_count != 2'd0) || cmd_valid);
  assign head_next       = (fifo_count != 2'd0) ? fifo_head : cmd;
  assign head_next_valid = head_free ? ((fifo_count != 2'd0) || cmd_valid) : 1'b1;
  assign send_next       = head_next_valid && ((cmd_credits != 8'd0) || cmd_credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      mc_cmd_valid <= 1'b0;
      cmd_credit   <= 1'b0;
      cmd_credits  <= '0;
      fifo_count   <= '0;
      fifo_read    <= '0;
      fifo_write   <= '0;
      cmd_received <= '0;
      cmd_sent     <= '0;
    end else begin
      head_valid   <= head_next_valid;
      mc_cmd_valid <= send_next;
      cmd_credit   <= send_next;
      cmd_credits  <= cmd_credits + {7'd0, cmd_credit_in} - {7'd0, send_next};
      fifo_count   <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
      if (fifo_push)
        fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      if (cmd_valid)
        cmd_received <= cmd_received + 3'd1;
      if (send_next)
        cmd_sent <= cmd_sent + 3'd1;
    end
  end

  logic [63:0] slot [3];

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] held_cmd;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      held_cmd <= cmd;

    assign slot[i] = held_cmd;
  end

  assign fifo_head = (fifo_read == 2'd0) ? slot[0]
                   : (fifo_read == 2'd1) ? slot[1]
                   :                       slot[2];

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    mc_cmd <= head_next;

  // Write-back channel
  // wb_credit_ok tells whether a credit will be held in the next cycle, so the recall
  // buffer can register its choice of line one cycle ahead.
  assign wb_credits_next = wb_credits + {7'd0, wb_credit_in} - {7'd0, wb_take};
  assign wb_credit_ok    = (wb_credits_next != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_wb_valid <= 1'b0;
      wb_credits  <= '0;
    end else begin
      mc_wb_valid <= wb_valid;
      wb_credits  <= wb_credits_next;
    end
  end

  logic wb_clk;

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    mc_wb_last <= wb_last;
    mc_wb_line <= wb_line;
    mc_wb_data <= wb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= !head_valid && (fifo_count == 2'd0) && !mc_wb_valid && !wb_valid;
  end

endmodule
