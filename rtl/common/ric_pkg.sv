// Shared sizes and the sideband layout
package ric_pkg;

  // References held per line (6 to 8)
  localparam int NREF = 8;

  localparam int WORD_W = 48;
  localparam int SIDE_W = 40;
  localparam int LINES = 16;
  localparam int PARTS = 4;

  // Word fields
  localparam int W_I_HI = 47;
  localparam int W_I_LO = 36;
  localparam int W_Q_HI = 35;
  localparam int W_Q_LO = 24;
  localparam int W_TONE_HI = 23;
  localparam int W_TONE_LO = 10;
  localparam int W_LINE_HI = 9;
  localparam int W_LINE_LO = 6;
  localparam int W_BITS_HI = 5;
  localparam int W_BITS_LO = 2;
  localparam int W_REF = 1;
  localparam int W_CFG = 0;

  // Sideband fields
  localparam int S_ORD_HI = 9;
  localparam int S_ORD_LO = 0;
  localparam int S_SYM_START = 10;
  localparam int S_PASS = 11;
  localparam int S_RESTART = 12;
  localparam int S_CANCEL = 13;
  localparam int S_ADAPT = 14;
  localparam int S_STEP_HI = 18;
  localparam int S_STEP_LO = 15;
  localparam int S_RECIPM_HI = 34;
  localparam int S_RECIPM_LO = 19;
  localparam int S_RECIPE_HI = 39;
  localparam int S_RECIPE_LO = 35;

endpackage
