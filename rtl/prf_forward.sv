// Forwarding compare at the centre
//
// A won read reaches the centre one cycle after arbitration (n+1) and is
// compared in n+2 against the writebacks whose port cycle was n+1 and against
// the write-buffer entries that its bank holds in the lanes during n+2. A
// writeback of n+1 is taken from the lanes' bypass, else the matching buffer
// entry through the merge, else the memory word, whose parity is
// checked only for a register written since reset. The lanes' buffers lag the
// plan state by one cycle, so the compare uses a registered copy of the plan's
// valid bits. The plan's rows need no copy: an entry's row is loaded only
// while the entry is free in the plan, so its registered valid bit is still 0
// in the next cycle, and whenever that bit is 1 the row has not changed since.
module prf_forward
  import prf_pkg::*;
(
  input  logic                                     clk,

  // Arbitration registers
  input  logic [47:0]                              ctl_rd_addr,
  input  logic [7:0]                               read_won,
  input  logic [23:0]                              read_bank_port,

  // Write control
  input  logic [NUM_WB-1:0]                        new_valid,
  input  logic [NUM_WB-1:0][7:0]                   new_tag,
  input  logic [NUM_BANKS-1:0][WB_DEPTH-1:0]       plan_valid,
  input  logic [NUM_BANKS-1:0][WB_DEPTH-1:0][5:0]  plan_row,
  input  logic [NUM_REGS-1:0]                      written,

  // Read controls to the lanes
  output logic [7:0]                               ctl_opd_valid,
  output logic [31:0]                              ctl_opd_src,
  output logic [23:0]                              ctl_merge_sel,
  output logic [7:0]                               ctl_par_en
);

  // Reads at the centre
  logic [7:0][5:0] read_row;
  logic [7:0]      port_won;
  logic [7:0][2:0] port_bank_port;

  always_ff @(posedge clk) begin
    read_row <= ctl_rd_addr;
    port_won <= read_won;
    port_bank_port <= read_bank_port;
  end

  // Writebacks of the previous port cycle
  logic [NUM_WB-1:0]      late_valid;
  logic [NUM_WB-1:0][7:0] late_tag;

  always_ff @(posedge clk) begin
    late_valid <= new_valid;
    late_tag <= new_tag;
  end

  // Entries valid in the lanes
  logic [NUM_BANKS-1:0][WB_DEPTH-1:0] view_valid;

  always_ff @(posedge clk) begin
    view_valid <= plan_valid;
  end

  // Compare for each bank port
  logic [7:0]                   bus_hit;
  logic [7:0][2:0]              bus_index;
  logic [7:0][WB_DEPTH-1:0]     entry_match;
  logic [7:0]                   entry_hit;
  logic [7:0][2:0]              entry_index;
  logic [7:0][3:0]              bank_port_src;
  logic [7:0][2:0]              merge_sel;
  logic [7:0]                   parity_enable;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      bus_hit[q] = 1'b0;
      bus_index[q] = 3'd0;
      for (int j = NUM_WB - 1; j >= 0; j--) begin
        if (late_valid[j] && late_tag[j] == {read_row[q], 2'(q / 2)}) begin
          bus_hit[q] = 1'b1;
          bus_index[q] = 3'(j);
        end
      end

      for (int e = 0; e < WB_DEPTH; e++) begin
        entry_match[q][e] = view_valid[q / 2][e] && plan_row[q / 2][e] == read_row[q];
      end
      entry_hit[q] = entry_match[q] != '0;

      // Writebacks to one tag are far enough apart that at most one entry
      // holds the register
      entry_index[q] = 3'd0;
      for (int e = 0; e < WB_DEPTH; e++) begin
        if (entry_match[q][e]) begin
          entry_index[q] = entry_index[q] | 3'(e);
        end
      end

      bank_port_src[q] = bus_hit[q] ? 4'd8 + 4'(bus_index[q]) : 4'(q);
      merge_sel[q] = entry_hit[q] ? entry_index[q] + 3'd1 : 3'(MERGE_SRAM);
      parity_enable[q] = !bus_hit[q] && !entry_hit[q] && written[{read_row[q], 2'(q / 2)}];
    end
  end

  // Operand sources by read port
  logic [7:0][3:0] port_src;

  always_comb begin
    for (int p = 0; p < NUM_READ; p++) begin
      port_src[p] = bank_port_src[port_bank_port[p]];
    end
  end

  always_ff @(posedge clk) begin
    ctl_opd_valid <= port_won;
    ctl_opd_src <= port_src;
    ctl_merge_sel <= merge_sel;
    ctl_par_en <= parity_enable;
  end

endmodule
