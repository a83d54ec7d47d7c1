// Uplink issue unit

module clic_issue (
  input  logic                clk,
  input  logic                rst,

  input  logic                fe_reset_core,
  input  logic                ul_overflow,
  input  logic                fifo_valid,
  input  logic [66:0]         fifo_data,
  output logic                fifo_pop,

  input  logic                enable_ready,
  input  logic                enabled,
  input  logic                search_live,
  input  logic [2:0]          ant_sel_live,
  input  logic [2:0]          ant_sel_op,
  input  logic                track_start_valid,
  input  logic [15:0]         track_start_word,
  input  clic_pkg::ref_pos_t  aligned_even,
  input  clic_pkg::ref_pos_t  aligned_odd,

  output logic                tick_candidate_next,
  output logic                tag_error_next,
  output logic                round_tick,
  output logic                enabling,
  output logic                tag_error,
  output clic_pkg::ul_beat_t  ul_bus,
  output clic_pkg::raw_beat_t raw_bus
);

  import clic_pkg::*;

  typedef enum logic [1:0] {
    ORDER_DROP,
    ORDER_WAIT,
    ORDER_CHECK
  } order_e;

  // Local reset, kept as this unit's own register
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Pop at most every second cycle
  logic pop_wait;

  assign fifo_pop = fifo_valid && !pop_wait && !fe_reset_core;

  always_ff @(posedge clk) begin
    if (rst || fe_reset_core) begin
      pop_wait <= 1'b0;
    end
    else begin
      pop_wait <= fifo_pop;
    end
  end

  // Register the popped beat
  // The read data of the FIFO goes straight into a register, and the tag is
  // checked one cycle later.
  logic        popped_valid;
  logic [66:0] popped_beat;
  logic [2:0]  tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_valid <= 1'b0;
    end
    else begin
      popped_valid <= fifo_pop;
    end
  end

  // Beat data, used only with its valid
  always_ff @(posedge clk) begin
    popped_beat <= fifo_data;
  end

  assign tag = popped_beat[66:64];

  // Check the tag order
  // This check runs one cycle ahead of the rest of the unit, which takes its
  // results from the registers below. The reset is folded in here, so that
  // the _next signals equal those registers one cycle later. After a reset beats are dropped until
  // tag 0. After a tag error or an overflow they pass uncancelled until tag 0.
  order_e     order;
  logic [2:0] expected_tag;
  logic       forward_next;
  logic       in_order_next;

  logic       checked_valid;

  assign checked_valid = popped_valid && !rst;
  assign forward_next = checked_valid && !(order == ORDER_DROP && tag != 3'd0);
  assign in_order_next = checked_valid && (order == ORDER_CHECK ? tag == expected_tag : tag == 3'd0);
  assign tag_error_next = checked_valid && order == ORDER_CHECK && tag != expected_tag;
  assign tick_candidate_next = in_order_next && tag == 3'd0;

  always_ff @(posedge clk) begin
    if (rst || fe_reset_core) begin
      order <= ORDER_DROP;
      expected_tag <= '0;
    end
    else begin
      if (in_order_next) begin
        order <= ORDER_CHECK;
        expected_tag <= tag + 3'd1;
      end
      else if (tag_error_next) begin
        order <= ORDER_WAIT;
      end
      if (ul_overflow && order == ORDER_CHECK) begin
        order <= ORDER_WAIT;
      end
    end
  end

  // Checked beat
  logic        forward;
  logic        in_order;
  logic        tick_candidate;
  logic [66:0] checked_beat;

  always_ff @(posedge clk) begin
    forward <= forward_next;
    in_order <= in_order_next;
    tag_error <= tag_error_next;
    tick_candidate <= tick_candidate_next;
  end

  // Beat data, used only with its valid
  always_ff @(posedge clk) begin
    checked_beat <= popped_beat;
  end

  // Rounds
  logic        active_beat;
  logic [15:0] round;
  logic [15:0] round_now;
  logic        first_round;
  logic        first_now;
  logic        track;
  logic        track_now;
  logic [2:0]  ant_sel_now;

  assign enabling = tick_candidate && enable_ready;
  assign round_tick = tick_candidate && (enabled || enabling);
  assign active_beat = in_order && (enabled || enabling);

  always_comb begin
    round_now = round;
    if (enabling) begin
      round_now = '0;
    end
    else if (round_tick) begin
      round_now = round + 16'd1;
    end
  end

  assign first_now = enabling || (first_round && !round_tick);
  assign track_now = (enabling && !search_live) ||
                     (track && !enabling) ||
                     (round_tick && track_start_valid && round_now == track_start_word);
  assign ant_sel_now = enabling ? ant_sel_live : ant_sel_op;

  always_ff @(posedge clk) begin
    if (rst_local || (!enabled && !enabling)) begin
      round <= '0;
      first_round <= 1'b0;
      track <= 1'b0;
    end
    else begin
      round <= round_now;
      first_round <= first_now;
      track <= track_now;
    end
  end

  // Uplink bus
  always_ff @(posedge clk) begin
    if (rst_local) begin
      ul_bus <= '0;
    end
    else begin
      ul_bus.valid <= forward;
      ul_bus.aligned_valid <= round_tick;
      if (forward) begin
        ul_bus.ant <= checked_beat[66:64];
        ul_bus.data <= checked_beat[63:0];
        ul_bus.cancel <= active_beat;
        ul_bus.first_round <= active_beat && first_now;
        ul_bus.track <= active_beat && track_now;
        ul_bus.round <= round_now;
      end
      if (round_tick) begin
        ul_bus.aligned_even <= aligned_even;
        ul_bus.aligned_odd <= aligned_odd;
      end
    end
  end

  // Raw copy for the correlator
  always_ff @(posedge clk) begin
    if (rst_local) begin
      raw_bus <= '0;
    end
    else begin
      raw_bus.aligned_valid <= round_tick;
      raw_bus.beat_valid <= active_beat && checked_beat[66:64] == ant_sel_now;
      if (active_beat) begin
        raw_bus.round <= round_now;
        raw_bus.data <= checked_beat[63:0];
      end
      if (round_tick) begin
        raw_bus.aligned_even <= aligned_even;
        raw_bus.aligned_odd <= aligned_odd;
      end
    end
  end

endmodule
