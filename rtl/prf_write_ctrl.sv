// Write control: writeback tags, write schedule, buffer plan and credits
//
// In the port cycle m of the writeback tags we schedule, for each bank, the
// oldest write-buffer entry or, with an empty buffer, the lowest-numbered new
// writeback, and every other new writeback to the bank takes the next entry
// in bus order. The schedule leaves from registers at the end of m and the
// lanes carry it out at the end of m+1, so the plan state kept here runs one
// cycle ahead of the lanes' buffers. Each commit returns a credit for its
// bank from a register loaded at the end of m.
module prf_write_ctrl
  import prf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // Writeback pins
  input  logic [5:0]                               wb_valid,
  input  logic [47:0]                              wb_tag,
  output logic [3:0]                               wb_credit,

  // Schedule to the lanes
  output logic [3:0]                               ctl_wr_en,
  output logic [23:0]                              ctl_wr_addr,
  output logic [15:0]                              ctl_wr_src,
  output logic [5:0]                               ctl_ld_en,
  output logic [11:0]                              ctl_ld_bank,
  output logic [17:0]                              ctl_ld_entry,

  // To the forwarding compare
  output logic [NUM_WB-1:0]                        new_valid,
  output logic [NUM_WB-1:0][7:0]                   new_tag,
  output logic [NUM_BANKS-1:0][WB_DEPTH-1:0]       plan_valid,
  output logic [NUM_BANKS-1:0][WB_DEPTH-1:0][5:0]  plan_row,
  output logic [NUM_REGS-1:0]                      written
);

  // Entry order: the head is the oldest entry and the tail the next to load,
  // both one-hot, so that no entry arithmetic sits on the schedule path
  function automatic logic [WB_DEPTH-1:0] next_entry(input logic [WB_DEPTH-1:0] entry);
    return {entry[WB_DEPTH-2:0], entry[WB_DEPTH-1]};
  endfunction

  function automatic logic [2:0] entry_index(input logic [WB_DEPTH-1:0] entry);
    logic [2:0] index;
    index = 3'd0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      if (entry[e]) begin
        index = index | 3'(e);
      end
    end
    return index;
  endfunction

  // Port registers
  logic [NUM_WB-1:0]      port_valid;
  logic [NUM_WB-1:0][7:0] port_tag;

  always_ff @(posedge clk) begin
    port_valid <= wb_valid;
    port_tag <= wb_tag;
  end

  // Writebacks taken in this cycle; none while in reset
  always_comb begin
    new_valid = port_valid & ~{NUM_WB{rst}};
    new_tag = port_tag;
  end

  // Plan state
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0] plan_head;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0] plan_tail;

  // Bank schedule
  logic [NUM_BANKS-1:0][NUM_WB-1:0] to_bank;
  logic [NUM_BANKS-1:0]             drain;
  logic [NUM_BANKS-1:0][NUM_WB-1:0] direct;
  logic [NUM_BANKS-1:0]             commit;
  logic [NUM_BANKS-1:0][5:0]        commit_row;
  logic [NUM_BANKS-1:0][3:0]        commit_src;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      drain[b] = plan_valid[b] != '0;
      commit_row[b] = '0;
      for (int e = 0; e < WB_DEPTH; e++) begin
        if (plan_head[b][e]) begin
          commit_row[b] = commit_row[b] | plan_row[b][e];
        end
      end
      commit_src[b] = 4'(WR_SRC_BUFFER) + 4'(entry_index(plan_head[b]));

      for (int j = 0; j < NUM_WB; j++) begin
        to_bank[b][j] = new_valid[j] && new_tag[j][1:0] == 2'(b);
      end
      commit[b] = drain[b] || to_bank[b] != '0;

      // The lowest new writeback commits directly into an empty buffer
      direct[b] = '0;
      for (int j = NUM_WB - 1; j >= 0; j--) begin
        if (to_bank[b][j] && !drain[b]) begin
          direct[b] = '0;
          direct[b][j] = 1'b1;
          commit_row[b] = new_tag[j][7:2];
          commit_src[b] = 4'(j);
        end
      end
    end
  end

  // Every other writeback loads the next entry from the tail, in bus order
  logic [NUM_BANKS-1:0][NUM_WB-1:0]               load;
  logic [NUM_BANKS-1:0][NUM_WB-1:0][WB_DEPTH-1:0] load_entry;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0]             next_tail;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_tail[b] = plan_tail[b];
      for (int j = 0; j < NUM_WB; j++) begin
        load[b][j] = to_bank[b][j] && !direct[b][j];
        load_entry[b][j] = next_tail[b];
        if (load[b][j]) begin
          next_tail[b] = next_entry(next_tail[b]);
        end
      end
    end
  end

  // Plan update
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0]      next_valid;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0]      row_load;
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0][5:0] load_row;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < WB_DEPTH; e++) begin
        row_load[b][e] = 1'b0;
        load_row[b][e] = '0;
        for (int j = 0; j < NUM_WB; j++) begin
          if (load[b][j] && load_entry[b][j][e]) begin
            row_load[b][e] = 1'b1;
            load_row[b][e] = load_row[b][e] | new_tag[j][7:2];
          end
        end
        next_valid[b][e] = (plan_valid[b][e] && !(drain[b] && plan_head[b][e])) || row_load[b][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        plan_valid[b] <= '0;
        plan_head[b] <= WB_DEPTH'(1);
        plan_tail[b] <= WB_DEPTH'(1);
      end else begin
        plan_valid[b] <= next_valid[b];
        plan_tail[b] <= next_tail[b];
        if (drain[b]) begin
          plan_head[b] <= next_entry(plan_head[b]);
        end
      end
    end
  end

  // Entry rows, six bits each, each clocked only when it loads
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_plan
    for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
      logic        row_clk;
      logic [5:0]  row_register;

      prf_clock_gate u_row_gate (
        .clk(clk),
        .enable(row_load[b][e]),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_register <= load_row[b][e];
      end

      assign plan_row[b][e] = row_register;
    end
  end

  // Load entry of each bus
  logic [NUM_WB-1:0]      bus_load;
  logic [NUM_WB-1:0][2:0] bus_entry;

  always_comb begin
    for (int j = 0; j < NUM_WB; j++) begin
      bus_load[j] = 1'b0;
      bus_entry[j] = 3'd0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (load[b][j]) begin
          bus_load[j] = 1'b1;
          bus_entry[j] = entry_index(load_entry[b][j]);
        end
      end
    end
  end

  // Schedule registers
  always_ff @(posedge clk) begin
    ctl_wr_en <= commit;
    ctl_wr_addr <= commit_row;
    ctl_wr_src <= commit_src;
    ctl_ld_en <= bus_load;
    for (int j = 0; j < NUM_WB; j++) begin
      ctl_ld_bank[2*j +: 2] <= new_tag[j][1:0];
      ctl_ld_entry[3*j +: 3] <= bus_entry[j];
    end
  end

  // Credits: WB_DEPTH+1 after reset, then one for every commit
  logic [NUM_BANKS-1:0][2:0] credit_count;
  logic [NUM_BANKS-1:0]      credit_give;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_give[b] = credit_count[b] != 3'd0 || commit[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        credit_count[b] <= 3'(WB_DEPTH + 1);
        wb_credit[b] <= 1'b0;
      end else begin
        credit_count[b] <= credit_count[b] + 3'(commit[b]) - 3'(credit_give[b]);
        wb_credit[b] <= credit_give[b];
      end
    end
  end

  // Row decode of each commit
  logic [NUM_BANKS-1:0][7:0]  row_high;
  logic [NUM_BANKS-1:0][7:0]  row_low;
  logic [NUM_BANKS-1:0][63:0] commit_onehot;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      row_high[b] = 8'd1 << commit_row[b][5:3];
      row_low[b] = 8'd1 << commit_row[b][2:0];
      for (int r = 0; r < 64; r++) begin
        commit_onehot[b][r] = commit[b] && row_high[b][r / 8] && row_low[b][r % 8];
      end
    end
  end

  // Written since reset, set as each write is scheduled to commit. A read
  // checks parity only on a memory word, which is always committed by then.
  // Each group of 16 rows of a bank has its own clock, which runs only in
  // reset and for a commit to a row of the group that is not yet written.
  logic [NUM_BANKS-1:0][3:0][15:0] written_group;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_written
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic         group_enable;
      logic         group_clk;
      logic [15:0]  group_register;

      assign group_enable = rst | (commit[b] & (commit_row[b][5:4] == 2'(g)) & ~group_register[commit_row[b][3:0]]);

      prf_clock_gate u_written_gate (
        .clk(clk),
        .enable(group_enable),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (rst) begin
          group_register <= '0;
        end else begin
          group_register <= group_register | commit_onehot[b][16*g +: 16];
        end
      end

      assign written_group[b][g] = group_register;
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_REGS; t++) begin
      written[t] = written_group[t % NUM_BANKS][t / 64][(t / NUM_BANKS) % 16];
    end
  end

endmodule
