// Gokyo-CLIC correlator

module clic_correlator
  import clic_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  state_e       mode,
  input  logic [5:0]   lead,
  // The correlator takes the signs of the prompt values, the upper twelve
  // bits of each sample and no parity.
  /* verilator lint_off UNUSEDSIGNAL */
  input  raw_beat_t    raw_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output corr_result_t result
);

  localparam int LAG_W = 11;
  localparam int STEPS = (1024 + LANES - 1) / LANES;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int SWEEP_W = $clog2(PAIRS + 1);
  localparam logic signed [LAG_W-1:0] FIRST_STEP_LAG = LAG_W'(512 - LANES);
  localparam logic signed [LAG_W-1:0] LAST_STEP_LAG = LAG_W'(512 - LANES * STEPS);

  typedef struct packed {
    logic   empty;
    csign_t prompt;
    csign_t early;
    csign_t late;
  } position_signs_t;

  // Register the mode
  // Leaving the disabled state needs no action, because every register is
  // flushed while disabled. The lanes are cleared once on entry instead, so
  // that their clocks stay stopped.
  state_e mode_q;
  logic   disabled;
  logic   lane_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= STATE_DISABLED;
      lane_clear <= 1'b0;
    end
    else begin
      mode_q <= mode;
      lane_clear <= (mode == STATE_DISABLED) && (mode_q != STATE_DISABLED);
    end
  end

  assign disabled = (mode_q == STATE_DISABLED);

  // Hold the aligned pair of the round
  position_signs_t raw_even;
  position_signs_t raw_odd;
  position_signs_t aligned_even;
  position_signs_t aligned_odd;
  logic            aligned_last;

  always_comb begin
    raw_even.empty = raw_in.aligned_even.empty;
    raw_even.prompt.i_neg = raw_in.aligned_even.value.i[SAMPLE_W-1];
    raw_even.prompt.q_neg = raw_in.aligned_even.value.q[SAMPLE_W-1];
    raw_even.early = raw_in.aligned_even.early;
    raw_even.late = raw_in.aligned_even.late;
    raw_odd.empty = raw_in.aligned_odd.empty;
    raw_odd.prompt.i_neg = raw_in.aligned_odd.value.i[SAMPLE_W-1];
    raw_odd.prompt.q_neg = raw_in.aligned_odd.value.q[SAMPLE_W-1];
    raw_odd.early = raw_in.aligned_odd.early;
    raw_odd.late = raw_in.aligned_odd.late;
  end

  always_ff @(posedge clk) begin
    if (raw_in.aligned_valid) begin
      aligned_even <= raw_even;
      aligned_odd <= raw_odd;
      aligned_last <= raw_in.aligned_even.last || raw_in.aligned_odd.last;
    end
  end

  // Hold the raw beat, scaled by 1/16
  logic                    beat_valid;
  logic [WORD_IDX_W-1:0]   beat_round;
  logic signed [11:0]      even_i;
  logic signed [11:0]      even_q;
  logic signed [11:0]      odd_i;
  logic signed [11:0]      odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= raw_in.beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_in.beat_valid) begin
      beat_round <= raw_in.round;
      even_i <= raw_in.data[15:4];
      even_q <= raw_in.data[31:20];
      odd_i <= raw_in.data[47:36];
      odd_q <= raw_in.data[63:52];
    end
  end

  // Decide the word
  // An accumulation runs from its start word to the first word with a last
  // mark. The words up to the next start are not accumulated.
  logic                         tracking;
  logic                         active;
  logic                         search_done;
  logic [WORD_IDX_W-1:0]        start_word;
  logic signed [WORD_IDX_W-1:0] start_distance;
  logic signed [LAG_W-1:0]      step_lag;
  logic                         accumulate;
  logic                         word_ends;
  logic                         last_step;
  logic                         step_ends;

  assign tracking = (mode_q == STATE_TRACK) || search_done;
  assign start_distance = beat_round - start_word;
  assign accumulate = active || (start_distance >= 0);
  assign word_ends = accumulate && aligned_last;
  assign last_step = (step_lag == LAST_STEP_LAG);
  assign step_ends = beat_valid && !disabled && word_ends && !tracking;

  always_ff @(posedge clk) begin
    if (rst || disabled) begin
      active <= 1'b0;
      start_word <= '0;
      search_done <= 1'b0;
      step_lag <= FIRST_STEP_LAG;
    end
    else if (beat_valid) begin
      active <= accumulate && !aligned_last;
      if (word_ends) begin
        start_word <= beat_round + WORD_IDX_W'(4) + WORD_IDX_W'(lead / 2);
      end
      if (step_ends) begin
        step_lag <= step_lag - LAG_W'(LANES);
        search_done <= last_step;
      end
    end
  end

  // Keep the word's decisions for its four steps
  logic                  word_accumulate;
  logic                  word_track;
  logic                  word_closes;
  position_signs_t       word_odd;
  logic [WORD_IDX_W-1:0] word_end;
  result_kind_e          kind;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      word_accumulate <= accumulate;
      word_track <= tracking;
      word_closes <= word_ends;
      word_odd <= aligned_odd;
      if (word_ends) begin
        word_end <= beat_round;
        if (tracking) begin
          kind <= RESULT_TRACK;
        end
        else if (last_step) begin
          kind <= RESULT_SEARCH_DONE;
        end
        else begin
          kind <= RESULT_SEARCH_STEP;
        end
      end
    end
  end

  // Step through the positions and axes
  // Step 0 is the real axis of the even position, then its imaginary axis,
  // then the same for the odd position. Step 0 is loaded in the cycle after
  // the beat, steps 1 to 3 in the following cycles.
  logic       sequencing;
  logic [1:0] step_count;
  logic       load;
  logic [1:0] load_step;

  always_ff @(posedge clk) begin
    if (rst || disabled) begin
      sequencing <= 1'b0;
      step_count <= '0;
    end
    else if (beat_valid) begin
      sequencing <= 1'b1;
      step_count <= 2'd1;
    end
    else if (sequencing) begin
      sequencing <= (step_count != 2'd3);
      step_count <= step_count + 2'd1;
    end
  end

  assign load = (beat_valid || sequencing) && !disabled;
  assign load_step = beat_valid ? 2'd0 : step_count;

  // Broadcast one axis of one position to the lanes
  // With a = i + q and b = i - q, a lane adds a or b on the real axis and
  // -b or a on the imaginary axis, negated for a negative real sign.
  logic               step_valid;
  logic [1:0]         step;
  logic [12:0]        step_first;
  logic [12:0]        step_second;
  position_signs_t    step_signs;
  logic signed [11:0] load_i;
  logic signed [11:0] load_q;
  logic signed [12:0] load_sum;
  logic signed [12:0] load_difference;
  logic signed [12:0] load_negated_difference;

  assign load_i = load_step[1] ? odd_i : even_i;
  assign load_q = load_step[1] ? odd_q : even_q;
  assign load_sum = 13'(load_i) + 13'(load_q);
  assign load_difference = 13'(load_i) - 13'(load_q);
  assign load_negated_difference = 13'(load_q) - 13'(load_i);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step <= load_step;
      step_first <= load_step[0] ? load_negated_difference : load_sum;
      step_second <= load_step[0] ? load_sum : load_difference;
      if (load_step == 2'd0) begin
        step_signs <= aligned_even;
      end
      if (load_step == 2'd2) begin
        step_signs <= word_odd;
      end
    end
  end

  // Shift the prompt signs
  // Bit k holds s(p - 1 - k) while position p is in the lanes. The history
  // advances after the imaginary step of each position.
  logic [LANES-2:0] history_i_neg;
  logic [LANES-2:0] history_q_neg;
  logic [LANES-2:0] history_empty;

  always_ff @(posedge clk) begin
    if (rst || disabled) begin
      history_i_neg <= '0;
      history_q_neg <= '0;
      history_empty <= '1;
    end
    else if (step_valid && step[0]) begin
      history_i_neg <= {history_i_neg[LANES-3:0], step_signs.prompt.i_neg};
      history_q_neg <= {history_q_neg[LANES-3:0], step_signs.prompt.q_neg};
      history_empty <= {history_empty[LANES-3:0], step_signs.empty};
    end
  end

  // Sweep the lanes into the peak search, two lanes a cycle
  // Lanes 0 and 1 double as the early and late accumulators in tracking, so
  // a tracking sweep takes one cycle.
  logic [SWEEP_W-1:0] sweep_remaining;
  logic               sweeping;
  logic               sweep_track;

  assign sweeping = (sweep_remaining != '0);
  assign sweep_track = (kind == RESULT_TRACK);

  always_ff @(posedge clk) begin
    if (rst || disabled) begin
      sweep_remaining <= '0;
    end
    else if (step_valid && (step == 2'd3) && word_accumulate && word_closes) begin
      sweep_remaining <= sweep_track ? SWEEP_W'(1) : SWEEP_W'(PAIRS);
    end
    else if (sweeping) begin
      sweep_remaining <= sweep_remaining - SWEEP_W'(1);
    end
  end

  // Enable the lane clocks
  logic             lane_process;
  logic             track_lanes_enable;
  logic             search_lanes_enable;
  logic [LANES-1:0] lane_enable;
  logic             lane_reset;

  assign lane_process = step_valid && word_accumulate;
  assign track_lanes_enable = lane_process || sweeping;
  assign search_lanes_enable = (lane_process && !word_track) || (sweeping && !sweep_track);
  assign lane_enable = {{(LANES - 2){search_lanes_enable}}, {2{track_lanes_enable}}};
  assign lane_reset = rst || lane_clear;

  // Select the lane signs
  // Lane l takes s(p - l). In tracking, lanes 0 and 1 take the early and late
  // signs of p instead.
  logic [LANES-1:0] lane_i_neg;
  logic [LANES-1:0] lane_q_neg;
  logic [LANES-1:0] lane_empty;

  always_comb begin
    lane_i_neg = {history_i_neg, step_signs.prompt.i_neg};
    lane_q_neg = {history_q_neg, step_signs.prompt.q_neg};
    lane_empty = {history_empty, step_signs.empty};
    if (word_track) begin
      lane_i_neg[1:0] = {step_signs.late.i_neg, step_signs.early.i_neg};
      lane_q_neg[1:0] = {step_signs.late.q_neg, step_signs.early.q_neg};
      lane_empty[1] = step_signs.empty;
    end
  end

  // Lanes
  // A sweep shifts each pair two lanes toward lane 0 and zeros behind it.
  wire [ACC_W-1:0] chain_re [LANES+2];
  wire [ACC_W-1:0] chain_im [LANES+2];

  assign chain_re[LANES] = '0;
  assign chain_im[LANES] = '0;
  assign chain_re[LANES+1] = '0;
  assign chain_im[LANES+1] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clic_corr_lane u_lane (
      .clk       (clk),
      .rst       (lane_reset),
      .scan_en   (scan_en),
      .enable    (lane_enable[lane]),
      .shift     (sweeping),
      .shift_re  (chain_re[lane+2]),
      .shift_im  (chain_im[lane+2]),
      .sign      ({lane_q_neg[lane], lane_i_neg[lane]}),
      .sign_empty(lane_empty[lane]),
      .first     (step_first),
      .second    (step_second),
      .acc_re    (chain_re[lane]),
      .acc_im    (chain_im[lane])
    );
  end

  // Peak search and magnitudes
  logic                    peak_done;
  logic signed [LAG_W-1:0] best_lag;
  logic [MAG_W-1:0]        best_magnitude;
  logic [MAG_W-1:0]        odd_magnitude;

  clic_corr_peak #(
    .LAG_W(LAG_W)
  ) u_peak (
    .clk           (clk),
    .rst           (rst),
    .flush         (disabled),
    .sample        (sweeping),
    .sample_last   (sweep_remaining == SWEEP_W'(1)),
    .track         (sweep_track),
    .even_re       (chain_re[0]),
    .even_im       (chain_im[0]),
    .odd_re        (chain_re[1]),
    .odd_im        (chain_im[1]),
    .lag_load      (step_ends),
    .lag_start     (step_lag),
    .done          (peak_done),
    .best_lag      (best_lag),
    .best_magnitude(best_magnitude),
    .odd_magnitude (odd_magnitude)
  );

  // Result
  always_comb begin
    result.valid = peak_done;
    result.kind = kind;
    result.word_end = word_end;
    result.best_lag = 16'(best_lag);
    result.mag_early = best_magnitude;
    result.mag_late = odd_magnitude;
  end

  // Check the beat spacing
  // A beat of the selected antenna must not arrive while the previous one is
  // still being stepped through the lanes.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(raw_in.beat_valid && (beat_valid || sequencing)));
      assert (!(step_ends && sweeping));
    end
  end

endmodule
