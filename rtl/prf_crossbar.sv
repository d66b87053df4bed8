// Operand crossbar. Each bank port first merges its memory word with the
// entries of its bank's write buffer, then each output port takes one of the
// eight merged bank ports or the six bypass slots into the operand register.
// The parity check runs on the raw memory words beside the merge and the
// crossbar, because the top enables it only where the merge takes that word.
module prf_crossbar
  import prf_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,

  // Sources, cycle n+3
  input  logic [2*NUM_BANKS-1:0][LANE_BITS-1:0]               read_data,
  input  logic [2*NUM_BANKS-1:0][1:0]                         read_parity,
  input  logic [NUM_BANKS-1:0][WB_DEPTH-1:0][LANE_BITS-1:0]   buffer_data,
  input  logic [NUM_WB-1:0][LANE_BITS-1:0]                    bypass_data,

  // Selects from the top, cycle n+3
  input  logic [NUM_READ-1:0]                                 ctl_opd_valid,
  input  logic [NUM_READ-1:0][3:0]                            ctl_opd_src,
  input  logic [2*NUM_BANKS-1:0][2:0]                         ctl_merge_sel,
  input  logic [2*NUM_BANKS-1:0]                              ctl_par_en,

  // Operands, cycle n+4
  output logic [NUM_READ-1:0][LANE_BITS-1:0]                  opd_data,
  output logic [NUM_READ-1:0]                                 opd_valid,
  output logic [NUM_READ-1:0]                                 opd_perr,
  output logic                                                sts_perr
);

  localparam int BANK_PORTS = 2 * NUM_BANKS;
  localparam int SOURCES = BANK_PORTS + NUM_WB;

  logic [BANK_PORTS-1:0][WB_DEPTH:0][LANE_BITS-1:0]  merge_inputs;
  logic [BANK_PORTS-1:0][LANE_BITS-1:0]              merged_data;
  logic [SOURCES-1:0][LANE_BITS-1:0]                 sources;
  logic [NUM_READ-1:0][LANE_BITS-1:0]                operand_next;
  logic [BANK_PORTS-1:0][1:0]                        memory_parity;
  logic [BANK_PORTS-1:0]                             parity_error;
  logic [NUM_READ-1:0]                               port_error;
  logic [NUM_READ-1:0]                               gated_clk;

  // Forward merge
  always_comb begin
    for (int q = 0; q < BANK_PORTS; q++) begin
      merge_inputs[q][MERGE_SRAM] = read_data[q];
      for (int e = 0; e < WB_DEPTH; e++) begin
        merge_inputs[q][e + 1] = buffer_data[q / 2][e];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < BANK_PORTS; q++) begin
      merged_data[q] = '0;
      for (int s = 0; s <= WB_DEPTH; s++) begin
        if (ctl_merge_sel[q] == 3'(s)) begin
          merged_data[q] |= merge_inputs[q][s];
        end
      end
    end
  end

  // Crossbar
  assign sources = {bypass_data, merged_data};

  always_comb begin
    for (int p = 0; p < NUM_READ; p++) begin
      operand_next[p] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (ctl_opd_src[p] == 4'(s)) begin
          operand_next[p] |= sources[s];
        end
      end
    end
  end

  // Parity check
  always_comb begin
    for (int q = 0; q < BANK_PORTS; q++) begin
      memory_parity[q] = {^read_data[q][63:32], ^read_data[q][31:0]};
      parity_error[q] = ctl_par_en[q] & (memory_parity[q] != read_parity[q]);
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_READ; p++) begin
      port_error[p] = 1'b0;
      for (int q = 0; q < BANK_PORTS; q++) begin
        if (ctl_opd_src[p] == 4'(q)) begin
          port_error[p] |= parity_error[q];
        end
      end
    end
  end

  // Operand flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_valid <= '0;
      opd_perr <= '0;
    end else begin
      opd_valid <= ctl_opd_valid;
      opd_perr <= ctl_opd_valid & port_error;
    end
  end

  // The status output is decoded from the flag registers, which keeps the
  // eight-way OR off the select path in n+3.
  assign sts_perr = |(opd_valid & opd_perr);

  // Operand register, one clock gate per port
  for (genvar p = 0; p < NUM_READ; p++) begin : g_operand

    logic [LANE_BITS-1:0] operand;

    prf_clock_gate u_gate (
      .clk(clk),
      .enable(ctl_opd_valid[p]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[p])
    );

    always_ff @(posedge gated_clk[p]) begin
      operand <= operand_next[p];
    end

    assign opd_data[p] = operand;

  end

endmodule
