// One 64 x 64 register-file macro, read and written on the core clock
module prf_regfile_ram
  import prf_pkg::*;
(
  input  logic                 clk,

  // Read port
  input  logic                 read_enable,
  input  logic [5:0]           read_address,
  output logic [LANE_BITS-1:0] read_data,

  // Write port, full words
  input  logic                 write_enable,
  input  logic [5:0]           write_address,
  input  logic [LANE_BITS-1:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({LANE_BITS{1'b1}})
  );

endmodule
