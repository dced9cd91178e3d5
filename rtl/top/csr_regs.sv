// Register block. The AXI4-Lite side runs on csr_clk and the counters on the core clock.
// The two clocks are phase aligned and timed together, so counters are read directly, and
// a counter clear written on csr_clk reaches the core side as a level whose rising edge
// makes a one-cycle clear pulse.
module csr_regs (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        core_ready,
  input  logic        bist_active,
  input  logic        epoch,
  input  logic [3:0]  drop_events,
  input  logic [3:0]  flip_done,
  input  logic        snoop_answered
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic csr_reset_n;

  reset_sync u_csr_reset (
    .clk       (csr_clk),
    .rst_n_in  (csr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (csr_reset_n)
  );

  // Counters on the core clock
  logic [15:0] drop_count;
  logic [31:0] flip_count;
  logic [31:0] snoop_count;
  logic [2:0]  clear_level;
  logic [2:0]  clear_seen;
  logic [2:0]  clear;
  logic [2:0]  drop_add;
  logic [2:0]  flip_add;
  logic [16:0] drop_sum;

  assign clear = clear_level & ~clear_seen;

  always_comb begin
    drop_add = '0;
    flip_add = '0;
    for (int i = 0; i < 4; i++) begin
      drop_add = drop_add + {2'd0, drop_events[i]};
      flip_add = flip_add + {2'd0, flip_done[i]};
    end
  end

  assign drop_sum = {1'b0, drop_count} + {14'd0, drop_add};

  // A clear keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen  <= '0;
      drop_count  <= '0;
      flip_count  <= '0;
      snoop_count <= '0;
    end else begin
      clear_seen <= clear_level;
      if (clear[0])
        drop_count <= {13'd0, drop_add};
      else
        drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      if (clear[1])
        flip_count <= {29'd0, flip_add};
      else
        flip_count <= flip_count + {29'd0, flip_add};
      if (clear[2])
        snoop_count <= {31'd0, snoop_answered};
      else
        snoop_count <= snoop_count + {31'd0, snoop_answered};
    end
  end

  // Write channel
  logic       aw_held;
  logic       w_held;
  logic [7:0] write_addr;
  logic       write_now;
  logic       write_ok;
  logic [2:0] write_clear;

  assign axil_awready = csr_reset_n && !aw_held && !axil_bvalid;
  assign axil_wready  = csr_reset_n && !w_held && !axil_bvalid;
  assign write_now    = aw_held && w_held;
  assign write_ok     = (write_addr[1:0] == 2'b00) && (write_addr[7:4] == 4'h0);

  always_comb begin
    write_clear = '0;
    if (write_now && write_ok && (write_addr[3:2] != 2'd0))
      write_clear[write_addr[3:2] - 2'd1] = 1'b1;
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp  <= RESP_OKAY;
      clear_level <= '0;
    end else begin
      clear_level <= write_clear;
      if (write_now) begin
        aw_held     <= 1'b0;
        w_held      <= 1'b0;
        axil_bvalid <= 1'b1;
        axil_bresp  <= write_ok ? RESP_OKAY : RESP_SLVERR;
      end else begin
        if (axil_awvalid && axil_awready)
          aw_held <= 1'b1;
        if (axil_wvalid && axil_wready)
          w_held <= 1'b1;
        if (axil_bvalid && axil_bready)
          axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (axil_awvalid && axil_awready)
      write_addr <= axil_awaddr;
  end

  // Read channel
  logic        read_ok;
  logic [31:0] read_value;

  assign axil_arready = csr_reset_n && !axil_rvalid;
  assign read_ok      = (axil_araddr[1:0] == 2'b00) && (axil_araddr[7:4] == 4'h0);

  always_comb begin
    case (axil_araddr[3:2])
      2'd0:    read_value = {29'd0, epoch, bist_active, core_ready};
      2'd1:    read_value = {16'd0, drop_count};
      2'd2:    read_value = flip_count;
      default: read_value = snoop_count;
    endcase
    if (!read_ok)
      read_value = '0;
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      axil_rvalid <= 1'b0;
      axil_rresp  <= RESP_OKAY;
      axil_rdata  <= '0;
    end else if (axil_arvalid && axil_arready) begin
      axil_rvalid <= 1'b1;
      axil_rresp  <= read_ok ? RESP_OKAY : RESP_SLVERR;
      axil_rdata  <= read_value;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

endmodule
