// Murter-RRM shared constants

package rrm_pkg;

  // Lane count
  parameter int N_LANES = 12;
  parameter int LANE_WIDTHS = (32 + N_LANES - 1) / N_LANES;

  // Ring node
  parameter logic [7:0] NODE_ID = 8'h2A;

  // Sample ring and segments
  parameter int RING_DEPTH = 1024;
  parameter int TIME_BITS = 21;
  parameter int TIMING_BITS = 25;
  parameter int SAMPLE_SPACING = 144;
  parameter int SSS_OFFSET_MIN = 384;
  parameter int TIMEOUT_MARGIN = 1024;

  // Phase budget at s = 1 with all 8 cells, and the guard it leaves before the SSS segments
  parameter int REFILL_CYCLES = (N_LANES > 24) ? (N_LANES + 3) / 4 : N_LANES / 2;
  parameter int DRAIN_CYCLES = 40;
  parameter int PHASE_BUDGET = LANE_WIDTHS * 16 * (256 + REFILL_CYCLES) + DRAIN_CYCLES;
  parameter int PHASE_GUARD = (PHASE_BUDGET + SAMPLE_SPACING - 1) / SAMPLE_SPACING + 2;

  // Register addresses
  parameter logic [15:0] ADDR_ID = 16'h0000;
  parameter logic [15:0] ADDR_CTRL = 16'h0001;
  parameter logic [15:0] ADDR_STATUS = 16'h0002;
  parameter logic [15:0] ADDR_OCC_CONFIG = 16'h0003;
  parameter logic [15:0] ADDR_PERIOD = 16'h0004;
  parameter logic [15:0] ADDR_SSS_OFFSET = 16'h0005;
  parameter logic [15:0] ADDR_SCALE_SHIFT = 16'h0006;
  parameter logic [15:0] ADDR_RSRP_THRESHOLD = 16'h0007;
  parameter logic [15:0] ADDR_OCC_COUNT = 16'h0008;
  parameter logic [15:0] ADDR_MEASURED = 16'h0009;
  parameter logic [15:0] ADDR_SSB_CYCLES = 16'h000A;
  parameter logic [15:0] ADDR_POS_TIME = 16'h0010;
  parameter logic [15:0] ADDR_CELL_CFG = 16'h0020;
  parameter logic [15:0] ADDR_CELL_START = 16'h0028;
  parameter logic [15:0] ADDR_REF_ADDR = 16'h0030;
  parameter logic [15:0] ADDR_REF_DATA_LO = 16'h0031;
  parameter logic [15:0] ADDR_REF_DATA_HI = 16'h0032;
  parameter logic [15:0] ADDR_DRIFT_ADDR = 16'h0034;
  parameter logic [15:0] ADDR_DRIFT_DATA_LO = 16'h0035;
  parameter logic [15:0] ADDR_DRIFT_DATA_HI = 16'h0036;
  parameter logic [15:0] ADDR_ENERGY_ADDR = 16'h0038;
  parameter logic [15:0] ADDR_ENERGY_DATA_LO = 16'h0039;
  parameter logic [15:0] ADDR_ENERGY_DATA_HI = 16'h003A;

  // Ring response status
  parameter logic [1:0] STATUS_OK = 2'd0;
  parameter logic [1:0] STATUS_REFUSED = 2'd1;
  parameter logic [1:0] STATUS_NO_REG = 2'd2;
  parameter logic [1:0] STATUS_ABORTED = 2'd3;

  // Register reset values
  parameter logic [31:0] ID_VALUE = 32'h4D52_0000 | (N_LANES << 8) | LANE_WIDTHS;
  parameter logic [31:0] OCC_CONFIG_RESET = 32'h0000_031D;
  parameter logic [20:0] PERIOD_RESET = 21'd153600;
  parameter logic [10:0] SSS_OFFSET_RESET = 11'd1096;
  parameter logic [3:0] SCALE_SHIFT_RESET = 4'd8;
  parameter logic [31:0] RSRP_THRESHOLD_RESET = 32'h0000_1000;

endpackage
