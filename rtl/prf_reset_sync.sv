// Reset synchronizer: both edges of the pin pass through two flops, so the
// domain enters and leaves reset on its own clock edge.
module prf_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic reset_n_sync;

  prf_sync u_sync (
    .clk(clk),
    .async_in(reset_n_pin),
    .sync_out(reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset <= ~reset_n_sync;
  end

endmodule
