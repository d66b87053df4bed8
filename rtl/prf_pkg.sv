// Navigatrix-PRF shared sizes
package prf_pkg;

  // Write-buffer entries per bank in each lane (2 to 6 allowed)
  localparam int WB_DEPTH = 6;

  // Register file shape
  localparam int NUM_REGS = 256;
  localparam int NUM_BANKS = 4;
  localparam int REGS_PER_BANK = 64;
  localparam int NUM_LANES = 4;
  localparam int LANE_BITS = 64;

  // Ports
  localparam int NUM_ALLOC = 4;
  localparam int NUM_READ = 8;
  localparam int NUM_WB = 6;
  localparam int NUM_CKPT = 64;

  // Scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int ALL_CHAINS = TOP_CHAINS + NUM_LANES * LANE_CHAINS;

  // Reset lengths in cycles of the domain's own clock
  localparam int RST_MIN_CYCLES = 16;
  localparam int AXI_RST_MIN_CYCLES = 8;

  // Lane merge select and write source encodings
  localparam int MERGE_SRAM = 0;
  localparam int WR_SRC_BUFFER = 8;

endpackage
