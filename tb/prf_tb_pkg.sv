// Reference model types and helpers for the top-level testbench
package prf_tb_pkg;

  import prf_pkg::*;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAP0 = 12'h004;
  localparam logic [11:0] ADDR_CAP1 = 12'h008;
  localparam logic [11:0] ADDR_CAP_MIN = 12'h00C;
  localparam logic [11:0] ADDR_CAP_MAX = 12'h010;
  localparam logic [11:0] ADDR_CAP_STEP = 12'h014;
  localparam logic [11:0] ADDR_INTERVAL = 12'h018;
  localparam logic [11:0] ADDR_STALL_THRESH = 12'h01C;
  localparam logic [11:0] ADDR_OCC0 = 12'h020;
  localparam logic [11:0] ADDR_OCC1 = 12'h024;
  localparam logic [11:0] ADDR_STALL0 = 12'h028;
  localparam logic [11:0] ADDR_STALL1 = 12'h02C;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_CONFIG = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h5052_4601;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Allocation state of both threads
  typedef struct packed {
    logic [1:0][255:0] alloc;
    logic [1:0][255:0] held;
    // Tags that a running flush walk clears at a time the bench cannot see
    logic [1:0][255:0] uncertain;
    logic [1:0]        pending;
    logic [1:0][6:0]   live;
    logic [1:0][5:0]   oldest;
    logic [1:0][5:0]   youngest;
    logic [1:0]        started;
  } alloc_state_t;

  // Register file state on clk, one candidate of the AXI write's timing
  typedef struct packed {
    logic [8:0]  cap0;
    logic [8:0]  cap1;
    logic [8:0]  cap_min;
    logic [8:0]  cap_max;
    logic [7:0]  cap_step;
    logic [15:0] interval;
    logic [15:0] thresh;
    logic [15:0] stall0;
    logic [15:0] stall1;
    logic        perr;
    logic [15:0] position;
    logic [15:0] count0;
    logic [15:0] count1;
    // Cap moves under way: armed after the interval's last cycle, then
    // landing, each with its stalled thread and its amount
    logic        arm_valid;
    logic        arm_source;
    logic [8:0]  arm_amount;
    logic        land_valid;
    logic        land_source;
    logic [8:0]  land_amount;
    logic        write_done;
  } reg_state_t;

  // Inputs of one port cycle
  typedef struct packed {
    logic [3:0]  req_valid;
    logic [3:0]  req_thread;
    logic [3:0]  req_retry;
    logic [3:0]  rel_valid;
    logic [3:0]  rel_thread;
    logic [31:0] rel_tag;
    logic        ckpt_valid;
    logic        ckpt_thread;
    logic [2:0]  ckpt_slot;
    logic [5:0]  ckpt_id;
    logic [1:0]  ckpt_free;
    logic [1:0]  flush_valid;
    logic [11:0] flush_id;
    logic [1:0]  miss;
    logic [7:0]  rd_valid;
    logic [63:0] rd_tag;
    logic [5:0]  wb_valid;
    logic [47:0] wb_tag;
  } port_in_t;

  // Rename outputs of one cycle
  typedef struct packed {
    logic [3:0]  gnt_valid;
    logic [3:0]  gnt_refused;
    logic [31:0] gnt_tag;
    logic        ckpt_dropped;
  } ren_out_t;

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CAP0: return 32'd128;
      ADDR_CAP1: return 32'd128;
      ADDR_CAP_MIN: return 32'd32;
      ADDR_CAP_MAX: return 32'd224;
      ADDR_CAP_STEP: return 32'd8;
      ADDR_INTERVAL: return 32'd0;
      ADDR_STALL_THRESH: return 32'd64;
      ADDR_CONFIG: return 32'(WB_DEPTH);
      default: return 32'd0;
    endcase
  endfunction

  function automatic reg_state_t reg_reset();
    reg_state_t state;
    state = '0;
    state.cap0 = 9'd128;
    state.cap1 = 9'd128;
    state.cap_min = 9'd32;
    state.cap_max = 9'd224;
    state.cap_step = 8'd8;
    state.thresh = 16'd64;
    state.write_done = 1'b1;
    return state;
  endfunction

  // Writeback data, a function of tag, port cycle and lane
  function automatic logic [63:0] wb_word(int tag, int cycle, int lane);
    logic [31:0] high;
    logic [31:0] low;
    high = 32'(tag) * 32'h9E37_79B1 ^ 32'(cycle) * 32'h85EB_CA77 ^ 32'(lane) * 32'hC2B2_AE3D;
    low = {8'(tag), 2'(lane), 22'(cycle)} ^ (high >> 7);
    return {high, low};
  endfunction

  function automatic int popcount256(logic [255:0] vector);
    return $countones(vector);
  endfunction

  function automatic int bank_of(int tag);
    return tag % 4;
  endfunction

  function automatic int row_of(int tag);
    return tag / 4;
  endfunction

endpackage
