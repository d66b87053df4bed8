// Navigatrix-PRF lane partition
module prf_lane
  import prf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // North edge
  input  logic [383:0]  wb_data,
  output logic [511:0]  opd_data,
  output logic [7:0]    opd_valid,
  output logic [7:0]    opd_perr,

  // South edge: reads
  input  logic [7:0]    ctl_rd_en,
  input  logic [47:0]   ctl_rd_addr,
  input  logic [7:0]    ctl_opd_valid,
  input  logic [31:0]   ctl_opd_src,
  input  logic [23:0]   ctl_merge_sel,
  input  logic [7:0]    ctl_par_en,

  // South edge: writes
  input  logic [3:0]    ctl_wr_en,
  input  logic [23:0]   ctl_wr_addr,
  input  logic [15:0]   ctl_wr_src,
  input  logic [5:0]    ctl_ld_en,
  input  logic [11:0]   ctl_ld_bank,
  input  logic [17:0]   ctl_ld_entry,

  // South edge: status
  output logic          sts_perr
);

endmodule
