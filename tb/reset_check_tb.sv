// Four-state reset check

`timescale 1ns/1fs

module reset_check_tb;

  localparam realtime CORE_PERIOD_NS = 1.0;
  localparam realtime FE_PERIOD_NS = 2.0345;
  localparam realtime FE_PHASE_NS = 0.3;
  localparam realtime SETTLE_NS = 0.2;

  // The specification's minimum reset length. Outputs are checked from
  // there on while the resets are still held, because every register that
  // drives a port must have been reset by then.
  localparam realtime RESET_MIN_NS = 32.0;
  localparam realtime RESET_HELD_NS = 64.3;

  localparam int RUN_CYCLES = 400;
  localparam int IDLE_CYCLES = 3000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;

  // Outputs
  wire        cl_valid;
  wire [63:0] cl_data;
  wire [2:0]  cl_ant;
  wire        ref_ready;
  wire        st_enabled;
  wire        st_search;
  wire        st_track;
  wire        st_clearing;
  wire        st_timing_lost;
  wire        st_ref_late;
  wire        st_pkt_error;
  wire        st_cfg_lost;
  wire [15:0] st_count;
  wire [7:0]  scan_out;

  gokyo_clic dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .ul_valid      (1'b0),
    .ul_data       (64'h0),
    .ul_ant        (3'h0),
    .cl_valid      (cl_valid),
    .cl_data       (cl_data),
    .cl_ant        (cl_ant),
    .ref_valid     (1'b0),
    .ref_data      (32'h0),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    #(FE_PHASE_NS);
    forever #(FE_PERIOD_NS / 2.0) fe_clk = !fe_clk;
  end

  // Check state
  string phase = "reset";
  bit    checking = 1'b0;
  int    checks = 0;
  int    failures = 0;

  task automatic check_output(input string name, input logic [63:0] value, input int width);
    if ($isunknown(value) && failures == 0) begin
      failures++;
      $display("reset-check: %s is unknown (%0d'h%0h) at %0.3f ns in phase %s",
               name, width, value, $realtime, phase);
    end
  endtask

  // Sample every output a little after each core edge
  always @(posedge core_clk) begin
    if (checking) begin
      #(SETTLE_NS);
      check_output("ref_ready", ref_ready, 1);
      check_output("cl_valid", cl_valid, 1);
      check_output("cl_ant", cl_ant, 3);
      check_output("cl_data", cl_data, 64);
      check_output("st_enabled", st_enabled, 1);
      check_output("st_search", st_search, 1);
      check_output("st_track", st_track, 1);
      check_output("st_clearing", st_clearing, 1);
      check_output("st_timing_lost", st_timing_lost, 1);
      check_output("st_ref_late", st_ref_late, 1);
      check_output("st_pkt_error", st_pkt_error, 1);
      check_output("st_cfg_lost", st_cfg_lost, 1);
      check_output("st_count", st_count, 16);
      check_output("scan_out", scan_out, 8);
      checks++;
      if (failures != 0) begin
        $display("RESET CHECK FAIL after %0d checked edges", checks);
        $fatal(1, "unknown output after reset");
      end
    end
  end

  initial begin
    // hold both resets past their minimum length
    $display("reset-check: phase reset, both resets held for %0.1f ns", RESET_HELD_NS);
    #(RESET_MIN_NS);
    checking = 1'b1;
    #(RESET_HELD_NS - RESET_MIN_NS);

    // release both resets between clock edges
    phase = "release";
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    $display("reset-check: phase release, %0d core cycles after both resets end", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (st_clearing !== 1'b0) begin
      failures++;
      $display("reset-check: st_clearing is still set %0d core cycles after release", RUN_CYCLES);
      $display("RESET CHECK FAIL after %0d checked edges", checks);
      $fatal(1, "buffer clear still running");
    end

    // run with idle inputs
    phase = "idle";
    $display("reset-check: phase idle, %0d core cycles without traffic", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #(SETTLE_NS + 0.1);

    $display("RESET CHECK PASS: %0d core edges checked, no output unknown", checks);
    $finish;
  end

endmodule
