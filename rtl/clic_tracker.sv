// Delay tracker

module clic_tracker #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   enabled,
  input  logic                   enabled_next,
  input  logic                   enabling,
  input  logic                   timing_lost,
  input  logic                   config_write,
  input  logic                   search_live,
  input  logic [31:0]            d_nom_live,
  input  logic [9:0]             mu_init_live,
  input  logic [31:0]            d_nom_op,
  input  logic [4:0]             trk_shift_op,
  input  logic [4:0]             lead_half_op,

  input  clic_pkg::corr_result_t corr_result,

  input  logic                   round_tick,
  input  logic                   window_start,
  input  logic [15:0]            next_word,
  output logic [31:0]            word_d,
  output logic [9:0]             word_mu,
  output logic                   word_fir,
  output logic                   offsets_changed,

  output logic                   tracking_next,
  output logic                   track_start_valid,
  output logic [15:0]            track_start_word,

  input  logic                   clear_counters,
  output logic [15:0]            skipped_count_next,
  output logic [31:0]            d_current_next,
  output logic [9:0]             mu_current_next,
  output logic [15:0]            best_lag_next
);

  import clic_pkg::*;

  // Local reset, kept as this unit's own register
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  logic [15:0]        effect_word;
  logic               track_result;
  logic               discriminator_valid;
  logic signed [29:0] discriminator;
  logic [15:0]        discriminator_word;
  logic               step_valid;
  logic signed [7:0]  step;
  logic [15:0]        step_word;
  logic signed [29:0] shifted;
  logic signed [11:0] phase_sum;

  logic [31:0] d_current;
  logic [31:0] d_initial_next;
  logic [9:0]  mu_current;
  logic [9:0]  mu_initial;
  logic        tracking;
  logic [15:0] skipped_count;
  logic [15:0] best_lag_value;

  logic        pending_valid;
  logic [15:0] pending_word;
  logic [31:0] pending_d;
  logic [9:0]  pending_mu;
  logic        pending_done;
  logic        pending_search;
  logic [5:0]  pending_skip;
  logic [15:0] pending_lag;
  logic        pending_due;

  assign mu_initial = search_live ? '0 : mu_init_live;

  // Offsets at the enable, from the live registers
  always_comb begin
    d_initial_next = search_live ? d_nom_live + 32'(512 - LANES) : d_nom_live;
    if (rst_local) begin
      d_initial_next = '0;
    end
  end

  // Offsets for the next word
  // A result takes effect at the word it names and stays pending until the
  // pacer opens that word. The due flag is registered with the pending
  // values and follows the next word.
  logic        pending_write;
  logic [15:0] pending_word_d;
  logic [15:0] due_distance;
  logic [15:0] new_due_distance;
  logic        config_write_q;

  // The next word steps by one when a window starts in this cycle, so each
  // distance is compared for both cases and the start selects at the end.
  // A new result's distance is formed from three operands in one sum, with
  // the constant part E' - word_end kept in a register.
  logic [15:0] effect_bias;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      effect_bias <= '0;
    end
    else begin
      effect_bias <= -(16'd4 + {11'd0, lead_half_op});
    end
  end

  assign due_distance = next_word - pending_word;
  assign new_due_distance = step_valid ? next_word - step_word : next_word + effect_bias - corr_result.word_end;

  logic pending_due_next;

  always_comb begin
    if (rst_local || !enabled) begin
      pending_due_next = 1'b0;
    end
    else if (pending_write) begin
      pending_due_next = window_start ? signed'(new_due_distance) >= -16'sd1 : signed'(new_due_distance) >= 16'sd0;
    end
    else if (window_start && pending_due) begin
      pending_due_next = 1'b0;
    end
    else begin
      pending_due_next = pending_valid && (window_start ? signed'(due_distance) >= -16'sd1 : signed'(due_distance) >= 16'sd0);
    end
  end

  always_ff @(posedge clk) begin
    pending_due <= pending_due_next;
  end

  // Warn the pacer of a register write before an enable
  // Until an enable takes effect the offsets follow the live registers, and
  // an enable in the cycle after a write already takes it, so the write holds
  // the pacer from its own cycle. While enabled a write changes no offset.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      config_write_q <= 1'b0;
    end
    else begin
      config_write_q <= config_write;
    end
  end

  assign offsets_changed = (config_write && !enabled && !enabling) || (config_write_q && !enabled);

  always_comb begin
    if (!enabled) begin
      word_mu = mu_initial;
      word_fir = !search_live;
    end
    else if (pending_due) begin
      word_mu = pending_mu;
      word_fir = tracking || pending_done;
    end
    else begin
      word_mu = mu_current;
      word_fir = tracking;
    end
  end

  // Loop filter
  // Stage 1 holds the discriminator, stage 2 the clamped step, and the
  // pending register is the phase register.


  assign effect_word = corr_result.word_end + 16'd4 + {11'd0, lead_half_op};
  assign track_result = enabled && corr_result.valid && corr_result.kind == RESULT_TRACK;
  assign shifted = discriminator >>> trk_shift_op;
  assign phase_sum = signed'({2'b00, mu_current}) + 12'(step);

  always_ff @(posedge clk) begin
    if (rst_local || !enabled) begin
      discriminator_valid <= 1'b0;
      step_valid <= 1'b0;
      discriminator <= '0;
      discriminator_word <= '0;
      step <= '0;
      step_word <= '0;
    end
    else begin
      discriminator_valid <= track_result;
      if (track_result) begin
        discriminator <= signed'({1'b0, corr_result.mag_early}) - signed'({1'b0, corr_result.mag_late});
        discriminator_word <= effect_word;
      end
      step_valid <= discriminator_valid;
      if (discriminator_valid) begin
        if (shifted > 30'sd64) begin
          step <= 8'sd64;
        end
        else if (shifted < -30'sd64) begin
          step <= -8'sd64;
        end
        else begin
          step <= shifted[7:0];
        end
        step_word <= discriminator_word;
      end
    end
  end

  // Pending update
  logic        search_step;
  logic        search_done;
  logic [31:0] track_d;
  logic [5:0]  track_skip;

  assign search_step = corr_result.valid && corr_result.kind == RESULT_SEARCH_STEP;
  assign search_done = corr_result.valid && corr_result.kind == RESULT_SEARCH_DONE;
  assign pending_write = step_valid || search_step || search_done;
  assign pending_word_d = step_valid ? step_word : effect_word;

  // wrap the phase
  always_comb begin
    track_d = d_current;
    track_skip = '0;
    if (phase_sum >= 12'sd1024) begin
      track_d = d_current + 32'd1;
    end
    else if (phase_sum < 12'sd0) begin
      track_d = d_current - 32'd1;
      track_skip = 6'd1;
    end
  end

  logic [31:0] pending_d_next;

  always_comb begin
    pending_d_next = pending_d;
    if (rst_local || !enabled) begin
      pending_d_next = '0;
    end
    else if (pending_write) begin
      if (step_valid) begin
        pending_d_next = track_d;
      end
      else begin
        pending_d_next = search_done ? d_nom_op + 32'(corr_result.best_lag) : d_current - 32'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_d <= pending_d_next;
    if (rst_local || !enabled) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
      pending_mu <= '0;
      pending_skip <= '0;
      pending_done <= 1'b0;
      pending_search <= 1'b0;
      pending_lag <= '0;
    end
    else if (pending_write) begin
      pending_valid <= 1'b1;
      pending_word <= pending_word_d;
      pending_done <= !step_valid && search_done;
      pending_search <= !step_valid;
      if (step_valid) begin
        pending_mu <= 10'(phase_sum);
        pending_skip <= track_skip;
      end
      else begin
        pending_mu <= '0;
        pending_skip <= search_done ? 6'd0 : 6'(LANES);
        pending_lag <= corr_result.best_lag;
      end
    end
    else if (window_start && pending_due) begin
      pending_valid <= 1'b0;
    end
  end

  // Offsets in effect, taken from the operating values at the enable
  always_comb begin
    d_current_next = d_current;
    mu_current_next = mu_current;
    best_lag_next = best_lag_value;
    if (rst_local || timing_lost) begin
      d_current_next = d_nom_op;
      mu_current_next = '0;
      best_lag_next = '0;
    end
    else if (enabling) begin
      d_current_next = d_initial_next;
      mu_current_next = mu_initial;
      if (search_live) begin
        best_lag_next = '0;
      end
    end
    else if (window_start) begin
      d_current_next = word_d;
      mu_current_next = word_mu;
      if (enabled && pending_due && pending_search) begin
        best_lag_next = pending_lag;
      end
    end
  end

  // Offset for the next word
  // The offset is registered from its value one cycle ahead, so that the
  // pacer's anchor subtraction starts at a register.
  logic [31:0] word_d_next;

  always_comb begin
    if (!enabled_next) begin
      word_d_next = d_initial_next;
    end
    else if (pending_due_next) begin
      word_d_next = pending_d_next;
    end
    else begin
      word_d_next = d_current_next;
    end
  end

  always_ff @(posedge clk) begin
    word_d <= word_d_next;
    d_current <= d_current_next;
    mu_current <= mu_current_next;
    best_lag_value <= best_lag_next;
  end

  // Tracking start
  always_comb begin
    tracking_next = tracking;
    if (rst_local || (!enabled && !enabling)) begin
      tracking_next = 1'b0;
    end
    else if (enabling) begin
      tracking_next = !search_live;
    end
    else if (window_start && pending_due && pending_done) begin
      tracking_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    tracking <= tracking_next;
    if (rst_local || (!enabled && !enabling)) begin
      track_start_valid <= 1'b0;
      track_start_word <= '0;
    end
    else if (enabling) begin
      track_start_valid <= 1'b0;
    end
    else if (window_start && pending_due && pending_done) begin
      track_start_valid <= 1'b1;
      track_start_word <= next_word;
    end
  end

  // Skipped anchors
  // A fall of D by one (a downward wrap) or by LANES (a search step) jumps
  // over as many anchors when it takes effect.
  logic [16:0] skipped_sum;

  assign skipped_sum = {1'b0, skipped_count} + {11'd0, pending_skip};

  always_comb begin
    skipped_count_next = skipped_count;
    if (rst_local || clear_counters) begin
      skipped_count_next = '0;
    end
    else if (enabled && window_start && pending_due) begin
      skipped_count_next = skipped_sum[16] ? 16'hFFFF : skipped_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    skipped_count <= skipped_count_next;
  end

  // Loop bound
  // The discriminator register reaches the phase register in two cycles.
  // The count below checks the bound of eight.
  logic [3:0] loop_cycles;
  logic       loop_busy;

  always_ff @(posedge clk) begin
    if (rst_local || !enabled) begin
      loop_busy <= 1'b0;
      loop_cycles <= '0;
    end
    else if (track_result) begin
      loop_busy <= 1'b1;
      loop_cycles <= '0;
    end
    else if (step_valid) begin
      loop_busy <= 1'b0;
    end
    else if (loop_busy) begin
      loop_cycles <= loop_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local && loop_busy) begin
      assert (loop_cycles < 4'd8);
    end
  end

  // Result deadline
  // A result must sit in the phase register for three cycles before the tick
  // that opens the word it names, because the pacer prepares that word's
  // anchor and flags from it. Otherwise the window opens late or with the
  // old offsets.
  logic [1:0]  pending_age;
  logic        result_late;

  always_ff @(posedge clk) begin
    if (rst_local || !pending_valid || pending_write) begin
      pending_age <= '0;
    end
    else if (pending_age != 2'd3) begin
      pending_age <= pending_age + 2'd1;
    end
  end

  assign result_late = enabled && (
    (corr_result.valid && signed'(effect_word - next_word) < 16'sd0) ||
    (round_tick && corr_result.valid && effect_word == next_word) ||
    (round_tick && discriminator_valid && discriminator_word == next_word) ||
    (round_tick && step_valid && step_word == next_word) ||
    (round_tick && pending_valid && pending_word == next_word && pending_age != 2'd3) ||
    (window_start && pending_due && pending_word != next_word));

  always_ff @(posedge clk) begin
    if (!rst_local) begin
      assert (!result_late);
    end
  end

endmodule
