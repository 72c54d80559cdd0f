package jde_pkg;

  // sizing
  localparam int N_TIMERS = 6;
  localparam int N_LANES = 8;
  localparam int N_BANKS = 20;
  localparam int N_CLASSES = 4;
  localparam int BANKS_PER_CLASS = 5;
  localparam int N_BINS = 32;
  localparam int QUEUE_SLOTS = 48;

  // sample and record formats
  localparam int SAMPLE_BITS = 10;
  localparam int SAMPLES_PER_LANE = 8;
  localparam int TIE_BITS = 10;
  localparam int RECORD_BITS = 20;
  localparam int PD_BITS = 13;
  localparam logic [4:0] BANK_EMPTY = 5'd31;
  localparam logic [4:0] BANK_UNCLASSIFIED = 5'd30;

  // recovered clock, 16 fractional bits of a sample
  localparam int FRACTION_BITS = 16;
  localparam int CENTRE_BITS = 24;
  localparam int PERIOD_BITS = 23;

  // bin word
  localparam int COUNT_BITS = 18;
  localparam int SUM_BITS = 28;
  localparam int WORD_BITS = COUNT_BITS + SUM_BITS;

endpackage
