// Gokyo-CLIC top

module gokyo_clic #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,

  input  logic        ul_valid,
  input  logic [63:0] ul_data,
  input  logic [2:0]  ul_ant,

  output logic        cl_valid,
  output logic [63:0] cl_data,
  output logic [2:0]  cl_ant,

  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  output logic        ref_ready,

  output logic        st_enabled,
  output logic        st_search,
  output logic        st_track,
  output logic        st_clearing,
  output logic        st_timing_lost,
  output logic        st_ref_late,
  output logic        st_pkt_error,
  output logic        st_cfg_lost,
  output logic [15:0] st_count,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // A beat on the core buses is the antenna tag above the two samples.
  localparam int BEAT_BITS = 67;

  // Resets

  logic core_rst;
  logic fe_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  reset_sync u_fe_reset (
    .clk      (fe_clk),
    .rst_n    (fe_rst_n),
    .test_mode(test_mode),
    .rst      (fe_rst)
  );

  // Uplink input registers

  logic        ul_valid_q;
  logic [63:0] ul_data_q;
  logic [2:0]  ul_ant_q;

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      ul_valid_q <= 1'b0;
      ul_data_q <= '0;
      ul_ant_q <= '0;
    end
    else begin
      ul_valid_q <= ul_valid;
      ul_data_q <= ul_data;
      ul_ant_q <= ul_ant;
    end
  end

  // Uplink FIFO

  logic                 uplink_overflow;
  logic                 uplink_fe_in_reset;
  logic                 uplink_valid;
  logic [BEAT_BITS-1:0] uplink_beat;
  logic                 uplink_pop;
  logic                 uplink_core_in_reset;

  cdc_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(8)
  ) u_uplink_fifo (
    .wr_clk     (fe_clk),
    .wr_rst     (fe_rst),
    .wr_valid   (ul_valid_q),
    .wr_data    ({ul_ant_q, ul_data_q}),
    .wr_overflow(uplink_overflow),
    .wr_in_reset(uplink_fe_in_reset),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_valid   (uplink_valid),
    .rd_data    (uplink_beat),
    .rd_pop     (uplink_pop),
    .rd_in_reset(uplink_core_in_reset)
  );

  // Overflow into the core domain

  logic uplink_overflow_core;

  pulse_sync u_overflow_sync (
    .src_clk  (fe_clk),
    .src_rst  (fe_rst),
    .src_pulse(uplink_overflow),
    .dst_clk  (core_clk),
    .dst_rst  (core_rst),
    .dst_pulse(uplink_overflow_core)
  );

  // Front end: issue, decoder, pacer, interpolator, control and tracker

  clic_pkg::ul_beat_t     front_ul_bus;
  clic_pkg::ref_word_t    front_ref_bus;
  clic_pkg::raw_beat_t    front_raw_bus;
  clic_pkg::corr_result_t corr_result_west;
  logic                   slice_clear;
  logic [3:0]             mu_shift;
  clic_pkg::state_e       corr_mode;
  logic [5:0]             corr_lead;

  // The core side of the uplink FIFO is held in reset by the synchronized
  // front-end reset, so outside a core reset it marks the front-end reset.
  clic_front #(
    .LANES(LANES)
  ) u_front (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .fe_reset_core (uplink_core_in_reset),
    .ul_overflow   (uplink_overflow_core),
    .fifo_valid    (uplink_valid),
    .fifo_data     (uplink_beat),
    .fifo_pop      (uplink_pop),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .ref_ready     (ref_ready),
    .st_enabled    (st_enabled),
    .st_search     (st_search),
    .st_track      (st_track),
    .st_clearing   (st_clearing),
    .st_timing_lost(st_timing_lost),
    .st_ref_late   (st_ref_late),
    .st_pkt_error  (st_pkt_error),
    .st_cfg_lost   (st_cfg_lost),
    .st_count      (st_count),
    .ul_bus        (front_ul_bus),
    .ref_bus       (front_ref_bus),
    .raw_bus       (front_raw_bus),
    .corr_result   (corr_result_west),
    .slice_clear   (slice_clear),
    .mu_shift      (mu_shift),
    .corr_mode     (corr_mode),
    .corr_lead     (corr_lead)
  );

  // Slices, west to east along the SRAM row

  localparam int SLICES = 8;

  clic_pkg::ul_beat_t  ul_chain [SLICES+1];
  clic_pkg::ref_word_t ref_chain [SLICES+1];
  logic                clear_chain [SLICES+1];
  logic [3:0]          mu_shift_chain [SLICES+1];

  assign ul_chain[0] = front_ul_bus;
  assign ref_chain[0] = front_ref_bus;
  assign clear_chain[0] = slice_clear;
  assign mu_shift_chain[0] = mu_shift;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // Give each slice its own copy of the reset, so that no wide cone starts
    // at the synchronizer.
    (* keep *) logic slice_rst;

    always_ff @(posedge core_clk) begin
      slice_rst <= core_rst;
    end

    // Carry the clear and the LMS step along with the buses.
    always_ff @(posedge core_clk) begin
      if (slice_rst) begin
        clear_chain[slice+1] <= 1'b1;
        mu_shift_chain[slice+1] <= '0;
      end
      else begin
        clear_chain[slice+1] <= clear_chain[slice];
        mu_shift_chain[slice+1] <= mu_shift_chain[slice];
      end
    end

    clic_slice #(
      .ANT(slice)
    ) u_slice (
      .clk     (core_clk),
      .rst     (slice_rst),
      .scan_en (scan_en),
      .clear   (clear_chain[slice+1]),
      .mu_shift(mu_shift_chain[slice+1]),
      .ul_in   (ul_chain[slice]),
      .ul_out  (ul_chain[slice+1]),
      .ref_in  (ref_chain[slice]),
      .ref_out (ref_chain[slice+1])
    );
  end

  // Reset copy for the correlator and its pipelines
  (* keep *) logic corr_rst;

  always_ff @(posedge core_clk) begin
    corr_rst <= core_rst;
  end

  // Raw bus east to the correlator

  localparam int RAW_STAGES = 3;
  localparam int RESULT_STAGES = 3;
  localparam int RAW_BITS = $bits(clic_pkg::raw_beat_t);
  localparam int RESULT_BITS = $bits(clic_pkg::corr_result_t);

  localparam clic_pkg::raw_beat_t RAW_VALID_BITS = '{aligned_valid: 1'b1, beat_valid: 1'b1, default: '0};
  localparam clic_pkg::corr_result_t RESULT_VALID_BITS = '{valid: 1'b1, kind: clic_pkg::RESULT_SEARCH_STEP, default: '0};

  logic [RAW_BITS-1:0]    raw_chain [RAW_STAGES+1];
  logic [RESULT_BITS-1:0] result_chain [RESULT_STAGES+1];
  clic_pkg::corr_result_t corr_result_east;

  assign raw_chain[0] = front_raw_bus;

  for (genvar stage = 0; stage < RAW_STAGES; stage++) begin : g_raw_pipe
    clic_pipe #(
      .WIDTH     (RAW_BITS),
      .VALID_MASK(RAW_VALID_BITS)
    ) u_stage (
      .clk(core_clk),
      .rst(corr_rst),
      .in (raw_chain[stage]),
      .out(raw_chain[stage+1])
    );
  end

  // Correlator, east half of the north channel

  clic_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk    (core_clk),
    .rst    (corr_rst),
    .scan_en(scan_en),
    .mode   (corr_mode),
    .lead   (corr_lead),
    .raw_in (raw_chain[RAW_STAGES]),
    .result (corr_result_east)
  );

  // Results west to the tracker

  assign result_chain[0] = corr_result_east;

  for (genvar stage = 0; stage < RESULT_STAGES; stage++) begin : g_result_pipe
    clic_pipe #(
      .WIDTH     (RESULT_BITS),
      .VALID_MASK(RESULT_VALID_BITS)
    ) u_stage (
      .clk(core_clk),
      .rst(corr_rst),
      .in (result_chain[stage]),
      .out(result_chain[stage+1])
    );
  end

  assign corr_result_west = result_chain[RESULT_STAGES];

  // Cleaned FIFO

  logic                 cleaned_overflow;
  logic                 cleaned_core_in_reset;
  logic                 cleaned_valid;
  logic [BEAT_BITS-1:0] cleaned_beat;
  logic                 cleaned_fe_in_reset;

  // The cleaned FIFO is twice the depth of the uplink FIFO because its read
  // pointer synchronizer runs on the slower clock. Up to seven beats are in
  // flight at the full uplink rate, and one more synchronizer cycle on each
  // side would fill eight.
  cdc_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(16)
  ) u_cleaned_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_rst),
    .wr_valid   (ul_chain[SLICES].valid),
    .wr_data    ({ul_chain[SLICES].ant, ul_chain[SLICES].data}),
    .wr_overflow(cleaned_overflow),
    .wr_in_reset(cleaned_core_in_reset),
    .rd_clk     (fe_clk),
    .rd_rst     (fe_rst),
    .rd_valid   (cleaned_valid),
    .rd_data    (cleaned_beat),
    .rd_pop     (cleaned_valid),
    .rd_in_reset(cleaned_fe_in_reset)
  );

  // Cleaned output registers

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      cl_valid <= 1'b0;
      cl_data <= '0;
      cl_ant <= '0;
    end
    else begin
      cl_valid <= cleaned_valid;
      if (cleaned_valid) begin
        cl_data <= cleaned_beat[63:0];
        cl_ant <= cleaned_beat[66:64];
      end
    end
  end

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
