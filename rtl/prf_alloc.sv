// Allocation: free pool, checkpoints and caps
module prf_alloc
  import prf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Rename port registers' inputs (straight from the pins)
  input  logic [3:0]    ren_req_valid,
  input  logic [3:0]    ren_req_thread,
  input  logic [3:0]    ren_req_retry,
  output logic [3:0]    ren_gnt_valid,
  output logic [3:0]    ren_gnt_refused,
  output logic [31:0]   ren_gnt_tag,
  input  logic [3:0]    ren_rel_valid,
  input  logic [3:0]    ren_rel_thread,
  input  logic [31:0]   ren_rel_tag,
  input  logic          ren_ckpt_valid,
  input  logic          ren_ckpt_thread,
  input  logic [2:0]    ren_ckpt_slot,
  input  logic [5:0]    ren_ckpt_id,
  output logic          ren_ckpt_dropped,
  input  logic [1:0]    ren_ckpt_free,
  input  logic [1:0]    ren_flush_valid,
  input  logic [11:0]   ren_flush_id,
  output logic [1:0]    ren_busy,
  input  logic [1:0]    ren_miss_stall,

  // Register access from the AXI4-Lite register file, on clk.
  // reg_addr is the word offset (byte offset / 4) of 0x000 to 0x03C.
  input  logic          reg_write,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_wstrb,
  output logic [31:0]   reg_rdata
);

endmodule
