// One bank of the lane: 64 registers in two macros that are written together,
// one macro for each of the bank's two read ports. A commit writes the selected
// source (a second data register or a write-buffer entry) to both macros, and
// the parity bits that come with the source to the row's parity flops. A read
// presents its row to the macro in n+2 and takes the row's parity at the same
// edge, so both see the state before a commit at that edge. The parity flops
// sit behind one clock gate for each group of eight rows, opened only by a
// commit to that group.
module prf_bank
  import prf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Reads from the top, cycle n+1
  input  logic [1:0]                          rd_en,
  input  logic [1:0][5:0]                     rd_addr,

  // Read results, cycle n+3
  output logic [1:0][LANE_BITS-1:0]           read_data,
  output logic [1:0][1:0]                     read_parity,

  // Commit, cycle m+1
  input  logic                                wr_en,
  input  logic [5:0]                          wr_addr,
  input  logic [3:0]                          wr_src,
  input  logic [NUM_WB-1:0][LANE_BITS-1:0]    second_data,
  input  logic [NUM_WB-1:0][1:0]              second_parity,
  input  logic [WB_DEPTH-1:0][LANE_BITS-1:0]  buffer_data,
  input  logic [WB_DEPTH-1:0][1:0]            buffer_parity
);

  logic [1:0]                         read_enable;
  logic [1:0][5:0]                    read_address;
  logic [LANE_BITS-1:0]               write_data;
  logic [1:0]                         write_parity;
  logic [REGS_PER_BANK-1:0][1:0]      parity;

  localparam int PARITY_GROUPS = REGS_PER_BANK / 8;

  // Read input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= rd_addr;
  end

  // Write source select
  always_comb begin
    write_data = '0;
    write_parity = '0;
    for (int j = 0; j < NUM_WB; j++) begin
      if (wr_src == 4'(j)) begin
        write_data |= second_data[j];
        write_parity |= second_parity[j];
      end
    end
    for (int e = 0; e < WB_DEPTH; e++) begin
      if (wr_src == 4'(WR_SRC_BUFFER + e)) begin
        write_data |= buffer_data[e];
        write_parity |= buffer_parity[e];
      end
    end
  end

  // Macros
  prf_regfile_ram u_ram0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0]),
    .write_enable(wr_en),
    .write_address(wr_addr),
    .write_data(write_data)
  );

  prf_regfile_ram u_ram1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1]),
    .write_enable(wr_en),
    .write_address(wr_addr),
    .write_data(write_data)
  );

  // Parity flops
  for (genvar g = 0; g < PARITY_GROUPS; g++) begin : g_parity

    logic            group_write;
    logic            group_clk;
    logic [7:0][1:0] rows;

    assign group_write = wr_en & (wr_addr[5:3] == 3'(g));

    prf_clock_gate u_gate (
      .clk(clk),
      .enable(group_write),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (group_write) begin
        rows[wr_addr[2:0]] <= write_parity;
      end
    end

    assign parity[8 * g +: 8] = rows;

  end

  // Parity of the rows read, at the address edge
  always_ff @(posedge clk) begin
    read_parity[0] <= parity[read_address[0]];
    read_parity[1] <= parity[read_address[1]];
  end

endmodule
