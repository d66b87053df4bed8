// Checkpoint memory of one thread: 64 rows of 256 bits, single port
module prf_ckpt_ram (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    addr,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data
);

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
