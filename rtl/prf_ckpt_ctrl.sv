// Checkpoint control: one 64 x 256 memory per thread, live checkpoints and the
// flush walk. A create is decided at the end of its port cycle and written in
// the next, from a row that the free pool builds out of registers alone, so
// the memory write stays off the allocation loop. A flush to checkpoint c
// reads rows c+1 to the youngest and then row c, one a cycle; each row is
// registered before the free pool ANDs it into the thread's vector, and the
// thread stays busy until the occupancy and cap room have been recounted.
module prf_ckpt_ctrl (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Create, free and flush in their port cycle
  input  logic                   create_valid,
  input  logic                   create_thread,
  input  logic [5:0]             create_id,
  input  logic                   create_pending,
  input  logic [255:0]           write_row,
  input  logic [1:0]             free,
  input  logic [1:0]             flush_valid,
  input  logic [11:0]            flush_id,

  // Responses
  output logic                   ckpt_dropped,
  output logic [1:0]             busy,

  // Thread state toward the free pool
  output logic [1:0]             live,
  output logic [1:0]             held_clear,
  output logic [1:0]             walk_apply,
  output logic [1:0]             walk_last,
  output logic [1:0][255:0]      walk_row,
  input  logic [1:0]             recount_done
);

  logic [1:0][5:0]        oldest;
  logic [1:0][5:0]        youngest;
  logic [1:0][6:0]        live_count;
  logic [1:0]             walking;

  // Create, free and flush decisions
  logic [1:0]             flush_start;
  logic                   create_seen;
  logic                   create_drop;
  logic [1:0]             create_accept;
  logic [1:0]             free_accept;

  always_comb begin
    create_seen = create_valid & ~rst & ~busy[create_thread];
    create_drop = create_seen & (flush_valid[create_thread] | create_pending);
    for (int t = 0; t < 2; t++) begin
      create_accept[t] = create_seen & ~create_drop & (create_thread == 1'(t));
      flush_start[t] = flush_valid[t] & ~busy[t] & ~rst;
      live[t] = live_count[t] != '0;
      free_accept[t] = free[t] & ~busy[t] & ~rst & live[t];
      held_clear[t] = create_accept[t] | (free_accept[t] & (live_count[t] == 7'd1));
    end
  end

  // Create pipeline: id and write strobe for the next cycle
  logic [5:0]             write_id;
  logic [1:0]             write_pending;

  logic                   write_id_clk;

  prf_clock_gate u_write_id_gate (
    .clk(clk),
    .enable(create_valid),
    .test_enable(scan_en),
    .gated_clk(write_id_clk)
  );

  always_ff @(posedge write_id_clk) begin
    write_id <= create_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
      ckpt_dropped <= 1'b0;
    end else begin
      write_pending <= create_accept;
      ckpt_dropped <= create_drop;
    end
  end

  // Live checkpoints. The create decision comes late from the free pool,
  // so it only picks between counts worked out ahead. A thread's state is
  // clocked only in reset, with a create or free of the thread in its port
  // register, and with the last row of its walk.
  logic [1:0][5:0]        target;
  logic [1:0][6:0]        count_after_free;
  logic [1:0][6:0]        count_after_create;

  for (genvar t = 0; t < 2; t++) begin : g_live
    logic         live_enable;
    logic         live_clk;
    logic [5:0]   oldest_register;
    logic [5:0]   youngest_register;
    logic [6:0]   count_register;

    assign live_enable = rst | (create_valid & (create_thread == 1'(t))) | free[t] | walk_last[t];

    prf_clock_gate u_live_gate (
      .clk(clk),
      .enable(live_enable),
      .test_enable(scan_en),
      .gated_clk(live_clk)
    );

    always_ff @(posedge live_clk) begin
      if (rst) begin
        oldest_register <= '0;
        youngest_register <= '0;
        count_register <= '0;
      end else if (walk_apply[t] && walk_last[t]) begin
        youngest_register <= target[t];
        count_register <= 7'(6'(target[t] - oldest[t])) + 7'd1;
      end else begin
        if (create_accept[t]) begin
          youngest_register <= create_id;
        end
        if (create_accept[t] && count_after_free[t] == '0) begin
          oldest_register <= create_id;
        end else if (free_accept[t]) begin
          oldest_register <= oldest[t] + 6'd1;
        end
        if (create_accept[t]) begin
          count_register <= count_after_create[t];
        end else begin
          count_register <= count_after_free[t];
        end
      end
    end

    assign oldest[t] = oldest_register;
    assign youngest[t] = youngest_register;
    assign live_count[t] = count_register;
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      count_after_free[t] = live_count[t] - 7'(free_accept[t]);
      count_after_create[t] = free_accept[t] ? live_count[t] : live_count[t] + 7'd1;
    end
  end

  // Flush walk: row address, then data out of the memory, then the row
  // register that the free pool applies
  logic [1:0]             reading;
  logic [1:0]             reading_last;
  logic [1:0][5:0]        read_addr;
  logic [1:0]             data_valid;
  logic [1:0]             data_last;
  logic [1:0][255:0]      read_data;
  logic [1:0]             walk_clk;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (rst) begin
        walking[t] <= 1'b0;
        reading[t] <= 1'b0;
        reading_last[t] <= 1'b0;
      end else if (flush_start[t]) begin
        walking[t] <= 1'b1;
        reading[t] <= 1'b1;
        reading_last[t] <= flush_id[6*t +: 6] == youngest[t];
      end else begin
        if (recount_done[t]) begin
          walking[t] <= 1'b0;
        end
        if (reading_last[t]) begin
          reading[t] <= 1'b0;
          reading_last[t] <= 1'b0;
        end else if (reading[t] && read_addr[t] == youngest[t]) begin
          reading_last[t] <= 1'b1;
        end
      end
    end
  end

  // Walk target and row address, clocked only from the flush to the end
  // of the reads, so that past the flush every edge is a read
  for (genvar t = 0; t < 2; t++) begin : g_address
    logic         address_enable;
    logic         address_clk;
    logic [5:0]   target_register;
    logic [5:0]   address_register;

    assign address_enable = flush_start[t] | reading[t];

    prf_clock_gate u_address_gate (
      .clk(clk),
      .enable(address_enable),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (flush_start[t]) begin
        target_register <= flush_id[6*t +: 6];
      end
      if (flush_start[t] && flush_id[6*t +: 6] == youngest[t]) begin
        address_register <= flush_id[6*t +: 6];
      end else if (flush_start[t]) begin
        address_register <= flush_id[6*t +: 6] + 6'd1;
      end else if (read_addr[t] == youngest[t]) begin
        address_register <= target[t];
      end else begin
        address_register <= read_addr[t] + 6'd1;
      end
    end

    assign target[t] = target_register;
    assign read_addr[t] = address_register;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
      data_last <= '0;
      walk_apply <= '0;
      walk_last <= '0;
    end else begin
      data_valid <= reading;
      data_last <= reading & reading_last;
      walk_apply <= data_valid;
      walk_last <= data_last;
    end
  end

  // Busy from the end of the flush's port cycle to the end of the recount.
  // Reset sets it too, so it falls one cycle after reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '1;
    end else begin
      busy <= flush_start | (walking & ~recount_done);
    end
  end

  // Memories
  logic [1:0][5:0]        ram_addr;
  logic [1:0]             ram_enable;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ram_addr[t] = write_pending[t] ? write_id : read_addr[t];
      ram_enable[t] = write_pending[t] | reading[t];
    end
  end

  prf_ckpt_ram u_ckpt_ram0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(write_pending[0]),
    .addr(ram_addr[0]),
    .write_data(write_row),
    .read_data(read_data[0])
  );

  prf_ckpt_ram u_ckpt_ram1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(write_pending[1]),
    .addr(ram_addr[1]),
    .write_data(write_row),
    .read_data(read_data[1])
  );

  // Walk row registers
  for (genvar t = 0; t < 2; t++) begin : g_walk
    prf_clock_gate u_walk_gate (
      .clk(clk),
      .enable(data_valid[t]),
      .test_enable(scan_en),
      .gated_clk(walk_clk[t])
    );

    logic [255:0] row_register;

    always_ff @(posedge walk_clk[t]) begin
      row_register <= read_data[t];
    end

    assign walk_row[t] = row_register;
  end

endmodule
