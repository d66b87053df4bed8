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

  // Port registers
  logic [3:0]             req_valid;
  logic [3:0]             req_thread;
  logic [3:0]             req_retry;
  logic [3:0]             rel_valid;
  logic [3:0]             rel_thread;
  logic [31:0]            rel_tag;
  logic                   ckpt_valid;
  logic                   ckpt_thread;
  logic [2:0]             ckpt_slot;
  logic [5:0]             ckpt_id;
  logic [1:0]             ckpt_free;
  logic [1:0]             flush_valid;
  logic [11:0]            flush_id;
  logic [1:0]             miss_stall;

  always_ff @(posedge clk) begin
    req_valid <= ren_req_valid;
    req_thread <= ren_req_thread;
    req_retry <= ren_req_retry;
    rel_valid <= ren_rel_valid;
    rel_thread <= ren_rel_thread;
    rel_tag <= ren_rel_tag;
    ckpt_valid <= ren_ckpt_valid;
    ckpt_thread <= ren_ckpt_thread;
    ckpt_slot <= ren_ckpt_slot;
    ckpt_id <= ren_ckpt_id;
    ckpt_free <= ren_ckpt_free;
    flush_valid <= ren_flush_valid;
    flush_id <= ren_flush_id;
    miss_stall <= ren_miss_stall;
  end

  // Links between the units
  logic                   create_pending;
  logic [255:0]           create_row;
  logic [1:0]             live;
  logic [1:0]             held_clear;
  logic [1:0]             walk_apply;
  logic [1:0]             walk_last;
  logic [1:0][255:0]      walk_row;
  logic [1:0]             recount_done;
  logic [1:0][8:0]        cap_next;
  logic [1:0][8:0]        occupancy;

  prf_free_pool u_free_pool (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_thread(req_thread),
    .req_retry(req_retry),
    .rel_valid(rel_valid),
    .rel_thread(rel_thread),
    .rel_tag(rel_tag),
    .gnt_valid(ren_gnt_valid),
    .gnt_refused(ren_gnt_refused),
    .gnt_tag(ren_gnt_tag),
    .create_valid(ckpt_valid),
    .create_thread(ckpt_thread),
    .create_slot(ckpt_slot),
    .create_pending(create_pending),
    .create_row(create_row),
    .busy(ren_busy),
    .flush(flush_valid),
    .live(live),
    .held_clear(held_clear),
    .walk_apply(walk_apply),
    .walk_last(walk_last),
    .walk_row(walk_row),
    .recount_done(recount_done),
    .cap_next(cap_next),
    .occupancy(occupancy)
  );

  prf_ckpt_ctrl u_ckpt_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .create_valid(ckpt_valid),
    .create_thread(ckpt_thread),
    .create_id(ckpt_id),
    .create_pending(create_pending),
    .write_row(create_row),
    .free(ckpt_free),
    .flush_valid(flush_valid),
    .flush_id(flush_id),
    .ckpt_dropped(ren_ckpt_dropped),
    .busy(ren_busy),
    .live(live),
    .held_clear(held_clear),
    .walk_apply(walk_apply),
    .walk_last(walk_last),
    .walk_row(walk_row),
    .recount_done(recount_done)
  );

  prf_cap_logic u_cap_logic (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .miss_stall(miss_stall),
    .occupancy(occupancy),
    .cap_next(cap_next),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata)
  );

endmodule
