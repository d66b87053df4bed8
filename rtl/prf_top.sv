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

  // Resets. The clk logic takes its reset two cycles after the AXI4-Lite
  // slave hears of it, because the slave samples on every other clk edge and
  // must stop offering ready before the register file enters reset.
  logic rst_notice;
  logic rst_delay;
  logic rst;
  logic axi_rst;
  logic lane_rst_n;

  prf_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .reset(rst_notice)
  );

  always_ff @(posedge clk) begin
    rst_delay <= rst_notice;
    rst <= rst_delay;
  end

  prf_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n_pin(axi_rst_n),
    .reset(axi_rst)
  );

  always_ff @(posedge clk) begin
    lane_rst_n <= ~rst;
  end

  // Top chains are stitched at scan insertion
  assign scan_out[3:0] = 4'd0;

  // Allocation
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic [31:0] reg_rdata;

  prf_alloc u_alloc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ren_req_valid(ren_req_valid),
    .ren_req_thread(ren_req_thread),
    .ren_req_retry(ren_req_retry),
    .ren_gnt_valid(ren_gnt_valid),
    .ren_gnt_refused(ren_gnt_refused),
    .ren_gnt_tag(ren_gnt_tag),
    .ren_rel_valid(ren_rel_valid),
    .ren_rel_thread(ren_rel_thread),
    .ren_rel_tag(ren_rel_tag),
    .ren_ckpt_valid(ren_ckpt_valid),
    .ren_ckpt_thread(ren_ckpt_thread),
    .ren_ckpt_slot(ren_ckpt_slot),
    .ren_ckpt_id(ren_ckpt_id),
    .ren_ckpt_dropped(ren_ckpt_dropped),
    .ren_ckpt_free(ren_ckpt_free),
    .ren_flush_valid(ren_flush_valid),
    .ren_flush_id(ren_flush_id),
    .ren_busy(ren_busy),
    .ren_miss_stall(ren_miss_stall),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata)
  );

  // Read arbitration
  logic [7:0]  ctl_rd_en;
  logic [47:0] ctl_rd_addr;
  logic [7:0]  read_won;
  logic [23:0] read_bank_port;

  prf_read_arb u_read_arb (
    .clk(clk),
    .rst(rst),
    .iss_rd_valid(iss_rd_valid),
    .iss_rd_tag(iss_rd_tag),
    .iss_replay(iss_replay),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .read_won(read_won),
    .read_bank_port(read_bank_port)
  );

  // Write control
  logic [3:0]  ctl_wr_en;
  logic [23:0] ctl_wr_addr;
  logic [15:0] ctl_wr_src;
  logic [5:0]  ctl_ld_en;
  logic [11:0] ctl_ld_bank;
  logic [17:0] ctl_ld_entry;

  logic [NUM_WB-1:0]                       new_valid;
  logic [NUM_WB-1:0][7:0]                  new_tag;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0]      plan_valid;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0][5:0] plan_row;
  logic [NUM_REGS-1:0]                     written;

  prf_write_ctrl u_write_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_credit(wb_credit),
    .ctl_wr_en(ctl_wr_en),
    .ctl_wr_addr(ctl_wr_addr),
    .ctl_wr_src(ctl_wr_src),
    .ctl_ld_en(ctl_ld_en),
    .ctl_ld_bank(ctl_ld_bank),
    .ctl_ld_entry(ctl_ld_entry),
    .new_valid(new_valid),
    .new_tag(new_tag),
    .plan_valid(plan_valid),
    .plan_row(plan_row),
    .written(written)
  );

  // Forwarding compare
  logic [7:0]  ctl_opd_valid;
  logic [31:0] ctl_opd_src;
  logic [23:0] ctl_merge_sel;
  logic [7:0]  ctl_par_en;

  prf_forward u_forward (
    .clk(clk),
    .ctl_rd_addr(ctl_rd_addr),
    .read_won(read_won),
    .read_bank_port(read_bank_port),
    .new_valid(new_valid),
    .new_tag(new_tag),
    .plan_valid(plan_valid),
    .plan_row(plan_row),
    .written(written),
    .ctl_opd_valid(ctl_opd_valid),
    .ctl_opd_src(ctl_opd_src),
    .ctl_merge_sel(ctl_merge_sel),
    .ctl_par_en(ctl_par_en)
  );

  // Lanes
  logic [3:0] sts_perr;

  prf_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4 +: 4]),
    .scan_out(scan_out[4 +: 4]),
    .wb_data(wb_l0_data),
    .opd_data(opd_l0_data),
    .opd_valid(opd_l0_valid),
    .opd_perr(opd_l0_perr),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_opd_valid(ctl_opd_valid),
    .ctl_opd_src(ctl_opd_src),
    .ctl_merge_sel(ctl_merge_sel),
    .ctl_par_en(ctl_par_en),
    .ctl_wb_valid(new_valid),
    .ctl_wr_en(ctl_wr_en),
    .ctl_wr_addr(ctl_wr_addr),
    .ctl_wr_src(ctl_wr_src),
    .ctl_ld_en(ctl_ld_en),
    .ctl_ld_bank(ctl_ld_bank),
    .ctl_ld_entry(ctl_ld_entry),
    .sts_perr(sts_perr[0])
  );

  prf_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[8 +: 4]),
    .scan_out(scan_out[8 +: 4]),
    .wb_data(wb_l1_data),
    .opd_data(opd_l1_data),
    .opd_valid(opd_l1_valid),
    .opd_perr(opd_l1_perr),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_opd_valid(ctl_opd_valid),
    .ctl_opd_src(ctl_opd_src),
    .ctl_merge_sel(ctl_merge_sel),
    .ctl_par_en(ctl_par_en),
    .ctl_wb_valid(new_valid),
    .ctl_wr_en(ctl_wr_en),
    .ctl_wr_addr(ctl_wr_addr),
    .ctl_wr_src(ctl_wr_src),
    .ctl_ld_en(ctl_ld_en),
    .ctl_ld_bank(ctl_ld_bank),
    .ctl_ld_entry(ctl_ld_entry),
    .sts_perr(sts_perr[1])
  );

  prf_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[12 +: 4]),
    .scan_out(scan_out[12 +: 4]),
    .wb_data(wb_l2_data),
    .opd_data(opd_l2_data),
    .opd_valid(opd_l2_valid),
    .opd_perr(opd_l2_perr),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_opd_valid(ctl_opd_valid),
    .ctl_opd_src(ctl_opd_src),
    .ctl_merge_sel(ctl_merge_sel),
    .ctl_par_en(ctl_par_en),
    .ctl_wb_valid(new_valid),
    .ctl_wr_en(ctl_wr_en),
    .ctl_wr_addr(ctl_wr_addr),
    .ctl_wr_src(ctl_wr_src),
    .ctl_ld_en(ctl_ld_en),
    .ctl_ld_bank(ctl_ld_bank),
    .ctl_ld_entry(ctl_ld_entry),
    .sts_perr(sts_perr[2])
  );

  prf_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[16 +: 4]),
    .scan_out(scan_out[16 +: 4]),
    .wb_data(wb_l3_data),
    .opd_data(opd_l3_data),
    .opd_valid(opd_l3_valid),
    .opd_perr(opd_l3_perr),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_opd_valid(ctl_opd_valid),
    .ctl_opd_src(ctl_opd_src),
    .ctl_merge_sel(ctl_merge_sel),
    .ctl_par_en(ctl_par_en),
    .ctl_wb_valid(new_valid),
    .ctl_wr_en(ctl_wr_en),
    .ctl_wr_addr(ctl_wr_addr),
    .ctl_wr_src(ctl_wr_src),
    .ctl_ld_en(ctl_ld_en),
    .ctl_ld_bank(ctl_ld_bank),
    .ctl_ld_entry(ctl_ld_entry),
    .sts_perr(sts_perr[3])
  );

  // Register access
  logic        write_request;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_request;
  logic [9:0]  read_address;
  logic        write_ack;
  logic        write_error;
  logic        read_ack;
  logic        read_error;
  logic [31:0] read_data;

  prf_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .scan_en(scan_en),
    .core_rst(rst_notice | rst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_request(read_request),
    .read_address(read_address),
    .write_ack(write_ack),
    .write_error(write_error),
    .read_ack(read_ack),
    .read_error(read_error),
    .read_data(read_data)
  );

  prf_regfile u_regfile (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .axi_rst(axi_rst),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_request(read_request),
    .read_address(read_address),
    .write_ack(write_ack),
    .write_error(write_error),
    .read_ack(read_ack),
    .read_error(read_error),
    .read_data(read_data),
    .sts_perr(sts_perr),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata)
  );

  // Load return
  prf_load_return u_load_return (
    .clk(clk),
    .ld_in(ld_in),
    .ld_out(ld_out)
  );

endmodule
