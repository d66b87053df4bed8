// Activity bench for power, recorded for information beside the locked bench
// (tb/prf_tb.sv), whose packages it imports:
//   +test=idle  clock running after reset, with no request of any kind
//   +test=half  the traffic of the locked bench's +test=workload at half its
//               rates: 4 reads, 2 writes and 2 allocations a cycle
// Both runs keep the workload's 300 cycles of warm-up and 1200 cycles of
// steady window, and print its FIGURE lines for the window, with the
// window's start and end times for a power tool. The bench touches the
// design only at its ports, so a netlist can stand in for the RTL.
//
// Checks: no unknown on the control outputs; every grant against the
// interface's allocation rule (no checkpoint or flush is sent, so nothing is
// held back); replays against the two-reads-a-bank rule; every operand
// against the last writeback that the read may see; every credit against
// the documented drain (the locked workload's core model, copied below);
// load return; and the measured rates against their targets within
// +rate_tol_pct (2% by default; idle's targets are 0, so they must be 0).
// +read_target=, +write_target= and +alloc_target= replace a target, and
// +fault=parity corrupts the commits of one row, to see the checks fail.
`timescale 1ns/1ps
module prf_power_tb;

  import prf_pkg::*;
  import prf_tb_pkg::*;

  localparam int HIST = 64;
  localparam int MAX_ERRORS = 30;
  // The locked workload's warm-up and steady window, in cycles
  localparam int WARM = 300;
  localparam int WINDOW = 1200;
  // Registers in use before releases start, as in the locked workload
  localparam int IN_USE = 176;
  // Caps after reset; with INTERVAL at 0 they never move
  localparam int CAP = 128;
  localparam int WATCHDOG_CYCLES = 20000;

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

  // Loop bounds held in variables, as in the locked bench, so that the
  // simulators keep the loops
  int count_2;
  int count_4;
  int count_6;
  int count_8;
  int count_64;
  int count_256;
  int count_hist;

  string test_name;
  string fault_name;
  int seed;
  int cyc;
  int error_count;
  bit finished;
  int clk_count;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $error("cycle %0d: %s", cyc, text);
    end
  endfunction

  // Clocks as in the locked bench: axi_clk toggles on every clk rising edge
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

  // Watchdog, in clk cycles
  always @(posedge clk) begin
    clk_count = clk_count + 1;
    if (clk_count == WATCHDOG_CYCLES && !finished) begin
      $error("watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Bench state

  // Drive of the next port cycle and the history of port cycles
  port_in_t drive;
  logic [383:0] drive_wb_data [4];
  logic [287:0] drive_ld;
  port_in_t port_hist [HIST];
  logic [287:0] ld_hist [HIST];

  // Traffic: 0 none, 1 the half-rate workload, 2 booked results only
  int gen_mode;

  // Reset: the pin's rise and the first port cycle out of reset
  logic core_pin_last;
  int core_rise;
  int core_exit;
  bit core_exit_known;
  bit checks_on;
  bit ready_seen;

  // Allocation as the interface gives it: vectors at the start of the next
  // port cycle to check, pending refusals, and the owner of each tag
  logic [255:0] alloc_vec [2];
  bit pending [2];
  bit pending_seen [2];
  int grant_fifo [$];
  int write_fifo [4][$];
  int readable [4][$];

  // Writebacks: port cycles of each tag's last two, -1 for none
  int last_m [256];
  int prev_m [256];
  int core_credit [4];
  int credits_seen [4];

  // Reads: ports that won arbitration in each port cycle
  bit won [HIST][8];

  // Observed outputs of this cycle
  logic [3:0] credit_obs;
  logic [1:0] busy_obs;

  // Window and counts
  bit window_on;
  int window_cycles;
  int window_reads;
  int window_writes;
  int window_grants;
  int window_sent;
  int total_grants;
  int total_refused;
  int total_releases;
  int total_sent;
  int total_reads;
  int total_replays;
  int total_checked;

  // Fault: corrupt the commits of one row for a few cycles
  int fault_row;
  int fault_until;

  // ---------------------------------------------------------------------
  // Core model of the locked workload (design review SR-02), copied from
  // tb/prf_tb.sv without its directed burst: an operation issues with its
  // operand read in port cycle n, executes for its own latency L and writes
  // back with port cycle m = n + 4 + L. The core books the result's place
  // in the bank at issue, from the block's documented drain and credit
  // return (doc/interface.rst, "Reserving write-buffer space at issue"),
  // and never holds a result back.

  localparam int CM_READ_LAT = 4;
  localparam int CM_LAT_MIN = 1;
  localparam int CM_LAT_MAX = 4;
  localparam int CM_WIDTH = 6;
  localparam int CM_SCAN = 16;
  localparam int CM_H = 32;
  localparam int CM_LOOK = CM_READ_LAT + CM_LAT_MAX + 3;
  localparam int CM_RESERVE = 8;

  bit cm_on;
  bit cm_hold;
  bit cm_started;
  bit cm_bank_waits [4];
  int cm_start;
  int cm_op_tag [$];
  int cm_op_lat [$];
  int cm_op_born [$];
  bit cm_pending [256];
  int cm_book [4][CM_H];
  int cm_bus_tag [CM_H][6];
  int cm_owed [4][CM_H];
  bit cm_give [4][CM_H];
  int cm_done;
  int cm_issued;
  int cm_stall_bank;
  int cm_stall_bus;
  int cm_max_owed;
  int cm_max_wait;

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
      cm_book[b][(y + CM_H / 2) % CM_H] = 0;
    end
    for (int j = 0; j < count_6; j++) begin
      cm_bus_tag[(y + CM_H / 2) % CM_H][j] = -1;
    end
    cm_done = y;
  endtask

  // With count more results in port cycle m and count_next in m+1, every
  // port cycle y from m on keeps D(y-2) + A(y-1) + A(y) within WB_DEPTH+1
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
    while (cm_done < cyc) begin
      cm_fold(cm_done + 1);
    end
    // The pulse seen in cyc is the credit of port cycle cyc-1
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
      if (cm_bank_waits[b]) begin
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
        add_writeback(j, tag, n);
        cm_bus_tag[n % CM_H][j] = -1;
        cm_pending[tag] = 1'b0;
        readable[b].push_back(tag);
        if (readable[b].size() > 40) begin
          void'(readable[b].pop_front());
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Input generation

  task automatic add_writeback(int bus, int tag, int m);
    if (last_m[tag] >= 0 && m - last_m[tag] < WB_DEPTH + 2) begin
      fail($sformatf("bench: writeback of tag %0d in port cycle %0d, %0d after its last one", tag, m, m - last_m[tag]));
    end
    drive.wb_valid[bus] = 1'b1;
    drive.wb_tag[8 * bus +: 8] = 8'(tag);
    core_credit[tag % 4]--;
    prev_m[tag] = last_m[tag];
    last_m[tag] = m;
    total_sent++;
    if (window_on) begin
      window_sent++;
    end
    if (fault_name == "parity" && fault_row < 0 && window_on && window_cycles >= WINDOW / 2) begin
      // The commit of this writeback and of every other one to its row in
      // the next few cycles stores a parity error
      fault_row = tag / 4;
      fault_until = cyc + 12;
    end
  endtask

  function automatic bit thread_ready(int t);
    return ready_seen && busy_obs[t] === 1'b0;
  endfunction

  // The locked workload at half its rates. Per port cycle n: one request a
  // thread (the workload sends two), in slots n%2 and 2+n%2, retried when
  // the thread has a refusal pending; once IN_USE registers are in use,
  // two releases of the oldest grants (the workload, four); the core
  // model's writebacks, one for each grant; and four reads (the workload,
  // eight), on ports n%2, 2+n%2, 4+n%2 and 6+n%2, one to each bank, of a
  // register recently written in that bank.
  task automatic gen_half();
    int n;
    int half;
    n = cyc + 1;
    half = n % 2;
    for (int t = 0; t < count_2; t++) begin
      int i;
      i = 2 * t + half;
      if (thread_ready(t)) begin
        drive.req_valid[i] = 1'b1;
        drive.req_thread[i] = 1'(t);
        drive.req_retry[i] = pending_seen[t];
      end
    end
    if (grant_fifo.size() >= IN_USE) begin
      for (int j = 0; j < count_2; j++) begin
        int i;
        int tag;
        i = 2 * j + half;
        tag = grant_fifo.pop_front();
        drive.rel_valid[i] = 1'b1;
        drive.rel_thread[i] = alloc_vec[1][tag];
        drive.rel_tag[8 * i +: 8] = 8'(tag);
        total_releases++;
        for (int b = 0; b < count_4; b++) begin
          for (int k = 0; k < readable[b].size(); k++) begin
            if (readable[b][k] == tag) begin
              readable[b].delete(k);
              break;
            end
          end
        end
      end
    end
    cm_step();
    for (int j = 0; j < count_4; j++) begin
      int p;
      int b;
      p = 2 * j + half;
      b = (j + n) % 4;
      drive.rd_valid[p] = 1'b1;
      if (readable[b].size() > 0) begin
        drive.rd_tag[8 * p +: 8] = 8'(readable[b][$urandom_range(readable[b].size() - 1)]);
      end else begin
        drive.rd_tag[8 * p +: 8] = 8'($urandom_range(63) * 4 + b);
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

  // Drive port cycle cyc+1. The half-rate run drives data as the locked
  // bench does: each valid bus the writeback word of its tag and port
  // cycle, every idle bus and the load return random words. The idle run
  // holds every input at 0.
  task automatic cycle_drive();
    int port_cycle;
    port_cycle = cyc + 1;
    drive = '0;
    if (gen_mode == 1) begin
      gen_half();
    end else if (gen_mode == 2) begin
      cm_step();
    end
    if (!rst_n) begin
      drive.wb_valid = '0;
    end
    for (int b = 0; b < count_4; b++) begin
      if (core_credit[b] < 0) begin
        fail($sformatf("bench: bank %0d writeback sent with no credit", b));
        core_credit[b] = 0;
      end
    end
    for (int lane = 0; lane < count_4; lane++) begin
      for (int j = 0; j < count_6; j++) begin
        if (drive.wb_valid[j]) begin
          drive_wb_data[lane][64 * j +: 64] = wb_word(int'(drive.wb_tag[8 * j +: 8]), port_cycle, lane);
        end else if (gen_mode != 0) begin
          drive_wb_data[lane][64 * j +: 64] = {$urandom, $urandom};
        end else begin
          drive_wb_data[lane][64 * j +: 64] = '0;
        end
      end
    end
    drive_ld = (gen_mode != 0) ? {9{$urandom}} : '0;
    apply_drive();
    port_hist[port_cycle % HIST] = drive;
    ld_hist[port_cycle % HIST] = drive_ld;
  endtask

  // ---------------------------------------------------------------------
  // Checks

  // Control outputs known in every cycle once reset has acted
  task automatic check_known();
    if ($isunknown(ren_gnt_valid) || $isunknown(ren_gnt_refused) || $isunknown(ren_gnt_tag) || $isunknown(ren_ckpt_dropped)) begin
      fail($sformatf("unknown rename response: valid %b refused %b tag %h dropped %b", ren_gnt_valid, ren_gnt_refused, ren_gnt_tag,
                     ren_ckpt_dropped));
    end
    if ($isunknown(ren_busy)) begin
      fail($sformatf("ren_busy %b is unknown", ren_busy));
    end
    if ($isunknown(iss_replay)) begin
      fail($sformatf("iss_replay %b is unknown", iss_replay));
    end
    if ($isunknown({opd_l0_valid, opd_l1_valid, opd_l2_valid, opd_l3_valid})) begin
      fail($sformatf("operand valid unknown: %b %b %b %b", opd_l0_valid, opd_l1_valid, opd_l2_valid, opd_l3_valid));
    end
    if ($isunknown({opd_l0_perr, opd_l1_perr, opd_l2_perr, opd_l3_perr})) begin
      fail($sformatf("operand parity flag unknown: %b %b %b %b", opd_l0_perr, opd_l1_perr, opd_l2_perr, opd_l3_perr));
    end
    if ($isunknown(wb_credit)) begin
      fail($sformatf("wb_credit %b is unknown", wb_credit));
    end
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      fail($sformatf("unknown AXI control: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready, axi_wready,
                     axi_arready, axi_bvalid, axi_rvalid));
    end
    // No access is made, so no response may come
    if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) begin
      fail("AXI response with no access made");
    end
  endtask

  // Rename outputs of port cycle k against the interface's allocation rule:
  // slots in order, the cap, the pending refusal, and the first bank from
  // r = (k - first port cycle out of reset) mod 4 with a free register,
  // lowest row first. No checkpoint or flush is sent, so no register is
  // held back and no walk runs.
  task automatic rename_check(int k);
    port_in_t in;
    logic [3:0] taken;
    logic [3:0] exp_valid;
    logic [3:0] exp_refused;
    logic [31:0] exp_tag;
    logic [255:0] granted [2];
    int grants [2];
    int r;
    in = port_hist[k % HIST];
    taken = '0;
    exp_valid = '0;
    exp_refused = '0;
    exp_tag = '0;
    granted[0] = '0;
    granted[1] = '0;
    grants[0] = 0;
    grants[1] = 0;
    r = ((k - core_exit) % 4 + 4) % 4;
    for (int i = 0; i < count_4; i++) begin
      int t;
      int tag;
      if (!in.req_valid[i]) begin
        continue;
      end
      t = int'(in.req_thread[i]);
      if (pending[t] && !in.req_retry[i]) begin
        exp_refused[i] = 1'b1;
        continue;
      end
      pending[t] = 1'b0;
      if ($countones(alloc_vec[t]) + grants[t] >= CAP) begin
        exp_refused[i] = 1'b1;
        pending[t] = 1'b1;
        continue;
      end
      tag = -1;
      for (int j = 0; j < count_4 && tag < 0; j++) begin
        int bank;
        bank = (r + j) % 4;
        if (taken[bank]) begin
          continue;
        end
        for (int row = 0; row < count_64 && tag < 0; row++) begin
          if (!alloc_vec[0][row * 4 + bank] && !alloc_vec[1][row * 4 + bank]) begin
            tag = row * 4 + bank;
          end
        end
      end
      if (tag < 0) begin
        exp_refused[i] = 1'b1;
        pending[t] = 1'b1;
      end else begin
        taken[tag % 4] = 1'b1;
        exp_valid[i] = 1'b1;
        exp_tag[8 * i +: 8] = 8'(tag);
        granted[t][tag] = 1'b1;
        grants[t]++;
      end
    end
    if (ren_gnt_valid !== exp_valid || ren_gnt_refused !== exp_refused || ren_gnt_tag !== exp_tag) begin
      fail($sformatf("rename port cycle %0d: expected valid %b refused %b tags %h, got valid %b refused %b tags %h", k,
                     exp_valid, exp_refused, exp_tag, ren_gnt_valid, ren_gnt_refused, ren_gnt_tag));
    end
    if (ren_ckpt_dropped !== 1'b0) begin
      fail("ren_ckpt_dropped high with no checkpoint create");
    end
    // What rename learns: the last response of each thread
    for (int i = 0; i < count_4; i++) begin
      if (in.req_valid[i]) begin
        if (ren_gnt_refused[i] === 1'b1) begin
          pending_seen[int'(in.req_thread[i])] = 1'b1;
        end else if (ren_gnt_valid[i] === 1'b1) begin
          pending_seen[int'(in.req_thread[i])] = 1'b0;
        end
      end
    end
    total_refused += $countones(exp_refused);
    total_grants += $countones(exp_valid);
    // Releases and grants take effect at the end of k
    for (int i = 0; i < count_4; i++) begin
      if (in.rel_valid[i]) begin
        int t;
        int tag;
        t = int'(in.rel_thread[i]);
        tag = int'(in.rel_tag[8 * i +: 8]);
        if (!alloc_vec[t][tag]) begin
          fail($sformatf("bench: release of tag %0d that thread %0d does not hold", tag, t));
        end
        alloc_vec[t][tag] = 1'b0;
      end
    end
    for (int i = 0; i < count_4; i++) begin
      if (exp_valid[i]) begin
        int tag;
        tag = int'(exp_tag[8 * i +: 8]);
        alloc_vec[int'(in.req_thread[i])][tag] = 1'b1;
        grant_fifo.push_back(tag);
        write_fifo[tag % 4].push_back(tag);
      end
    end
  endtask

  // Reads of port cycle k: the two lowest valid ports of each bank win
  task automatic replay_check(int k);
    port_in_t in;
    int per_bank [4];
    logic [7:0] replay;
    in = port_hist[k % HIST];
    replay = '0;
    for (int b = 0; b < count_4; b++) begin
      per_bank[b] = 0;
    end
    for (int p = 0; p < count_8; p++) begin
      won[k % HIST][p] = 1'b0;
      if (in.rd_valid[p]) begin
        int b;
        b = int'(in.rd_tag[8 * p +: 8]) % 4;
        if (per_bank[b] < 2) begin
          per_bank[b]++;
          won[k % HIST][p] = 1'b1;
        end else begin
          replay[p] = 1'b1;
        end
      end
    end
    total_replays += $countones(replay);
    if (iss_replay !== replay) begin
      fail($sformatf("read port cycle %0d: iss_replay %b, expected %b", k, iss_replay, replay));
    end
  endtask

  // Operands of the reads of port cycle n, in cycle n+4: each the value of
  // the last writeback to its tag with port cycle at most n+1. No tag has
  // two writebacks within WB_DEPTH+2 port cycles, so of a tag's last two
  // writebacks at most the last one is later than n+1.
  task automatic operand_check(int n);
    port_in_t in;
    logic [7:0] valid [4];
    logic [7:0] perr [4];
    logic [511:0] data [4];
    in = port_hist[n % HIST];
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
    for (int p = 0; p < count_8; p++) begin
      int tag;
      int m;
      bit expect_valid;
      expect_valid = n >= core_exit && won[n % HIST][p];
      tag = int'(in.rd_tag[8 * p +: 8]);
      m = -1;
      if (expect_valid) begin
        m = (last_m[tag] <= n + 1) ? last_m[tag] : prev_m[tag];
        if (m > n + 1) begin
          fail($sformatf("bench: tag %0d has writebacks in %0d and %0d, both after the read of %0d", tag, prev_m[tag], last_m[tag], n));
          m = -1;
        end
      end
      for (int lane = 0; lane < count_4; lane++) begin
        if (valid[lane][p] !== expect_valid) begin
          fail($sformatf("port %0d lane %0d: operand valid %b, expected %b (read of port cycle %0d)", p, lane, valid[lane][p],
                         expect_valid, n));
        end else if (expect_valid) begin
          if (perr[lane][p] !== 1'b0) begin
            fail($sformatf("port %0d lane %0d tag %0d: opd_perr %b, expected 0", p, lane, tag, perr[lane][p]));
          end
          if (m >= 0) begin
            if (data[lane][64 * p +: 64] !== wb_word(tag, m, lane)) begin
              fail($sformatf("port %0d lane %0d tag %0d: operand 0x%016h, expected 0x%016h (writeback of port cycle %0d)", p, lane, tag,
                             data[lane][64 * p +: 64], wb_word(tag, m, lane), m));
            end
            total_checked++;
          end
        end
      end
      if (expect_valid) begin
        total_reads++;
      end
    end
  endtask

  task automatic cycle_check();
    cyc++;
    credit_obs = wb_credit;
    busy_obs = ren_busy;

    // The pin's rise was driven at the last negedge
    if (rst_n === 1'b1 && core_pin_last === 1'b0) begin
      core_rise = cyc - 1;
      core_exit = core_rise + 5;
      core_exit_known = 1'b1;
    end
    core_pin_last = rst_n;
    // Outputs judged from the first cycle after the domain leaves reset
    checks_on = core_exit_known && cyc >= core_exit + 1;

    if (checks_on) begin
      check_known();
      rename_check(cyc - 1);
      replay_check(cyc - 1);
      operand_check(cyc - 4);
      if (ld_out !== ld_hist[(cyc - 1) % HIST]) begin
        fail("ld_out does not match ld_in of two cycles before");
      end
      if (ready_seen && ren_busy !== 2'b00) begin
        fail($sformatf("ren_busy %b with no flush or reset", ren_busy));
      end
      if (!ready_seen && ren_busy === 2'b00) begin
        ready_seen = 1'b1;
      end
      if (!ready_seen && cyc > core_exit + 12) begin
        fail($sformatf("ren_busy %b still high 12 cycles after reset", ren_busy));
        ready_seen = 1'b1;
      end
      for (int b = 0; b < count_4; b++) begin
        if (wb_credit[b] === 1'b1) begin
          credits_seen[b]++;
        end
      end
    end

    // Core credit counts
    for (int b = 0; b < count_4; b++) begin
      if (!rst_n) begin
        core_credit[b] = 0;
      end else if (wb_credit[b] === 1'b1) begin
        core_credit[b]++;
      end
    end

    // Parity fault for the failing case, through the macro models' control
    prf_sim_pkg::inject_armed = fault_row >= 0 && cyc < fault_until;
    prf_sim_pkg::inject_row = fault_row >= 0 ? fault_row : 0;

    if (window_on) begin
      window_cycles++;
      window_reads += $countones(opd_l0_valid);
      window_writes += $countones(wb_credit);
      window_grants += $countones(ren_gnt_valid);
    end
  endtask

  task automatic tick();
    cycle_drive();
    @(negedge clk);
    cycle_check();
  endtask

  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++) begin
      tick();
    end
  endtask

  // ---------------------------------------------------------------------
  // Window and figures

  real window_from_ns;
  real window_to_ns;
  real tol_pct;

  task automatic check_rate(string name, int count, real target);
    real rate;
    real slack;
    rate = real'(count) / real'(window_cycles);
    slack = target * tol_pct / 100.0;
    if (rate < target - slack || rate > target + slack) begin
      fail($sformatf("%s rate %0.3f not within %0.1f%% of its target %0.3f", name, rate, tol_pct, target));
    end
  endtask

  task automatic run_window(real read_target, real write_target, real alloc_target);
    if ($value$plusargs("read_target=%f", read_target)) begin
    end
    if ($value$plusargs("write_target=%f", write_target)) begin
    end
    if ($value$plusargs("alloc_target=%f", alloc_target)) begin
    end
    run_cycles(WARM);
    window_on = 1'b1;
    window_cycles = 0;
    window_reads = 0;
    window_writes = 0;
    window_grants = 0;
    window_sent = 0;
    window_from_ns = $realtime;
    run_cycles(WINDOW);
    window_on = 1'b0;
    window_to_ns = $realtime;
    $display("FIGURE read_rate %0.3f", real'(window_reads) / real'(window_cycles));
    $display("FIGURE write_rate %0.3f", real'(window_writes) / real'(window_cycles));
    $display("FIGURE alloc_rate %0.3f", real'(window_grants) / real'(window_cycles));
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE window_from_ns %0.3f", window_from_ns);
    $display("FIGURE window_to_ns %0.3f", window_to_ns);
    $display("window: %0d writebacks sent (%0.3f a cycle), targets read %0.3f write %0.3f alloc %0.3f within %0.1f%%",
             window_sent, real'(window_sent) / real'(window_cycles), read_target, write_target, alloc_target, tol_pct);
    check_rate("read", window_reads, read_target);
    check_rate("write", window_writes, write_target);
    check_rate("allocation", window_grants, alloc_target);
  endtask

  task automatic test_idle();
    gen_mode = 0;
    run_window(0.0, 0.0, 0.0);
    run_cycles(20);
    for (int b = 0; b < count_4; b++) begin
      if (credits_seen[b] != WB_DEPTH + 1) begin
        fail($sformatf("bank %0d: %0d credits returned after reset, expected %0d", b, credits_seen[b], WB_DEPTH + 1));
      end
    end
  endtask

  task automatic test_half();
    gen_mode = 1;
    run_window(4.0, 2.0, 2.0);
    // Requests and reads stop; booked results still go out and are read
    // back by nothing more, then nothing is left booked
    gen_mode = 2;
    cm_hold = 1'b1;
    run_cycles(CM_READ_LAT + CM_LAT_MAX + 2);
    gen_mode = 0;
    run_cycles(20);
    for (int y = 0; y < CM_H; y++) begin
      for (int j = 0; j < count_6; j++) begin
        if (cm_bus_tag[y][j] >= 0) begin
          fail($sformatf("core model: result of tag %0d still booked at the end", cm_bus_tag[y][j]));
        end
      end
    end
    if (total_checked == 0) begin
      fail("bench: no operand was checked against its writeback");
    end
    $display("core model: %0d operations issued, %0d issue waits on a full bank and %0d on a full bus, bank backlog at most %0d, wait at issue at most %0d cycles",
             cm_issued, cm_stall_bank, cm_stall_bus, cm_max_owed, cm_max_wait);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    count_2 = 2;
    count_4 = 4;
    count_6 = 6;
    count_8 = 8;
    count_64 = 64;
    count_256 = 256;
    count_hist = HIST;
    finished = 1'b0;
    error_count = 0;
    clk_count = 0;
    cyc = 0;
    seed = 1;
    test_name = "half";
    fault_name = "";
    tol_pct = 2.0;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("fault=%s", fault_name)) begin
    end
    if ($value$plusargs("rate_tol_pct=%f", tol_pct)) begin
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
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
    gen_mode = 0;
    core_pin_last = 1'b0;
    core_rise = 0;
    core_exit = 0;
    core_exit_known = 1'b0;
    checks_on = 1'b0;
    ready_seen = 1'b0;
    window_on = 1'b0;
    window_cycles = 0;
    window_reads = 0;
    window_writes = 0;
    window_grants = 0;
    window_sent = 0;
    total_grants = 0;
    total_refused = 0;
    total_releases = 0;
    total_sent = 0;
    total_reads = 0;
    total_replays = 0;
    total_checked = 0;
    fault_row = -1;
    fault_until = 0;
    cm_on = 1'b0;
    cm_hold = 1'b0;
    credit_obs = '0;
    busy_obs = 2'b11;
    for (int t = 0; t < count_2; t++) begin
      alloc_vec[t] = '0;
      pending[t] = 1'b0;
      pending_seen[t] = 1'b0;
    end
    for (int tag = 0; tag < count_256; tag++) begin
      last_m[tag] = -1;
      prev_m[tag] = -1;
    end
    for (int b = 0; b < count_4; b++) begin
      core_credit[b] = 0;
      credits_seen[b] = 0;
    end
    for (int h = 0; h < count_hist; h++) begin
      port_hist[h] = '0;
      ld_hist[h] = '0;
      for (int p = 0; p < count_8; p++) begin
        won[h][p] = 1'b0;
      end
    end
    drive = '0;
    for (int lane = 0; lane < count_4; lane++) begin
      drive_wb_data[lane] = '0;
    end
    drive_ld = '0;
    apply_drive();

    // Power-on reset of both domains, as in the locked bench
    run_cycles(RST_MIN_CYCLES + 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (!ready_seen && cyc < 60) begin
      tick();
    end
    if (!ready_seen) begin
      fail("ren_busy did not fall after reset");
    end
    $display("cycle %0d: core domain out of reset from port cycle %0d, rename ready", cyc, core_exit);

    case (test_name)
      "idle": test_idle();
      "half": test_half();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1'b1;
    $display("test %s seed %0d: %0d cycles, %0d errors", test_name, seed, cyc, error_count);
    $display("seen: %0d grants, %0d refusals, %0d releases, %0d writebacks, %0d reads (%0d words checked), %0d replays",
             total_grants, total_refused, total_releases, total_sent, total_reads, total_checked, total_replays);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
