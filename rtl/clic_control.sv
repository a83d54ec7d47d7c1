// Front-end control

module clic_control (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 fe_reset_core,
  input  logic                 ul_overflow,
  input  logic                 tag_error,
  input  logic                 enabling,
  input  logic                 armed,
  input  logic                 tracking,

  input  logic                 cfg_search,
  input  logic [2:0]           cfg_ant_sel,
  input  logic [5:0]           cfg_lead,
  input  logic [31:0]          cfg_d_nom,
  input  logic [3:0]           cfg_mu_shift,
  input  logic [4:0]           cfg_trk_shift,

  input  logic [2:0]           count_select,
  input  logic                 clear_flags,
  input  logic                 packet_error,
  input  logic                 late_event,
  input  logic [15:0]          late_count,
  input  logic [15:0]          skipped_count,
  input  logic [15:0]          discarded_count,
  input  logic [15:0]          packet_error_count,
  input  logic [15:0]          block_count,
  input  logic [15:0]          offset_value,
  input  logic [9:0]           phase_value,
  input  logic [15:0]          best_lag_value,

  output logic                 enabled,
  output logic                 enable_ready,
  output logic                 timing_lost,
  output logic                 clearing,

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

  logic       fe_reset_q;
  logic       disabling;
  logic [8:0] clear_remaining;

  // Loss of uplink timing
  always_ff @(posedge clk) begin
    if (rst) begin
      fe_reset_q <= 1'b0;
    end
    else begin
      fe_reset_q <= fe_reset_core;
    end
  end

  assign timing_lost = tag_error || ul_overflow || (fe_reset_core && !fe_reset_q);
  assign disabling = enabled && (timing_lost || !armed);

  // Control state
  always_ff @(posedge clk) begin
    if (rst || disabling) begin
      enabled <= 1'b0;
    end
    else if (enabling) begin
      enabled <= 1'b1;
    end
  end

  // Buffer clear
  always_ff @(posedge clk) begin
    if (rst || timing_lost || disabling) begin
      clear_remaining <= 9'(CLEAR_LENGTH);
    end
    else if (clear_remaining != '0) begin
      clear_remaining <= clear_remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || timing_lost || disabling) begin
      clearing <= 1'b1;
    end
    else begin
      clearing <= clear_remaining > 9'd1;
    end
  end

  assign enable_ready = armed && !enabled && !clearing && !fe_reset_core;

  // Operating values, taken when an enable takes effect
  logic operating_clock;

  clock_gate u_operating_gate (
    .clk    (clk),
    .enable (enabling),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (operating_clock)
  );

  always_ff @(posedge operating_clock) begin
    if (rst) begin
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
    if (rst || disabling) begin
      corr_mode <= STATE_DISABLED;
    end
    else if (enabling) begin
      corr_mode <= cfg_search ? STATE_SEARCH : STATE_TRACK;
    end
  end

  // Status flags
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
      st_enabled <= enabled && !disabling || enabling;
      st_search <= (enabled && !disabling && !tracking) || (enabling && cfg_search);
      st_track <= (enabled && !disabling && tracking) || (enabling && !cfg_search);
      st_clearing <= clearing;
      st_timing_lost <= (st_timing_lost && !clear_flags) || timing_lost;
      st_ref_late <= (st_ref_late && !clear_flags) || late_event;
      st_pkt_error <= (st_pkt_error && !clear_flags) || packet_error;
      st_cfg_lost <= st_cfg_lost && !clear_flags;
    end
  end

  // Selected counter
  logic [15:0] count_value;

  always_comb begin
    case (count_select)
      3'd0: count_value = late_count;
      3'd1: count_value = skipped_count;
      3'd2: count_value = discarded_count;
      3'd3: count_value = packet_error_count;
      3'd4: count_value = block_count;
      3'd5: count_value = offset_value;
      3'd6: count_value = {6'd0, phase_value};
      default: count_value = best_lag_value;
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
