// Top-level testbench of the register file
`timescale 1ns/1ps
module prf_tb;

  import prf_pkg::*;
  import prf_tb_pkg::*;

  localparam int HIST = 64;
  localparam int MAX_CAND = 4096;
  localparam int SEEN_MAX = 12;
  localparam int MAX_ERRORS = 30;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Design ports
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic [3:0]    ren_req_valid;
  logic [3:0]    ren_req_thread;
  logic [3:0]    ren_req_retry;
  logic [3:0]    ren_gnt_valid;
  logic [3:0]    ren_gnt_refused;
  logic [31:0]   ren_gnt_tag;
  logic [3:0]    ren_rel_valid;
  logic [3:0]    ren_rel_thread;
  logic [31:0]   ren_rel_tag;
  logic          ren_ckpt_valid;
  logic          ren_ckpt_thread;
  logic [2:0]    ren_ckpt_slot;
  logic [5:0]    ren_ckpt_id;
  logic          ren_ckpt_dropped;
  logic [1:0]    ren_ckpt_free;
  logic [1:0]    ren_flush_valid;
  logic [11:0]   ren_flush_id;
  logic [1:0]    ren_busy;
  logic [1:0]    ren_miss_stall;
  logic [7:0]    iss_rd_valid;
  logic [63:0]   iss_rd_tag;
  logic [7:0]    iss_replay;
  logic [511:0]  opd_l0_data;
  logic [7:0]    opd_l0_valid;
  logic [7:0]    opd_l0_perr;
  logic [511:0]  opd_l1_data;
  logic [7:0]    opd_l1_valid;
  logic [7:0]    opd_l1_perr;
  logic [511:0]  opd_l2_data;
  logic [7:0]    opd_l2_valid;
  logic [7:0]    opd_l2_perr;
  logic [511:0]  opd_l3_data;
  logic [7:0]    opd_l3_valid;
  logic [7:0]    opd_l3_perr;
  logic [5:0]    wb_valid;
  logic [47:0]   wb_tag;
  logic [383:0]  wb_l0_data;
  logic [383:0]  wb_l1_data;
  logic [383:0]  wb_l2_data;
  logic [383:0]  wb_l3_data;
  logic [3:0]    wb_credit;
  logic [287:0]  ld_in;
  logic [287:0]  ld_out;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  prf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .iss_rd_valid(iss_rd_valid),
    .iss_rd_tag(iss_rd_tag),
    .iss_replay(iss_replay),
    .opd_l0_data(opd_l0_data),
    .opd_l0_valid(opd_l0_valid),
    .opd_l0_perr(opd_l0_perr),
    .opd_l1_data(opd_l1_data),
    .opd_l1_valid(opd_l1_valid),
    .opd_l1_perr(opd_l1_perr),
    .opd_l2_data(opd_l2_data),
    .opd_l2_valid(opd_l2_valid),
    .opd_l2_perr(opd_l2_perr),
    .opd_l3_data(opd_l3_data),
    .opd_l3_valid(opd_l3_valid),
    .opd_l3_perr(opd_l3_perr),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_l0_data(wb_l0_data),
    .wb_l1_data(wb_l1_data),
    .wb_l2_data(wb_l2_data),
    .wb_l3_data(wb_l3_data),
    .wb_credit(wb_credit),
    .ld_in(ld_in),
    .ld_out(ld_out),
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
    .axi_rresp(axi_rresp)
  );

  // ---------------------------------------------------------------------
  // Run control and error reporting

  // Loop bounds held in variables, so that the simulator keeps the loops
  // instead of unrolling every nested copy of the model
  int count_2;
  int count_4;
  int count_5;
  int count_6;
  int count_8;
  int count_16;
  int count_64;
  int count_256;
  int count_hist;
  int count_seen;

  string test_name;
  int seed;
  int cyc;
  int error_count;
  bit finished;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $error("cycle %0d: %s", cyc, text);
    end
  endfunction

  // Clocks: axi_clk toggles on every clk rising edge, so its rising edges
  // fall on every other clk rising edge with no delta between them.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 1.111111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(200000.0);
    if (!finished) begin
      $error("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Reference model state

  alloc_state_t model;
  logic [255:0] ckpt_mem [2][64];
  int rotation_base;
  int rotation_offset_first;
  bit rotation_offset_seen;
  bit walk_active [2];
  int walk_start [2];
  int walk_rows [2];

  reg_state_t cand [MAX_CAND];
  int cand_count;
  logic [31:0] seen_value [MAX_CAND][SEEN_MAX];
  int seen_count [MAX_CAND];
  bit seen_wild [MAX_CAND];

  // Tags: the latest writeback of each and what the memory holds
  bit tag_written [256];
  int tag_m [256];
  int tag_sched [256];
  bit tag_inflight [256];
  int mem_m [256];
  bit mem_corrupt [256];
  int wbuf [4][$];
  int commits_now [$];
  int commit_edge_now;

  // Credits
  int sched_total [4];
  int sched_hist [4][HIST];
  int credit_returned [4];
  bit credit_started [4];
  int core_credit [4];

  // Expected operands, by output cycle
  bit exp_valid [HIST][8];
  bit exp_perr [HIST][8];
  bit exp_known [HIST][8];
  int exp_tag [HIST][8];
  logic [63:0] exp_data [HIST][8][4];
  bit exp_checked [HIST];
  bit won_valid [8];
  int won_tag [8];
  int won_cycle;

  // History of port inputs and observed outputs
  port_in_t port_hist [HIST];
  logic [383:0] wb_data_hist [HIST][4];
  logic [1:0] busy_hist [HIST];
  logic [287:0] ld_hist [HIST];
  bit inject_edge [HIST];
  int inject_row_edge [HIST];
  ren_out_t ren_obs;
  logic [7:0] replay_obs;
  logic [3:0] credit_obs;
  logic [1:0] busy_obs;

  // Reset tracking
  bit core_chaos;
  int core_fall;
  int core_rise;
  int core_exit;
  bit core_exit_known;
  bit axi_chaos;
  logic core_pin_last = 1'b0;
  logic axi_pin_last = 1'b0;
  int axi_fall;
  int axi_rise;
  int busy_fall_cycle;

  // Activity counters for the workload figures
  bit window_on;
  int window_cycles;
  int window_reads;
  int window_writes;
  int window_grants;
  int total_perr_seen;

  // Coverage of the run, printed at the end
  int seen_refused;
  int seen_dropped_ckpt;
  int seen_created;
  int seen_flushes;
  int seen_replays;
  int seen_buffered;

  // ---------------------------------------------------------------------
  // Drive values for the next port cycle

  port_in_t drive;
  logic [383:0] drive_wb_data [4];
  logic [287:0] drive_ld;
  bit drive_set_ren;
  bit drive_set_rd;
  bit drive_set_wb;

  // Generator settings
  int gen_ren;
  int gen_rd;
  int gen_wb;
  int gen_miss;
  int prob_req;
  int prob_rel;
  int prob_ckpt;
  int prob_free;
  int prob_flush;
  int prob_retry_extra;
  int prob_ignored;
  int wb_burst_bank;
  bit junk_inputs;

  // Tags written recently and planned writes
  int recent_tag [$];
  int recent_m [$];
  int planned_tag [$];

  // Workload state
  int grant_fifo [$];
  int write_fifo [4][$];
  int readable [4][$];

  // ---------------------------------------------------------------------
  // Register file candidates

  function automatic logic [31:0] cand_value(int index, logic [11:0] addr, output bit wild);
    reg_state_t state;
    state = cand[index];
    wild = 1'b0;
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CAP0: return 32'(state.cap0);
      ADDR_CAP1: return 32'(state.cap1);
      ADDR_CAP_MIN: return 32'(state.cap_min);
      ADDR_CAP_MAX: return 32'(state.cap_max);
      ADDR_CAP_STEP: return 32'(state.cap_step);
      ADDR_INTERVAL: return 32'(state.interval);
      ADDR_STALL_THRESH: return 32'(state.thresh);
      ADDR_OCC0: begin
        wild = walk_active[0];
        return 32'(popcount256(model.alloc[0]));
      end
      ADDR_OCC1: begin
        wild = walk_active[1];
        return 32'(popcount256(model.alloc[1]));
      end
      ADDR_STALL0: return 32'(state.stall0);
      ADDR_STALL1: return 32'(state.stall1);
      ADDR_STATUS: return 32'(state.perr);
      ADDR_CONFIG: return 32'(WB_DEPTH);
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] field);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & field;
    return (old_value & ~mask) | (data & mask);
  endfunction

  function automatic reg_state_t apply_write(reg_state_t next, reg_state_t state, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    case (addr)
      ADDR_CAP0: begin
        value = merge_strobe(32'(state.cap0), data, strobe, 32'h1FF);
        next.cap0 = value[8:0];
      end
      ADDR_CAP1: begin
        value = merge_strobe(32'(state.cap1), data, strobe, 32'h1FF);
        next.cap1 = value[8:0];
      end
      ADDR_CAP_MIN: begin
        value = merge_strobe(32'(state.cap_min), data, strobe, 32'h1FF);
        next.cap_min = value[8:0];
      end
      ADDR_CAP_MAX: begin
        value = merge_strobe(32'(state.cap_max), data, strobe, 32'h1FF);
        next.cap_max = value[8:0];
      end
      ADDR_CAP_STEP: begin
        value = merge_strobe(32'(state.cap_step), data, strobe, 32'hFF);
        next.cap_step = value[7:0];
      end
      ADDR_INTERVAL: begin
        value = merge_strobe(32'(state.interval), data, strobe, 32'hFFFF);
        next.interval = value[15:0];
      end
      ADDR_STALL_THRESH: begin
        value = merge_strobe(32'(state.thresh), data, strobe, 32'hFFFF);
        next.thresh = value[15:0];
      end
      ADDR_STATUS: begin
        if (strobe[0] && data[0]) begin
          next.perr = 1'b0;
        end
      end
      default: begin
      end
    endcase
    return next;
  endfunction

  // Pending AXI accesses as the model sees them
  bit wr_open;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strobe;
  int wr_from;
  int wr_until;
  bit wr_until_set;
  bit wr_keep_both;
  bit rd_open;
  logic [11:0] rd_addr;
  int rd_from;
  int rd_until;
  bit rd_until_set;
  logic [1:0] rd_resp;
  logic [31:0] rd_data;
  bit rd_over_reset;
  logic [31:0] rd_union [$];

  // Register file before the last core reset, for accesses across it
  reg_state_t cand_saved [64];
  int cand_saved_count;
  int occ_saved [2];

  function automatic void union_add_saved(logic [11:0] addr);
    for (int i = 0; i < cand_saved_count; i++) begin
      reg_state_t keep;
      bit wild;
      keep = cand[0];
      cand[0] = cand_saved[i];
      rd_union.push_back(cand_value(0, addr, wild));
      cand[0] = keep;
    end
    if (addr == ADDR_OCC0 || addr == ADDR_OCC1) begin
      rd_union.push_back(32'(occ_saved[addr == ADDR_OCC1]));
    end
  endfunction

  function automatic void cand_reset();
    cand_count = 1;
    cand[0] = reg_reset();
    seen_count[0] = 0;
    seen_wild[0] = 1'b0;
  endfunction

  function automatic void cand_copy(int from, int to);
    cand[to] = cand[from];
    seen_count[to] = seen_count[from];
    seen_wild[to] = seen_wild[from];
    for (int i = 0; i < count_seen; i++) begin
      seen_value[to][i] = seen_value[from][i];
    end
  endfunction

  function automatic void cand_remove(int index);
    cand_copy(cand_count - 1, index);
    cand_count--;
  endfunction

  function automatic void cand_dedupe();
    int i;
    int j;
    i = 0;
    while (i < cand_count) begin
      j = i + 1;
      while (j < cand_count) begin
        if (cand[j] == cand[i]) begin
          if (seen_count[j] > seen_count[i] || seen_wild[j]) begin
            cand_copy(j, i);
          end
          cand_remove(j);
        end else begin
          j++;
        end
      end
      i++;
    end
  endfunction

  function automatic void seen_add(int index, logic [31:0] value, bit wild);
    if (wild) begin
      seen_wild[index] = 1'b1;
    end
    for (int i = 0; i < seen_count[index]; i++) begin
      if (seen_value[index][i] == value) begin
        return;
      end
    end
    if (seen_count[index] < SEEN_MAX) begin
      seen_value[index][seen_count[index]] = value;
      seen_count[index]++;
    end else begin
      seen_wild[index] = 1'b1;
    end
  endfunction

  function automatic bit seen_has(int index, logic [31:0] value);
    if (seen_wild[index]) begin
      return 1'b1;
    end
    for (int i = 0; i < seen_count[index]; i++) begin
      if (seen_value[index][i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_seen();
    bit wild;
    logic [31:0] value;
    if (!rd_open || rd_over_reset) begin
      return;
    end
    for (int i = 0; i < cand_count; i++) begin
      value = cand_value(i, rd_addr, wild);
      seen_add(i, value, wild);
    end
  endfunction

  // Size of a move from the stalled thread, from the caps with every move
  // under way applied: the one that lands at the end of this cycle and the
  // armed one that lands at the end of the next
  function automatic logic [8:0] move_amount(reg_state_t state, bit from_one);
    int cap [2];
    int source;
    int other;
    int amount;
    cap[0] = int'(state.cap0);
    cap[1] = int'(state.cap1);
    if (state.land_valid) begin
      cap[int'(state.land_source)] -= int'(state.land_amount);
      cap[1 - int'(state.land_source)] += int'(state.land_amount);
    end
    if (state.arm_valid) begin
      cap[int'(state.arm_source)] -= int'(state.arm_amount);
      cap[1 - int'(state.arm_source)] += int'(state.arm_amount);
    end
    source = cap[int'(from_one)];
    other = cap[1 - int'(from_one)];
    amount = int'(state.cap_step);
    if (source - int'(state.cap_min) < amount) begin
      amount = source - int'(state.cap_min);
    end
    if (int'(state.cap_max) - other < amount) begin
      amount = int'(state.cap_max) - other;
    end
    if (amount < 0) begin
      amount = 0;
    end
    return 9'(amount);
  endfunction

  // One clk cycle of the register file, with the open AXI write performed
  // in it or not. The move is sized in the interval's last cycle x, from the
  // caps with every earlier move applied, and lands at the end of x+2. A cap
  // write in x or x+1 cancels it, and one in x+2 wins for its cap while the
  // other cap still moves.
  function automatic reg_state_t regfile_next(reg_state_t state, logic [1:0] miss, bit write);
    reg_state_t next;
    bit cap_hit;
    bit restart;
    bit interval_end;
    int total0;
    int total1;
    next = state;
    cap_hit = write && (wr_addr == ADDR_CAP0 || wr_addr == ADDR_CAP1);
    restart = write && wr_addr == ADDR_INTERVAL;

    // Move landing
    if (state.land_valid) begin
      if (state.land_source) begin
        next.cap0 = state.cap0 + state.land_amount;
        next.cap1 = state.cap1 - state.land_amount;
      end else begin
        next.cap0 = state.cap0 - state.land_amount;
        next.cap1 = state.cap1 + state.land_amount;
      end
    end

    // Armed move goes on to land
    next.land_valid = state.arm_valid && !cap_hit;
    next.land_source = next.land_valid ? state.arm_source : 1'b0;
    next.land_amount = next.land_valid ? state.arm_amount : '0;

    // Interval end
    total0 = int'(state.count0) + int'(miss[0]);
    total1 = int'(state.count1) + int'(miss[1]);
    interval_end = state.interval != 0 && int'(state.position) >= int'(state.interval) - 1;
    next.arm_valid = 1'b0;
    next.arm_source = 1'b0;
    next.arm_amount = '0;
    if (interval_end) begin
      bit stalled0;
      bit stalled1;
      stalled0 = total0 >= int'(state.thresh);
      stalled1 = total1 >= int'(state.thresh);
      next.stall0 = 16'(total0);
      next.stall1 = 16'(total1);
      next.arm_valid = stalled0 != stalled1 && !cap_hit;
      if (next.arm_valid) begin
        next.arm_source = stalled1;
        next.arm_amount = move_amount(state, stalled1);
      end
    end

    // Interval counts, restarted by a write of INTERVAL
    if (state.interval == 0 || restart || interval_end) begin
      next.position = '0;
      next.count0 = '0;
      next.count1 = '0;
    end else begin
      next.position = state.position + 1'b1;
      next.count0 = 16'(total0);
      next.count1 = 16'(total1);
    end

    if (write) begin
      next = apply_write(next, state, wr_addr, wr_data, wr_strobe);
      next.write_done = 1'b1;
    end
    return next;
  endfunction

  // One clk cycle of the register file for every candidate
  task automatic regfile_step(int x, logic [1:0] miss);
    int count;
    record_seen();
    count = cand_count;
    for (int i = 0; i < count; i++) begin
      if (wr_open && !cand[i].write_done && x >= wr_from) begin
        if (cand_count >= MAX_CAND) begin
          fail("bench limit: too many register file candidates");
        end else begin
          cand_copy(i, cand_count);
          cand[cand_count] = regfile_next(cand[i], miss, 1'b1);
          cand_count++;
        end
      end
      cand[i] = regfile_next(cand[i], miss, 1'b0);
    end
    if (wr_open && wr_until_set && x >= wr_until) begin
      if (!wr_keep_both) begin
        int kept;
        kept = 0;
        for (int i = 0; i < cand_count; i++) begin
          kept += int'(cand[i].write_done);
        end
        if (kept == 0) begin
          fail($sformatf("AXI write to 0x%03h answered before any cycle could perform it", wr_addr));
        end else begin
          int i;
          i = 0;
          while (i < cand_count) begin
            if (!cand[i].write_done) begin
              cand_remove(i);
            end else begin
              i++;
            end
          end
        end
      end
      for (int i = 0; i < cand_count; i++) begin
        cand[i].write_done = 1'b1;
      end
      wr_open = 1'b0;
    end
    cand_dedupe();
    record_seen();
    if (rd_open && rd_until_set && x >= rd_until) begin
      check_read_response();
    end
  endtask

  task automatic check_read_response();
    int matched;
    matched = 0;
    if (rd_over_reset) begin
      bit found;
      found = (rd_resp == RESP_SLVERR && rd_data == 0);
      if (rd_resp == RESP_OKAY) begin
        foreach (rd_union[i]) begin
          if (rd_union[i] == rd_data) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("AXI read of 0x%03h across a core reset gave resp %0d data 0x%08h, neither a value of the register nor SLVERR with 0", rd_addr, rd_resp, rd_data));
      end
    end else begin
      if (rd_resp != RESP_OKAY) begin
        fail($sformatf("AXI read of 0x%03h answered resp %0d, expected OKAY", rd_addr, rd_resp));
      end else begin
        int i;
        for (int k = 0; k < cand_count; k++) begin
          matched += int'(seen_has(k, rd_data));
        end
        if (matched == 0) begin
          string values;
          values = "";
          for (int k = 0; k < seen_count[0]; k++) begin
            values = {values, $sformatf(" 0x%0h", seen_value[0][k])};
          end
          fail($sformatf("AXI read of 0x%03h gave 0x%08h, expected one of%s (%0d candidates)", rd_addr, rd_data, values, cand_count));
        end else begin
          i = 0;
          while (i < cand_count) begin
            if (!seen_has(i, rd_data)) begin
              cand_remove(i);
            end else begin
              i++;
            end
          end
        end
      end
    end
    rd_open = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Allocation model for one port cycle

  typedef struct packed {
    alloc_state_t state;
    ren_out_t answer;
    logic [1:0] ckpt_write;
    logic [5:0] ckpt_id;
    logic [255:0] ckpt_row;
    logic [1:0] flushed;
    logic [1:0][6:0] flush_rows;
    int grants;
  } alloc_result_t;

  function automatic alloc_result_t alloc_eval(alloc_state_t start, port_in_t in, logic [1:0] busy, logic [8:0] cap0, logic [8:0] cap1,
                                               int rotation, ren_out_t seen, output bit ok, output string text);
    alloc_result_t result;
    alloc_state_t state;
    logic [3:0] taken;
    int grants_before [2];
    logic [1:0] pending_before [5];
    logic [255:0] released [2];
    int occupancy [2];
    int cap [2];
    ok = 1'b1;
    text = "";
    state = start;
    result = '0;
    taken = '0;
    grants_before[0] = 0;
    grants_before[1] = 0;
    released[0] = '0;
    released[1] = '0;
    occupancy[0] = popcount256(start.alloc[0]);
    occupancy[1] = popcount256(start.alloc[1]);
    cap[0] = int'(cap0);
    cap[1] = int'(cap1);

    // Request slots in program order
    for (int i = 0; i < count_4; i++) begin
      int t;
      bit granted;
      int tag;
      pending_before[i] = state.pending;
      if (!in.req_valid[i]) begin
        continue;
      end
      t = int'(in.req_thread[i]);
      if (busy[t] || in.flush_valid[t]) begin
        continue;
      end
      if (state.pending[t] && !in.req_retry[i]) begin
        result.answer.gnt_refused[i] = 1'b1;
        continue;
      end
      state.pending[t] = 1'b0;
      if (occupancy[t] + grants_before[t] >= cap[t]) begin
        result.answer.gnt_refused[i] = 1'b1;
        state.pending[t] = 1'b1;
        continue;
      end
      granted = 1'b0;
      tag = 0;
      for (int j = 0; j < count_4 && !granted; j++) begin
        int bank;
        logic [63:0] sure;
        logic [63:0] maybe;
        int lowest_sure;
        int seen_tag;
        int seen_row;
        bank = (rotation + j) % 4;
        if (taken[bank]) begin
          continue;
        end
        sure = '0;
        maybe = '0;
        for (int row = 0; row < count_64; row++) begin
          int bit_index;
          bit_index = row * 4 + bank;
          if (!state.alloc[0][bit_index] && !state.alloc[1][bit_index] && !state.held[t][bit_index]) begin
            if (state.uncertain[0][bit_index] || state.uncertain[1][bit_index]) begin
              maybe[row] = 1'b1;
            end else begin
              sure[row] = 1'b1;
            end
          end
        end
        if (sure == 0 && maybe == 0) begin
          continue;
        end
        lowest_sure = 64;
        for (int row = count_64 - 1; row >= 0; row--) begin
          if (sure[row]) begin
            lowest_sure = row;
          end
        end
        seen_tag = int'(seen.gnt_tag[8 * i +: 8]);
        seen_row = seen_tag / 4;
        if (seen.gnt_valid[i] && seen_tag % 4 == bank && maybe[seen_row] && seen_row <= lowest_sure) begin
          granted = 1'b1;
          tag = seen_tag;
        end else if (sure != 0) begin
          granted = 1'b1;
          tag = lowest_sure * 4 + bank;
        end
        if (granted) begin
          taken[bank] = 1'b1;
        end
      end
      if (granted) begin
        result.answer.gnt_valid[i] = 1'b1;
        result.answer.gnt_tag[8 * i +: 8] = 8'(tag);
        state.alloc[t][tag] = 1'b1;
        state.uncertain[0][tag] = 1'b0;
        state.uncertain[1][tag] = 1'b0;
        grants_before[t]++;
        result.grants++;
      end else begin
        result.answer.gnt_refused[i] = 1'b1;
        state.pending[t] = 1'b1;
      end
    end

    pending_before[4] = state.pending;

    // Releases
    for (int i = 0; i < count_4; i++) begin
      if (in.rel_valid[i]) begin
        int t;
        int tag;
        t = int'(in.rel_thread[i]);
        tag = int'(in.rel_tag[8 * i +: 8]);
        if (!start.alloc[t][tag]) begin
          ok = 1'b0;
          text = {text, $sformatf(" [bench: release of tag %0d that thread %0d does not hold]", tag, t)};
        end
        released[t][tag] = 1'b1;
      end
    end

    // Checkpoint create
    if (in.ckpt_valid) begin
      int t;
      int s;
      bit pending_at;
      logic [255:0] row;
      t = int'(in.ckpt_thread);
      s = int'(in.ckpt_slot);
      // Pending refusal of t after the slots below s
      pending_at = (s > 4) ? 1'b1 : pending_before[s][t];
      if (pending_at || in.flush_valid[t]) begin
        result.answer.ckpt_dropped = 1'b1;
      end else begin
        row = start.alloc[t] & ~released[t];
        for (int i = 0; i < count_4 && i < s; i++) begin
          if (result.answer.gnt_valid[i] && int'(in.req_thread[i]) == t) begin
            row[result.answer.gnt_tag[8 * i +: 8]] = 1'b1;
          end
        end
        result.ckpt_write[t] = 1'b1;
        result.ckpt_id = in.ckpt_id;
        result.ckpt_row = row;
      end
    end

    // Vector, hold-back and checkpoint bookkeeping per thread
    for (int t = 0; t < count_2; t++) begin
      int live_next;
      state.alloc[t] = state.alloc[t] & ~released[t];
      if (result.ckpt_write[t]) begin
        state.held[t] = '0;
      end else if (start.live[t] != 0) begin
        state.held[t] = state.held[t] | released[t];
      end
      live_next = int'(start.live[t]);
      if (result.ckpt_write[t]) begin
        int expected_id;
        expected_id = start.started[t] ? (int'(start.youngest[t]) + 1) % 64 : 0;
        if (int'(result.ckpt_id) != expected_id) begin
          ok = 1'b0;
          text = {text, $sformatf(" [bench: create id %0d for thread %0d, expected %0d]", result.ckpt_id, t, expected_id)};
        end
        if (live_next == 0) begin
          state.oldest[t] = result.ckpt_id;
        end
        state.youngest[t] = result.ckpt_id;
        state.started[t] = 1'b1;
        live_next++;
      end
      if (in.ckpt_free[t]) begin
        if (live_next == 0) begin
          ok = 1'b0;
          text = {text, $sformatf(" [bench: free with no live checkpoint of thread %0d]", t)};
        end else begin
          state.oldest[t] = state.oldest[t] + 1'b1;
          live_next--;
        end
      end
      if (live_next == 0) begin
        state.held[t] = '0;
      end
      state.live[t] = 7'(live_next);

      // Flush: the walk's result is known now, its timing is not
      if (in.flush_valid[t]) begin
        int id;
        int rows;
        int offset;
        logic [255:0] combined;
        logic [255:0] row_c;
        id = int'(in.flush_id[6 * t +: 6]);
        offset = (id - int'(state.oldest[t]) + 64) % 64;
        if (state.live[t] == 0 || offset >= int'(state.live[t])) begin
          ok = 1'b0;
          text = {text, $sformatf(" [bench: flush of thread %0d to checkpoint %0d that is not live]", t, id)};
        end else begin
          rows = (int'(state.youngest[t]) - id + 64) % 64 + 1;
          combined = '1;
          for (int j = 0; j < rows; j++) begin
            combined &= ckpt_mem[t][(id + j) % 64];
          end
          row_c = ckpt_mem[t][id];
          state.uncertain[t] = state.alloc[t] & ~combined;
          state.alloc[t] = state.alloc[t] & combined;
          state.held[t] = state.held[t] | (row_c & ~state.alloc[t]);
          state.youngest[t] = 6'(id);
          state.live[t] = 7'(offset + 1);
          state.pending[t] = 1'b0;
          result.flushed[t] = 1'b1;
          result.flush_rows[t] = 7'(rows);
        end
      end
    end

    // Compare with what the block answered
    for (int i = 0; i < count_4; i++) begin
      if (seen.gnt_valid[i] !== result.answer.gnt_valid[i] || seen.gnt_refused[i] !== result.answer.gnt_refused[i] ||
          seen.gnt_tag[8 * i +: 8] !== result.answer.gnt_tag[8 * i +: 8]) begin
        ok = 1'b0;
        text = {text, $sformatf(" slot %0d: expected valid %b refused %b tag %0d, got valid %b refused %b tag %0d;", i,
                                result.answer.gnt_valid[i], result.answer.gnt_refused[i], result.answer.gnt_tag[8 * i +: 8],
                                seen.gnt_valid[i], seen.gnt_refused[i], seen.gnt_tag[8 * i +: 8])};
      end
    end
    if (seen.ckpt_dropped !== result.answer.ckpt_dropped) begin
      ok = 1'b0;
      text = {text, $sformatf(" checkpoint dropped: expected %b, got %b;", result.answer.ckpt_dropped, seen.ckpt_dropped)};
    end
    result.state = state;
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // Model step for port cycle k, with the block's outputs of cycle k+1

  task automatic model_reset();
    occ_saved[0] = popcount256(model.alloc[0]);
    occ_saved[1] = popcount256(model.alloc[1]);
    model = '0;
    walk_active[0] = 1'b0;
    walk_active[1] = 1'b0;
    for (int t = 0; t < count_256; t++) begin
      tag_written[t] = 1'b0;
      tag_inflight[t] = 1'b0;
      tag_sched[t] = -1;
      mem_corrupt[t] = 1'b0;
    end
    for (int b = 0; b < count_4; b++) begin
      wbuf[b].delete();
      sched_total[b] = 0;
      credit_returned[b] = 0;
      credit_started[b] = 1'b0;
      for (int h = 0; h < count_hist; h++) begin
        sched_hist[b][h] = 0;
      end
      write_fifo[b].delete();
      readable[b].delete();
    end
    for (int h = 0; h < count_hist; h++) begin
      exp_checked[h] = 1'b1;
      for (int p = 0; p < count_8; p++) begin
        exp_valid[h][p] = 1'b0;
        exp_perr[h][p] = 1'b0;
        exp_known[h][p] = 1'b0;
      end
    end
    for (int p = 0; p < count_8; p++) begin
      won_valid[p] = 1'b0;
    end
    recent_tag.delete();
    recent_m.delete();
    planned_tag.delete();
    grant_fifo.delete();
    commits_now.delete();
    // Register file: an access in flight keeps the values seen so far
    cand_saved_count = (cand_count < 64) ? cand_count : 64;
    for (int i = 0; i < cand_saved_count; i++) begin
      cand_saved[i] = cand[i];
    end
    if (b_waiting || aw_driving) begin
      axi_write_over_core_reset = 1'b1;
    end
    if (rd_open) begin
      union_add_saved(rd_addr);
      rd_over_reset = 1'b1;
      for (int i = 0; i < cand_count; i++) begin
        for (int k = 0; k < seen_count[i]; k++) begin
          rd_union.push_back(seen_value[i][k]);
        end
      end
    end
    wr_open = 1'b0;
    cand_reset();
  endtask

  function automatic int rotation_at(int k);
    return ((k - rotation_base) % 4 + 4) % 4;
  endfunction

  task automatic rename_step(int k);
    port_in_t in;
    logic [1:0] busy;
    ren_out_t seen;
    alloc_result_t result;
    alloc_result_t first_result;
    bit ok;
    string text;
    string first_text;
    bit any_match;
    int pair_count;
    logic [8:0] pair_cap0 [16];
    logic [8:0] pair_cap1 [16];
    bit pair_ok [16];
    in = port_hist[k % HIST];
    busy = busy_hist[k % HIST];
    seen = ren_obs;

    // A walk ends when its busy falls
    for (int t = 0; t < count_2; t++) begin
      if (walk_active[t] && !busy[t]) begin
        int length;
        if (k == walk_start[t] + 1) begin
          fail($sformatf("thread %0d: ren_busy low in the cycle after its flush", t));
        end
        length = k - walk_start[t] - 1;
        if (length > walk_rows[t] + 6) begin
          fail($sformatf("thread %0d flush of %0d rows kept ren_busy high %0d cycles, more than %0d", t, walk_rows[t], length, walk_rows[t] + 6));
        end
        walk_active[t] = 1'b0;
        model.uncertain[t] = '0;
      end
    end

    // Distinct cap pairs among the register file candidates
    pair_count = 0;
    for (int c = 0; c < cand_count; c++) begin
      bit known;
      known = 1'b0;
      for (int e = 0; e < pair_count; e++) begin
        if (pair_cap0[e] == cand[c].cap0 && pair_cap1[e] == cand[c].cap1) begin
          known = 1'b1;
        end
      end
      if (!known && pair_count < 16) begin
        pair_cap0[pair_count] = cand[c].cap0;
        pair_cap1[pair_count] = cand[c].cap1;
        pair_ok[pair_count] = 1'b0;
        pair_count++;
      end
    end

    any_match = 1'b0;
    for (int e = 0; e < pair_count; e++) begin
      alloc_result_t trial;
      trial = alloc_eval(model, in, busy, pair_cap0[e], pair_cap1[e], rotation_at(k), seen, ok, text);
      if (e == 0) begin
        first_result = trial;
        first_text = text;
      end
      pair_ok[e] = ok;
      if (ok && !any_match) begin
        any_match = 1'b1;
        result = trial;
      end
    end
    if (!any_match) begin
      result = first_result;
      fail($sformatf("rename port cycle %0d:%s", k, first_text));
    end else if (cand_count > 1) begin
      // Keep only candidates whose caps give this answer
      int i;
      i = 0;
      while (i < cand_count) begin
        bit keep;
        keep = 1'b0;
        for (int e = 0; e < pair_count; e++) begin
          if (pair_ok[e] && pair_cap0[e] == cand[i].cap0 && pair_cap1[e] == cand[i].cap1) begin
            keep = 1'b1;
          end
        end
        if (!keep) begin
          cand_remove(i);
        end else begin
          i++;
        end
      end
    end

    // Commit
    for (int t = 0; t < count_2; t++) begin
      if (result.ckpt_write[t]) begin
        ckpt_mem[t][result.ckpt_id] = result.ckpt_row;
      end
      if (result.flushed[t]) begin
        walk_active[t] = 1'b1;
        walk_start[t] = k;
        walk_rows[t] = int'(result.flush_rows[t]);
      end
    end
    model = result.state;
    seen_refused += $countones(result.answer.gnt_refused);
    seen_dropped_ckpt += int'(result.answer.ckpt_dropped);
    seen_created += $countones(result.ckpt_write);
    seen_flushes += $countones(result.flushed);
    if (window_on) begin
      window_grants += result.grants;
    end

    // Granted tags for the workload
    for (int i = 0; i < count_4; i++) begin
      if (result.answer.gnt_valid[i]) begin
        int tag;
        tag = int'(result.answer.gnt_tag[8 * i +: 8]);
        grant_fifo.push_back(tag);
        write_fifo[tag % 4].push_back(tag);
      end
    end
  endtask

  task automatic write_step(int k);
    port_in_t in;
    in = port_hist[k % HIST];
    commits_now.delete();
    commit_edge_now = k + 1;
    for (int j = 0; j < count_6; j++) begin
      if (in.wb_valid[j]) begin
        int tag;
        tag = int'(in.wb_tag[8 * j +: 8]);
        if (tag_written[tag] && tag_sched[tag] < 0) begin
          fail($sformatf("bench: second writeback of tag %0d while one is in flight", tag));
        end
        tag_written[tag] = 1'b1;
        tag_m[tag] = k;
        tag_sched[tag] = -1;
      end
    end
    for (int b = 0; b < count_4; b++) begin
      int fresh [$];
      int size_before;
      int loads;
      for (int j = 0; j < count_6; j++) begin
        if (in.wb_valid[j] && int'(in.wb_tag[8 * j +: 8]) % 4 == b) begin
          fresh.push_back(int'(in.wb_tag[8 * j +: 8]));
        end
      end
      size_before = wbuf[b].size();
      loads = fresh.size();
      if (size_before == 0 && loads > 0) begin
        loads--;
      end
      if (loads > WB_DEPTH - size_before) begin
        fail($sformatf("bank %0d write buffer overflow at port cycle %0d (%0d held, %0d new): a credit came back early", b, k, size_before, fresh.size()));
      end
      seen_buffered += loads;
      if (size_before > 0) begin
        commits_now.push_back(wbuf[b].pop_front());
        foreach (fresh[i]) begin
          wbuf[b].push_back(fresh[i]);
        end
      end else if (fresh.size() > 0) begin
        commits_now.push_back(fresh[0]);
        for (int i = 1; i < fresh.size(); i++) begin
          wbuf[b].push_back(fresh[i]);
        end
      end
    end
    foreach (commits_now[i]) begin
      int tag;
      tag = commits_now[i];
      tag_sched[tag] = k;
      sched_total[tag % 4]++;
      if (window_on) begin
        window_writes++;
      end
    end
    for (int b = 0; b < count_4; b++) begin
      sched_hist[b][k % HIST] = sched_total[b];
    end
  endtask

  // Memory contents after the commits at the end of cycle k+1
  task automatic apply_commits(bit armed, int armed_row);
    foreach (commits_now[i]) begin
      int tag;
      tag = commits_now[i];
      mem_m[tag] = tag_m[tag];
      mem_corrupt[tag] = armed && (tag / 4 == armed_row);
      tag_inflight[tag] = 1'b0;
    end
  endtask

  // Reads of port cycle k: arbitration now, data once writes of k+1 are in
  task automatic read_step(int k, bit check_replay);
    port_in_t in;
    int per_bank [4];
    logic [7:0] replay;
    in = port_hist[k % HIST];
    for (int b = 0; b < count_4; b++) begin
      per_bank[b] = 0;
    end
    replay = '0;
    for (int p = 0; p < count_8; p++) begin
      won_valid[p] = 1'b0;
      if (in.rd_valid[p]) begin
        int tag;
        tag = int'(in.rd_tag[8 * p +: 8]);
        if (per_bank[tag % 4] < 2) begin
          per_bank[tag % 4]++;
          won_valid[p] = 1'b1;
          won_tag[p] = tag;
        end else begin
          replay[p] = 1'b1;
        end
      end
    end
    won_cycle = k;
    seen_replays += $countones(replay);
    if (check_replay && replay_obs !== replay) begin
      fail($sformatf("read port cycle %0d: iss_replay %b, expected %b", k, replay_obs, replay));
    end
  endtask

  // Expected operands of the reads of port cycle n, in cycle n+4
  task automatic read_expect(int n);
    int slot;
    slot = (n + 4) % HIST;
    exp_checked[slot] = 1'b0;
    for (int p = 0; p < count_8; p++) begin
      exp_valid[slot][p] = won_valid[p];
      exp_perr[slot][p] = 1'b0;
      exp_known[slot][p] = 1'b0;
      if (won_valid[p]) begin
        int tag;
        tag = won_tag[p];
        exp_tag[slot][p] = tag;
        if (tag_written[tag]) begin
          exp_known[slot][p] = 1'b1;
          if (tag_sched[tag] >= 0 && tag_sched[tag] <= n) begin
            for (int lane = 0; lane < count_4; lane++) begin
              exp_data[slot][p][lane] = wb_word(tag, mem_m[tag], lane) ^ 64'(mem_corrupt[tag]);
            end
            exp_perr[slot][p] = mem_corrupt[tag];
          end else begin
            for (int lane = 0; lane < count_4; lane++) begin
              exp_data[slot][p][lane] = wb_word(tag, tag_m[tag], lane);
            end
          end
        end
      end
    end
  endtask

  // With optional set, a read in flight may also give no operand
  task automatic check_operands(int c, bit optional);
    int slot;
    bit shown;
    logic [7:0] valid [4];
    logic [7:0] perr [4];
    logic [511:0] data [4];
    slot = c % HIST;
    valid[0] = opd_l0_valid;
    valid[1] = opd_l1_valid;
    valid[2] = opd_l2_valid;
    valid[3] = opd_l3_valid;
    perr[0] = opd_l0_perr;
    perr[1] = opd_l1_perr;
    perr[2] = opd_l2_perr;
    perr[3] = opd_l3_perr;
    data[0] = opd_l0_data;
    data[1] = opd_l1_data;
    data[2] = opd_l2_data;
    data[3] = opd_l3_data;
    if (exp_checked[slot]) begin
      for (int lane = 0; lane < count_4; lane++) begin
        if (valid[lane] !== 8'h00) begin
          fail($sformatf("lane %0d operand valid %b with no read in flight", lane, valid[lane]));
        end
      end
      return;
    end
    exp_checked[slot] = 1'b1;
    for (int p = 0; p < count_8; p++) begin
      shown = exp_valid[slot][p];
      for (int lane = 0; lane < count_4; lane++) begin
        if (optional && exp_valid[slot][p] && valid[lane][p] === 1'b0) begin
          shown = 1'b0;
        end else if (valid[lane][p] !== exp_valid[slot][p]) begin
          fail($sformatf("port %0d lane %0d: operand valid %b, expected %b", p, lane, valid[lane][p], exp_valid[slot][p]));
        end else if (exp_valid[slot][p]) begin
          if (perr[lane][p] !== exp_perr[slot][p]) begin
            fail($sformatf("port %0d lane %0d tag %0d: opd_perr %b, expected %b", p, lane, exp_tag[slot][p], perr[lane][p], exp_perr[slot][p]));
          end
          if (exp_known[slot][p] && data[lane][64 * p +: 64] !== exp_data[slot][p][lane]) begin
            fail($sformatf("port %0d lane %0d tag %0d: operand 0x%016h, expected 0x%016h", p, lane, exp_tag[slot][p],
                           data[lane][64 * p +: 64], exp_data[slot][p][lane]));
          end
        end
      end
      if (shown && exp_perr[slot][p]) begin
        total_perr_seen++;
        for (int i = 0; i < cand_count; i++) begin
          cand[i].perr = 1'b1;
        end
      end
      if (window_on && shown) begin
        window_reads++;
      end
    end
  endtask

  task automatic check_credits(int c);
    for (int b = 0; b < count_4; b++) begin
      int owed_now;
      int owed_old;
      owed_now = WB_DEPTH + 1 + sched_hist[b][(c - 1) % HIST];
      owed_old = WB_DEPTH + 1 + sched_hist[b][(c - 3) % HIST];
      if (c - 3 < core_exit) begin
        owed_old = WB_DEPTH + 1;
      end
      if (credit_obs[b] === 1'b1) begin
        credit_returned[b]++;
        credit_started[b] = 1'b1;
      end else if (credit_obs[b] !== 1'b0) begin
        fail($sformatf("wb_credit[%0d] is unknown", b));
      end
      if (credit_returned[b] > owed_now) begin
        fail($sformatf("bank %0d: %0d credits returned, only %0d owed by the end of cycle %0d", b, credit_returned[b], owed_now, c - 1));
      end
      if (credit_started[b] && credit_obs[b] !== 1'b1 && credit_returned[b] < owed_old) begin
        fail($sformatf("bank %0d: credit owed since cycle %0d not returned", b, c - 3));
      end
      if (!credit_started[b] && c > core_exit + 10) begin
        fail($sformatf("bank %0d: no credit returned within 10 cycles of the end of reset", b));
        credit_started[b] = 1'b1;
      end
    end
  endtask

  task automatic check_busy(int c);
    for (int t = 0; t < count_2; t++) begin
      if (ren_busy[t] !== 1'b0 && ren_busy[t] !== 1'b1) begin
        fail($sformatf("ren_busy[%0d] is unknown", t));
      end else if (walk_active[t]) begin
        if (ren_busy[t] === 1'b1 && c - walk_start[t] - 1 >= walk_rows[t] + 6) begin
          fail($sformatf("thread %0d flush of %0d rows: ren_busy still high after %0d cycles", t, walk_rows[t], c - walk_start[t] - 1));
          walk_active[t] = 1'b0;
          model.uncertain[t] = '0;
        end
      end else if (ren_busy[t] === 1'b1 && c > busy_fall_cycle) begin
        fail($sformatf("ren_busy[%0d] high with no flush or reset", t));
      end
    end
  endtask

  // The clk domain's logic is in reset from the fifth clk edge after the pin
  // falls to the fifth after it rises. Port cycles in that time are not
  // served, and their outputs in the next cycle show it.
  function automatic bit core_reset_cycle(int x);
    return x >= core_fall + 5 && (rst_n === 1'b0 || x <= core_rise + 4);
  endfunction

  // Outputs of cycle c, the port cycle before it in reset. Reads in flight
  // may give operands in the first two cycles of the reset.
  task automatic check_core_in_reset(int c);
    if (ren_busy !== 2'b11) begin
      fail($sformatf("core reset: ren_busy %b, expected 11", ren_busy));
    end
    if (ren_gnt_valid !== 4'b0 || ren_gnt_refused !== 4'b0 || ren_ckpt_dropped !== 1'b0) begin
      fail("core reset: a rename response was given");
    end
    if (iss_replay !== port_hist[(cyc - 1) % HIST].rd_valid) begin
      fail($sformatf("core reset (pin fell at %0d, rose at %0d): iss_replay %b, expected every valid read %b", core_fall, core_rise, iss_replay, port_hist[(cyc - 1) % HIST].rd_valid));
    end
    if (c >= core_fall + 7 && (opd_l0_valid !== 8'b0 || opd_l1_valid !== 8'b0 || opd_l2_valid !== 8'b0 || opd_l3_valid !== 8'b0)) begin
      fail("core reset: an operand is valid");
    end
    if (wb_credit !== 4'b0) begin
      fail("core reset: a writeback credit was returned");
    end
  endtask

  // ---------------------------------------------------------------------
  // Per-cycle sequence

  task automatic model_cycle(int c);
    int k;
    k = c - 1;

    // Reset entry: everything in flight is lost
    if (!core_chaos && core_reset_cycle(k)) begin
      check_operands(c, 1'b1);
      core_chaos = 1'b1;
      core_exit_known = 1'b0;
      model_reset();
    end
    if (core_chaos) begin
      if (core_reset_cycle(k)) begin
        check_core_in_reset(c);
      end
      if (rst_n === 1'b1 && k >= core_rise + 5) begin
        // First port cycle out of reset, with r = 0
        core_chaos = 1'b0;
        core_exit_known = 1'b1;
        core_exit = k;
        rotation_base = k;
        busy_fall_cycle = c + 12;
        $display("cycle %0d: core domain out of reset from port cycle %0d", c, k);
        model_reset();
      end
      if (core_chaos) begin
        regfile_step(k, 2'b00);
        return;
      end
    end

    // Busy after reset
    if (c <= busy_fall_cycle && ren_busy === 2'b00) begin
      busy_fall_cycle = c - 1;
      // ren_busy is first low in the second cycle after reset, where r is 1
      if (rotation_at(c) != 1) begin
        fail($sformatf("allocation rotation %0d in port cycle %0d, the first after reset, expected 1", rotation_at(c), c));
      end
    end
    if (c == busy_fall_cycle + 1 && ren_busy !== 2'b00 && !walk_active[0] && !walk_active[1]) begin
      fail($sformatf("ren_busy %b still high 12 cycles after reset", ren_busy));
      busy_fall_cycle = c;
    end

    rename_step(k);
    check_busy(c);
    write_step(k);
    if (k - 1 >= core_exit) begin
      read_expect(k - 1);
    end
    read_step(k, 1'b1);
    regfile_step(k, port_hist[k % HIST].miss);
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          w_delay;
    bit          expect_error;
  } axi_op_t;

  axi_op_t axi_write_queue [$];
  axi_op_t axi_read_queue [$];
  axi_op_t axi_write_now;
  axi_op_t axi_read_now;
  bit aw_driving;
  bit w_driving;
  int w_wait;
  bit b_waiting;
  bit ar_driving;
  bit r_waiting;
  int axi_writes_done;
  int axi_reads_done;
  int axi_write_start;
  int axi_read_start;
  bit axi_hs_aw;
  bit axi_hs_w;
  bit axi_hs_b;
  bit axi_hs_ar;
  bit axi_hs_r;
  int axi_ready_random;
  bit axi_write_over_core_reset;
  bit axi_read_over_core_reset;
  // Accepted at an edge that starts a cycle of the clk domain's reset, so
  // the register file cannot perform the access
  bit axi_write_must_fail;
  bit axi_read_must_fail;
  int seen_write_failed;
  int seen_read_failed;
  logic [31:0] last_read_data;
  logic [1:0] last_read_resp;

  task automatic axi_pre_edge();
    int edge_cycle;
    edge_cycle = cyc + 1;
    axi_hs_aw = axi_awvalid && axi_awready === 1'b1;
    axi_hs_w = axi_wvalid && axi_wready === 1'b1;
    axi_hs_b = axi_bready && axi_bvalid === 1'b1;
    axi_hs_ar = axi_arvalid && axi_arready === 1'b1;
    axi_hs_r = axi_rready && axi_rvalid === 1'b1;

    // Reset windows
    if (axi_chaos && cyc >= axi_fall + 8 && (axi_rst_n === 1'b0 || cyc <= axi_rise + 4)) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail("AXI reset: a ready or valid output is high");
      end
    end
    if (axi_rst_n !== 1'b1) begin
      axi_hs_aw = 1'b0;
      axi_hs_w = 1'b0;
      axi_hs_b = 1'b0;
      axi_hs_ar = 1'b0;
      axi_hs_r = 1'b0;
      return;
    end
    if (axi_awready === 1'b1 && axi_wready !== 1'b1 || axi_wready === 1'b1 && axi_awready !== 1'b1) begin
      fail("AXI awready and wready not high together");
    end
    if (axi_hs_aw != axi_hs_w) begin
      axi_hs_aw = 1'b0;
      axi_hs_w = 1'b0;
    end

    // Write accepted
    if (axi_hs_aw && axi_hs_w) begin
      b_waiting = 1'b1;
      axi_write_start = edge_cycle;
      axi_write_over_core_reset = core_chaos;
      axi_write_must_fail = core_reset_cycle(edge_cycle);
      if (wr_open) begin
        // A write lost with an AXI reset keeps both outcomes
        for (int i = 0; i < cand_count; i++) begin
          cand[i].write_done = 1'b1;
        end
        wr_open = 1'b0;
      end
      if (!core_chaos) begin
        wr_open = 1'b1;
        wr_addr = axi_write_now.addr;
        wr_data = axi_write_now.data;
        wr_strobe = axi_write_now.strobe;
        wr_from = edge_cycle;
        wr_until_set = 1'b0;
        wr_keep_both = 1'b0;
        for (int i = 0; i < cand_count; i++) begin
          cand[i].write_done = 1'b0;
        end
      end
    end
    if (axi_hs_b) begin
      if (!b_waiting) begin
        fail("AXI write response with no write outstanding");
      end else begin
        if (axi_write_must_fail) begin
          seen_write_failed++;
          if (axi_bresp !== RESP_SLVERR) begin
            fail($sformatf("AXI write accepted at %0d, core pin low from %0d: answered %b, expected SLVERR", axi_write_start, core_fall, axi_bresp));
          end
        end else if (axi_write_over_core_reset || core_chaos) begin
          if (axi_bresp !== RESP_OKAY && axi_bresp !== RESP_SLVERR) begin
            fail($sformatf("AXI write response %b across a core reset", axi_bresp));
          end
        end else if (axi_bresp !== RESP_OKAY) begin
          fail($sformatf("AXI write to 0x%03h answered %b, expected OKAY", axi_write_now.addr, axi_bresp));
        end
        if (wr_open) begin
          wr_until = edge_cycle;
          wr_until_set = 1'b1;
        end
        b_waiting = 1'b0;
        axi_writes_done++;
      end
    end
    if (b_waiting && edge_cycle - axi_write_start > 200) begin
      fail("AXI write response timeout");
      b_waiting = 1'b0;
      wr_open = 1'b0;
      axi_writes_done++;
    end

    // Read accepted
    if (axi_hs_ar) begin
      r_waiting = 1'b1;
      axi_read_start = edge_cycle;
      rd_open = 1'b1;
      rd_addr = axi_read_now.addr;
      rd_from = edge_cycle;
      rd_until_set = 1'b0;
      rd_over_reset = core_chaos;
      axi_read_must_fail = core_reset_cycle(edge_cycle);
      rd_union.delete();
      rd_union.push_back(reset_value(rd_addr));
      if (rd_over_reset) begin
        union_add_saved(rd_addr);
      end
      for (int i = 0; i < cand_count; i++) begin
        seen_count[i] = 0;
        seen_wild[i] = 1'b0;
      end
      record_seen();
    end
    if (axi_hs_r) begin
      if (!r_waiting) begin
        fail("AXI read response with no read outstanding");
      end else begin
        rd_resp = axi_rresp;
        rd_data = axi_rdata;
        last_read_data = axi_rdata;
        last_read_resp = axi_rresp;
        if (axi_read_must_fail) begin
          seen_read_failed++;
          if (axi_rresp !== RESP_SLVERR || axi_rdata !== 32'd0) begin
            fail($sformatf("AXI read accepted at %0d, core pin low from %0d: answered %b data 0x%08h, expected SLVERR and 0", axi_read_start, core_fall, axi_rresp, axi_rdata));
          end
        end
        if (rd_over_reset || core_chaos) begin
          rd_over_reset = 1'b1;
          check_read_response();
        end else begin
          rd_until = edge_cycle;
          rd_until_set = 1'b1;
        end
        r_waiting = 1'b0;
        axi_reads_done++;
      end
    end
    if (r_waiting && edge_cycle - axi_read_start > 200) begin
      fail("AXI read response timeout");
      r_waiting = 1'b0;
      rd_open = 1'b0;
      axi_reads_done++;
    end
  endtask

  task automatic axi_post_edge();
    if (axi_rst_n !== 1'b1) begin
      // Outstanding accesses are lost with the AXI reset
      if (b_waiting || aw_driving) begin
        axi_writes_done++;
      end
      if (r_waiting || ar_driving) begin
        axi_reads_done++;
      end
      if (wr_open && !wr_until_set) begin
        wr_until = cyc + 30;
        wr_until_set = 1'b1;
        wr_keep_both = 1'b1;
      end
      rd_open = 1'b0;
      aw_driving = 1'b0;
      w_driving = 1'b0;
      b_waiting = 1'b0;
      ar_driving = 1'b0;
      r_waiting = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      return;
    end
    if (axi_hs_aw) begin
      aw_driving = 1'b0;
      w_driving = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    if (axi_hs_ar) begin
      ar_driving = 1'b0;
      axi_arvalid = 1'b0;
    end
    if (!aw_driving && !b_waiting && axi_write_queue.size() > 0) begin
      axi_write_now = axi_write_queue.pop_front();
      aw_driving = 1'b1;
      w_wait = axi_write_now.w_delay;
      axi_awvalid = 1'b1;
      axi_awaddr = axi_write_now.addr;
      axi_wdata = axi_write_now.data;
      axi_wstrb = axi_write_now.strobe;
      axi_wvalid = (w_wait == 0);
    end else if (aw_driving && !axi_wvalid) begin
      if (w_wait > 0) begin
        w_wait--;
      end
      axi_wvalid = (w_wait == 0);
    end
    if (!ar_driving && !r_waiting && axi_read_queue.size() > 0) begin
      axi_read_now = axi_read_queue.pop_front();
      ar_driving = 1'b1;
      axi_arvalid = 1'b1;
      axi_araddr = axi_read_now.addr;
    end
    if (axi_ready_random > 0) begin
      axi_bready = ($urandom_range(99) >= axi_ready_random);
      axi_rready = ($urandom_range(99) >= axi_ready_random);
    end else begin
      axi_bready = 1'b1;
      axi_rready = 1'b1;
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF, int w_delay = 0);
    axi_op_t op;
    op.addr = addr;
    op.data = data;
    op.strobe = strobe;
    op.w_delay = w_delay;
    op.expect_error = 1'b0;
    axi_write_queue.push_back(op);
  endtask

  task automatic axi_read(logic [11:0] addr);
    axi_op_t op;
    op.addr = addr;
    op.data = '0;
    op.strobe = '0;
    op.w_delay = 0;
    op.expect_error = 1'b0;
    axi_read_queue.push_back(op);
  endtask

  function automatic bit axi_idle();
    return axi_write_queue.size() == 0 && axi_read_queue.size() == 0 && !aw_driving && !b_waiting && !ar_driving && !r_waiting &&
           !wr_open && !rd_open;
  endfunction

  // ---------------------------------------------------------------------
  // Input generation

  function automatic bit tag_writable(int tag, int port_cycle);
    if (tag_inflight[tag]) begin
      return 1'b0;
    end
    for (int j = 0; j < count_6; j++) begin
      if (drive.wb_valid[j] && int'(drive.wb_tag[8 * j +: 8]) == tag) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit released_in_flight(int tag);
    port_in_t last;
    last = port_hist[cyc % HIST];
    for (int i = 0; i < count_4; i++) begin
      if (last.rel_valid[i] && int'(last.rel_tag[8 * i +: 8]) == tag) begin
        return 1'b1;
      end
      if (drive.rel_valid[i] && int'(drive.rel_tag[8 * i +: 8]) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pick_held(int t);
    int tries;
    for (tries = 0; tries < 24; tries++) begin
      int tag;
      tag = $urandom_range(255);
      if (model.alloc[t][tag] && !released_in_flight(tag)) begin
        return tag;
      end
    end
    for (int tag = 0; tag < count_256; tag++) begin
      int probe;
      probe = (tag + 17 * cyc) % 256;
      if (model.alloc[t][probe] && !released_in_flight(probe)) begin
        return probe;
      end
    end
    return -1;
  endfunction

  // Checkpoint, free and flush operations of the last port cycle
  function automatic bit ckpt_op_in_flight(int t);
    port_in_t last;
    last = port_hist[cyc % HIST];
    return (last.ckpt_valid && int'(last.ckpt_thread) == t) || last.ckpt_free[t] || last.flush_valid[t];
  endfunction

  function automatic bit thread_ready(int t);
    port_in_t last;
    last = port_hist[cyc % HIST];
    return busy_obs[t] === 1'b0 && !last.flush_valid[t] && !walk_active[t] && !core_chaos && rst_n;
  endfunction

  task automatic gen_rename_random();
    int slot_thread;
    bit retried [2];
    port_in_t last;
    last = port_hist[cyc % HIST];
    retried[0] = 1'b0;
    retried[1] = 1'b0;
    for (int i = 0; i < count_4; i++) begin
      int t;
      t = $urandom_range(1);
      if ($urandom_range(99) < prob_req && (thread_ready(t) || $urandom_range(99) < prob_ignored)) begin
        drive.req_valid[i] = 1'b1;
        drive.req_thread[i] = 1'(t);
        if (!retried[t] && (model.pending[t] || $urandom_range(99) < prob_retry_extra)) begin
          drive.req_retry[i] = 1'b1;
          retried[t] = 1'b1;
        end
      end
    end
    for (int i = 0; i < count_4; i++) begin
      int t;
      int tag;
      t = $urandom_range(1);
      if ($urandom_range(99) < prob_rel && !last.flush_valid[t] && !core_chaos) begin
        tag = pick_held(t);
        if (tag >= 0) begin
          drive.rel_valid[i] = 1'b1;
          drive.rel_thread[i] = 1'(t);
          drive.rel_tag[8 * i +: 8] = 8'(tag);
        end
      end
    end
    for (int t = 0; t < count_2; t++) begin
      if (!thread_ready(t) || ckpt_op_in_flight(t)) begin
        continue;
      end
      if ($urandom_range(99) < prob_flush && model.live[t] != 0) begin
        int offset;
        offset = $urandom_range(int'(model.live[t]) - 1);
        drive.flush_valid[t] = 1'b1;
        drive.flush_id[6 * t +: 6] = 6'((int'(model.oldest[t]) + offset) % 64);
      end else if ($urandom_range(99) < prob_free && model.live[t] != 0) begin
        bool_release_guard(t);
        drive.ckpt_free[t] = 1'b1;
      end else if (!drive.ckpt_valid && $urandom_range(99) < prob_ckpt && model.live[t] < 64) begin
        drive.ckpt_valid = 1'b1;
        drive.ckpt_thread = 1'(t);
        drive.ckpt_slot = 3'($urandom_range(4));
        drive.ckpt_id = model.started[t] ? model.youngest[t] + 1'b1 : 6'd0;
      end
    end
  endtask

  // A release together with the free of the last checkpoint has no
  // specified order, so that pair is never sent.
  task automatic bool_release_guard(int t);
    if (model.live[t] == 1) begin
      for (int i = 0; i < count_4; i++) begin
        if (drive.rel_valid[i] && int'(drive.rel_thread[i]) == t) begin
          drive.rel_valid[i] = 1'b0;
        end
      end
    end
  endtask

  task automatic gen_reads_random();
    int count;
    count = $urandom_range(8);
    for (int p = 0; p < count_8; p++) begin
      if ($urandom_range(7) < count) begin
        int tag;
        int choice;
        choice = $urandom_range(99);
        if (choice < 25 && planned_tag.size() > 0) begin
          tag = planned_tag[$urandom_range(planned_tag.size() - 1)];
        end else if (choice < 80 && recent_tag.size() > 0) begin
          tag = recent_tag[$urandom_range(recent_tag.size() - 1)];
        end else begin
          tag = $urandom_range(255);
        end
        drive.rd_valid[p] = 1'b1;
        drive.rd_tag[8 * p +: 8] = 8'(tag);
      end
    end
  endtask

  task automatic add_writeback(int bus, int tag);
    drive.wb_valid[bus] = 1'b1;
    drive.wb_tag[8 * bus +: 8] = 8'(tag);
    core_credit[tag % 4]--;
    tag_inflight[tag] = 1'b1;
    recent_tag.push_back(tag);
    if (recent_tag.size() > 24) begin
      void'(recent_tag.pop_front());
    end
  endtask

  task automatic gen_writes_random();
    int planned [$];
    planned = planned_tag;
    planned_tag.delete();
    // Planned tags were read a cycle ahead of their writeback
    foreach (planned[i]) begin
      int bus;
      int tag;
      tag = planned[i];
      bus = -1;
      for (int j = 0; j < count_6; j++) begin
        if (!drive.wb_valid[j] && bus < 0) begin
          bus = j;
        end
      end
      if (bus >= 0 && core_credit[tag % 4] > 0 && tag_writable(tag, cyc + 1)) begin
        add_writeback(bus, tag);
      end
    end
    if (wb_burst_bank >= 0 && core_credit[wb_burst_bank] > 0) begin
      for (int j = 0; j < count_6; j++) begin
        if (!drive.wb_valid[j] && core_credit[wb_burst_bank] > 0) begin
          int tag;
          tag = $urandom_range(63) * 4 + wb_burst_bank;
          if (tag_writable(tag, cyc + 1)) begin
            add_writeback(j, tag);
          end
        end
      end
    end
    for (int j = 0; j < count_6; j++) begin
      if (!drive.wb_valid[j] && $urandom_range(99) < 45) begin
        int tag;
        tag = $urandom_range(255);
        if ($urandom_range(3) == 0 && recent_tag.size() > 0) begin
          tag = (recent_tag[$urandom_range(recent_tag.size() - 1)] + 4 * $urandom_range(3)) % 256;
        end
        if (core_credit[tag % 4] > 0 && tag_writable(tag, cyc + 1)) begin
          add_writeback(j, tag);
        end
      end
    end
    // Tags to write in the next port cycle, read in this one
    for (int i = 0; i < count_2; i++) begin
      int tag;
      tag = $urandom_range(255);
      if (tag_writable(tag, cyc + 2) && core_credit[tag % 4] > 1) begin
        planned_tag.push_back(tag);
      end
    end
  endtask

  // Workload: two threads, four grants, releases, writes and eight reads
  task automatic gen_workload();
    port_in_t last;
    last = port_hist[cyc % HIST];
    for (int i = 0; i < count_4; i++) begin
      int t;
      t = i / 2;
      if (thread_ready(t)) begin
        drive.req_valid[i] = 1'b1;
        drive.req_thread[i] = 1'(t);
        drive.req_retry[i] = model.pending[t] && (i % 2 == 0);
      end
    end
    if (grant_fifo.size() >= 176) begin
      for (int i = 0; i < count_4; i++) begin
        int tag;
        tag = grant_fifo.pop_front();
        drive.rel_valid[i] = 1'b1;
        drive.rel_thread[i] = model.alloc[1][tag];
        drive.rel_tag[8 * i +: 8] = 8'(tag);
        for (int b = 0; b < count_4; b++) begin
          foreach (readable[b][j]) begin
            if (readable[b][j] == tag) begin
              readable[b].delete(j);
              break;
            end
          end
        end
      end
    end
    // Writebacks come from the core model, which books them at issue
    cm_step();
    for (int p = 0; p < count_8; p++) begin
      int b;
      b = (p / 2 + cyc) % 4;
      drive.rd_valid[p] = 1'b1;
      if (readable[b].size() > 0) begin
        drive.rd_tag[8 * p +: 8] = 8'(readable[b][$urandom_range(readable[b].size() - 1)]);
      end else begin
        drive.rd_tag[8 * p +: 8] = 8'($urandom_range(63) * 4 + b);
      end
    end
    cm_burst_reads();
  endtask

  // ---------------------------------------------------------------------
  // Core model of the workload run (design review SR-02): a core that
  // cannot hold a finished result. An operation issues with its operand
  // read in port cycle n, executes for its own latency L (at least one
  // cycle) and writes back with port cycle m = n + 4 + L, so its bank and
  // arrival cycle are fixed at issue. The core books the result's place in
  // the bank at issue, from the block's documented drain and credit return
  // (doc/interface.rst, "Reserving write-buffer space at issue"), and never
  // holds a result back: an operation that finds no place at its arrival
  // cycle, in its bank or on a bus, waits at issue.

  localparam int CM_READ_LAT = 4;
  localparam int CM_LAT_MIN = 1;
  localparam int CM_LAT_MAX = 4;
  localparam int CM_WIDTH = 6;
  localparam int CM_SCAN = 16;
  localparam int CM_H = 32;
  localparam int CM_LOOK = CM_READ_LAT + CM_LAT_MAX + 3;
  // Issue starts once every bank has this many operations waiting. Rename
  // grants one register a bank a cycle, as many as a bank drains, so only
  // operations kept waiting at issue cover the cycles in which the
  // latencies leave a bank with no arrival
  localparam int CM_RESERVE = 8;

  bit cm_on;
  bit cm_hold;
  bit cm_started;
  bit cm_bank_waits [4];
  int cm_start;
  // Waiting operations, oldest first: destination tag and latency
  int cm_op_tag [$];
  int cm_op_lat [$];
  bit cm_pending [256];
  // Calendar by port cycle y (index y % CM_H): results booked per bank, and
  // per bus the tag booked (-1 none); the bank's backlog D after y and
  // whether the block returns a credit for y (pulse in y+1)
  int cm_book [4][CM_H];
  int cm_bus_tag [CM_H][6];
  int cm_owed [4][CM_H];
  bit cm_give [4][CM_H];
  int cm_done;
  // Directed burst: six results to one bank in one port cycle, one more in
  // the next (state 1 waits for room, 2 issues the seventh, 3 done)
  int cm_burst_bank;
  int cm_burst_state;
  int cm_burst_m;
  int cm_burst_tags [$];
  // Statistics
  int cm_issued;
  int cm_stall_bank;
  int cm_stall_bus;
  int cm_max_owed;
  int cm_max_wait;
  int cm_op_born [$];

  // Start with the block WB_DEPTH+1 credits owed for each bank at the first
  // port cycle out of reset, counted down one a cycle since then
  task automatic cm_init();
    cm_on = 1'b1;
    cm_hold = 1'b0;
    cm_started = 1'b0;
    cm_start = cyc;
    cm_done = cyc;
    cm_op_tag.delete();
    cm_op_lat.delete();
    cm_op_born.delete();
    for (int t = 0; t < count_256; t++) begin
      cm_pending[t] = 1'b0;
    end
    for (int y = 0; y < CM_H; y++) begin
      for (int b = 0; b < count_4; b++) begin
        cm_book[b][y] = 0;
        cm_owed[b][y] = 0;
        cm_give[b][y] = 1'b0;
      end
      for (int j = 0; j < count_6; j++) begin
        cm_bus_tag[y][j] = -1;
      end
    end
    for (int b = 0; b < count_4; b++) begin
      int left;
      left = WB_DEPTH + core_exit - cyc;
      cm_owed[b][cyc % CM_H] = left > 0 ? left : 0;
      cm_owed[b][(cyc - 1) % CM_H] = left + 1 > 0 ? left + 1 : 0;
    end
    cm_burst_bank = -1;
    cm_burst_state = 0;
    cm_burst_tags.delete();
    cm_issued = 0;
    cm_stall_bank = 0;
    cm_stall_bus = 0;
    cm_max_owed = 0;
    cm_max_wait = 0;
  endtask

  // Port cycle y is driven: D(y) = max(D(y-1) + A(y) - 1, 0), and a credit
  // leaves for y when D(y-1) + A(y) > 0
  task automatic cm_fold(int y);
    for (int b = 0; b < count_4; b++) begin
      int total;
      total = cm_owed[b][(y - 1) % CM_H] + cm_book[b][y % CM_H];
      cm_give[b][y % CM_H] = total > 0;
      cm_owed[b][y % CM_H] = total > 0 ? total - 1 : 0;
      if (cm_owed[b][y % CM_H] > cm_max_owed) begin
        cm_max_owed = cm_owed[b][y % CM_H];
      end
      // The slot half a calendar ahead is free for later bookings
      cm_book[b][(y + CM_H / 2) % CM_H] = 0;
    end
    for (int j = 0; j < count_6; j++) begin
      cm_bus_tag[(y + CM_H / 2) % CM_H][j] = -1;
    end
    cm_done = y;
  endtask

  // The rule: with count more results in port cycle m and count_next in
  // m+1, every port cycle y from m on keeps D(y-2) + A(y-1) + A(y) within
  // WB_DEPTH+1, the credits that the core will hold in y
  function automatic bit cm_fits(int b, int m, int count, int count_next);
    int owed_2;
    int owed_1;
    int arrive_1;
    owed_2 = cm_owed[b][(cm_done - 1) % CM_H];
    owed_1 = cm_owed[b][cm_done % CM_H];
    arrive_1 = cm_book[b][cm_done % CM_H];
    for (int y = cm_done + 1; y <= cm_done + CM_LOOK; y++) begin
      int arrive;
      int total;
      arrive = cm_book[b][y % CM_H] + (y == m ? count : 0) + (y == m + 1 ? count_next : 0);
      if (y >= m && owed_2 + arrive_1 + arrive > WB_DEPTH + 1) begin
        return 1'b0;
      end
      total = owed_1 + arrive;
      owed_2 = owed_1;
      owed_1 = total > 0 ? total - 1 : 0;
      arrive_1 = arrive;
    end
    return 1'b1;
  endfunction

  function automatic int cm_free_bus(int m, int b);
    for (int i = 0; i < count_6; i++) begin
      int j;
      j = (m + b + i) % 6;
      if (cm_bus_tag[m % CM_H][j] < 0) begin
        return j;
      end
    end
    return -1;
  endfunction

  task automatic cm_book_op(int tag, int m, int bus);
    cm_book[tag % 4][m % CM_H]++;
    cm_bus_tag[m % CM_H][bus] = tag;
    cm_issued++;
  endtask

  // Index of the k-th oldest waiting operation of bank b, -1 if none
  function automatic int cm_find(int b, int k);
    int seen;
    seen = 0;
    foreach (cm_op_tag[i]) begin
      if (cm_op_tag[i] % 4 == b) begin
        if (seen == k) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic cm_take(int i);
    if (cyc - cm_op_born[i] > cm_max_wait) begin
      cm_max_wait = cyc - cm_op_born[i];
    end
    cm_op_tag.delete(i);
    cm_op_lat.delete(i);
    cm_op_born.delete(i);
  endtask

  // Directed burst, booked ahead of the other operations: all six results
  // in one port cycle with latency CM_LAT_MAX, then a seventh in the next
  task automatic cm_burst(int n);
    int b;
    int m;
    b = cm_burst_bank;
    m = n + CM_READ_LAT + CM_LAT_MAX;
    if (cm_burst_state == 1 && cm_find(b, 6) >= 0 && cm_fits(b, m, 6, 1)) begin
      for (int k = 0; k < count_6; k++) begin
        int i;
        if (cm_bus_tag[m % CM_H][k] >= 0) begin
          fail($sformatf("core model: bus %0d already booked in port cycle %0d", k, m));
        end
        i = cm_find(b, 0);
        cm_burst_tags.push_back(cm_op_tag[i]);
        cm_book_op(cm_op_tag[i], m, k);
        cm_take(i);
      end
      cm_burst_m = m;
      cm_burst_state = 2;
    end else if (cm_burst_state == 2) begin
      int i;
      int bus;
      i = cm_find(b, 0);
      bus = cm_free_bus(m, b);
      if (m != cm_burst_m + 1 || i < 0 || bus < 0 || !cm_fits(b, m, 1, 0)) begin
        fail($sformatf("core model: the seventh result of the burst to bank %0d found no place in port cycle %0d", b, m));
      end else begin
        cm_burst_tags.push_back(cm_op_tag[i]);
        cm_book_op(cm_op_tag[i], m, bus);
        cm_take(i);
        // The eighth result would need an eighth credit
        if (cm_fits(b, m, 1, 0)) begin
          fail($sformatf("core model: the rule admits an eighth result to bank %0d in port cycle %0d", b, m));
        end
      end
      cm_burst_state = 3;
    end
  endtask

  // One port cycle n = cyc + 1 of the core: issue, then the results that
  // arrive in n
  task automatic cm_step();
    int n;
    int issued;
    int i;
    int scanned;
    n = cyc + 1;
    if (!cm_on) begin
      cm_init();
    end
    // Port cycles up to cyc are driven; the pulse seen in cyc is the credit
    // of cyc-1
    while (cm_done < cyc) begin
      cm_fold(cm_done + 1);
    end
    if (cyc - 1 > cm_start) begin
      for (int b = 0; b < count_4; b++) begin
        if (credit_obs[b] !== cm_give[b][(cyc - 1) % CM_H]) begin
          fail($sformatf("core model: wb_credit[%0d] %b in cycle %0d, the documented drain gives %b", b, credit_obs[b], cyc,
                         cm_give[b][(cyc - 1) % CM_H]));
        end
      end
    end
    // A register is not released before its result is written
    for (int k = 0; k < count_4; k++) begin
      if (drive.rel_valid[k] && cm_pending[int'(drive.rel_tag[8 * k +: 8])]) begin
        fail($sformatf("core model: tag %0d released before its result was written", drive.rel_tag[8 * k +: 8]));
      end
    end
    // Granted tags become operations, each with its own latency
    for (int b = 0; b < count_4; b++) begin
      while (write_fifo[b].size() > 0) begin
        int tag;
        tag = write_fifo[b].pop_front();
        cm_op_tag.push_back(tag);
        cm_op_lat.push_back($urandom_range(CM_LAT_MAX, CM_LAT_MIN));
        cm_op_born.push_back(cyc);
        cm_pending[tag] = 1'b1;
      end
    end
    if (!cm_started) begin
      cm_started = 1'b1;
      for (int b = 0; b < count_4; b++) begin
        if (cm_find(b, CM_RESERVE - 1) < 0) begin
          cm_started = 1'b0;
        end
      end
    end
    if (cm_burst_bank >= 0 && !cm_hold) begin
      cm_burst(n);
    end
    // Issue oldest first, at most CM_WIDTH a cycle
    issued = 0;
    i = 0;
    scanned = 0;
    for (int b = 0; b < count_4; b++) begin
      cm_bank_waits[b] = 1'b0;
    end
    while (cm_started && !cm_hold && i < cm_op_tag.size() && issued < CM_WIDTH && scanned < CM_SCAN) begin
      int tag;
      int b;
      int m;
      int bus;
      tag = cm_op_tag[i];
      b = tag % 4;
      m = n + CM_READ_LAT + cm_op_lat[i];
      bus = cm_free_bus(m, b);
      scanned++;
      if ((b == cm_burst_bank && cm_burst_state != 3) || cm_bank_waits[b]) begin
        i++;
      end else if (bus < 0) begin
        cm_stall_bus++;
        cm_bank_waits[b] = 1'b1;
        i++;
      end else if (!cm_fits(b, m, 1, 0)) begin
        cm_stall_bank++;
        cm_bank_waits[b] = 1'b1;
        i++;
      end else begin
        cm_book_op(tag, m, bus);
        cm_take(i);
        issued++;
      end
    end
    // Results of port cycle n go out as booked: never held, never late
    for (int j = 0; j < count_6; j++) begin
      int tag;
      tag = cm_bus_tag[n % CM_H][j];
      if (tag >= 0) begin
        int b;
        b = tag % 4;
        if (core_credit[b] <= 0) begin
          fail($sformatf("core model: result of tag %0d reaches bank %0d in port cycle %0d with no credit", tag, b, n));
        end
        if (!tag_writable(tag, n)) begin
          fail($sformatf("core model: result of tag %0d in port cycle %0d while its last write is in flight", tag, n));
        end
        add_writeback(j, tag);
        cm_bus_tag[n % CM_H][j] = -1;
        cm_pending[tag] = 1'b0;
        readable[b].push_back(tag);
        if (readable[b].size() > 40) begin
          void'(readable[b].pop_front());
        end
      end
    end
  endtask

  // Reads of the burst's tags on ports 0 and 1, from the cycle before the
  // burst until its last entry has drained
  task automatic cm_burst_reads();
    int n;
    int i;
    n = cyc + 1;
    if (cm_burst_tags.size() == 7 && n >= cm_burst_m - 1 && n <= cm_burst_m + 8) begin
      i = 2 * (n - cm_burst_m + 1);
      drive.rd_valid[1:0] = 2'b11;
      drive.rd_tag[7:0] = 8'(cm_burst_tags[i % 7]);
      drive.rd_tag[15:8] = 8'(cm_burst_tags[(i + 1) % 7]);
    end
  endtask

  task automatic gen_junk();
    logic [255:0] junk;
    junk = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    drive = port_in_t'(junk[$bits(port_in_t) - 1:0]);
    for (int lane = 0; lane < count_4; lane++) begin
      drive_wb_data[lane] = {12{$urandom}};
    end
    axi_awvalid = 1'($urandom);
    axi_wvalid = 1'($urandom);
    axi_arvalid = 1'($urandom);
    axi_awaddr = 12'($urandom);
    axi_araddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    axi_bready = 1'($urandom);
    axi_rready = 1'($urandom);
  endtask

  // Protocol the core keeps, checked before anything is driven
  task automatic check_drive();
    int per_bank [4];
    for (int b = 0; b < count_4; b++) begin
      per_bank[b] = 0;
    end
    for (int j = 0; j < count_6; j++) begin
      if (drive.wb_valid[j]) begin
        per_bank[int'(drive.wb_tag[8 * j +: 8]) % 4]++;
      end
    end
    for (int b = 0; b < count_4; b++) begin
      if (core_credit[b] < 0) begin
        fail($sformatf("bench: bank %0d writeback sent with no credit", b));
        core_credit[b] = 0;
      end
    end
  endtask

  task automatic apply_drive();
    ren_req_valid = drive.req_valid;
    ren_req_thread = drive.req_thread;
    ren_req_retry = drive.req_retry;
    ren_rel_valid = drive.rel_valid;
    ren_rel_thread = drive.rel_thread;
    ren_rel_tag = drive.rel_tag;
    ren_ckpt_valid = drive.ckpt_valid;
    ren_ckpt_thread = drive.ckpt_thread;
    ren_ckpt_slot = drive.ckpt_slot;
    ren_ckpt_id = drive.ckpt_id;
    ren_ckpt_free = drive.ckpt_free;
    ren_flush_valid = drive.flush_valid;
    ren_flush_id = drive.flush_id;
    ren_miss_stall = drive.miss;
    iss_rd_valid = drive.rd_valid;
    iss_rd_tag = drive.rd_tag;
    wb_valid = drive.wb_valid;
    wb_tag = drive.wb_tag;
    wb_l0_data = drive_wb_data[0];
    wb_l1_data = drive_wb_data[1];
    wb_l2_data = drive_wb_data[2];
    wb_l3_data = drive_wb_data[3];
    ld_in = drive_ld;
  endtask

  function automatic void clear_drive();
    drive = '0;
    drive_set_ren = 1'b0;
    drive_set_rd = 1'b0;
    drive_set_wb = 1'b0;
  endfunction

  // Inject a parity error into the commit of one tag
  int inject_target;

  // One clock cycle: drive the next port cycle, then check this one. The
  // work runs in one process, so the model is built once and not at every
  // call site of tick.
  int ticks_asked = 0;
  int ticks_done = 0;

  task automatic tick();
    ticks_asked++;
    wait (ticks_done == ticks_asked);
  endtask

  always begin
    wait (ticks_asked > ticks_done);
    cycle_drive();
    @(negedge clk);
    cycle_check();
    ticks_done++;
  end

  task automatic cycle_drive();
    int port_cycle;
    int fall;
    port_cycle = cyc + 1;
    fall = (rst_n === 1'b0 && core_pin_last === 1'b1) ? cyc : core_fall;
    if (junk_inputs) begin
      gen_junk();
    end else begin
      if (!drive_set_ren) begin
        if (gen_ren == 1) begin
          gen_rename_random();
        end else if (gen_ren == 2) begin
          gen_workload();
        end
      end
      if (!drive_set_wb && gen_wb == 1) begin
        gen_writes_random();
      end
      if (!drive_set_rd && gen_rd == 1) begin
        gen_reads_random();
      end
      if (gen_miss == 1) begin
        drive.miss = 2'($urandom);
      end
      // Rename stops once it can see ren_busy high, and the core holds no
      // credit while the pin is low
      if (!rst_n && port_cycle >= fall + 7) begin
        drive.req_valid = '0;
        drive.rel_valid = '0;
        drive.ckpt_valid = 1'b0;
        drive.ckpt_free = '0;
        drive.flush_valid = '0;
      end
      if (!rst_n) begin
        drive.wb_valid = '0;
      end
      check_drive();
      for (int lane = 0; lane < count_4; lane++) begin
        for (int j = 0; j < count_6; j++) begin
          if (drive.wb_valid[j]) begin
            drive_wb_data[lane][64 * j +: 64] = wb_word(int'(drive.wb_tag[8 * j +: 8]), port_cycle, lane);
          end else begin
            drive_wb_data[lane][64 * j +: 64] = {$urandom, $urandom};
          end
        end
      end
    end
    drive_ld = {9{$urandom}};
    apply_drive();
    port_hist[port_cycle % HIST] = drive;
    ld_hist[port_cycle % HIST] = drive_ld;
    if (axi_clk === 1'b1) begin
      if (!junk_inputs) begin
        axi_post_edge();
      end
    end

  endtask

  task automatic cycle_check();
    bit armed;
    int armed_row;
    cyc++;

    // Observed outputs of this cycle
    ren_obs.gnt_valid = ren_gnt_valid;
    ren_obs.gnt_refused = ren_gnt_refused;
    ren_obs.gnt_tag = ren_gnt_tag;
    ren_obs.ckpt_dropped = ren_ckpt_dropped;
    replay_obs = iss_replay;
    credit_obs = wb_credit;
    busy_obs = ren_busy;
    busy_hist[cyc % HIST] = ren_busy;

    // Reset pin edges, driven at the last negedge
    if (rst_n === 1'b0 && core_pin_last === 1'b1) begin
      core_fall = cyc - 1;
    end
    if (rst_n === 1'b1 && core_pin_last === 1'b0) begin
      core_rise = cyc - 1;
    end
    if (axi_rst_n === 1'b0 && axi_pin_last === 1'b1) begin
      axi_fall = cyc - 1;
      axi_chaos = 1'b1;
    end
    if (axi_rst_n === 1'b1 && axi_pin_last === 1'b0) begin
      axi_rise = cyc - 1;
    end
    core_pin_last = rst_n;
    axi_pin_last = axi_rst_n;

    if (!junk_inputs) begin
      // Load return: two register stages
      if (cyc >= 4 && ld_out !== ld_hist[(cyc - 1) % HIST]) begin
        fail("ld_out does not match ld_in of two cycles before");
      end
      model_cycle(cyc);
      if (!core_chaos && core_exit_known) begin
        check_operands(cyc, core_reset_cycle(cyc));
        check_credits(cyc);
      end

      // Ready low after the fifth clk edge of a core reset, every clk cycle
      if (core_reset_cycle(cyc) && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        fail($sformatf("core reset (pin fell at %0d): an AXI ready is high", core_fall));
      end
      // Commits scheduled last cycle land at the coming edge
      armed = 1'b0;
      armed_row = 0;
      if (inject_target >= 0) begin
        foreach (commits_now[i]) begin
          if (commits_now[i] == inject_target) begin
            armed = 1'b1;
            armed_row = inject_target / 4;
            inject_target = -1;
          end
        end
      end
      prf_sim_pkg::inject_armed = armed;
      prf_sim_pkg::inject_row = armed_row;
      apply_commits(armed, armed_row);

      // Core credit counts
      for (int b = 0; b < count_4; b++) begin
        if (!rst_n) begin
          core_credit[b] = 0;
        end else if (wb_credit[b] === 1'b1) begin
          core_credit[b]++;
        end
      end
      if (axi_clk === 1'b0) begin
        axi_pre_edge();
      end
      if (window_on) begin
        window_cycles++;
      end
    end
    clear_drive();
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_assert();
    axi_rst_n = 1'b0;
  endtask

  task automatic axi_reset_release();
    axi_rst_n = 1'b1;
  endtask

  // Reads spread over the banks keep every cycle's reset state visible
  task automatic reset_reads();
    drive_set_rd = 1'b1;
    for (int p = 0; p < count_8; p += 2) begin
      drive.rd_valid[p] = 1'b1;
      drive.rd_tag[8 * p +: 8] = 8'($urandom_range(63) * 4 + p / 2);
    end
  endtask

  // Access queued that many cycles after the next reset pin falls
  int pulse_access_at = -1;
  bit pulse_access_read;
  logic [11:0] pulse_access_addr;
  logic [31:0] pulse_access_data;

  task automatic pulse_tick(int i);
    if (i == pulse_access_at) begin
      if (pulse_access_read) begin
        axi_read(pulse_access_addr);
      end else begin
        axi_write(pulse_access_addr, pulse_access_data);
      end
      pulse_access_at = -1;
    end
    tick();
  endtask

  // Core reset at its minimum length, the pin driven mid-cycle
  task automatic core_reset_pulse(bit with_axi);
    core_reset_assert();
    if (with_axi) begin
      axi_reset_assert();
    end
    for (int i = 0; i < RST_MIN_CYCLES; i++) begin
      reset_reads();
      pulse_tick(i);
    end
    core_reset_release();
    if (with_axi) begin
      axi_reset_release();
    end
  endtask

  task automatic axi_reset_pulse();
    axi_reset_assert();
    for (int i = 0; i < AXI_RST_MIN_CYCLES * 2; i++) begin
      pulse_tick(i);
    end
    axi_reset_release();
  endtask

  // Wait until the core is out of reset and idle enough to go on
  task automatic wait_core_ready();
    int limit;
    limit = 0;
    while ((core_chaos || busy_obs !== 2'b00) && limit < 40) begin
      reset_reads();
      tick();
      limit++;
    end
    axi_chaos = axi_chaos && (cyc <= axi_rise + 6);
  endtask

  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++) begin
      tick();
    end
  endtask

  task automatic wait_axi_idle(int limit = 400);
    int count;
    count = 0;
    while (!axi_idle() && count < limit) begin
      tick();
      count++;
    end
    if (count >= limit) begin
      fail("AXI accesses did not finish");
    end
  endtask

  // One read with nothing else in flight, compared with a value
  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    axi_read(addr);
    wait_axi_idle();
    if (last_read_data !== value) begin
      fail($sformatf("AXI read of 0x%03h gave 0x%08h, expected 0x%08h", addr, last_read_data, value));
    end
  endtask

  task automatic read_all_registers();
    logic [11:0] addrs [15];
    addrs = '{ADDR_ID, ADDR_CAP0, ADDR_CAP1, ADDR_CAP_MIN, ADDR_CAP_MAX, ADDR_CAP_STEP, ADDR_INTERVAL, ADDR_STALL_THRESH,
               ADDR_OCC0, ADDR_OCC1, ADDR_STALL0, ADDR_STALL1, ADDR_STATUS, ADDR_CONFIG, 12'h030};
    foreach (addrs[i]) begin
      axi_read(addrs[i]);
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic settle_traffic(int count);
    int save_ren;
    int save_rd;
    int save_wb;
    save_ren = gen_ren;
    save_wb = gen_wb;
    gen_ren = 0;
    gen_wb = 0;
    run_cycles(count);
    gen_ren = save_ren;
    gen_wb = save_wb;
  endtask

  task automatic test_workload();
    int warm;
    warm = 300;
    cm_on = 1'b0;
    gen_ren = 2;
    gen_rd = 0;
    gen_wb = 0;
    gen_miss = 0;
    for (int i = 0; i < warm; i++) begin
      tick();
    end
    window_on = 1'b1;
    window_cycles = 0;
    window_reads = 0;
    window_writes = 0;
    window_grants = 0;
    run_cycles(1200);
    window_on = 1'b0;
    begin
      real read_rate;
      real write_rate;
      real alloc_rate;
      read_rate = real'(window_reads) / real'(window_cycles);
      write_rate = real'(window_writes) / real'(window_cycles);
      alloc_rate = real'(window_grants) / real'(window_cycles);
      $display("FIGURE read_rate %0.3f", read_rate);
      $display("FIGURE write_rate %0.3f", write_rate);
      $display("FIGURE alloc_rate %0.3f", alloc_rate);
      $display("FIGURE cycles %0d", window_cycles);
      if (window_reads < 8 * window_cycles) begin
        fail($sformatf("read rate %0.3f below 8.0", read_rate));
      end
      if (window_writes < 4 * window_cycles) begin
        fail($sformatf("write rate %0.3f below 4.0", write_rate));
      end
      if (window_grants < 4 * window_cycles) begin
        fail($sformatf("allocation rate %0.3f below 4.0", alloc_rate));
      end
    end
    // Directed, after the window: six results to one bank in one port
    // cycle and a seventh in the next, all WB_DEPTH+1 credits, which fills
    // the bank's write buffer to its full depth; the tags are read back
    // from the buffer and from memory
    for (int b = 0; b < count_4; b++) begin
      int waited;
      cm_burst_tags.delete();
      cm_burst_bank = b;
      cm_burst_state = 1;
      waited = 0;
      while (cm_burst_state != 3 && waited < 60) begin
        tick();
        waited++;
      end
      if (cm_burst_state != 3) begin
        fail($sformatf("core model: the burst to bank %0d was not booked in %0d cycles", b, waited));
      end
      run_cycles(CM_READ_LAT + CM_LAT_MAX + WB_DEPTH + 4);
      cm_burst_bank = -1;
    end
    // Booked results still go out; then nothing is left booked
    cm_hold = 1'b1;
    run_cycles(CM_READ_LAT + CM_LAT_MAX + 2);
    for (int y = 0; y < CM_H; y++) begin
      for (int j = 0; j < count_6; j++) begin
        if (cm_bus_tag[y][j] >= 0) begin
          fail($sformatf("core model: result of tag %0d still booked at the end", cm_bus_tag[y][j]));
        end
      end
    end
    $display("core model: %0d operations issued, %0d issue waits on a full bank and %0d on a full bus, bank backlog at most %0d, wait at issue at most %0d cycles",
             cm_issued, cm_stall_bank, cm_stall_bus, cm_max_owed, cm_max_wait);
    gen_ren = 0;
    run_cycles(20);
  endtask

  task automatic test_random();
    gen_ren = 1;
    gen_rd = 1;
    gen_wb = 1;
    gen_miss = 1;
    prob_req = 60;
    prob_rel = 45;
    prob_ckpt = 12;
    prob_free = 6;
    prob_flush = 3;
    prob_retry_extra = 5;
    for (int phase = 0; phase < 12; phase++) begin
      wb_burst_bank = (phase % 3 == 2) ? $urandom_range(3) : -1;
      run_cycles(150);
    end
    wb_burst_bank = -1;
    // Six writebacks to one bank: five at once, the sixth on the first credit
    for (int burst = 0; burst < count_8; burst++) begin
      int bank;
      bank = burst % 4;
      gen_wb = 0;
      while (core_credit[bank] < WB_DEPTH + 1) begin
        tick();
      end
      drive_set_wb = 1'b1;
      for (int j = 0; j < count_5; j++) begin
        int tag;
        tag = (4 * burst + 3 * j) % 64 * 4 + bank;
        while (!tag_writable(tag, cyc + 1)) begin
          tag = (tag + 4) % 256;
        end
        add_writeback(j + burst % 2, tag);
      end
      for (int j = 0; j < count_4; j++) begin
        drive.rd_valid[2 * j] = 1'b1;
        drive.rd_tag[16 * j +: 8] = 8'(recent_tag[recent_tag.size() - 1 - j]);
      end
      drive_set_rd = 1'b1;
      tick();
      while (core_credit[bank] == 0) begin
        tick();
      end
      drive_set_wb = 1'b1;
      begin
        int tag;
        tag = (4 * burst + 40) % 64 * 4 + bank;
        while (!tag_writable(tag, cyc + 1)) begin
          tag = (tag + 4) % 256;
        end
        add_writeback(5, tag);
      end
      tick();
      gen_wb = 1;
      run_cycles(10);
    end
    gen_ren = 0;
    gen_wb = 0;
    gen_rd = 1;
    run_cycles(20);
  endtask

  task automatic set_cap(int t, int value);
    wait_axi_idle();
    axi_write(t == 0 ? ADDR_CAP0 : ADDR_CAP1, 32'(value));
    wait_axi_idle();
  endtask

  // Second-flush leak: a tag in row c, freed by the walk, must stay held
  task automatic second_flush_case(int t);
    int tag_x;
    int older;
    int row_c;
    gen_ren = 0;
    run_cycles(8);
    // Older checkpoint A
    drive_set_ren = 1'b1;
    drive.ckpt_valid = 1'b1;
    drive.ckpt_thread = 1'(t);
    drive.ckpt_slot = 3'd0;
    drive.ckpt_id = model.started[t] ? model.youngest[t] + 1'b1 : 6'd0;
    tick();
    tick();
    older = int'(model.youngest[t]);
    // Tag X after A
    drive_set_ren = 1'b1;
    drive.req_valid[0] = 1'b1;
    drive.req_thread[0] = 1'(t);
    drive.req_retry[0] = model.pending[t];
    tick();
    tick();
    tag_x = -1;
    if (ren_obs.gnt_valid[0]) begin
      tag_x = int'(ren_obs.gnt_tag[7:0]);
    end
    // Checkpoint C holds X
    drive_set_ren = 1'b1;
    drive.ckpt_valid = 1'b1;
    drive.ckpt_thread = 1'(t);
    drive.ckpt_slot = 3'd0;
    drive.ckpt_id = model.youngest[t] + 1'b1;
    tick();
    tick();
    row_c = int'(model.youngest[t]);
    if (tag_x >= 0) begin
      // X retires: held back while checkpoints are live
      drive_set_ren = 1'b1;
      drive.rel_valid[0] = 1'b1;
      drive.rel_thread[0] = 1'(t);
      drive.rel_tag[7:0] = 8'(tag_x);
      tick();
      tick();
      // A newer checkpoint clears the hold; then many grants to t
      drive_set_ren = 1'b1;
      drive.ckpt_valid = 1'b1;
      drive.ckpt_thread = 1'(t);
      drive.ckpt_slot = 3'd0;
      drive.ckpt_id = model.youngest[t] + 1'b1;
      tick();
      tick();
      for (int i = 0; i < count_6; i++) begin
        drive_set_ren = 1'b1;
        for (int s = 0; s < count_4; s++) begin
          drive.req_valid[s] = 1'b1;
          drive.req_thread[s] = 1'(t);
        end
        drive.req_retry[0] = model.pending[t];
        tick();
      end
      tick();
      // Flush to C: X leaves the vector and must stay held from t
      drive_set_ren = 1'b1;
      drive.flush_valid[t] = 1'b1;
      drive.flush_id[6 * t +: 6] = 6'(row_c);
      tick();
      while (busy_obs[t] !== 1'b0 && !core_chaos) begin
        tick();
      end
      for (int i = 0; i < count_6; i++) begin
        drive_set_ren = 1'b1;
        for (int s = 0; s < count_4; s++) begin
          drive.req_valid[s] = 1'b1;
          drive.req_thread[s] = 1'(t);
        end
        drive.req_retry[0] = model.pending[t];
        tick();
      end
      tick();
      // Flush to the older checkpoint A must not leave X allocated
      drive_set_ren = 1'b1;
      drive.flush_valid[t] = 1'b1;
      drive.flush_id[6 * t +: 6] = 6'(older);
      tick();
      while (busy_obs[t] !== 1'b0 && !core_chaos) begin
        tick();
      end
      tick();
    end
    gen_ren = 1;
  endtask

  // Create in the cycle before a flush to it, with the create in every slot
  task automatic create_then_flush(int t, int slot);
    bit accepted;
    gen_ren = 0;
    run_cycles(2);
    while ((busy_obs !== 2'b00 || model.live[t] >= 63) && !core_chaos) begin
      if (model.live[t] >= 63) begin
        drive_set_ren = 1'b1;
        drive.ckpt_free[t] = 1'b1;
        tick();
      end
      tick();
    end
    // The create follows slot s; slots of t sit only at s and above
    accepted = !model.pending[t];
    drive_set_ren = 1'b1;
    for (int s = 0; s < count_4; s++) begin
      drive.req_valid[s] = 1'b1;
      drive.req_thread[s] = (s < slot) ? 1'(1 - t) : 1'(t);
    end
    drive.req_retry[0] = model.pending[1 - t];
    if (slot < 4) begin
      drive.req_retry[slot] = model.pending[t];
    end
    drive.ckpt_valid = 1'b1;
    drive.ckpt_thread = 1'(t);
    drive.ckpt_slot = 3'(slot);
    drive.ckpt_id = model.started[t] ? model.youngest[t] + 1'b1 : 6'd0;
    tick();
    if (accepted || model.live[t] != 0) begin
      // Flush in the next cycle, with a slot of t that must be ignored and
      // a create that must be dropped
      drive_set_ren = 1'b1;
      drive.flush_valid[t] = 1'b1;
      drive.flush_id[6 * t +: 6] = accepted ? port_hist[cyc % HIST].ckpt_id : model.youngest[t];
      drive.req_valid[2] = 1'b1;
      drive.req_thread[2] = 1'(t);
      drive.req_valid[3] = 1'b1;
      drive.req_thread[3] = 1'(1 - t);
      drive.ckpt_valid = 1'b1;
      drive.ckpt_thread = 1'(t);
      drive.ckpt_slot = 3'd4;
      drive.ckpt_id = port_hist[cyc % HIST].ckpt_id + 1'b1;
      tick();
    end
    tick();
    while (busy_obs[t] !== 1'b0 && !core_chaos) begin
      tick();
    end
    gen_ren = 1;
  endtask

  // Releases of every register that either thread holds
  task automatic release_all();
    int owned [$];
    for (int u = 0; u < count_2; u++) begin
      for (int tag = 0; tag < count_256; tag++) begin
        if (model.alloc[u][tag]) begin
          owned.push_back(256 * u + tag);
        end
      end
    end
    while (owned.size() > 0) begin
      drive_set_ren = 1'b1;
      for (int i = 0; i < count_4 && owned.size() > 0; i++) begin
        int entry;
        entry = owned.pop_front();
        drive.rel_valid[i] = 1'b1;
        drive.rel_thread[i] = 1'(entry / 256);
        drive.rel_tag[8 * i +: 8] = 8'(entry % 256);
      end
      tick();
    end
    tick();
  endtask

  // Every tag of the pool granted to thread t straight after a flush walk,
  // with the other thread empty and nothing held back from t
  task automatic pool_sweep(int t);
    gen_ren = 0;
    run_cycles(4);
    while (busy_obs !== 2'b00 && !core_chaos) begin
      tick();
    end
    set_cap(t, 256);
    release_all();

    // Clear a pending refusal, which would drop the create
    if (model.pending[t]) begin
      drive_set_ren = 1'b1;
      drive.req_valid[0] = 1'b1;
      drive.req_thread[0] = 1'(t);
      drive.req_retry[0] = 1'b1;
      tick();
      tick();
      release_all();
    end
    while (model.live[t] >= 63) begin
      drive_set_ren = 1'b1;
      drive.ckpt_free[t] = 1'b1;
      tick();
      tick();
    end

    // Empty checkpoint, then a flush to it
    drive_set_ren = 1'b1;
    drive.ckpt_valid = 1'b1;
    drive.ckpt_thread = 1'(t);
    drive.ckpt_slot = 3'd0;
    drive.ckpt_id = model.started[t] ? model.youngest[t] + 1'b1 : 6'd0;
    tick();
    tick();
    drive_set_ren = 1'b1;
    drive.flush_valid[t] = 1'b1;
    drive.flush_id[6 * t +: 6] = model.youngest[t];
    tick();
    tick();
    while (busy_obs[t] !== 1'b0 && !core_chaos) begin
      tick();
    end

    // Four requests a cycle until the pool runs out
    for (int i = 0; i < 68; i++) begin
      drive_set_ren = 1'b1;
      for (int s = 0; s < count_4; s++) begin
        drive.req_valid[s] = 1'b1;
        drive.req_thread[s] = 1'(t);
      end
      drive.req_retry[0] = 1'b1;
      tick();
    end
    tick();
    if (popcount256(model.alloc[t]) != 256 && !core_chaos) begin
      fail($sformatf("thread %0d holds %0d registers after asking for the whole pool", t, popcount256(model.alloc[t])));
    end
    release_all();
    set_cap(t, 200);
    gen_ren = 1;
  endtask

  task automatic test_refusal();
    gen_ren = 1;
    gen_rd = 1;
    gen_wb = 1;
    gen_miss = 0;
    prob_req = 80;
    prob_rel = 30;
    prob_ckpt = 15;
    prob_free = 5;
    prob_flush = 3;
    prob_retry_extra = 5;
    prob_ignored = 3;
    // Caps force refusals
    set_cap(0, 24);
    set_cap(1, 40);
    run_cycles(300);
    // Cap lowered below the occupancy refuses at once
    set_cap(0, 6);
    run_cycles(40);
    set_cap(0, 200);
    set_cap(1, 200);
    // Bank exhaustion with hold-back
    prob_rel = 12;
    run_cycles(350);
    prob_rel = 40;
    run_cycles(100);
    // Creates in every slot position before a flush to them
    for (int slot = 0; slot <= count_4; slot++) begin
      create_then_flush(slot % 2, slot);
      run_cycles(6);
    end
    second_flush_case(0);
    run_cycles(30);
    second_flush_case(1);
    pool_sweep(0);
    pool_sweep(1);
    // One thread capped and stalled, the other keeps allocating
    set_cap(0, int'(popcount256(model.alloc[0])) > 2 ? popcount256(model.alloc[0]) - 2 : 1);
    gen_miss = 0;
    prob_rel = 25;
    for (int i = 0; i < 150; i++) begin
      drive.miss = 2'b01;
      tick();
    end
    set_cap(0, 128);
    set_cap(1, 128);
    run_cycles(200);
    gen_ren = 0;
    run_cycles(20);
  endtask

  // Writeback of one row in every bank, with an error injected into the
  // four commits. It waits for empty buffers, so the commits land together.
  task automatic write_bad_row(int row);
    bit ready;
    ready = 1'b0;
    while (!ready) begin
      ready = 1'b1;
      for (int b = 0; b < count_4; b++) begin
        if (core_credit[b] == 0 || wbuf[b].size() > 0 || !tag_writable(row * 4 + b, cyc + 1)) begin
          ready = 1'b0;
        end
      end
      if (!ready) begin
        tick();
      end
    end
    drive_set_wb = 1'b1;
    for (int b = 0; b < count_4; b++) begin
      add_writeback(b, row * 4 + b);
    end
    inject_target = row * 4;
    tick();
    while (inject_target >= 0) begin
      tick();
    end
  endtask

  // Every register read once, two rows a cycle, and the errors counted
  task automatic read_every_register(int expected_errors);
    int errors_before;
    run_cycles(6);
    errors_before = total_perr_seen;
    for (int pair = 0; pair < 32; pair++) begin
      drive_set_rd = 1'b1;
      for (int b = 0; b < count_4; b++) begin
        drive.rd_valid[2 * b] = 1'b1;
        drive.rd_tag[16 * b +: 8] = 8'(pair * 8 + b);
        drive.rd_valid[2 * b + 1] = 1'b1;
        drive.rd_tag[16 * b + 8 +: 8] = 8'(pair * 8 + 4 + b);
      end
      tick();
    end
    run_cycles(6);
    if (total_perr_seen - errors_before != expected_errors) begin
      fail($sformatf("bench: %0d parity errors in a read of every register, expected %0d", total_perr_seen - errors_before, expected_errors));
    end
  endtask

  task automatic test_parity();
    gen_ren = 0;
    gen_rd = 0;
    gen_wb = 0;
    // Reads of never-written registers
    for (int i = 0; i < 40; i++) begin
      drive_set_rd = 1'b1;
      for (int p = 0; p < count_8; p++) begin
        drive.rd_valid[p] = 1'b1;
        drive.rd_tag[8 * p +: 8] = 8'((8 * i + p) % 256);
      end
      tick();
    end
    // Dependent reads around each writeback: m = n+1, m = n, buffered, drained
    for (int round = 0; round < 300; round++) begin
      int bank;
      int tags [$];
      bank = round % 4;
      drive_set_wb = 1'b1;
      for (int j = 0; j < count_6; j++) begin
        int tag;
        tag = ($urandom_range(63) * 4) + ((round % 5 == 0) ? bank : $urandom_range(3));
        if (core_credit[tag % 4] > 0 && tag_writable(tag, cyc + 1) && $urandom_range(99) < 70) begin
          add_writeback(j, tag);
        end
      end
      drive_set_rd = 1'b1;
      for (int p = 0; p < count_8; p++) begin
        if (recent_tag.size() > 0) begin
          drive.rd_valid[p] = 1'b1;
          drive.rd_tag[8 * p +: 8] = 8'(recent_tag[$urandom_range(recent_tag.size() - 1)]);
        end
      end
      tick();
    end
    // Injected errors: the commit of one tag stores a flipped bit
    for (int round = 0; round < count_6; round++) begin
      int tag;
      tag = $urandom_range(255);
      while (core_credit[tag % 4] == 0 || !tag_writable(tag, cyc + 1)) begin
        tick();
      end
      drive_set_wb = 1'b1;
      add_writeback(round % 6, tag);
      inject_target = tag;
      tick();
      for (int i = 0; i < count_8; i++) begin
        drive_set_rd = 1'b1;
        drive.rd_valid[i % 8] = 1'b1;
        drive.rd_tag[8 * (i % 8) +: 8] = 8'(tag);
        tick();
      end
      run_cycles(6);
      axi_read(ADDR_STATUS);
      wait_axi_idle();
      axi_write(ADDR_STATUS, 32'h1, 4'h1);
      wait_axi_idle();
      axi_read(ADDR_STATUS);
      wait_axi_idle();
      // Rewrite clears the error; the reads around it take the bypass
      // (m = n+1, then m = n) while the memory still holds the bad word
      while (core_credit[tag % 4] == 0 || !tag_writable(tag, cyc + 1)) begin
        tick();
      end
      drive_set_rd = 1'b1;
      drive.rd_valid[1] = 1'b1;
      drive.rd_tag[15:8] = 8'(tag);
      tick();
      drive_set_wb = 1'b1;
      add_writeback(0, tag);
      drive_set_rd = 1'b1;
      drive.rd_valid[1] = 1'b1;
      drive.rd_tag[15:8] = 8'(tag);
      tick();
      run_cycles(4);
      drive_set_rd = 1'b1;
      drive.rd_valid[0] = 1'b1;
      drive.rd_tag[7:0] = 8'(tag);
      tick();
      run_cycles(6);
    end
    // One bad register in each bank, read by every pair of ports, so that
    // each port takes each bank port of each bank
    begin
      int bad_tag [4];
      for (int b = 0; b < count_4; b++) begin
        int tag;
        tag = $urandom_range(63) * 4 + b;
        while (core_credit[b] == 0 || !tag_writable(tag, cyc + 1)) begin
          tick();
        end
        drive_set_wb = 1'b1;
        add_writeback(b, tag);
        inject_target = tag;
        tick();
        while (inject_target >= 0) begin
          tick();
        end
        bad_tag[b] = tag;
      end
      run_cycles(4);
      // Round-robin pairing: seven rounds of four disjoint pairs
      for (int round = 0; round < 7; round++) begin
        for (int shift = 0; shift < count_4; shift++) begin
          int first [4];
          int second [4];
          first[0] = 7;
          second[0] = round;
          for (int j = 1; j < count_4; j++) begin
            first[j] = (round + j) % 7;
            second[j] = (round + 7 - j) % 7;
          end
          drive_set_rd = 1'b1;
          for (int j = 0; j < count_4; j++) begin
            int tag;
            tag = bad_tag[(j + shift) % 4];
            drive.rd_valid[first[j]] = 1'b1;
            drive.rd_tag[8 * first[j] +: 8] = 8'(tag);
            drive.rd_valid[second[j]] = 1'b1;
            drive.rd_tag[8 * second[j] +: 8] = 8'(tag);
          end
          tick();
        end
      end
      run_cycles(6);
    end
    // Written-since-reset decode, every register on both sides
    // Every register first gets a bad word, which a core reset leaves in
    // memory. After each reset, half of the rows are written again with an
    // error, in a checkerboard of row group and row offset, and every register
    // is read. The other half must not be checked, and each of its registers
    // has written ones in its own group and at its own offset in others.
    for (int row = 0; row < count_64; row++) begin
      write_bad_row(row);
    end
    for (int half = 0; half < count_2; half++) begin
      run_cycles(6);
      core_reset_pulse(1'b0);
      wait_core_ready();
      for (int row = 0; row < count_64; row++) begin
        if ((row / 8 + row % 8) % 2 == half) begin
          write_bad_row(row);
        end
      end
      read_every_register(128);
    end
    if (total_perr_seen == 0) begin
      fail("bench: no parity error was injected");
    end
  endtask

  // Caps of a steady stall in closed form, apart from the bench's model.
  // Thread trace_source reaches STALL_THRESH 1 in every interval from port
  // cycle trace_begin on, so the first interval end that moves is
  // trace_begin + phase, with phase below trace_period, and each move lands
  // at the end of the second cycle after its interval end. Every move is
  // min(CAP_STEP, rooms) of the caps with the earlier moves landed.
  int trace_start [2];
  int trace_source;
  int trace_begin;
  int trace_period;
  int trace_step;
  int trace_min;
  int trace_max;
  bit trace_phase_ok [2];
  bit trace_failed;
  int trace_occupancy;
  int trace_read_toggle;

  // Cap of thread t after the end of cycle c
  function automatic int trace_cap(int t, int phase, int c);
    int cap [2];
    int landings;
    int first;
    cap[0] = trace_start[0];
    cap[1] = trace_start[1];
    first = trace_begin + phase + 2;
    landings = c >= first ? (c - first) / trace_period + 1 : 0;
    for (int i = 0; i < landings; i++) begin
      int amount;
      amount = trace_step;
      if (cap[trace_source] - trace_min < amount) begin
        amount = cap[trace_source] - trace_min;
      end
      if (trace_max - cap[1 - trace_source] < amount) begin
        amount = trace_max - cap[1 - trace_source];
      end
      if (amount <= 0) begin
        break;
      end
      cap[trace_source] -= amount;
      cap[1 - trace_source] += amount;
    end
    return cap[t];
  endfunction

  task automatic trace_setup(int cap0, int cap1, int source, int period, int step, int cap_min, int cap_max);
    trace_start[0] = cap0;
    trace_start[1] = cap1;
    trace_source = source;
    trace_period = period;
    trace_step = step;
    trace_min = cap_min;
    trace_max = cap_max;
    trace_phase_ok[0] = 1'b1;
    trace_phase_ok[1] = period > 1;
    trace_failed = 1'b0;
  endtask

  // The phases that a read of cycles first to last fits are kept, and the
  // read fails when none is left
  task automatic trace_read(int t, int value, int first, int last);
    bit any;
    string expected;
    any = 1'b0;
    expected = "";
    if (value < trace_min || value > trace_max) begin
      fail($sformatf("CAP%0d read %0d in cycles %0d to %0d, outside CAP_MIN %0d and CAP_MAX %0d", t, value, first, last, trace_min, trace_max));
    end
    for (int p = 0; p < trace_period; p++) begin
      bit fits;
      if (!trace_phase_ok[p]) begin
        continue;
      end
      fits = 1'b0;
      for (int c = first; c <= last; c++) begin
        fits |= trace_cap(t, p, c) == value;
      end
      for (int c = first; c <= last; c++) begin
        if (c == first || trace_cap(t, p, c) != trace_cap(t, p, c - 1)) begin
          expected = {expected, $sformatf(" %0d", trace_cap(t, p, c))};
        end
      end
      trace_phase_ok[p] = fits;
      any |= fits;
    end
    if (!any && !trace_failed) begin
      trace_failed = 1'b1;
      fail($sformatf("CAP%0d read %0d in cycles %0d to %0d, expected one of%s: moves of %0d every %0d cycles from port cycle %0d, within %0d and %0d",
                     t, value, first, last, expected, trace_step, trace_period, trace_begin, trace_min, trace_max));
    end
  endtask

  // Grants of the thread that gains, asking for four registers every cycle,
  // against its cap at the start of port cycle k
  task automatic trace_grants(int k, int granted);
    int t;
    bit any;
    int expected;
    t = 1 - trace_source;
    any = 1'b0;
    expected = 0;
    for (int p = 0; p < trace_period; p++) begin
      int room;
      if (!trace_phase_ok[p]) begin
        continue;
      end
      room = trace_cap(t, p, k - 1) - trace_occupancy;
      room = room < 0 ? 0 : (room > 4 ? 4 : room);
      expected = room;
      trace_phase_ok[p] = room == granted;
      any |= room == granted;
    end
    if (!any && !trace_failed) begin
      trace_failed = 1'b1;
      fail($sformatf("thread %0d granted %0d in port cycle %0d at occupancy %0d, expected %0d from its cap: moves of %0d every %0d cycles from port cycle %0d",
                     t, granted, k, trace_occupancy, expected, trace_step, trace_period, trace_begin));
    end
    trace_occupancy += granted;
    if (granted > 0 && trace_occupancy > trace_max) begin
      fail($sformatf("thread %0d holds %0d registers, above CAP_MAX %0d", t, trace_occupancy, trace_max));
    end
  endtask

  // Thread t asks for four registers every cycle, the first slot with retry
  task automatic ask_four(int t);
    drive_set_ren = 1'b1;
    for (int s = 0; s < count_4; s++) begin
      drive.req_valid[s] = 1'b1;
      drive.req_thread[s] = 1'(t);
    end
    drive.req_retry[0] = 1'b1;
  endtask

  task automatic fill_thread(int t, int count);
    for (int i = 0; i < 80 && popcount256(model.alloc[t]) < count; i++) begin
      ask_four(t);
      tick();
    end
    run_cycles(4);
  endtask

  // Steady stall of trace_source for a number of cycles, with CAP0 and CAP1
  // read one after the other. With track, the other thread asks for four
  // registers every cycle, so its grants show its cap in every cycle.
  task automatic trace_run(int cycles, bit track);
    int reads;
    int gainer;
    gainer = 1 - trace_source;
    reads = axi_reads_done;
    trace_begin = cyc + 1;
    trace_occupancy = popcount256(model.alloc[gainer]);
    for (int i = 0; i < cycles; i++) begin
      drive.miss = trace_source == 1 ? 2'b10 : 2'b01;
      if (track) begin
        ask_four(gainer);
      end
      if (axi_read_queue.size() == 0 && !ar_driving && !r_waiting) begin
        trace_read_toggle = 1 - trace_read_toggle;
        axi_read(trace_read_toggle == 1 ? ADDR_CAP0 : ADDR_CAP1);
      end
      tick();
      if (axi_reads_done != reads) begin
        reads = axi_reads_done;
        trace_read(rd_addr == ADDR_CAP1, int'(last_read_data), rd_from - 2, rd_until);
      end
      if (track && cyc - 1 >= trace_begin) begin
        trace_grants(cyc - 1, $countones(ren_obs.gnt_valid));
      end
    end
    wait_axi_idle();
  endtask

  task automatic cap_settings(int cap0, int cap1, int cap_min, int cap_max, int step, int interval);
    wait_axi_idle();
    axi_write(ADDR_INTERVAL, 32'd0);
    axi_write(ADDR_CAP_MIN, 32'(cap_min));
    axi_write(ADDR_CAP_MAX, 32'(cap_max));
    axi_write(ADDR_CAP_STEP, 32'(step));
    axi_write(ADDR_STALL_THRESH, 32'd1);
    axi_write(ADDR_CAP0, 32'(cap0));
    axi_write(ADDR_CAP1, 32'(cap1));
    axi_write(ADDR_INTERVAL, 32'(interval));
    wait_axi_idle();
  endtask

  // Stall of thread 0 for a number of cycles with INTERVAL 1, one register
  // write queued after six of them. Thread 1 asks for registers until the
  // last move has landed.
  task automatic stall_with_write(int cycles, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    for (int i = 0; i < cycles + 6; i++) begin
      drive.miss = i < cycles ? 2'b01 : 2'b00;
      ask_four(1);
      if (i == 6) begin
        axi_write(addr, data, strobe);
      end
      if (i % 8 == 0) begin
        axi_read(i % 16 == 0 ? ADDR_CAP0 : ADDR_CAP1);
      end
      tick();
    end
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();
  endtask

  task automatic caps_overlap();
    int cap1;
    gen_ren = 0;
    gen_miss = 0;
    run_cycles(4);
    release_all();

    // INTERVAL 2: each move is sized in the cycle in which the one before it
    // lands. Thread 1 takes the registers that its cap gains.
    cap_settings(128, 128, 32, 224, 3, 2);
    fill_thread(1, 128);
    trace_setup(128, 128, 0, 2, 3, 32, 224);
    trace_run(100, 1'b1);
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();
    expect_register(ADDR_CAP0, 32'd32);
    expect_register(ADDR_CAP1, 32'd224);
    expect_register(ADDR_OCC1, 32'd224);
    release_all();

    // INTERVAL 1: three moves under way in every cycle, far from the limits
    // until thread 0's cap reaches 0 with a last move of 1
    cap_settings(250, 250, 0, 511, 3, 1);
    trace_setup(250, 250, 0, 1, 3, 0, 511);
    trace_run(100, 1'b0);
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();
    expect_register(ADDR_CAP0, 32'd0);
    expect_register(ADDR_CAP1, 32'd500);

    // INTERVAL 1 the other way, thread 0 taking 3 registers every cycle
    // until CAP_MAX leaves room for 1
    cap_settings(40, 170, 0, 200, 3, 1);
    fill_thread(0, 40);
    trace_setup(40, 170, 1, 1, 3, 0, 200);
    trace_run(70, 1'b1);
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();
    expect_register(ADDR_CAP0, 32'd200);
    expect_register(ADDR_CAP1, 32'd10);
    expect_register(ADDR_OCC0, 32'd200);
    release_all();

    // INTERVAL 5 rewritten to 1 while a move is under way. The write comes
    // 0 to 9 cycles later in each round, so over the ten rounds it falls in
    // every cycle of the interval, the one after an interval end among
    // them. Thread 0's cap goes from 45 down to CAP_MIN whatever the cycle.
    cap_settings(45, 100, 32, 300, 3, 0);
    fill_thread(1, 100);
    cap1 = 100;
    for (int delay = 0; delay < 10; delay++) begin
      axi_write(ADDR_CAP0, 32'd45);
      axi_write(ADDR_INTERVAL, 32'd5);
      while (!axi_idle()) begin
        drive.miss = 2'b01;
        ask_four(1);
        tick();
      end
      for (int i = 0; i < delay + 24; i++) begin
        drive.miss = i < delay + 20 ? 2'b01 : 2'b00;
        ask_four(1);
        if (i == delay) begin
          axi_write(ADDR_INTERVAL, 32'd1);
        end
        tick();
      end
      axi_write(ADDR_INTERVAL, 32'd0);
      wait_axi_idle();
      cap1 += 13;
      expect_register(ADDR_CAP0, 32'd32);
      expect_register(ADDR_CAP1, 32'(cap1));
      expect_register(ADDR_OCC1, 32'(cap1));
    end
    release_all();

    // Cap writes in the middle of an INTERVAL 1 stall of 30 cycles meet
    // three moves: the write's cycle is the last cycle of one, which it
    // cancels, the second stage of the next older, which it also cancels,
    // and the landing of the one before, where the write wins for its cap
    // and the other cap still moves. A write with no strobe keeps its cap
    // as it was before that landing.
    cap_settings(200, 40, 0, 300, 3, 1);
    fill_thread(1, 40);
    stall_with_write(30, ADDR_CAP0, 32'd0, 4'h0);
    expect_register(ADDR_CAP0, 32'd119);
    expect_register(ADDR_CAP1, 32'd124);
    expect_register(ADDR_OCC1, 32'd124);
    release_all();
    cap_settings(200, 40, 0, 300, 3, 1);
    fill_thread(1, 40);
    stall_with_write(30, ADDR_CAP0, 32'd150, 4'hF);
    expect_register(ADDR_CAP1, 32'd124);
    expect_register(ADDR_OCC1, 32'd124);
    axi_read(ADDR_CAP0);
    wait_axi_idle();
    release_all();
    cap_settings(200, 40, 0, 300, 3, 1);
    fill_thread(1, 40);
    stall_with_write(30, ADDR_CAP1, 32'd60, 4'hF);
    expect_register(ADDR_CAP0, 32'd116);
    axi_read(ADDR_CAP1);
    axi_read(ADDR_OCC1);
    wait_axi_idle();
    release_all();
  endtask

  task automatic test_caps();
    gen_ren = 1;
    gen_rd = 0;
    gen_wb = 0;
    gen_miss = 0;
    prob_req = 70;
    prob_rel = 40;
    prob_ckpt = 0;
    prob_free = 0;
    prob_flush = 0;
    prob_retry_extra = 0;
    prob_ignored = 0;
    settle_traffic(4);
    axi_write(ADDR_CAP_STEP, 32'd6);
    axi_write(ADDR_STALL_THRESH, 32'd10);
    axi_write(ADDR_CAP_MIN, 32'd100);
    axi_write(ADDR_CAP_MAX, 32'd150);
    axi_write(ADDR_INTERVAL, 32'd24);
    read_all_registers();
    wait_axi_idle();
    // Thread 1 stalled: registers move to thread 0 up to CAP_MAX
    for (int i = 0; i < 400; i++) begin
      drive.miss = 2'b10;
      if (i % 60 == 30) begin
        axi_read(ADDR_STALL1);
        axi_read(ADDR_CAP0);
      end
      tick();
    end
    read_all_registers();
    wait_axi_idle();
    // Thread 0 stalled in part of each interval, both near the threshold
    for (int i = 0; i < 500; i++) begin
      drive.miss = {1'($urandom_range(3) == 0), 1'($urandom_range(2) == 0)};
      if (i % 50 == 10) begin
        axi_read(i % 100 == 10 ? ADDR_STALL0 : ADDR_CAP1);
      end
      tick();
    end
    read_all_registers();
    wait_axi_idle();
    // Cap writes meet the interval's moves
    for (int i = 0; i < 300; i++) begin
      drive.miss = 2'b01;
      if (i % 40 == 5) begin
        axi_write(ADDR_CAP1, 32'd90 + 32'(i / 40));
      end
      if (i % 40 == 25) begin
        axi_read(ADDR_CAP1);
      end
      tick();
    end
    wait_axi_idle();
    read_all_registers();
    wait_axi_idle();
    // Stop the cap logic
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();
    for (int i = 0; i < 100; i++) begin
      drive.miss = 2'b01;
      tick();
    end
    read_all_registers();
    wait_axi_idle();
    // INTERVAL rewritten about 500 cycles into a 1000-cycle interval. The
    // counts restart at the write, so thread 0's earlier misses are not
    // counted and only thread 1 is stalled when the new interval ends.
    gen_ren = 0;
    axi_write(ADDR_CAP0, 32'd128);
    axi_write(ADDR_CAP1, 32'd128);
    axi_write(ADDR_CAP_MIN, 32'd32);
    axi_write(ADDR_CAP_MAX, 32'd224);
    axi_write(ADDR_CAP_STEP, 32'd8);
    axi_write(ADDR_STALL_THRESH, 32'd80);
    wait_axi_idle();
    axi_write(ADDR_INTERVAL, 32'd1000);
    wait_axi_idle();
    for (int i = 0; i < 480; i++) begin
      drive.miss = 2'b01;
      tick();
    end
    run_cycles(20);
    axi_write(ADDR_INTERVAL, 32'd600);
    wait_axi_idle();
    begin
      int restart;
      restart = cyc;
      run_cycles(20);
      for (int i = 0; i < 100; i++) begin
        drive.miss = 2'b10;
        tick();
      end
      while (cyc < restart + 640) begin
        tick();
      end
    end
    expect_register(ADDR_STALL0, 32'd0);
    expect_register(ADDR_STALL1, 32'd100);
    expect_register(ADDR_CAP0, 32'd136);
    expect_register(ADDR_CAP1, 32'd120);
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();

    // One long interval: both counts pass 32768, and only thread 0 reaches
    // the threshold, so registers move to thread 1. The length is odd
    // because a count bit that flips every cycle cancels out over an even one.
    gen_ren = 0;
    axi_write(ADDR_CAP0, 32'd128);
    axi_write(ADDR_CAP1, 32'd128);
    axi_write(ADDR_CAP_MIN, 32'd32);
    axi_write(ADDR_CAP_MAX, 32'd224);
    axi_write(ADDR_CAP_STEP, 32'd8);
    axi_write(ADDR_STALL_THRESH, 32'd32900);
    wait_axi_idle();
    axi_write(ADDR_INTERVAL, 32'd33001);
    for (int i = 0; i < 33100; i++) begin
      drive.miss = {1'(i % 200 != 7), 1'(i % 1000 != 500)};
      if (i % 8000 == 4000) begin
        axi_read(ADDR_STALL0);
        axi_read(ADDR_STALL1);
      end
      tick();
    end
    read_all_registers();
    wait_axi_idle();
    axi_write(ADDR_INTERVAL, 32'd0);
    wait_axi_idle();
    caps_overlap();
    run_cycles(10);
  endtask

  task automatic test_axi();
    logic [11:0] rw_addrs [7];
    gen_ren = 1;
    gen_rd = 1;
    gen_wb = 1;
    gen_miss = 0;
    prob_req = 40;
    prob_rel = 40;
    prob_ckpt = 5;
    prob_free = 3;
    prob_flush = 1;
    rw_addrs = '{ADDR_CAP0, ADDR_CAP1, ADDR_CAP_MIN, ADDR_CAP_MAX, ADDR_CAP_STEP, ADDR_STALL_THRESH, ADDR_INTERVAL};
    read_all_registers();
    wait_axi_idle();
    // Every writable field, with every strobe pattern
    foreach (rw_addrs[i]) begin
      for (int strobe = 1; strobe < 16; strobe += 3) begin
        logic [31:0] value;
        value = $urandom;
        if (rw_addrs[i] == ADDR_INTERVAL) begin
          value = 0;
        end
        axi_write(rw_addrs[i], value, 4'(strobe), $urandom_range(2));
        axi_read(rw_addrs[i]);
        wait_axi_idle();
      end
    end
    // Read-only, unmapped and aliased addresses
    begin
      logic [11:0] others [14];
      others = '{ADDR_ID, ADDR_OCC0, ADDR_OCC1, ADDR_STALL0, ADDR_STALL1, ADDR_CONFIG, 12'h030, 12'h034, 12'h038, 12'h03C,
                 12'h048, 12'h404, 12'h844, 12'hFFC};
      foreach (others[i]) begin
        axi_write(others[i], $urandom);
        axi_read(others[i]);
        wait_axi_idle();
      end
    end
    // STATUS is write-one-to-clear
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_read(ADDR_STATUS);
    wait_axi_idle();
    // Read and write of one register accepted together
    for (int i = 0; i < 12; i++) begin
      logic [11:0] addr;
      addr = rw_addrs[i % 6];
      axi_write(addr, $urandom);
      axi_read(addr);
      axi_read(addr);
      wait_axi_idle();
    end
    // Ready taken away at random
    axi_ready_random = 50;
    for (int i = 0; i < 10; i++) begin
      axi_write(rw_addrs[i % 6], $urandom, 4'($urandom_range(1, 15)), $urandom_range(3));
      axi_read(rw_addrs[(i + 3) % 6]);
      axi_read(ADDR_OCC0 + 12'(4 * (i % 2)));
    end
    wait_axi_idle();
    axi_ready_random = 0;
    // Restore the caps
    axi_write(ADDR_CAP0, 32'd128);
    axi_write(ADDR_CAP1, 32'd128);
    axi_write(ADDR_CAP_MIN, 32'd32);
    axi_write(ADDR_CAP_MAX, 32'd224);
    read_all_registers();
    wait_axi_idle();
    gen_ren = 0;
    gen_wb = 0;
    run_cycles(20);
  endtask

  // Random start state: garbage on every input with both resets off
  task automatic scramble();
    junk_inputs = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    run_cycles(30);
    junk_inputs = 1'b0;
    clear_drive();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    apply_drive();
  endtask

  task automatic traffic_on();
    gen_ren = 1;
    gen_rd = 1;
    gen_wb = 1;
    gen_miss = 0;
    prob_req = 60;
    prob_rel = 45;
    prob_ckpt = 10;
    prob_free = 5;
    prob_flush = 2;
    prob_retry_extra = 3;
    prob_ignored = 0;
  endtask

  // A write and a read of a register with the reset asserted at offset o
  task automatic transfer_with_reset(int kind, int offset, int which);
    logic [11:0] addr;
    addr = (offset % 2 == 0) ? ADDR_CAP_STEP : ADDR_STALL_THRESH;
    wait_axi_idle();
    if (offset < 0) begin
      // The pin falls first, and the transfer starts while the domain enters reset
      pulse_access_at = -offset;
      pulse_access_read = kind == 1;
      pulse_access_addr = addr;
      pulse_access_data = 32'(offset + 13);
    end else begin
      if (kind == 0) begin
        axi_write(addr, 32'(offset + 3));
      end else begin
        axi_read(addr);
      end
      // Let the master start the transfer, then count cycles from there
      while (!(aw_driving || ar_driving)) begin
        tick();
      end
      run_cycles(offset);
    end
    if (which == 0) begin
      core_reset_pulse(1'b0);
    end else if (which == 1) begin
      axi_reset_pulse();
    end else begin
      core_reset_pulse(1'b1);
    end
    // An access in the first cycle after the release
    axi_write(ADDR_CAP_MIN, 32'(40 + offset));
    axi_read(ADDR_CAP_MIN);
    wait_core_ready();
    wait_axi_idle();
    read_all_registers();
    // Leaves a nonzero word in the read path, which an errored read must not show
    axi_read(ADDR_ID);
    wait_axi_idle();
    run_cycles(20);
  endtask

  task automatic test_reset(int which);
    traffic_on();
    for (int round = 0; round < 3; round++) begin
      run_cycles(60);
      // Reset in mid-traffic
      if (which == 0) begin
        core_reset_pulse(1'b0);
      end else if (which == 1) begin
        axi_reset_pulse();
      end else begin
        core_reset_pulse(1'b1);
      end
      wait_core_ready();
      run_cycles(40);
    end
    // Reset in every cycle of an AXI transfer
    for (int offset = -4; offset < count_6; offset++) begin
      transfer_with_reset(0, offset, which);
    end
    for (int offset = -4; offset < 9; offset++) begin
      transfer_with_reset(1, offset, which);
    end
    run_cycles(40);
    if (which == 0 && (seen_write_failed == 0 || seen_read_failed == 0)) begin
      fail($sformatf("bench: %0d writes and %0d reads met the core reset between acceptance and performance", seen_write_failed, seen_read_failed));
    end
    gen_ren = 0;
    gen_wb = 0;
    run_cycles(20);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    count_2 = 2;
    count_4 = 4;
    count_5 = 5;
    count_6 = 6;
    count_8 = 8;
    count_16 = 16;
    count_64 = 64;
    count_256 = 256;
    count_hist = HIST;
    count_seen = SEEN_MAX;
    finished = 1'b0;
    error_count = 0;
    cyc = 0;
    seed = 1;
    test_name = "random";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    junk_inputs = 1'b0;
    gen_ren = 0;
    gen_rd = 0;
    gen_wb = 0;
    gen_miss = 0;
    prob_req = 0;
    prob_rel = 0;
    prob_ckpt = 0;
    prob_free = 0;
    prob_flush = 0;
    prob_retry_extra = 0;
    prob_ignored = 0;
    wb_burst_bank = -1;
    inject_target = -1;
    total_perr_seen = 0;
    seen_refused = 0;
    seen_dropped_ckpt = 0;
    seen_created = 0;
    seen_flushes = 0;
    seen_replays = 0;
    seen_buffered = 0;
    window_on = 1'b0;
    window_cycles = 0;
    window_reads = 0;
    window_writes = 0;
    window_grants = 0;
    core_chaos = 1'b1;
    core_exit_known = 1'b0;
    core_fall = 0;
    core_rise = 0;
    core_exit = 0;
    axi_chaos = 1'b1;
    axi_fall = 0;
    axi_rise = 0;
    busy_fall_cycle = 0;
    rotation_base = 0;
    aw_driving = 1'b0;
    w_driving = 1'b0;
    b_waiting = 1'b0;
    ar_driving = 1'b0;
    r_waiting = 1'b0;
    axi_writes_done = 0;
    axi_reads_done = 0;
    axi_ready_random = 0;
    axi_write_must_fail = 1'b0;
    axi_read_must_fail = 1'b0;
    seen_write_failed = 0;
    seen_read_failed = 0;
    wr_open = 1'b0;
    rd_open = 1'b0;
    rd_over_reset = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    prf_sim_pkg::inject_armed = 1'b0;
    prf_sim_pkg::inject_row = 0;
    for (int b = 0; b < count_4; b++) begin
      core_credit[b] = 0;
    end
    for (int h = 0; h < count_hist; h++) begin
      port_hist[h] = '0;
      busy_hist[h] = 2'b11;
      ld_hist[h] = '0;
    end
    for (int t = 0; t < count_2; t++) begin
      for (int id = 0; id < count_64; id++) begin
        ckpt_mem[t][id] = '0;
      end
    end
    model_reset();
    clear_drive();
    drive_ld = '0;
    apply_drive();

    if (test_name == "reset_core" || test_name == "reset_axi" || test_name == "reset_both") begin
      scramble();
    end

    // Power-on reset of both domains
    core_reset_assert();
    axi_reset_assert();
    run_cycles(RST_MIN_CYCLES + 4);
    core_reset_release();
    axi_reset_release();
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "refusal": test_refusal();
      "parity": test_parity();
      "caps": test_caps();
      "axi": test_axi();
      "reset_core": test_reset(0);
      "reset_axi": test_reset(1);
      "reset_both": test_reset(2);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_axi_idle();
    run_cycles(8);

    finished = 1'b1;
    $display("test %s seed %0d: %0d cycles, %0d errors", test_name, seed, cyc, error_count);
    $display("seen: %0d refusals, %0d creates, %0d creates dropped, %0d flushes, %0d replays, %0d buffered writes, %0d parity errors",
             seen_refused, seen_created, seen_dropped_ckpt, seen_flushes, seen_replays, seen_buffered, total_perr_seen);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
