// Front-end control

module clic_control (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 fe_reset_core,
  input  logic                 ul_overflow,
  input  logic                 tag_error,
  input  logic                 tag_error_next,
  input  logic                 enabling,
  input  logic                 tick_candidate_next,
  input  logic                 armed,
  input  logic                 armed_next,
  input  logic                 tracking_next,

  input  logic                 cfg_search,
  input  logic                 cfg_search_next,
  input  logic [2:0]           cfg_ant_sel,
  input  logic [5:0]           cfg_lead,
  input  logic [31:0]          cfg_d_nom,
  input  logic [3:0]           cfg_mu_shift,
  input  logic [4:0]           cfg_trk_shift,

  input  logic [2:0]           count_select_next,
  input  logic                 clear_flags_next,
  input  logic                 packet_error_next,
  input  logic                 late_event_next,
  input  logic [15:0]          late_count,
  input  logic [15:0]          skipped_count_next,
  input  logic [15:0]          discarded_count,
  input  logic [15:0]          packet_error_count,
  input  logic [15:0]          block_count,
  input  logic [31:0]          d_current_next,
  input  logic [9:0]           mu_current_next,
  input  logic [15:0]          best_lag_next,

  output logic                 enabled,
  output logic                 enabled_next,
  output logic                 enabling_next,
  output logic                 enable_ready,
  output logic                 timing_lost,
  output logic                 clearing,
  output logic                 clearing_next,

  output logic [2:0]           op_ant_sel,
  output logic [5:0]           op_lead,
  output logic [31:0]          op_d_nom,
  output logic [3:0]           op_mu_shift,
  output logic [4:0]           op_trk_shift,
  output clic_pkg::state_e     corr_mode,

  output logic                 st_enabled,
  output logic                 st_search,
  output logic                 st_track,
  output logic                 st_clearing,
  output logic                 st_timing_lost,
  output logic                 st_ref_late,
  output logic                 st_pkt_error,
  output logic                 st_cfg_lost,
  output logic [15:0]          st_count
);

  import clic_pkg::*;

  // The slices clear 256 words and need 12 more cycles for their pipeline.
  localparam int CLEAR_LENGTH = CLEAR_CYCLES + 12;

  // Local reset, kept as this unit's own register
  // The unit runs one cycle behind the reference port. The status outputs
  // are registered at the port's time from the _next signals, which give the
  // unit's state one cycle ahead.
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Delay the front-end inputs to the unit's time
  logic fe_reset_delayed;
  logic fe_reset_q;
  logic overflow_delayed;
  logic disabling;
  logic [8:0] clear_remaining;

  // Plain delays of inputs that are defined in every cycle
  always_ff @(posedge clk) begin
    fe_reset_delayed <= fe_reset_core;
    overflow_delayed <= ul_overflow;
  end

  // Loss of uplink timing
  always_ff @(posedge clk) begin
    if (rst_local) begin
      fe_reset_q <= 1'b0;
    end
    else begin
      fe_reset_q <= fe_reset_delayed;
    end
  end

  assign timing_lost = tag_error || overflow_delayed || (fe_reset_delayed && !fe_reset_q);
  assign disabling = enabled && (timing_lost || !armed);

  // Control state
  always_comb begin
    enabled_next = enabled;
    if (rst_local || disabling) begin
      enabled_next = 1'b0;
    end
    else if (enabling) begin
      enabled_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    enabled <= enabled_next;
  end

  // Buffer clear
  always_ff @(posedge clk) begin
    if (rst_local || timing_lost || disabling) begin
      clear_remaining <= 9'(CLEAR_LENGTH);
    end
    else if (clear_remaining != '0) begin
      clear_remaining <= clear_remaining - 9'd1;
    end
  end

  assign clearing_next = rst_local || timing_lost || disabling || clear_remaining > 9'd1;

  always_ff @(posedge clk) begin
    clearing <= clearing_next;
  end


  // Operating values, taken when an enable takes effect
  logic operating_clock;

  clock_gate u_operating_gate (
    .clk    (clk),
    .enable (enabling),
    .rst    (rst_local),
    .scan_en(scan_en),
    .gclk   (operating_clock)
  );

  always_ff @(posedge operating_clock) begin
    if (rst_local) begin
      op_ant_sel <= '0;
      op_lead <= 6'd16;
      op_d_nom <= '0;
      op_mu_shift <= 4'd10;
      op_trk_shift <= 5'd12;
    end
    else begin
      op_ant_sel <= cfg_ant_sel;
      op_lead <= cfg_lead;
      op_d_nom <= cfg_d_nom;
      op_mu_shift <= cfg_mu_shift;
      op_trk_shift <= cfg_trk_shift;
    end
  end

  // Mode for the correlator
  always_ff @(posedge clk) begin
    if (rst_local || disabling) begin
      corr_mode <= STATE_DISABLED;
    end
    else if (enabling) begin
      corr_mode <= cfg_search ? STATE_SEARCH : STATE_TRACK;
    end
  end

  // Control state one cycle ahead
  logic        timing_lost_next;
  logic        disabling_next;
  logic        enable_ready_next;

  // The edge detector's register is cleared by the reset, so the first
  // cycle after a reset sees a front-end reset that is still held as an edge.
  assign timing_lost_next = tag_error_next || ul_overflow || (fe_reset_core && (rst_local || !fe_reset_delayed));
  assign disabling_next = enabled_next && (timing_lost_next || !armed_next);
  assign enable_ready_next = armed_next && !enabled_next && !clearing_next && !fe_reset_core;
  assign enabling_next = tick_candidate_next && enable_ready_next;

  // The enable condition is registered from its look-ahead, which equals
  // armed && !enabled && !clearing && !fe_reset_delayed in every cycle.
  always_ff @(posedge clk) begin
    enable_ready <= enable_ready_next;
  end

  // Status flags, at the port's time
  always_ff @(posedge clk) begin
    if (rst) begin
      st_enabled <= 1'b0;
      st_search <= 1'b0;
      st_track <= 1'b0;
      st_clearing <= 1'b1;
      st_timing_lost <= 1'b0;
      st_ref_late <= 1'b0;
      st_pkt_error <= 1'b0;
      st_cfg_lost <= 1'b1;
    end
    else begin
      st_enabled <= enabled_next && !disabling_next || enabling_next;
      st_search <= (enabled_next && !disabling_next && !tracking_next) || (enabling_next && cfg_search_next);
      st_track <= (enabled_next && !disabling_next && tracking_next) || (enabling_next && !cfg_search_next);
      st_clearing <= clearing_next;
      st_timing_lost <= (st_timing_lost && !clear_flags_next) || timing_lost_next;
      st_ref_late <= (st_ref_late && !clear_flags_next) || late_event_next;
      st_pkt_error <= (st_pkt_error && !clear_flags_next) || packet_error_next;
      st_cfg_lost <= st_cfg_lost && !clear_flags_next;
    end
  end

  // Selected counter, at the port's time
  logic [31:0] op_d_nom_next;
  logic [15:0] count_value;

  assign op_d_nom_next = rst_local ? '0 : enabling ? cfg_d_nom : op_d_nom;

  always_comb begin
    case (count_select_next)
      3'd0: count_value = late_count;
      3'd1: count_value = skipped_count_next;
      3'd2: count_value = discarded_count;
      3'd3: count_value = packet_error_count;
      3'd4: count_value = block_count;
      3'd5: count_value = 16'(d_current_next - op_d_nom_next);
      3'd6: count_value = {6'd0, mu_current_next};
      default: count_value = best_lag_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_count <= '0;
    end
    else begin
      st_count <= count_value;
    end
  end

endmodule
