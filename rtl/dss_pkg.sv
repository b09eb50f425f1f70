package dss_pkg;

  // sample and window geometry
  localparam int SAMPLES_PER_SUBFRAME = 30720;
  localparam int CYCLES_PER_SAMPLE    = 36;
  localparam int BUFFER_DEPTH         = 4096;
  localparam int LTE_FFT_SIZE         = 2048;
  localparam int NR_FFT_SIZE          = 1024;
  localparam int LTE_SHORT_CP         = 144;
  localparam int NR_SHORT_CP          = 72;
  localparam int LTE_SYMBOLS          = 14;
  localparam int NR_SYMBOLS           = 28;
  localparam int LTE_RB_COUNT         = 100;
  localparam int NR_RB_COUNT          = 51;

  // control lane
  localparam logic [31:0] SYNC_WORD   = 32'h1ACF_FC1D;

  // hsiao (39,32) check columns, 7 bits a data bit, data bit 31 first
  localparam logic [223:0] SECDED_COLUMNS = {
    7'h68, 7'h58, 7'h38, 7'h64, 7'h54, 7'h34, 7'h4c, 7'h2c,
    7'h1c, 7'h62, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46,
    7'h26, 7'h16, 7'h0e, 7'h61, 7'h51, 7'h31, 7'h49, 7'h29,
    7'h19, 7'h45, 7'h25, 7'h15, 7'h0d, 7'h43, 7'h23, 7'h13
  };

  // technology of a window
  localparam logic TECH_LTE = 1'b0;
  localparam logic TECH_NR  = 1'b1;

  // window tag, carried from the tracker request to the classifier
  typedef struct packed {
    logic       tech;
    logic [1:0] axc;
    logic       live;
    logic [3:0] subframe;
    logic [4:0] symbol;
  } window_tag_t;

endpackage
