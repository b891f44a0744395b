// Blesbok-ITR constants

package blesbok_pkg;

  // soft-output path depth, set from the first synthesis
  localparam int SOVA_DEPTH = 32;

  // capture and output buffer geometry
  localparam int CAPTURE_BANKS = 10;
  localparam int OUTPUT_BANKS = 5;
  localparam int BANK_WORDS = 256;
  localparam int CAPTURE_WORDS_MAX = CAPTURE_BANKS * BANK_WORDS;
  localparam int OUTPUT_WORDS_MAX = OUTPUT_BANKS * BANK_WORDS;
  localparam int DROPOUT_INTERVALS = 16;

  // equalizer
  localparam int EQ_TAPS = 10;
  localparam int LMS_DELAY = 22;

  // detector
  localparam int BM_SHIFT = 4;

  // loops
  localparam int MM_SHIFT = 2;
  localparam int KP_SHIFT = 2;
  localparam int KI_SHIFT = 2;
  localparam int F_SHIFT = 6;
  localparam int KG_SHIFT = 2;
  localparam int ENV_SHIFT = 4;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'h4254_0001;
  localparam logic [11:0] SECTOR_WORDS_RESET = 12'd2560;
  localparam logic [99:0] EQ_COEF_RESET = {
    10'h017, 10'h05C, 10'h03A, 10'h3CC, 10'h015,
    10'h3FD, 10'h3FC, 10'h004, 10'h3FE, 10'h001
  };
  localparam logic [31:0] TARGET_RESET = 32'h0005_162B;
  localparam logic [23:0] NCO_PERIOD_RESET = 24'h10_CCCD;
  localparam logic [23:0] NCO_PHASE_RESET = 24'h08_0000;
  localparam logic [23:0] LOOP_ACQ_RESET = 24'h20_97B1;
  localparam logic [23:0] LOOP_TRK_RESET = 24'h04_0C23;
  localparam logic [31:0] ACQ_LEN_RESET = 32'h0080_0200;
  localparam logic [11:0] GAIN_INIT_RESET = 12'h080;
  localparam logic [2:0] LLR_SHIFT_RESET = 3'd5;

endpackage
