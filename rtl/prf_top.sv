// Navigatrix-PRF top level
module prf_top
  import prf_pkg::*;
(
  // Clocks, resets and scan
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  // Rename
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

  // Issue
  input  logic [7:0]    iss_rd_valid,
  input  logic [63:0]   iss_rd_tag,
  output logic [7:0]    iss_replay,

  // Operands, one group per lane
  output logic [511:0]  opd_l0_data,
  output logic [7:0]    opd_l0_valid,
  output logic [7:0]    opd_l0_perr,
  output logic [511:0]  opd_l1_data,
  output logic [7:0]    opd_l1_valid,
  output logic [7:0]    opd_l1_perr,
  output logic [511:0]  opd_l2_data,
  output logic [7:0]    opd_l2_valid,
  output logic [7:0]    opd_l2_perr,
  output logic [511:0]  opd_l3_data,
  output logic [7:0]    opd_l3_valid,
  output logic [7:0]    opd_l3_perr,

  // Writeback
  input  logic [5:0]    wb_valid,
  input  logic [47:0]   wb_tag,
  input  logic [383:0]  wb_l0_data,
  input  logic [383:0]  wb_l1_data,
  input  logic [383:0]  wb_l2_data,
  input  logic [383:0]  wb_l3_data,
  output logic [3:0]    wb_credit,

  // Load return
  input  logic [287:0]  ld_in,
  output logic [287:0]  ld_out,

  // AXI4-Lite slave
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

endmodule
