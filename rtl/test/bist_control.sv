// BIST sequencing of a level on the core clock. A synchronized MBIST request first closes
// the level's intake, then starts the March engines once the level has drained, and keeps
// the macros with the engines until the request goes away. On exit the level clears its
// bias table before the intake reopens.
module bist_control (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_instr,
  input  logic level_idle,
  input  logic march_done,
  output logic bist_hold,
  output logic march_start,
  output logic bist_sel,
  output logic clear_start,
  input  logic clear_done,
  output logic results_valid
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    EXIT,
    CLEAR
  } state_t;

  state_t     state;
  logic       request;
  logic [1:0] drain_count;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (mbist_instr),
    .q   (request)
  );

  // Sequencing
  // level_idle is first looked at in the fourth cycle of bist_hold, so that a request taken
  // while the intake was closing has reached whatever level_idle is computed from.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      drain_count   <= 2'd0;
      march_start   <= 1'b0;
      results_valid <= 1'b0;
    end else begin
      march_start   <= 1'b0;
      results_valid <= 1'b0;
      case (state)
        IDLE: begin
          drain_count <= 2'd0;
          if (request)
            state <= DRAIN;
        end
        DRAIN: begin
          if (!request)
            state <= EXIT;
          else if (drain_count != 2'd3)
            drain_count <= drain_count + 2'd1;
          else if (level_idle) begin
            state       <= MARCH;
            march_start <= 1'b1;
          end
        end
        MARCH: begin
          if (!request)
            state <= EXIT;
          else
            results_valid <= march_done && !march_start;
        end
        EXIT: begin
          state <= CLEAR;
        end
        CLEAR: begin
          if (clear_done)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_hold   = (state != IDLE);
  assign bist_sel    = (state == MARCH);
  assign clear_start = (state == EXIT);

endmodule
