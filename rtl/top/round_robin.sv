// Round-robin arbiter that grants the first request above the last winner
module round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] below_masked;
  logic [WIDTH-1:0] below_request;
  logic             masked_any;

  assign masked     = request & above;
  assign masked_any = (masked != '0);

  // Any request below each position
  always_comb begin
    logic any_masked;
    logic any_request;
    any_masked  = 1'b0;
    any_request = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      below_masked[index]  = any_masked;
      below_request[index] = any_request;
      any_masked           = any_masked | masked[index];
      any_request          = any_request | request[index];
    end
  end

  assign grant = masked_any ? (masked & ~below_masked) : (request & ~below_request);

  // A position lies above the winner exactly when a request of the winning set lies below
  // it, so the next mask comes from the same prefix as the grant, not from the grant itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      above <= '1;
    else if (advance && (request != '0))
      above <= masked_any ? below_masked : below_request;
  end

endmodule
