// March C- engine for a single-port SRAM: w0 up; r0,w1 up; r1,w0 up; r0,w1 down; r1,w0 down;
// r0 up, with all-zero and all-one words, one operation per cycle. Read data arrives the cycle
// after the read and is compared over two cycles, 16-bit groups first, so the first failing
// address is known three cycles after its read.
module march_sp #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,
  output logic                 pass,
  output logic [ADDR_BITS-1:0] fail_addr,
  output logic                 ce,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] wdata,
  input  logic [DATA_BITS-1:0] rdata
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS     = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                 running;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] counter;
  logic                 descending;
  logic                 last_address;
  logic                 address_done;
  logic                 op_write;
  logic                 op_one;

  logic                 data_one;
  logic                 read_issued;
  logic                 read_last;

  logic                 stage1_valid;
  logic                 stage1_expect;
  logic                 stage1_last;
  logic [ADDR_BITS-1:0] stage1_addr;
  logic [GROUPS-1:0]    group_difference;

  logic                 stage2_valid;
  logic                 stage2_last;
  logic [ADDR_BITS-1:0] stage2_addr;
  logic [GROUPS-1:0]    stage2_difference;
  logic                 mismatch;
  logic                 failed;

  // Current operation
  // Elements 1 to 4 read in the first cycle of an address and write in the second.
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (counter == '0) : (counter == '1);
  assign address_done = (element == 3'd0) || (element == 3'd5) || second_op;
  assign op_write     = (element == 3'd0) || second_op;
  assign op_one       = second_op ? (element == 3'd1) || (element == 3'd3)
                                  : (element == 3'd2) || (element == 3'd4);

  // Sequencer
  // Elements 2 and 4 end on the address where the next element begins, so the counter holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      element   <= 3'd0;
      second_op <= 1'b0;
      counter   <= '0;
    end else if (running) begin
      second_op <= !address_done;
      if (address_done) begin
        if (last_address) begin
          element <= element + 3'd1;
          if (element == 3'd5)
            running <= 1'b0;
        end
        if (!(last_address && (element == 3'd2 || element == 3'd4)))
          counter <= descending ? counter - 1'b1 : counter + 1'b1;
      end
    end
  end

  // Macro pins
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ce          <= 1'b0;
      we          <= 1'b0;
      read_issued <= 1'b0;
      read_last   <= 1'b0;
    end else begin
      ce          <= running;
      we          <= running && op_write;
      read_issued <= running && !op_write;
      read_last   <= running && (element == 3'd5) && last_address;
    end
  end

  // One flop gives the written word and the expected read word
  always_ff @(posedge clk) begin
    addr     <= counter;
    data_one <= op_one;
  end

  assign wdata = {DATA_BITS{data_one}};

  // Compare, first stage
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage1_valid <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= read_issued;
      stage1_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_expect <= data_one;
    stage1_addr   <= addr;
  end

  always_comb begin
    group_difference = '0;
    for (int index = 0; index < DATA_BITS; index++)
      group_difference[index / GROUP_BITS] |= rdata[index] ^ stage1_expect;
  end

  // Compare, second stage
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage2_valid <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last  <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    stage2_addr       <= stage1_addr;
    stage2_difference <= group_difference;
  end

  assign mismatch = stage2_valid && (stage2_difference != '0);

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done      <= 1'b0;
      pass      <= 1'b0;
      failed    <= 1'b0;
      fail_addr <= '0;
    end else begin
      if (mismatch && !failed) begin
        failed    <= 1'b1;
        fail_addr <= stage2_addr;
      end
      if (stage2_last) begin
        done <= 1'b1;
        pass <= !(failed || mismatch);
      end
    end
  end

endmodule
