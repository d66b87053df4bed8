// Load return: two register stages across the top
module prf_load_return (
  input  logic         clk,
  input  logic [287:0] ld_in,
  output logic [287:0] ld_out
);

  logic [287:0] south_stage;

  // South stage near the pins, north stage at the centre channel
  always_ff @(posedge clk) begin
    south_stage <= ld_in;
    ld_out <= south_stage;
  end

endmodule
