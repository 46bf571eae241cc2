package alf_pkg;

  // Pipeline latencies in beat steps
  localparam int LB_LAT = 3;
  localparam int FIX_LAT = 2;
  localparam int COEF_LAT = 4;
  localparam int LANE_LAT = 4;

  // Positions of the coefficient read, the fixed filters and the lanes' input
  localparam int S0_POS = 12;
  localparam int PR_POS = S0_POS + 1 - COEF_LAT;
  localparam int PF_POS = S0_POS - FIX_LAT;

  // Pre-decoded coefficient word held in the coefficient register
  localparam int COEF_W = 221;

  // Stream geometry
  localparam int BEATS_PER_LINE = 128;
  localparam int OUT_FIRST_BEAT = 2;
  localparam int OUT_LAST_BEAT = 125;
  localparam int BLOCKS = 62;

endpackage
