// Write buffer of one bank: WB_DEPTH entries of the lane's slice. The top keeps
// the tags and the order of the entries and names, for each writeback bus, the
// entry that it loads at the end of its cycle m+1. Every entry has its own
// clock gate, so an entry holds its word until the top loads it again. The
// word's parity bits are kept beside it for the commit.
module prf_write_buffer
  import prf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                clk,
  input  logic                                scan_en,

  // Load requests, one per writeback bus
  input  logic [NUM_WB-1:0]                   ld_en,
  input  logic [NUM_WB-1:0][1:0]              ld_bank,
  input  logic [NUM_WB-1:0][2:0]              ld_entry,
  input  logic [NUM_WB-1:0][LANE_BITS-1:0]    second_data,
  input  logic [NUM_WB-1:0][1:0]              second_parity,

  // Entries
  output logic [WB_DEPTH-1:0][LANE_BITS-1:0]  entry_data,
  output logic [WB_DEPTH-1:0][1:0]            entry_parity
);

  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry

    logic [NUM_WB-1:0]    hit;
    logic                 load;
    logic [LANE_BITS-1:0] load_data;
    logic [1:0]           load_parity;
    logic                 gated_clk;
    logic [LANE_BITS-1:0] entry;
    logic [1:0]           parity;

    // Bus decode
    always_comb begin
      for (int j = 0; j < NUM_WB; j++) begin
        hit[j] = ld_en[j] & (ld_bank[j] == 2'(BANK)) & (ld_entry[j] == 3'(e));
      end
    end

    assign load = |hit;

    // Load data, at most one bus a cycle
    always_comb begin
      load_data = '0;
      load_parity = '0;
      for (int j = 0; j < NUM_WB; j++) begin
        if (hit[j]) begin
          load_data |= second_data[j];
          load_parity |= second_parity[j];
        end
      end
    end

    // Entry register
    prf_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= load_data;
      parity <= load_parity;
    end

    assign entry_data[e] = entry;
    assign entry_parity[e] = parity;

  end

endmodule
