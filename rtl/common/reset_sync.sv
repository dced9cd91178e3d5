// Reset synchronizer, asynchronous assertion and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  (* keep *) logic bypass_low;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan must control the reset directly. The bypass is a kept gate of its own, which
  // test_mode at 0 holds low, so that timing and the crossing search see the raw reset end
  // there in the functional modes. Merged into one multiplexer, it kept a timing path from
  // the reset input to every register behind the synchronizer.
  assign bypass_low = test_mode & !rst_n_in;
  assign rst_n_out  = (stage[1] | test_mode) & !bypass_low;

endmodule
