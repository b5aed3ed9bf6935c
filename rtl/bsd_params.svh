// Lane sizing and number formats shared by the lane and the top.
/* verilator lint_off UNUSEDPARAM */

// SIZING
localparam int NUM_OFFSETS = 16;
localparam int WINDOW_OFFSETS = 64;
localparam int NUM_PASSES = (WINDOW_OFFSETS + NUM_OFFSETS - 1) / NUM_OFFSETS;
localparam int EVEN_OFFSETS = (NUM_OFFSETS + 1) / 2;
localparam int ODD_OFFSETS = NUM_OFFSETS / 2;
localparam int REPLICA_TAPS = EVEN_OFFSETS + 1;

// WORD KINDS
localparam logic [1:0] KIND_NONE = 2'd0;
localparam logic [1:0] KIND_LIVE = 2'd1;
localparam logic [1:0] KIND_CORRELATOR = 2'd2;
localparam logic [1:0] KIND_CANCEL = 2'd3;

// SAMPLES AND WORDS
localparam int SAMPLE_WIDTH = 16;
localparam int LANE_ANTENNAS = 2;
localparam int WORD_SAMPLES = 2;
localparam int REPLICA_WIDTH = 64;

// CORRELATOR
localparam int TERM_WIDTH = SAMPLE_WIDTH + 1;
localparam int COHERENT_WIDTH = 23;
localparam int LOW_PART_WIDTH = 12;
localparam int MAGNITUDE_WIDTH = COHERENT_WIDTH + 2;
localparam int NONCOHERENT_WIDTH = 29;
localparam int SEGMENT_PAIRS = 32;
localparam int PASS_PAIRS = 512;
localparam int WORD_INDEX_WIDTH = 10;
localparam int LAST_WORD_EVEN = PASS_PAIRS - 1 + NUM_OFFSETS / 2;
localparam int LAST_WORD_ODD = PASS_PAIRS - 1 + (NUM_OFFSETS + 1) / 2;

// POWER STEP
localparam int SQUARE_WIDTH = 23;
localparam int ENERGY_TERM_WIDTH = 24;
localparam int ENERGY_WIDTH = 32;
localparam int NOISE_TERM_WIDTH = 18;
localparam int NOISE_WIDTH = 26;
localparam int THRESHOLD_WIDTH = 16;
localparam int STEP_RATIO_WIDTH = 8;

// RESULTS
localparam int MARGIN_WIDTH = 32;
localparam int OFFSET_WIDTH = 6;
localparam int PASS_INDEX_WIDTH = 2;
localparam int STREAM_COUNT_WIDTH = 5;

/* verilator lint_on UNUSEDPARAM */
