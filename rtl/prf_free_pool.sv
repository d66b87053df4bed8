// Free pool: allocation and held-back vectors, grants, releases and occupancy.
// A find-first for every bank of 64 rows and every thread runs beside the cap
// compare, and the four request slots then take banks in rotating order.
// Because a refusal is sticky per thread, the grants of a thread in one cycle
// are a run of its consecutive requests, so the cap room depends only on the
// request positions and is registered a cycle ahead. The rows taken are held
// in a small register per bank and merged into the vectors in the next cycle,
// which keeps the 64-bit fan-out of the bank choice off the end of the loop.
module prf_free_pool
  import prf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Requests and releases in their port cycle
  input  logic [3:0]             req_valid,
  input  logic [3:0]             req_thread,
  input  logic [3:0]             req_retry,
  input  logic [3:0]             rel_valid,
  input  logic [3:0]             rel_thread,
  input  logic [31:0]            rel_tag,

  // Responses
  output logic [3:0]             gnt_valid,
  output logic [3:0]             gnt_refused,
  output logic [31:0]            gnt_tag,

  // Checkpoint create in its port cycle, and its row in the next
  input  logic                   create_valid,
  input  logic                   create_thread,
  input  logic [2:0]             create_slot,
  output logic                   create_pending,
  output logic [255:0]           create_row,

  // Thread state from checkpoint control
  input  logic [1:0]             busy,
  input  logic [1:0]             flush,
  input  logic [1:0]             live,
  input  logic [1:0]             held_clear,
  input  logic [1:0]             walk_apply,
  input  logic [1:0]             walk_last,
  input  logic [1:0][255:0]      walk_row,
  output logic [1:0]             recount_done,

  // Caps of the next cycle, and occupancy
  input  logic [1:0][8:0]        cap_next,
  output logic [1:0][8:0]        occupancy
);

  // Lowest set bit as a one-hot, with a log-depth prefix OR
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] lower;
    lower = bits << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      lower = lower | (lower << span);
    end
    return bits & ~lower;
  endfunction

  // Row number of a one-hot
  function automatic logic [5:0] row_number(input logic [63:0] one_hot);
    logic [5:0] number;
    number = '0;
    for (int row = 0; row < 64; row++) begin
      number = number | ({6{one_hot[row]}} & 6'(row));
    end
    return number;
  endfunction

  // Ones in 16 bits, added as a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int k = 0; k < 8; k++) begin
      pairs[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = 4'(quads[2*k]) + 4'(quads[2*k+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // Sum of sixteen partial counts, as a balanced tree
  function automatic logic [8:0] sum_counts(input logic [15:0][4:0] counts);
    logic [7:0][5:0] level1;
    logic [3:0][6:0] level2;
    logic [1:0][7:0] level3;
    for (int k = 0; k < 8; k++) begin
      level1[k] = 6'(counts[2*k]) + 6'(counts[2*k+1]);
    end
    for (int k = 0; k < 4; k++) begin
      level2[k] = 7'(level1[2*k]) + 7'(level1[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      level3[k] = 8'(level2[2*k]) + 8'(level2[2*k+1]);
    end
    return 9'(level3[0]) + 9'(level3[1]);
  endfunction

  logic [1:0][255:0]      alloc;
  logic [1:0][255:0]      held;
  logic [1:0]             pending;
  logic [1:0]             rotation;

  // Rows taken in the last cycle, one per bank at most, as one-hot rows
  logic [3:0][63:0]       bank_rows;
  logic [3:0]             bank_thread;
  logic [3:0]             create_banks;
  logic                   create_thread_last;

  // Allocation vectors as they stand in this cycle, with last cycle's
  // grants merged in
  logic [255:0]           taken_rows;
  logic [1:0][255:0]      alloc_now;

  always_comb begin
    for (int row = 0; row < REGS_PER_BANK; row++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        taken_rows[4*row+b] = bank_rows[b][row];
        alloc_now[0][4*row+b] = alloc[0][4*row+b] | (taken_rows[4*row+b] & ~bank_thread[b]);
        alloc_now[1][4*row+b] = alloc[1][4*row+b] | (taken_rows[4*row+b] & bank_thread[b]);
      end
    end
  end

  // Releases
  logic [1:0][255:0]      release_bits;
  logic [1:0][2:0]        release_count;

  always_comb begin
    release_bits = '0;
    release_count = '0;
    for (int j = 0; j < NUM_ALLOC; j++) begin
      if (rel_valid[j]) begin
        release_bits[rel_thread[j]][rel_tag[8*j +: 8]] = 1'b1;
        release_count[rel_thread[j]] = release_count[rel_thread[j]] + 3'd1;
      end
    end
  end

  // Free rows by bank
  logic [1:0][3:0][63:0]  bank_free;
  logic [1:0][3:0][63:0]  first_free;
  logic [1:0][3:0][5:0]   first_row;
  logic [1:0][3:0]        bank_has_free;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int row = 0; row < REGS_PER_BANK; row++) begin
          bank_free[t][b][row] = ~alloc[0][4*row+b] & ~alloc[1][4*row+b] & ~taken_rows[4*row+b] & ~held[t][4*row+b];
        end
      end
    end
  end

  // Find-first per bank and thread
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        first_free[t][b] = lowest_one(bank_free[t][b]);
        bank_has_free[t][b] = |bank_free[t][b];
        first_row[t][b] = row_number(first_free[t][b]);
      end
    end
  end

  // Cap room, registered: room[t][n] when the occupancy plus n grants is
  // below the cap
  logic [1:0][3:0]        room;

  // Slot state from registers alone. A slot is started once its thread has
  // no pending refusal or a retry of that thread has been seen. The count of
  // earlier started slots of the thread stands in for the count of earlier
  // grants: they differ only when an earlier slot was refused, and then this
  // slot is refused whatever the cap says.
  logic [3:0]             slot_live;
  logic [3:0]             slot_eligible;
  logic [1:0]             started;
  logic [1:0][2:0]        started_count;
  logic [3:0][2:0]        slot_count;

  always_comb begin
    started = ~pending;
    started_count = '0;
    for (int i = 0; i < NUM_ALLOC; i++) begin
      slot_live[i] = req_valid[i] & ~busy[req_thread[i]] & ~flush[req_thread[i]];
      started[req_thread[i]] = started[req_thread[i]] | (slot_live[i] & req_retry[i]);
      slot_count[i] = started_count[req_thread[i]];
      slot_eligible[i] = slot_live[i] & started[req_thread[i]] & room[req_thread[i]][slot_count[i][1:0]];
      started_count[req_thread[i]] = started_count[req_thread[i]] + 3'(slot_live[i] & started[req_thread[i]]);
    end
  end

  // Bank order from the rotation pointer
  logic [1:0][3:0]        rotated_free;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < NUM_BANKS; j++) begin
        rotated_free[t][j] = bank_has_free[t][2'(rotation + 2'(j))];
      end
    end
  end

  // Bank choice chain
  logic [3:0]             taken;
  logic [3:0]             offer;
  logic [3:0]             pick;
  logic [3:0]             slot_granted;
  logic [3:0][3:0]        slot_bank;

  always_comb begin
    taken = '0;
    offer = '0;
    pick = '0;
    for (int i = 0; i < NUM_ALLOC; i++) begin
      offer = rotated_free[req_thread[i]] & ~taken & {4{slot_eligible[i]}};
      pick = offer & ~{offer[2:0], 1'b0} & ~{offer[1:0], 2'b0} & ~{offer[0], 3'b0};
      taken = taken | pick;
      slot_granted[i] = |offer;
      for (int b = 0; b < NUM_BANKS; b++) begin
        slot_bank[i][b] = pick[2'(2'(b) - rotation)];
      end
    end
  end

  // Banks taken by each thread, and by the create's thread below its slot
  logic [1:0][3:0]        thread_take;
  logic [3:0]             create_take;

  always_comb begin
    thread_take = '0;
    create_take = '0;
    for (int i = 0; i < NUM_ALLOC; i++) begin
      thread_take[req_thread[i]] = thread_take[req_thread[i]] | slot_bank[i];
      if (3'(i) < create_slot && req_thread[i] == create_thread) begin
        create_take = create_take | slot_bank[i];
      end
    end
  end

  // Pending refusal after each slot, at the create's slot and at the end
  logic [1:0]             pending_run;
  logic [1:0]             pending_next;

  always_comb begin
    pending_run = pending;
    create_pending = pending[create_thread];
    for (int i = 0; i < NUM_ALLOC; i++) begin
      if (3'(i) == create_slot) begin
        create_pending = pending_run[create_thread];
      end
      if (slot_live[i]) begin
        pending_run[req_thread[i]] = ~slot_granted[i];
      end
    end
    if (create_slot >= 3'd4) begin
      create_pending = pending_run[create_thread];
    end
    pending_next = pending_run & ~flush;
  end

  // Checkpoint row, in the cycle after the create: the vector then holds
  // the releases of the create's cycle, and the rows taken by slots below
  // the create's slot are merged from the bank register
  logic [255:0]           create_taken;

  always_comb begin
    for (int row = 0; row < REGS_PER_BANK; row++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        create_taken[4*row+b] = taken_rows[4*row+b] & create_banks[b];
      end
    end
    create_row = alloc[create_thread_last] | create_taken;
  end

  // Vector updates
  logic [1:0][255:0]      alloc_kept;
  logic [1:0][255:0]      held_kept;
  logic [1:0][255:0]      held_next;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      alloc_kept[t] = alloc_now[t] & ~release_bits[t];
      if (walk_apply[t]) begin
        alloc_kept[t] = alloc_kept[t] & walk_row[t];
      end
      held_kept[t] = held[t];
      if (live[t]) begin
        held_kept[t] = held_kept[t] | release_bits[t];
      end
      if (walk_apply[t] && walk_last[t]) begin
        held_kept[t] = held_kept[t] | (walk_row[t] & ~alloc_kept[t]);
      end
      held_next[t] = held_clear[t] ? '0 : held_kept[t];
    end
  end

  // Bank register
  logic [3:0][63:0]       bank_rows_next;
  logic [3:0]             bank_thread_next;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_thread_next[b] = thread_take[1][b];
      bank_rows_next[b] = ({64{thread_take[0][b]}} & first_free[0][b]) | ({64{thread_take[1][b]}} & first_free[1][b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      rotation <= '0;
      bank_rows <= '0;
    end else begin
      pending <= pending_next;
      rotation <= rotation + 2'd1;
      bank_rows <= bank_rows_next;
    end
  end

  // Allocation vectors in groups of 16 rows of one bank. A group changes
  // only in reset, in a walk of its thread, with a release into it, or when
  // last cycle's bank register holds a row of it for its thread, so its
  // clock runs only then. The enable reads the bank register and the
  // release port registers, never the grants that load the bank register.
  logic [1:0][3:0][3:0]        release_group;
  logic [3:0][3:0]             taken_group;
  logic [1:0][3:0][3:0][15:0]  alloc_group;

  always_comb begin
    release_group = '0;
    for (int j = 0; j < NUM_ALLOC; j++) begin
      if (rel_valid[j]) begin
        release_group[rel_thread[j]][rel_tag[8*j +: 2]][rel_tag[8*j+6 +: 2]] = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int g = 0; g < 4; g++) begin
        taken_group[b][g] = bank_rows[b][16*g +: 16] != '0;
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_alloc
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      for (genvar g = 0; g < 4; g++) begin : g_group
        logic         group_enable;
        logic         group_clk;
        logic [15:0]  group_register;

        assign group_enable = rst | walk_apply[t] | release_group[t][b][g] | (taken_group[b][g] & (bank_thread[b] == 1'(t)));

        prf_clock_gate u_alloc_gate (
          .clk(clk),
          .enable(group_enable),
          .test_enable(scan_en),
          .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk) begin
          for (int k = 0; k < 16; k++) begin
            if (rst) begin
              group_register[k] <= 1'b0;
            end else begin
              group_register[k] <= alloc_kept[t][4*(16*g+k)+b];
            end
          end
        end

        assign alloc_group[t][b][g] = group_register;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int row = 0; row < REGS_PER_BANK; row++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          alloc[t][4*row+b] = alloc_group[t][b][row / 16][row % 16];
        end
      end
    end
  end

  // Held-back vectors. A thread's vector changes only while it has a live
  // checkpoint, with a create of the thread or with the last row of its
  // walk, so its clock runs only then. The enable takes the create from
  // its port register rather than the accepted create, which follows the
  // grants.
  logic [1:0]             held_enable;
  logic [1:0]             held_clk;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      held_enable[t] = rst | live[t] | walk_last[t] | (create_valid & (create_thread == 1'(t)));
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_held
    prf_clock_gate u_held_gate (
      .clk(clk),
      .enable(held_enable[t]),
      .test_enable(scan_en),
      .gated_clk(held_clk[t])
    );

    logic [255:0] held_register;

    always_ff @(posedge held_clk[t]) begin
      if (rst) begin
        held_register <= '0;
      end else begin
        held_register <= held_next[t];
      end
    end

    assign held[t] = held_register;
  end

  always_ff @(posedge clk) begin
    bank_thread <= bank_thread_next;
    create_banks <= create_take;
    create_thread_last <= create_thread;
  end

  // Grant registers
  logic [3:0]             gnt_valid_next;
  logic [3:0]             gnt_refused_next;
  logic [31:0]            gnt_tag_next;

  always_comb begin
    for (int i = 0; i < NUM_ALLOC; i++) begin
      gnt_valid_next[i] = slot_granted[i];
      gnt_refused_next[i] = slot_live[i] & ~slot_granted[i];
      gnt_tag_next[8*i +: 8] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        gnt_tag_next[8*i +: 8] = gnt_tag_next[8*i +: 8] | ({8{slot_bank[i][b]}} & {first_row[req_thread[i]][b], 2'(b)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= '0;
      gnt_refused <= '0;
      gnt_tag <= '0;
    end else begin
      gnt_valid <= gnt_valid_next;
      gnt_refused <= gnt_refused_next;
      gnt_tag <= gnt_tag_next;
    end
  end

  // Occupancy recount after a flush walk. The partial counts are taken one
  // cycle after the last row is applied, and the releases of that cycle and
  // the next are taken off the sum. The cap room follows one cycle later.
  logic [1:0]             recount_load;
  logic [1:0]             recount_sum;
  logic [1:0]             recount_settle;
  logic [1:0][2:0]        recount_releases;
  logic [1:0][15:0][4:0]  partial_count;
  logic [1:0][15:0][4:0]  partial_count_next;
  logic [1:0][8:0]        recount_total;
  logic [1:0]             partial_clk;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int g = 0; g < 16; g++) begin
        partial_count_next[t][g] = count_ones(alloc[t][16*g +: 16]);
      end
      recount_total[t] = sum_counts(partial_count[t]);
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_recount
    prf_clock_gate u_partial_gate (
      .clk(clk),
      .enable(recount_load[t]),
      .test_enable(scan_en),
      .gated_clk(partial_clk[t])
    );

    logic [15:0][4:0] partial_register;

    always_ff @(posedge partial_clk[t]) begin
      partial_register <= partial_count_next[t];
    end

    assign partial_count[t] = partial_register;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recount_load <= '0;
      recount_sum <= '0;
      recount_settle <= '0;
    end else begin
      recount_load <= walk_apply & walk_last;
      recount_sum <= recount_load;
      recount_settle <= recount_sum;
    end
  end

  // Releases of the cycle in which the partial counts are taken
  logic                   releases_clk;

  prf_clock_gate u_releases_gate (
    .clk(clk),
    .enable(recount_load != '0),
    .test_enable(scan_en),
    .gated_clk(releases_clk)
  );

  always_ff @(posedge releases_clk) begin
    recount_releases <= release_count;
  end

  assign recount_done = recount_settle;

  // Occupancy counters and cap room. Every possible grant count is worked
  // out ahead, and the count from the bank-choice chain only picks one.
  // The room of the next cycle compares the cap with the occupancy less
  // the releases, so room[n] is that difference above n plus the grants.
  logic [1:0][2:0]        grant_count;
  logic [1:0][4:0][8:0]   occupancy_option;
  logic [1:0][8:0]        occupancy_next;
  logic [1:0][9:0]        cap_margin;
  logic [1:0][7:0]        margin_above;
  logic [1:0][3:0]        room_next;

  always_comb begin
    grant_count = '0;
    for (int i = 0; i < NUM_ALLOC; i++) begin
      grant_count[req_thread[i]] = grant_count[req_thread[i]] + 3'(slot_granted[i]);
    end
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n <= NUM_ALLOC; n++) begin
        occupancy_option[t][n] = occupancy[t] - 9'(release_count[t]) + 9'(n);
      end
      case (grant_count[t])
        3'd1: occupancy_next[t] = occupancy_option[t][1];
        3'd2: occupancy_next[t] = occupancy_option[t][2];
        3'd3: occupancy_next[t] = occupancy_option[t][3];
        3'd4: occupancy_next[t] = occupancy_option[t][4];
        default: occupancy_next[t] = occupancy_option[t][0];
      endcase
      if (recount_sum[t]) begin
        occupancy_next[t] = recount_total[t] - 9'(recount_releases[t]) - 9'(release_count[t]);
      end
      cap_margin[t] = {1'b0, cap_next[t]} - {1'b0, occupancy_option[t][0]};
      for (int k = 0; k < 8; k++) begin
        margin_above[t][k] = $signed(cap_margin[t]) > $signed(10'(k));
      end
      case (grant_count[t])
        3'd1: room_next[t] = margin_above[t][4:1];
        3'd2: room_next[t] = margin_above[t][5:2];
        3'd3: room_next[t] = margin_above[t][6:3];
        3'd4: room_next[t] = margin_above[t][7:4];
        default: room_next[t] = margin_above[t][3:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      room <= '1;
    end else begin
      occupancy <= occupancy_next;
      room <= room_next;
    end
  end

endmodule
