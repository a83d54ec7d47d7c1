// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int SEARCH = 2 * LONGEST_CHAIN + 16;
  localparam int WINDOW = 512;
  localparam int CYCLES = SEARCH + WINDOW;
  localparam real HALF_PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  gokyo_clic dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fe_clk        (fe_clk),
    .fe_rst_n      (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ul_valid      (1'b0),
    .ul_ant        (3'd0),
    .ul_data       (64'd0),
    .ref_valid     (1'b0),
    .ref_data      (32'd0),
    .ref_ready     (),
    .cl_valid      (),
    .cl_ant        (),
    .cl_data       (),
    .st_cfg_lost   (),
    .st_clearing   (),
    .st_enabled    (),
    .st_pkt_error  (),
    .st_ref_late   (),
    .st_search     (),
    .st_timing_lost(),
    .st_track      (),
    .st_count      ()
  );

  // Run both clocks at the shift rate
  always #(HALF_PERIOD) core_clk = !core_clk;

  initial begin
    int phase_ps;
    if (!$value$plusargs("fe_phase_ps=%d", phase_ps))
      phase_ps = 2500;
    #(phase_ps * 1ps);
    forever #(HALF_PERIOD) fe_clk = !fe_clk;
  end

  // Step one chain's pattern, a 31-bit maximal-length sequence
  function automatic logic [30:0] next_state(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Shift a pattern through the chains of one clock, sampling scan_out before each new bit
  task automatic shift(input int first, input int last, input bit on_fe_clk);
    logic [30:0] state [CHAINS];
    for (int chain = first; chain <= last; chain++)
      state[chain] = 31'h2545_f491 ^ (31'(chain) * 31'h0101_0101);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (on_fe_clk)
        @(negedge fe_clk);
      else
        @(negedge core_clk);
      for (int chain = first; chain <= last; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
      if (!on_fe_clk && cycle % 1000 == 0)
        $display("scan-shift: core_clk cycle %0d of %0d", cycle, CYCLES);
    end
  endtask

  // Find the delay and polarity at which scan_out repeats scan_in
  task automatic measure(input int chain, output int delay, output int inverted, output int hits,
                         output int unknown);
    delay = -1;
    inverted = -1;
    hits = 0;
    unknown = 0;
    for (int cycle = chain_length(chain) + 1; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1)
        unknown++;
    for (int candidate = 0; candidate < SEARCH; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit aligned = 1'b1;
        for (int cycle = SEARCH; cycle < CYCLES && aligned; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - candidate] ^ 1'(polarity)))
            aligned = 1'b0;
        if (aligned) begin
          hits++;
          delay = candidate;
          inverted = polarity;
        end
      end
    end
  endtask

  initial begin
    int failures;
    failures = 0;
    $display("scan-shift: %0d chains, %0d shift cycles per clock, fe_clk shifted against core_clk",
             CHAINS, CYCLES);

    // Shift chain 0 on fe_clk and chains 1 to 7 on core_clk
    fork
      shift(0, 0, 1'b1);
      shift(1, CHAINS - 1, 1'b0);
    join

    // Check every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      int hits;
      int unknown;
      string verdict;
      string observed;
      measure(chain, delay, inverted, hits, unknown);
      if (delay < 0)
        observed = "none";
      else
        observed = $sformatf("%0d", delay);
      if (unknown > 0)
        verdict = $sformatf("FAIL (%0d unknown samples)", unknown);
      else if (hits == 0)
        verdict = "FAIL (scan_out never repeats scan_in)";
      else if (hits > 1)
        verdict = $sformatf("FAIL (%0d delays fit)", hits);
      else if (delay != chain_length(chain) || inverted != chain_inverted(chain))
        verdict = "FAIL (delay or polarity differs)";
      else
        verdict = "PASS";
      if (verdict != "PASS")
        failures++;
      $display("scan-shift: chain %0d on %0s: length %0d, observed delay %0s, polarity %0s (expected %0s): %0s",
               chain, chain == 0 ? "fe_clk" : "core_clk", chain_length(chain), observed,
               inverted < 0 ? "none" : (inverted ? "inverted" : "true"),
               chain_inverted(chain) ? "inverted" : "true", verdict);
    end

    if (failures > 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
