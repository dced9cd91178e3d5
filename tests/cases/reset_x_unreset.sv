// A port whose valid register has no reset, so it stays unknown after reset.
module reset_unreset (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  output logic out_valid
);

  always_ff @(posedge clk) begin
    in_ready <= rst_n;
    out_valid <= out_valid && !in_valid;
  end

endmodule
