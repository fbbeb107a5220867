package tical_pkg;

  // lane geometry
  localparam int N_SUB = 32;
  localparam int N_LANE = 8;
  localparam int SAMPLE_W = 7;
  localparam int OUT_W = 8;

  // coefficient resolution, accepted 5 to 8; the range never changes
  localparam int COEF_W = 5;

  // frame sums
  localparam int FRAME_WORDS = 1024;
  localparam int O_W = 18;
  localparam int G_W = 13;
  localparam int K_W = 12;
  localparam int N_W = 11;

  // crossing entries
  localparam int SUM_W = 2 + 5 + N_W + K_W + G_W + O_W;
  localparam int STEP_W = 12;

  // rx_clk periods between the decision capture and the correlator's use, see the specification
  localparam int DEC_LAG_OFFSET = 1;

endpackage
