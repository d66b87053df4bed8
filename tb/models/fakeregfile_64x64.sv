// Simulation model of the kit's 64 x 64 register-file macro, with the pins of its views
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // Read, old word on a write to the same row
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Masked write, with bit 0 inverted on the bench's injection row
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ 64'(prf_sim_pkg::inject_armed && 32'(waddr_in) == prf_sim_pkg::inject_row);
    end
  end

endmodule
