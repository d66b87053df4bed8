// Register file on clk, behind the AXI4-Lite slave
//
// A pending request (request level unequal to acknowledge level) starts an
// access when none is in progress, writes first. A write is performed in its
// first cycle, and a read holds its address for two cycles and takes the data
// at the end of the second, so the allocation unit may register its read
// data. While either domain is in reset nothing is performed and every
// pending request is acknowledged with an error.
module prf_regfile
  import prf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Reset of the axi_clk domain, from its register
  input  logic        axi_rst,

  // Requests from the slave
  input  logic        write_request,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic        read_request,
  input  logic [9:0]  read_address,

  // Answers to the slave
  output logic        write_ack,
  output logic        write_error,
  output logic        read_ack,
  output logic        read_error,
  output logic [31:0] read_data,

  // Parity error of each lane
  input  logic [3:0]  sts_perr,

  // Allocation unit registers
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4601;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h010;
  localparam logic [9:0] CONFIG_WORD = 10'h011;

  // Word offsets 1 to 15 belong to the allocation unit
  function automatic logic in_alloc(input logic [9:0] word);
    return word[9:4] == 6'd0 && word[3:0] != 4'd0;
  endfunction

  // Access control
  logic hold;
  logic write_pending;
  logic read_pending;
  logic start_write;
  logic start_read;
  logic access_active;
  logic access_write;
  logic access_second;

  assign hold = rst || axi_rst;
  assign write_pending = write_request != write_ack;
  assign read_pending = read_request != read_ack;
  assign start_write = !access_active && write_pending;
  assign start_read = !access_active && !write_pending && read_pending;

  // In reset the acknowledges follow the requests, so that a pending access
  // ends with an error and the slave's reset request levels start no access
  always_ff @(posedge clk) begin
    if (hold) begin
      access_active <= 1'b0;
      access_second <= 1'b0;
      write_ack <= write_request;
      write_error <= 1'b1;
      read_ack <= read_request;
      read_error <= 1'b1;
    end else begin
      if (start_write || start_read) begin
        access_active <= 1'b1;
        access_write <= start_write;
      end

      if (access_active && access_write) begin
        access_active <= 1'b0;
        write_ack <= write_request;
        write_error <= 1'b0;
      end

      if (access_active && !access_write) begin
        access_second <= !access_second;
        if (access_second) begin
          access_active <= 1'b0;
          read_ack <= read_request;
          read_error <= 1'b0;
        end
      end
    end
  end

  // Allocation unit access
  logic write_status;

  always_ff @(posedge clk) begin
    reg_write <= start_write && !hold && in_alloc(write_address);
    write_status <= start_write && !hold && write_address == STATUS_WORD;
    if (start_write) begin
      reg_addr <= write_address[3:0];
    end else if (start_read) begin
      reg_addr <= read_address[3:0];
    end
  end

  // The slave holds the payload until the acknowledge
  assign reg_wdata = write_data;
  assign reg_wstrb = write_strobe;

  // STATUS: a new parity error wins over a clear in the same cycle
  logic [3:0] lane_perr;
  logic       parity_error;
  logic       parity_clear;

  assign parity_clear = write_status && !hold && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    lane_perr <= sts_perr;
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (parity_error && !parity_clear) || lane_perr != 4'd0;
    end
  end

  // Read data
  logic [31:0] read_value;
  logic        read_capture;
  logic        read_data_clk;

  always_comb begin
    read_value = 32'd0;
    if (in_alloc(read_address)) begin
      read_value = reg_rdata;
    end
    if (read_address == ID_WORD) begin
      read_value = ID_VALUE;
    end
    if (read_address == STATUS_WORD) begin
      read_value = {31'd0, parity_error};
    end
    if (read_address == CONFIG_WORD) begin
      read_value = 32'(WB_DEPTH);
    end
  end

  assign read_capture = access_active && !access_write && access_second && !hold;

  prf_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_capture),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_value;
  end

endmodule
