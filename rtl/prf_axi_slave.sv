// AXI4-Lite slave on axi_clk
//
// The slave takes one write and one read at a time and hands each to the
// register file on clk with a toggle handshake: a request level that flips on
// acceptance and an acknowledge level that the register file flips when it
// is done. The clocks are synchronous (every other clk edge is an axi_clk
// edge), so both directions are timed paths and need no synchronizer. Ready
// is offered for one cycle once both address and data are valid, and never
// while either domain is in reset.
module prf_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        scan_en,

  // Reset of the clk domain, from its register
  input  logic        core_rst,

  // AXI4-Lite pins
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Requests to the register file
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        read_request,
  output logic [9:0]  read_address,

  // Answers from the register file
  input  logic        write_ack,
  input  logic        write_error,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Write channel
  logic write_offer;
  logic write_accept;
  logic write_busy;
  logic write_done;

  assign axi_awready = write_offer;
  assign axi_wready = write_offer;
  assign write_accept = write_offer && axi_awvalid && axi_wvalid;
  assign write_done = write_busy && write_ack == write_request;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_offer <= 1'b0;
      write_busy <= 1'b0;
      write_request <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_offer <= axi_awvalid && axi_wvalid && !write_offer && !write_busy && !axi_bvalid && !core_rst;

      if (write_accept) begin
        write_request <= !write_request;
        write_busy <= 1'b1;
      end

      if (write_done) begin
        write_busy <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Write address and data
  logic write_payload_clk;

  prf_clock_gate u_write_payload_gate (
    .clk(axi_clk),
    .enable(write_accept),
    .test_enable(scan_en),
    .gated_clk(write_payload_clk)
  );

  always_ff @(posedge write_payload_clk) begin
    write_address <= axi_awaddr[11:2];
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // Read channel
  logic read_offer;
  logic read_accept;
  logic read_busy;
  logic read_done;

  assign axi_arready = read_offer;
  assign read_accept = read_offer && axi_arvalid;
  assign read_done = read_busy && read_ack == read_request;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_offer <= 1'b0;
      read_busy <= 1'b0;
      read_request <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      read_offer <= axi_arvalid && !read_offer && !read_busy && !axi_rvalid && !core_rst;

      if (read_accept) begin
        read_request <= !read_request;
        read_busy <= 1'b1;
      end

      if (read_done) begin
        read_busy <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Read address
  logic read_address_clk;

  prf_clock_gate u_read_address_gate (
    .clk(axi_clk),
    .enable(read_accept),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= axi_araddr[11:2];
  end

  // Read data, 0 with an error
  logic read_data_clk;

  prf_clock_gate u_read_data_gate (
    .clk(axi_clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axi_rdata <= read_error ? 32'd0 : read_data;
  end

endmodule
