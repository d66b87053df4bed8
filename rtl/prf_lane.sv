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
  input  logic [5:0]    ctl_wb_valid,
  input  logic [3:0]    ctl_wr_en,
  input  logic [23:0]   ctl_wr_addr,
  input  logic [15:0]   ctl_wr_src,
  input  logic [5:0]    ctl_ld_en,
  input  logic [11:0]   ctl_ld_bank,
  input  logic [17:0]   ctl_ld_entry,

  // South edge: status
  output logic          sts_perr
);

  logic [NUM_WB-1:0][LANE_BITS-1:0]                         second_data;
  logic [NUM_WB-1:0][1:0]                                   second_parity;
  logic [NUM_WB-1:0][LANE_BITS-1:0]                         bypass_data;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0][LANE_BITS-1:0]        buffer_data;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0][1:0]                  buffer_parity;
  logic [2*NUM_BANKS-1:0][LANE_BITS-1:0]                    read_data;
  logic [2*NUM_BANKS-1:0][1:0]                              read_parity;

  // Writeback pipe
  prf_wb_pipe u_wb_pipe (
    .clk(clk),
    .scan_en(scan_en),
    .wb_data(wb_data),
    .wb_valid(ctl_wb_valid),
    .second_data(second_data),
    .second_parity(second_parity),
    .bypass_data(bypass_data)
  );

  // Write buffers
  prf_write_buffer #(
    .BANK(0)
  ) u_buffer0 (
    .clk(clk),
    .scan_en(scan_en),
    .ld_en(ctl_ld_en),
    .ld_bank(ctl_ld_bank),
    .ld_entry(ctl_ld_entry),
    .second_data(second_data),
    .second_parity(second_parity),
    .entry_data(buffer_data[0]),
    .entry_parity(buffer_parity[0])
  );

  prf_write_buffer #(
    .BANK(1)
  ) u_buffer1 (
    .clk(clk),
    .scan_en(scan_en),
    .ld_en(ctl_ld_en),
    .ld_bank(ctl_ld_bank),
    .ld_entry(ctl_ld_entry),
    .second_data(second_data),
    .second_parity(second_parity),
    .entry_data(buffer_data[1]),
    .entry_parity(buffer_parity[1])
  );

  prf_write_buffer #(
    .BANK(2)
  ) u_buffer2 (
    .clk(clk),
    .scan_en(scan_en),
    .ld_en(ctl_ld_en),
    .ld_bank(ctl_ld_bank),
    .ld_entry(ctl_ld_entry),
    .second_data(second_data),
    .second_parity(second_parity),
    .entry_data(buffer_data[2]),
    .entry_parity(buffer_parity[2])
  );

  prf_write_buffer #(
    .BANK(3)
  ) u_buffer3 (
    .clk(clk),
    .scan_en(scan_en),
    .ld_en(ctl_ld_en),
    .ld_bank(ctl_ld_bank),
    .ld_entry(ctl_ld_entry),
    .second_data(second_data),
    .second_parity(second_parity),
    .entry_data(buffer_data[3]),
    .entry_parity(buffer_parity[3])
  );

  // Banks
  prf_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(ctl_rd_en[1:0]),
    .rd_addr(ctl_rd_addr[11:0]),
    .read_data(read_data[1:0]),
    .read_parity(read_parity[1:0]),
    .wr_en(ctl_wr_en[0]),
    .wr_addr(ctl_wr_addr[5:0]),
    .wr_src(ctl_wr_src[3:0]),
    .second_data(second_data),
    .second_parity(second_parity),
    .buffer_data(buffer_data[0]),
    .buffer_parity(buffer_parity[0])
  );

  prf_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(ctl_rd_en[3:2]),
    .rd_addr(ctl_rd_addr[23:12]),
    .read_data(read_data[3:2]),
    .read_parity(read_parity[3:2]),
    .wr_en(ctl_wr_en[1]),
    .wr_addr(ctl_wr_addr[11:6]),
    .wr_src(ctl_wr_src[7:4]),
    .second_data(second_data),
    .second_parity(second_parity),
    .buffer_data(buffer_data[1]),
    .buffer_parity(buffer_parity[1])
  );

  prf_bank u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(ctl_rd_en[5:4]),
    .rd_addr(ctl_rd_addr[35:24]),
    .read_data(read_data[5:4]),
    .read_parity(read_parity[5:4]),
    .wr_en(ctl_wr_en[2]),
    .wr_addr(ctl_wr_addr[17:12]),
    .wr_src(ctl_wr_src[11:8]),
    .second_data(second_data),
    .second_parity(second_parity),
    .buffer_data(buffer_data[2]),
    .buffer_parity(buffer_parity[2])
  );

  prf_bank u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_en(ctl_rd_en[7:6]),
    .rd_addr(ctl_rd_addr[47:36]),
    .read_data(read_data[7:6]),
    .read_parity(read_parity[7:6]),
    .wr_en(ctl_wr_en[3]),
    .wr_addr(ctl_wr_addr[23:18]),
    .wr_src(ctl_wr_src[15:12]),
    .second_data(second_data),
    .second_parity(second_parity),
    .buffer_data(buffer_data[3]),
    .buffer_parity(buffer_parity[3])
  );

  // Merge, crossbar and operand register
  prf_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_data(read_data),
    .read_parity(read_parity),
    .buffer_data(buffer_data),
    .bypass_data(bypass_data),
    .ctl_opd_valid(ctl_opd_valid),
    .ctl_opd_src(ctl_opd_src),
    .ctl_merge_sel(ctl_merge_sel),
    .ctl_par_en(ctl_par_en),
    .opd_data(opd_data),
    .opd_valid(opd_valid),
    .opd_perr(opd_perr),
    .sts_perr(sts_perr)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
