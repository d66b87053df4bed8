// Writeback data pipe: port register, second data register, bypass register.
// The two parity bits of each writeback are taken from the port register and
// travel with the second data register, which keeps the parity trees off the
// commit path in m+1, where the write source select arrives late.
module prf_wb_pipe
  import prf_pkg::*;
(
  input  logic                              clk,
  input  logic [NUM_WB*LANE_BITS-1:0]       wb_data,
  output logic [NUM_WB-1:0][LANE_BITS-1:0]  second_data,
  output logic [NUM_WB-1:0][1:0]            second_parity,
  output logic [NUM_WB-1:0][LANE_BITS-1:0]  bypass_data
);

  logic [NUM_WB-1:0][LANE_BITS-1:0] port_data;
  logic [NUM_WB-1:0][1:0]           port_parity;

  // Port cycle m
  always_ff @(posedge clk) begin
    port_data <= wb_data;
  end

  // Parity of each half
  always_comb begin
    for (int j = 0; j < NUM_WB; j++) begin
      port_parity[j] = {^port_data[j][63:32], ^port_data[j][31:0]};
    end
  end

  // Commit cycle m+1
  always_ff @(posedge clk) begin
    second_data <= port_data;
    second_parity <= port_parity;
  end

  // Crossbar cycle m+2
  always_ff @(posedge clk) begin
    bypass_data <= second_data;
  end

endmodule
