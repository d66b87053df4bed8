// Read arbitration: issue port registers, bank decode and replay
//
// Each read tag is registered at the pins and decoded to its bank. In every
// bank the two lowest-numbered valid ports win bank ports 2b and 2b+1, and
// every other valid port is replayed, as is every valid port while the domain
// is in reset. The winners' rows leave from registers that drive the spine to
// all four lanes, so no logic follows them.
module prf_read_arb
  import prf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Issue pins
  input  logic [7:0]  iss_rd_valid,
  input  logic [63:0] iss_rd_tag,
  output logic [7:0]  iss_replay,

  // Bank port reads, to the lanes and the centre
  output logic [7:0]  ctl_rd_en,
  output logic [47:0] ctl_rd_addr,

  // Read port results, to the centre
  output logic [7:0]  read_won,
  output logic [23:0] read_bank_port
);

  // Port registers
  logic [NUM_READ-1:0]      port_valid;
  logic [NUM_READ-1:0][7:0] port_tag;

  always_ff @(posedge clk) begin
    port_valid <= iss_rd_valid;
    port_tag <= iss_rd_tag;
  end

  // Bank match of each pair of ports, kept as a net of its own so that a
  // late change to the order of the ports can read it (late change 1 in the
  // specification)
  (* keep *) logic [NUM_READ-1:0][NUM_READ-1:0] same_bank;

  always_comb begin
    same_bank = '0;
    for (int p = 0; p < NUM_READ; p++) begin
      for (int i = 0; i < p; i++) begin
        same_bank[p][i] = port_tag[i][1:0] == port_tag[p][1:0];
      end
    end
  end

  // Valid lower ports of the same bank
  logic [NUM_READ-1:0][2:0] ahead;

  always_comb begin
    for (int p = 0; p < NUM_READ; p++) begin
      ahead[p] = 3'd0;
      for (int i = 0; i < p; i++) begin
        if (port_valid[i] && same_bank[p][i]) begin
          ahead[p] = ahead[p] + 3'd1;
        end
      end
    end
  end

  // Winners and their bank ports
  logic [NUM_READ-1:0]      won;
  logic [NUM_READ-1:0][2:0] bank_port;

  always_comb begin
    for (int p = 0; p < NUM_READ; p++) begin
      won[p] = port_valid[p] && ahead[p] < 3'd2 && !rst;
      bank_port[p] = {port_tag[p][1:0], ahead[p][0]};
    end
  end

  // Bank port selects
  logic [7:0]      bank_read;
  logic [7:0][5:0] bank_row;

  always_comb begin
    bank_read = '0;
    bank_row = '0;
    for (int q = 0; q < 8; q++) begin
      for (int p = 0; p < NUM_READ; p++) begin
        if (won[p] && bank_port[p] == 3'(q)) begin
          bank_read[q] = 1'b1;
          bank_row[q] = bank_row[q] | port_tag[p][7:2];
        end
      end
    end
  end

  // Arbitration registers
  always_ff @(posedge clk) begin
    iss_replay <= port_valid & ~won;
    ctl_rd_en <= bank_read;
    ctl_rd_addr <= bank_row;
    read_won <= won;
    read_bank_port <= bank_port;
  end

endmodule
