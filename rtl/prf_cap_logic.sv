// Cap logic and the registers at word offsets 0x0 to 0xF. Every INTERVAL
// cycles the miss-stall counts of the interval are copied to STALL0 and
// STALL1 and restart, and when exactly one thread reached STALL_THRESH, up to
// CAP_STEP registers of cap move from that thread to the other within
// CAP_MIN and CAP_MAX. The rooms are taken in the interval's last cycle,
// the amount and new caps are worked out in the next cycle, and the move
// lands at the end of the cycle after that. A register write to a cap in the
// first two cycles cancels the move; in the third it takes that cap's place.
module prf_cap_logic (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [1:0]             miss_stall,
  input  logic [1:0][8:0]        occupancy,
  output logic [1:0][8:0]        cap_next,

  // Register access
  input  logic                   reg_write,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  input  logic [3:0]             reg_wstrb,
  output logic [31:0]            reg_rdata
);

  // Word offsets
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CAP0 = 4'h1;
  localparam logic [3:0] ADDR_CAP1 = 4'h2;
  localparam logic [3:0] ADDR_CAP_MIN = 4'h3;
  localparam logic [3:0] ADDR_CAP_MAX = 4'h4;
  localparam logic [3:0] ADDR_CAP_STEP = 4'h5;
  localparam logic [3:0] ADDR_INTERVAL = 4'h6;
  localparam logic [3:0] ADDR_STALL_THRESH = 4'h7;
  localparam logic [3:0] ADDR_OCC0 = 4'h8;
  localparam logic [3:0] ADDR_OCC1 = 4'h9;
  localparam logic [3:0] ADDR_STALL0 = 4'hA;
  localparam logic [3:0] ADDR_STALL1 = 4'hB;

  localparam logic [31:0] BLOCK_ID = 32'h5052_4601;

  // Reset values
  localparam logic [8:0] CAP_RESET = 9'd128;
  localparam logic [8:0] CAP_MIN_RESET = 9'd32;
  localparam logic [8:0] CAP_MAX_RESET = 9'd224;
  localparam logic [7:0] CAP_STEP_RESET = 8'd8;
  localparam logic [15:0] STALL_THRESH_RESET = 16'd64;

  logic [1:0][8:0]        cap;
  logic [8:0]             cap_min;
  logic [8:0]             cap_max;
  logic [7:0]             cap_step;
  logic [15:0]            interval;
  logic [15:0]            stall_thresh;
  logic [1:0][15:0]       stall_last;
  logic [15:0]            interval_count;
  logic [1:0][15:0]       stall_count;

  // Write data merged with the old contents under the byte strobes
  logic [31:0]            write_value [16];
  logic [15:0]            write_hit;

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      write_value[a] = '0;
      write_hit[a] = reg_write & (reg_addr == 4'(a));
    end
    write_value[ADDR_CAP0] = {23'd0, cap[0]};
    write_value[ADDR_CAP1] = {23'd0, cap[1]};
    write_value[ADDR_CAP_MIN] = {23'd0, cap_min};
    write_value[ADDR_CAP_MAX] = {23'd0, cap_max};
    write_value[ADDR_CAP_STEP] = {24'd0, cap_step};
    write_value[ADDR_INTERVAL] = {16'd0, interval};
    write_value[ADDR_STALL_THRESH] = {16'd0, stall_thresh};
    for (int a = 0; a < 16; a++) begin
      for (int k = 0; k < 4; k++) begin
        if (reg_wstrb[k]) begin
          write_value[a][8*k +: 8] = reg_wdata[8*k +: 8];
        end
      end
    end
  end

  // Interval end and stall counts
  logic                   interval_end;
  logic [1:0][15:0]       stall_total;
  logic [1:0]             stalled;

  always_comb begin
    interval_end = (interval != '0) && (interval_count >= interval - 16'd1);
    for (int t = 0; t < 2; t++) begin
      stall_total[t] = stall_count[t] + 16'(miss_stall[t]);
      stalled[t] = stall_total[t] >= stall_thresh;
    end
  end

  // Interval counters. While INTERVAL is 0 they hold the 0 that reset or
  // the write of INTERVAL left in them, so their clocks stop; a stall count
  // also stops while its thread does not stall and the interval goes on.
  logic                   count_enable;
  logic                   count_clk;
  logic [1:0]             stall_enable;
  logic [1:0]             stall_clk;

  always_comb begin
    count_enable = rst | write_hit[ADDR_INTERVAL] | (interval != '0);
    for (int t = 0; t < 2; t++) begin
      stall_enable[t] = rst | write_hit[ADDR_INTERVAL] | interval_end | miss_stall[t];
    end
  end

  prf_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || interval == '0 || write_hit[ADDR_INTERVAL]) begin
      interval_count <= '0;
    end else if (interval_end) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_stall
    prf_clock_gate u_stall_gate (
      .clk(clk),
      .enable(stall_enable[t]),
      .test_enable(scan_en),
      .gated_clk(stall_clk[t])
    );

    logic [15:0] stall_register;

    always_ff @(posedge stall_clk[t]) begin
      if (rst || interval == '0 || write_hit[ADDR_INTERVAL]) begin
        stall_register <= '0;
      end else if (interval_end) begin
        stall_register <= '0;
      end else begin
        stall_register <= stall_total[t];
      end
    end

    assign stall_count[t] = stall_register;
  end

  // Clock of the registers taken at an interval's end
  logic                   stall_last_clk;

  prf_clock_gate u_stall_last_gate (
    .clk(clk),
    .enable(rst | interval_end),
    .test_enable(scan_en),
    .gated_clk(stall_last_clk)
  );

  // Moves under way. With INTERVAL 1 or 2 a move starts while the two before
  // it are still in their second or third stage, so its rooms count both of
  // them: the one that lands at the end of this cycle and the armed one,
  // whose amount is worked out in this cycle. A cap write in this cycle
  // cancels the new move, so it needs no term here.
  logic                   move;
  logic                   move_armed;
  logic                   move_source;
  logic [1:0][8:0]        move_value;
  logic [8:0]             source_room_held;
  logic [8:0]             other_room_held;
  logic [8:0]             step_held;
  logic                   source_below_step;
  logic                   other_below_step;
  logic                   other_below_source;
  logic [8:0]             amount;
  logic [1:0][8:0]        cap_landed;

  // The three compares of the minimum run side by side
  always_comb begin
    source_below_step = source_room_held < step_held;
    other_below_step = other_room_held < step_held;
    other_below_source = other_room_held < source_room_held;
    if (other_below_step && other_below_source) begin
      amount = other_room_held;
    end else if (source_below_step) begin
      amount = source_room_held;
    end else begin
      amount = step_held;
    end
    for (int t = 0; t < 2; t++) begin
      cap_landed[t] = move ? move_value[t] : cap[t];
    end
  end

  // Cap move, first stage: rooms of the stalled thread. The armed amount is
  // added to rooms taken from the landed caps, not to the caps, so that one
  // adder follows the amount's minimum; adder, room compare and minimum in
  // one path would not meet the cycle.
  logic [1:0][10:0]       landed_source_room;
  logic [1:0][10:0]       landed_other_room;
  logic [1:0][10:0]       armed_change;
  logic [1:0][10:0]       pending_source_room;
  logic [1:0][10:0]       pending_other_room;
  logic [1:0][8:0]        source_room;
  logic [1:0][8:0]        other_room;
  logic                   move_start;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      landed_source_room[t] = {2'b00, cap_landed[t]} - {2'b00, cap_min};
      landed_other_room[t] = {2'b00, cap_max} - {2'b00, cap_landed[1-t]};
      if (!move_armed) begin
        armed_change[t] = '0;
      end else if (move_source == 1'(t)) begin
        armed_change[t] = '0 - {2'b00, amount};
      end else begin
        armed_change[t] = {2'b00, amount};
      end
    end
    for (int t = 0; t < 2; t++) begin
      pending_source_room[t] = landed_source_room[t] + armed_change[t];
      pending_other_room[t] = landed_other_room[t] - armed_change[1-t];
      source_room[t] = pending_source_room[t][10] ? '0 : pending_source_room[t][8:0];
      other_room[t] = pending_other_room[t][10] ? '0 : pending_other_room[t][8:0];
    end
    move_start = interval_end & (stalled[0] ^ stalled[1]) & ~write_hit[ADDR_CAP0] & ~write_hit[ADDR_CAP1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      move_armed <= 1'b0;
    end else begin
      move_armed <= move_start;
    end
  end

  // Taken at the interval's end, the only cycle whose values a move uses
  always_ff @(posedge stall_last_clk) begin
    move_source <= stalled[1];
    source_room_held <= stalled[1] ? source_room[1] : source_room[0];
    other_room_held <= stalled[1] ? other_room[1] : other_room[0];
    step_held <= {1'b0, cap_step};
  end

  // Cap move, second stage: new caps. They start from the caps after this
  // cycle's landing, which are the caps that the move meets when it lands,
  // since a cap write in this cycle cancels it.
  logic [8:0]             source_cap;
  logic [8:0]             other_cap;
  logic                   move_next;
  logic [1:0][8:0]        move_value_next;

  always_comb begin
    source_cap = move_source ? cap_landed[1] : cap_landed[0];
    other_cap = move_source ? cap_landed[0] : cap_landed[1];
    move_next = move_armed & ~write_hit[ADDR_CAP0] & ~write_hit[ADDR_CAP1];
    move_value_next[0] = move_source ? other_cap + amount : source_cap - amount;
    move_value_next[1] = move_source ? source_cap - amount : other_cap + amount;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      move <= 1'b0;
    end else begin
      move <= move_next;
    end
  end

  // Taken only in the cycle before a move can land
  logic                   move_value_clk;

  prf_clock_gate u_move_value_gate (
    .clk(clk),
    .enable(move_armed),
    .test_enable(scan_en),
    .gated_clk(move_value_clk)
  );

  always_ff @(posedge move_value_clk) begin
    move_value <= move_value_next;
  end

  // Caps. The next value also goes to the free pool, which registers its
  // cap compare.
  logic [1:0]             cap_clk;
  logic [1:0]             cap_hit;
  logic [1:0]             cap_load;

  assign cap_hit = {write_hit[ADDR_CAP1], write_hit[ADDR_CAP0]};

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      cap_load[t] = rst | cap_hit[t] | move;
      if (rst) begin
        cap_next[t] = CAP_RESET;
      end else if (cap_hit[t]) begin
        cap_next[t] = write_value[ADDR_CAP0 + 4'(t)][8:0];
      end else if (move) begin
        cap_next[t] = move_value[t];
      end else begin
        cap_next[t] = cap[t];
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_cap
    prf_clock_gate u_cap_gate (
      .clk(clk),
      .enable(cap_load[t]),
      .test_enable(scan_en),
      .gated_clk(cap_clk[t])
    );

    logic [8:0] cap_register;

    always_ff @(posedge cap_clk[t]) begin
      cap_register <= cap_next[t];
    end

    assign cap[t] = cap_register;
  end

  // Settings
  logic                   cap_min_clk;
  logic                   cap_max_clk;
  logic                   cap_step_clk;
  logic                   interval_clk;
  logic                   stall_thresh_clk;

  prf_clock_gate u_cap_min_gate (
    .clk(clk),
    .enable(rst | write_hit[ADDR_CAP_MIN]),
    .test_enable(scan_en),
    .gated_clk(cap_min_clk)
  );

  prf_clock_gate u_cap_max_gate (
    .clk(clk),
    .enable(rst | write_hit[ADDR_CAP_MAX]),
    .test_enable(scan_en),
    .gated_clk(cap_max_clk)
  );

  prf_clock_gate u_cap_step_gate (
    .clk(clk),
    .enable(rst | write_hit[ADDR_CAP_STEP]),
    .test_enable(scan_en),
    .gated_clk(cap_step_clk)
  );

  prf_clock_gate u_interval_gate (
    .clk(clk),
    .enable(rst | write_hit[ADDR_INTERVAL]),
    .test_enable(scan_en),
    .gated_clk(interval_clk)
  );

  prf_clock_gate u_stall_thresh_gate (
    .clk(clk),
    .enable(rst | write_hit[ADDR_STALL_THRESH]),
    .test_enable(scan_en),
    .gated_clk(stall_thresh_clk)
  );

  always_ff @(posedge cap_min_clk) begin
    if (rst) begin
      cap_min <= CAP_MIN_RESET;
    end else begin
      cap_min <= write_value[ADDR_CAP_MIN][8:0];
    end
  end

  always_ff @(posedge cap_max_clk) begin
    if (rst) begin
      cap_max <= CAP_MAX_RESET;
    end else begin
      cap_max <= write_value[ADDR_CAP_MAX][8:0];
    end
  end

  always_ff @(posedge cap_step_clk) begin
    if (rst) begin
      cap_step <= CAP_STEP_RESET;
    end else begin
      cap_step <= write_value[ADDR_CAP_STEP][7:0];
    end
  end

  always_ff @(posedge interval_clk) begin
    if (rst) begin
      interval <= '0;
    end else begin
      interval <= write_value[ADDR_INTERVAL][15:0];
    end
  end

  always_ff @(posedge stall_thresh_clk) begin
    if (rst) begin
      stall_thresh <= STALL_THRESH_RESET;
    end else begin
      stall_thresh <= write_value[ADDR_STALL_THRESH][15:0];
    end
  end

  // Stall counts of the last complete interval
  always_ff @(posedge stall_last_clk) begin
    if (rst) begin
      stall_last <= '0;
    end else begin
      stall_last <= stall_total;
    end
  end

  // Read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = BLOCK_ID;
      ADDR_CAP0: reg_rdata = {23'd0, cap[0]};
      ADDR_CAP1: reg_rdata = {23'd0, cap[1]};
      ADDR_CAP_MIN: reg_rdata = {23'd0, cap_min};
      ADDR_CAP_MAX: reg_rdata = {23'd0, cap_max};
      ADDR_CAP_STEP: reg_rdata = {24'd0, cap_step};
      ADDR_INTERVAL: reg_rdata = {16'd0, interval};
      ADDR_STALL_THRESH: reg_rdata = {16'd0, stall_thresh};
      ADDR_OCC0: reg_rdata = {23'd0, occupancy[0]};
      ADDR_OCC1: reg_rdata = {23'd0, occupancy[1]};
      ADDR_STALL0: reg_rdata = {16'd0, stall_last[0]};
      ADDR_STALL1: reg_rdata = {16'd0, stall_last[1]};
      default: reg_rdata = '0;
    endcase
  end

endmodule
