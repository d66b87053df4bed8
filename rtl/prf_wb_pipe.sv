// Writeback data pipe: port register, second data register, bypass register.
// The two parity bits of each writeback are taken from the port register and
// travel with the second data register, which keeps the parity trees off the
// commit path in m+1, where the write source select arrives late. A bus's
// second data and bypass registers load only behind its writeback valid, so
// the words of an idle bus stay put on their wide fan-out to the banks, the
// write buffers and the crossbar.
module prf_wb_pipe
  import prf_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [NUM_WB*LANE_BITS-1:0]       wb_data,
  input  logic [NUM_WB-1:0]                 wb_valid,
  output logic [NUM_WB-1:0][LANE_BITS-1:0]  second_data,
  output logic [NUM_WB-1:0][1:0]            second_parity,
  output logic [NUM_WB-1:0][LANE_BITS-1:0]  bypass_data
);

  logic [NUM_WB-1:0][LANE_BITS-1:0] port_data;
  logic [NUM_WB-1:0][1:0]           port_parity;
  logic [NUM_WB-1:0]                bypass_valid;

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

  // Valid of the bypass stage
  always_ff @(posedge clk) begin
    bypass_valid <= wb_valid;
  end

  for (genvar j = 0; j < NUM_WB; j++) begin : g_bus

    logic                 second_clk;
    logic                 bypass_clk;
    logic [LANE_BITS-1:0] second;
    logic [1:0]           parity;
    logic [LANE_BITS-1:0] bypass;

    // Commit cycle m+1
    prf_clock_gate u_second_gate (
      .clk(clk),
      .enable(wb_valid[j]),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge second_clk) begin
      second <= port_data[j];
      parity <= port_parity[j];
    end

    assign second_data[j] = second;
    assign second_parity[j] = parity;

    // Crossbar cycle m+2
    prf_clock_gate u_bypass_gate (
      .clk(clk),
      .enable(bypass_valid[j]),
      .test_enable(scan_en),
      .gated_clk(bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      bypass <= second;
    end

    assign bypass_data[j] = bypass;

  end

endmodule
