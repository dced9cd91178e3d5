`timescale 1ns/1ps
// Bench-wide constants, knobs and stimulus queues
package dcoh_tb_pkg;

  localparam int PORTS = 4;
  localparam int LINES_PER_GRANULE = 2048;
  localparam int GRANULES = 131072;
  localparam int RECALL_ENTRIES = 64;
  localparam int SNOOP_LIMIT = 8;
  localparam int TRACKER_ENTRIES = 48;
  localparam int QUEUE_SLOTS = 128;
  localparam int LATENCY_BOUND = 9;
  localparam int ERROR_LIMIT = 40;

  // register map
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_DROP_COUNT = 8'h04;
  localparam logic [7:0] REG_FLIP_COUNT = 8'h08;
  localparam logic [7:0] REG_SNOOP_COUNT = 8'h0C;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // wrapper instructions and result register widths
  localparam logic [1:0] WIR_BYPASS = 2'b00;
  localparam logic [1:0] WIR_MBIST = 2'b01;
  localparam int TOP_RESULT_BITS = 16;
  localparam int SLICE_RESULT_BITS = 29;

  // run state
  longint unsigned cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  longint unsigned accepted_total = 0;
  longint unsigned accepted_port [PORTS] = '{default: 0};
  longint unsigned accepted_slice [PORTS] = '{default: 0};

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  // address fields
  function automatic logic [16:0] granule_of(logic [27:0] line);
    return line[27:11];
  endfunction

  function automatic logic [1:0] slice_of(logic [27:0] line);
    return line[12:11];
  endfunction

  function automatic logic [16:0] make_granule(int slice, int bit_index, int bank, int word);
    logic [16:0] granule;
    granule[1:0] = slice[1:0];
    granule[7:2] = bit_index[5:0];
    granule[8] = bank[0];
    granule[16:9] = word[7:0];
    return granule;
  endfunction

  function automatic logic [27:0] line_in(logic [16:0] granule, int offset);
    return {granule, offset[10:0]};
  endfunction

  // Tables of a value per line keep one array of lines for each granule met, because a search
  // over every line of a run costs more than the rest of the bench. A slot holds its value plus
  // one, so that zero marks a line never set.
  typedef longint unsigned line_values_t [LINES_PER_GRANULE];

  function automatic bit line_known(ref line_values_t values [logic [16:0]], input logic [27:0] line);
    return values.exists(granule_of(line)) && values[granule_of(line)][line[10:0]] != 0;
  endfunction

  function automatic longint unsigned line_value(ref line_values_t values [logic [16:0]], input logic [27:0] line);
    return values[granule_of(line)][line[10:0]] - 1;
  endfunction

  function automatic void set_line_value(ref line_values_t values [logic [16:0]], input logic [27:0] line,
                                         input longint unsigned value);
    values[granule_of(line)][line[10:0]] = value + 1;
  endfunction

  // requests carry a bench-wide number in their tag and user fields
  int unsigned next_id = 1;

  function automatic logic [63:0] make_request(logic [27:0] line, logic [3:0] opcode);
    logic [31:0] id;
    id = next_id;
    next_id++;
    return {id[31:16], opcode, id[15:0], line};
  endfunction

  function automatic int unsigned request_id(logic [63:0] request);
    return {request[63:48], request[43:28]};
  endfunction

  // what an accelerator write leaves in memory
  function automatic logic [511:0] write_pattern(logic [63:0] request);
    return {16{request_id(request)}};
  endfunction

  // accelerator stimulus
  typedef struct packed {
    logic [63:0] request;
    int unsigned gap;
  } acc_item_t;

  acc_item_t acc_queue [PORTS][$];
  int acc_valid_permille [PORTS] = '{default: 1000};
  bit acc_flushed [PORTS] = '{default: 1'b0};

  function automatic void acc_flush(int port);
    acc_queue[port].delete();
    acc_flushed[port] = 1'b1;
  endfunction

  function automatic int acc_pending();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      count += acc_queue[p].size();
    return count;
  endfunction

  // host knobs
  int host_dirty_permille = 0;
  int host_snoop_dirty_permille = 500;
  int host_delay_min = 0;
  int host_delay_max = 2;
  int host_step_gap_max = 0;
  bit host_reorder = 1'b0;
  bit host_hold = 1'b0;
  int host_req_ready_permille = 1000;
  int host_rsp_ready_permille = 1000;

  // placement of a dirty line's beats against its response
  localparam byte PLACE_RANDOM = 0;
  localparam byte PLACE_BEFORE = 1;
  localparam byte PLACE_AFTER = 2;
  localparam byte PLACE_AROUND = 3;
  localparam byte PLACE_JUNK_BEAT = 4;

  typedef struct packed {
    bit dirty;
    byte place;
  } line_plan_t;

  line_plan_t host_plan [logic [27:0]];
  bit host_data_hold [logic [27:0]];

  typedef struct packed {
    bit is_data;
    logic [6:0] tag;
    bit dirty;
    bit beat;
    logic [255:0] data;
    bit from_job;
    int unsigned epoch_serial;
  } raw_message_t;

  raw_message_t host_inject [$];
  logic [27:0] host_snoop_queue [$];
  logic [6:0] host_stale_tags [$];

  // a core reset turns the host's unsent answers into old-epoch messages, sent after it
  bit host_keep_stale = 1'b0;
  int unsigned host_resets = 0;
  int host_stale_sent = 0;
  int host_stale_discarded = 0;

  // host status, read by the sequences
  int host_jobs = 0;
  int host_snoops_open = 0;
  line_values_t host_requested_at [logic [16:0]];
  line_values_t host_responded_at [logic [16:0]];
  line_values_t host_answered_at [logic [16:0]];

  // memory controller knobs
  int mem_cmd_depth [PORTS] = '{default: 16};
  int mem_wb_depth [PORTS] = '{default: 4};
  int mem_latency = 2;
  bit mem_stall [PORTS] = '{default: 1'b0};
  int mem_drain_permille [PORTS] = '{default: 1000};
  bit mem_reset_noise [PORTS] = '{default: 1'b0};
  int mem_busy [PORTS] = '{default: 0};
  int mem_agent_credits [PORTS] = '{default: 0};
  bit mem_hold_on [PORTS] = '{default: 1'b0};
  logic [27:0] mem_hold_line [PORTS];
  int mem_wb_waited [PORTS] = '{default: 0};
  logic [511:0] mem_image [logic [27:0]];

  // register port operations
  localparam byte AXI_READ = 0;
  localparam byte AXI_WRITE = 1;
  localparam byte AXI_WRITE_AND_READ = 2;
  localparam byte ORDER_TOGETHER = 0;
  localparam byte ORDER_ADDRESS_FIRST = 1;
  localparam byte ORDER_DATA_FIRST = 2;

  typedef struct packed {
    byte kind;
    byte order;
    logic [7:0] addr;
    logic [31:0] data;
    logic [7:0] read_addr;
    int unsigned ready_delay;
  } axil_op_t;

  typedef struct packed {
    bit aborted;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
  } axil_result_t;

  axil_op_t axil_ops [$];
  axil_result_t axil_results [$];

  // wrapper port operations
  typedef struct packed {
    bit select_wir;
    bit capture;
    bit update;
    bit update_with_capture;
    bit update_with_shift;
    int unsigned bits;
    logic [255:0] data_in;
  } wsp_op_t;

  wsp_op_t wsp_ops [$];
  logic [255:0] wsp_results [$];

endpackage
