// Gokyo-CLIC front end

module clic_front #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   fe_reset_core,
  input  logic                   ul_overflow,

  input  logic                   fifo_valid,
  input  logic [66:0]            fifo_data,
  output logic                   fifo_pop,

  input  logic                   ref_valid,
  input  logic [31:0]            ref_data,
  output logic                   ref_ready,

  output logic                   st_enabled,
  output logic                   st_search,
  output logic                   st_track,
  output logic                   st_clearing,
  output logic                   st_timing_lost,
  output logic                   st_ref_late,
  output logic                   st_pkt_error,
  output logic                   st_cfg_lost,
  output logic [15:0]            st_count,

  output clic_pkg::ul_beat_t     ul_bus,
  output clic_pkg::ref_word_t    ref_bus,
  output clic_pkg::raw_beat_t    raw_bus,
  input  clic_pkg::corr_result_t corr_result,

  output logic                   slice_clear,
  output logic [3:0]             mu_shift,
  output clic_pkg::state_e       corr_mode,
  output logic [5:0]             corr_lead
);

  import clic_pkg::*;

  // The reference port registers each word before the units see it, so the
  // units run one cycle behind the port. The uplink beats are registered
  // after the pop and their tags are checked one cycle ahead of the units.
  // Ready and the status outputs are registered at the port's time from the
  // signals named _next, which give the units' state one cycle ahead. Each
  // unit registers its own copy of the reset, so that no wide logic starts
  // at the synchronizer.

  // Control
  logic        enabled;
  logic        enabled_next;
  logic        enabling_next;
  logic        enable_ready;
  logic        enabling;
  logic        timing_lost;
  logic        clearing;
  logic        clearing_next;
  logic        tag_error;
  logic        tag_error_next;
  logic        tick_candidate_next;
  logic        round_tick;
  logic        round_tick_next;
  logic        active_next;
  logic [2:0]  op_ant_sel;
  logic [5:0]  op_lead;
  logic [31:0] op_d_nom;
  logic [3:0]  op_mu_shift;
  logic [4:0]  op_trk_shift;

  // Decoder
  logic        armed;
  logic        armed_next;
  logic [31:0] ref_word;
  logic        sample_transfer;
  logic        sample_control;
  logic        marker_transfer;
  logic        open_request;
  logic        open_check;
  logic        open_accept;
  logic [31:0] open_start;
  logic [12:0] open_count;
  logic        block_open;
  logic        block_open_next;
  logic        take_stay_next;
  logic        take_moved_next;
  logic        cfg_search;
  logic        cfg_search_next;
  logic [2:0]  cfg_ant_sel;
  logic [5:0]  cfg_lead;
  logic [31:0] cfg_d_nom;
  logic [3:0]  cfg_mu_shift;
  logic [4:0]  cfg_trk_shift;
  logic [9:0]  cfg_mu_init;
  logic [2:0]  count_select_next;
  logic        clear_counters;
  logic        clear_flags_next;
  logic        clear_counters_next;
  logic        packet_error_next;
  logic [15:0] discarded_count;
  logic [15:0] packet_error_count;
  logic [15:0] block_count;

  // Pacer and tracker
  logic [31:0]      word_d;
  logic             offsets_changed;
  logic             config_write;
  logic [9:0]       word_mu;
  logic             word_fir;
  logic             window_start;
  logic [15:0]      next_word;
  logic             interp_start;
  logic [4:0][31:0] slot_value;
  logic [3:0]       mask_even;
  logic [3:0]       mask_odd;
  logic             empty_even;
  logic             empty_odd;
  logic             parity_even;
  logic             parity_odd;
  logic             last_even;
  logic             last_odd;
  logic [9:0]       interp_mu;
  logic [15:0]      interp_word;
  logic             interp_fir;
  logic             late_event_next;
  logic [15:0]      late_count;
  logic             tracking_next;
  logic             track_start_valid;
  logic [15:0]      track_start_word;
  logic [15:0]      skipped_count_next;
  logic [31:0]      d_current_next;
  logic [9:0]       mu_current_next;
  logic [15:0]      best_lag_next;

  // Ring
  logic     ring_write;
  ref_pos_t ring_even;
  ref_pos_t ring_odd;
  ref_pos_t aligned_even;
  ref_pos_t aligned_odd;

  clic_control u_control (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .fe_reset_core      (fe_reset_core),
    .ul_overflow        (ul_overflow),
    .tag_error          (tag_error),
    .tag_error_next     (tag_error_next),
    .enabling           (enabling),
    .tick_candidate_next(tick_candidate_next),
    .armed              (armed),
    .armed_next         (armed_next),
    .tracking_next      (tracking_next),
    .cfg_search         (cfg_search),
    .cfg_search_next    (cfg_search_next),
    .cfg_ant_sel        (cfg_ant_sel),
    .cfg_lead           (cfg_lead),
    .cfg_d_nom          (cfg_d_nom),
    .cfg_mu_shift       (cfg_mu_shift),
    .cfg_trk_shift      (cfg_trk_shift),
    .count_select_next  (count_select_next),
    .clear_flags_next   (clear_flags_next),
    .packet_error_next  (packet_error_next),
    .late_event_next    (late_event_next),
    .late_count         (late_count),
    .skipped_count_next (skipped_count_next),
    .discarded_count    (discarded_count),
    .packet_error_count (packet_error_count),
    .block_count        (block_count),
    .d_current_next     (d_current_next),
    .mu_current_next    (mu_current_next),
    .best_lag_next      (best_lag_next),
    .enabled            (enabled),
    .enabled_next       (enabled_next),
    .enabling_next      (enabling_next),
    .enable_ready       (enable_ready),
    .timing_lost        (timing_lost),
    .clearing           (clearing),
    .clearing_next      (clearing_next),
    .op_ant_sel         (op_ant_sel),
    .op_lead            (op_lead),
    .op_d_nom           (op_d_nom),
    .op_mu_shift        (op_mu_shift),
    .op_trk_shift       (op_trk_shift),
    .corr_mode          (corr_mode),
    .st_enabled         (st_enabled),
    .st_search          (st_search),
    .st_track           (st_track),
    .st_clearing        (st_clearing),
    .st_timing_lost     (st_timing_lost),
    .st_ref_late        (st_ref_late),
    .st_pkt_error       (st_pkt_error),
    .st_cfg_lost        (st_cfg_lost),
    .st_count           (st_count)
  );

  assign slice_clear = clearing;
  assign mu_shift = op_mu_shift;
  assign corr_lead = op_lead;

  clic_issue u_issue (
    .clk                (clk),
    .rst                (rst),
    .fe_reset_core      (fe_reset_core),
    .ul_overflow        (ul_overflow),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .enable_ready       (enable_ready),
    .enabled            (enabled),
    .search_live        (cfg_search),
    .ant_sel_live       (cfg_ant_sel),
    .ant_sel_op         (op_ant_sel),
    .track_start_valid  (track_start_valid),
    .track_start_word   (track_start_word),
    .aligned_even       (aligned_even),
    .aligned_odd        (aligned_odd),
    .tick_candidate_next(tick_candidate_next),
    .tag_error_next     (tag_error_next),
    .round_tick         (round_tick),
    .enabling           (enabling),
    .tag_error          (tag_error),
    .ul_bus             (ul_bus),
    .raw_bus            (raw_bus)
  );

  // Tick as the port sees it
  assign active_next = enabled_next || enabling_next;
  assign round_tick_next = tick_candidate_next && active_next;

  clic_decoder u_decoder (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_ready          (ref_ready),
    .clearing_next      (clearing_next),
    .timing_lost        (timing_lost),
    .enabling           (enabling),
    .block_open         (block_open),
    .block_open_next    (block_open_next),
    .take_stay_next     (take_stay_next),
    .take_moved_next    (take_moved_next),
    .ref_word           (ref_word),
    .sample_transfer    (sample_transfer),
    .sample_control     (sample_control),
    .marker_transfer    (marker_transfer),
    .open_request       (open_request),
    .open_check         (open_check),
    .open_accept        (open_accept),
    .open_start         (open_start),
    .open_count         (open_count),
    .config_write       (config_write),
    .armed              (armed),
    .armed_next         (armed_next),
    .cfg_search         (cfg_search),
    .cfg_search_next    (cfg_search_next),
    .cfg_ant_sel        (cfg_ant_sel),
    .cfg_lead           (cfg_lead),
    .cfg_d_nom          (cfg_d_nom),
    .cfg_mu_shift       (cfg_mu_shift),
    .cfg_trk_shift      (cfg_trk_shift),
    .cfg_mu_init        (cfg_mu_init),
    .count_select_next  (count_select_next),
    .clear_counters     (clear_counters),
    .clear_flags_next   (clear_flags_next),
    .clear_counters_next(clear_counters_next),
    .packet_error_next  (packet_error_next),
    .discarded_count    (discarded_count),
    .packet_error_count (packet_error_count),
    .block_count        (block_count)
  );

  clic_pacer u_pacer (
    .clk                (clk),
    .rst                (rst),
    .enabled            (enabled),
    .enabling           (enabling),
    .round_tick         (round_tick),
    .round_tick_next    (round_tick_next),
    .active_next        (active_next),
    .lead_half          (cfg_lead[5:1]),
    .armed              (armed),
    .sample_transfer    (sample_transfer),
    .sample_control     (sample_control),
    .marker_transfer    (marker_transfer),
    .open_request       (open_request),
    .open_check         (open_check),
    .open_accept        (open_accept),
    .open_start         (open_start),
    .open_count         (open_count),
    .ref_word           (ref_word),
    .block_open         (block_open),
    .block_open_next    (block_open_next),
    .take_stay_next     (take_stay_next),
    .take_moved_next    (take_moved_next),
    .word_d             (word_d),
    .offsets_changed    (offsets_changed),
    .word_mu            (word_mu),
    .word_fir           (word_fir),
    .window_start       (window_start),
    .next_word          (next_word),
    .interp_start       (interp_start),
    .slot_value         (slot_value),
    .mask_even          (mask_even),
    .mask_odd           (mask_odd),
    .empty_even         (empty_even),
    .empty_odd          (empty_odd),
    .parity_even        (parity_even),
    .parity_odd         (parity_odd),
    .last_even          (last_even),
    .last_odd           (last_odd),
    .interp_mu          (interp_mu),
    .interp_word        (interp_word),
    .interp_fir         (interp_fir),
    .clear_counters_next(clear_counters_next),
    .late_event_next    (late_event_next),
    .late_count         (late_count)
  );

  clic_interp u_interp (
    .clk         (clk),
    .rst         (rst),
    .flush       (!enabled && !enabling),
    .start       (interp_start),
    .slot_value  (slot_value),
    .mask_even   (mask_even),
    .mask_odd    (mask_odd),
    .empty_even  (empty_even),
    .empty_odd   (empty_odd),
    .parity_even (parity_even),
    .parity_odd  (parity_odd),
    .last_even   (last_even),
    .last_odd    (last_odd),
    .mu          (interp_mu),
    .word        (interp_word),
    .fir         (interp_fir),
    .release_word(ref_bus),
    .ring_write  (ring_write),
    .ring_even   (ring_even),
    .ring_odd    (ring_odd)
  );

  clic_ring u_ring (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enabling    (enabling),
    .round_tick  (round_tick),
    .lead_half   (cfg_lead[5:1]),
    .write       (ring_write),
    .write_even  (ring_even),
    .write_odd   (ring_odd),
    .aligned_even(aligned_even),
    .aligned_odd (aligned_odd)
  );

  clic_tracker #(
    .LANES(LANES)
  ) u_tracker (
    .clk               (clk),
    .rst               (rst),
    .enabled           (enabled),
    .enabled_next      (enabled_next),
    .enabling          (enabling),
    .timing_lost       (timing_lost),
    .config_write      (config_write),
    .search_live       (cfg_search),
    .d_nom_live        (cfg_d_nom),
    .mu_init_live      (cfg_mu_init),
    .d_nom_op          (op_d_nom),
    .trk_shift_op      (op_trk_shift),
    .lead_half_op      (op_lead[5:1]),
    .corr_result       (corr_result),
    .round_tick        (round_tick),
    .window_start      (window_start),
    .next_word         (next_word),
    .word_d            (word_d),
    .word_mu           (word_mu),
    .word_fir          (word_fir),
    .offsets_changed   (offsets_changed),
    .tracking_next     (tracking_next),
    .track_start_valid (track_start_valid),
    .track_start_word  (track_start_word),
    .clear_counters    (clear_counters),
    .skipped_count_next(skipped_count_next),
    .d_current_next    (d_current_next),
    .mu_current_next   (mu_current_next),
    .best_lag_next     (best_lag_next)
  );

endmodule
