// Gokyo-CLIC shared types

package clic_pkg;

  localparam int SAMPLE_W = 16;
  localparam int WORD_IDX_W = 16;
  localparam int ACC_W = 28;
  localparam int MAG_W = 29;
  localparam int TAP_W = 20;
  localparam int BUFFER_WORDS = 256;
  localparam int CLEAR_CYCLES = 256;

  // one complex sample
  typedef struct packed {
    logic signed [SAMPLE_W-1:0] q;
    logic signed [SAMPLE_W-1:0] i;
  } cplx_t;

  // complex sign: 1 marks a negative component
  typedef struct packed {
    logic q_neg;
    logic i_neg;
  } csign_t;

  // one released reference position
  typedef struct packed {
    logic   empty;
    logic   parity;
    logic   last;
    csign_t early;
    csign_t late;
    cplx_t  value;
  } ref_pos_t;

  // reference bus, pacer to slices
  typedef struct packed {
    logic                  valid;
    logic                  fir_on;
    logic [WORD_IDX_W-1:0] word;
    ref_pos_t              odd;
    ref_pos_t              even;
  } ref_word_t;

  // uplink bus, issue unit through the slices to the cleaned FIFO
  typedef struct packed {
    logic                  valid;
    logic [2:0]            ant;
    logic                  cancel;
    logic                  first_round;
    logic                  track;
    logic [WORD_IDX_W-1:0] round;
    logic                  aligned_valid;
    ref_pos_t              aligned_odd;
    ref_pos_t              aligned_even;
    logic [63:0]           data;
  } ul_beat_t;

  // raw copy of the selected antenna and the aligned pair, issue unit to correlator
  typedef struct packed {
    logic                  aligned_valid;
    ref_pos_t              aligned_odd;
    ref_pos_t              aligned_even;
    logic                  beat_valid;
    logic [WORD_IDX_W-1:0] round;
    logic [63:0]           data;
  } raw_beat_t;

  // accumulation result, correlator to tracker
  typedef enum logic [1:0] {
    RESULT_SEARCH_STEP = 2'd0,
    RESULT_SEARCH_DONE = 2'd1,
    RESULT_TRACK       = 2'd2
  } result_kind_e;

  typedef struct packed {
    logic                  valid;
    result_kind_e          kind;
    logic [WORD_IDX_W-1:0] word_end;
    logic signed [15:0]    best_lag;
    logic [MAG_W-1:0]      mag_early;
    logic [MAG_W-1:0]      mag_late;
  } corr_result_t;

  // control state
  typedef enum logic [1:0] {
    STATE_DISABLED = 2'd0,
    STATE_SEARCH   = 2'd1,
    STATE_TRACK    = 2'd2
  } state_e;

endpackage
