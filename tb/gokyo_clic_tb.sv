// Gokyo-CLIC testbench

`timescale 1ns/1ps

module gokyo_clic_tb;

  // Uplink beat as queued for the driver
  typedef struct {
    logic [63:0] data;
    logic [63:0] expected;
    logic [2:0]  tag;
    int          gap;
    int          phase;
    int          index;
  } beat_t;

  // Beat on its way through the block
  typedef struct {
    beat_t  beat;
    longint cycle;
    bit     droppable;
    bit     post_reset;
    int     epoch;
    bit     measured;
  } flight_t;

  // Reference word as queued for the driver
  typedef struct {
    logic [31:0] word;
    int          delay;
    realtime     not_before;
  } ref_entry_t;

  localparam realtime FE_PERIOD_NS = 2.0345;
  localparam int RESET_NS = 32;
  localparam int LATENCY_LIMIT = 40;
  localparam int CLEAR_CYCLES = 256;

  // Clocks and resets
  real    core_period_ns = 1.0;
  longint fe_phase_ps = 0;
  longint fe_period_centi = 203450;
  logic   core_clk = 1'b0;
  logic   fe_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   fe_rst_n = 1'b0;

  // Ports
  logic        ul_valid = 1'b0;
  logic [63:0] ul_data = '0;
  logic [2:0]  ul_ant = '0;
  logic        cl_valid;
  logic [63:0] cl_data;
  logic [2:0]  cl_ant;
  logic        ref_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic        ref_ready;
  logic        st_enabled;
  logic        st_search;
  logic        st_track;
  logic        st_clearing;
  logic        st_timing_lost;
  logic        st_ref_late;
  logic        st_pkt_error;
  logic        st_cfg_lost;
  logic [15:0] st_count;
  logic [7:0]  scan_out;

  gokyo_clic dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .ul_valid      (ul_valid),
    .ul_data       (ul_data),
    .ul_ant        (ul_ant),
    .cl_valid      (cl_valid),
    .cl_data       (cl_data),
    .cl_ant        (cl_ant),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Bench state
  string  test_name = "";
  int     errors = 0;
  int     max_errors = 5;
  longint watchdog_ns = 200000;
  bit     monitor_on = 1'b0;
  longint core_cycle = 0;
  longint fe_cycle = 0;
  int unsigned random_state = 32'h1234_5678;
  int     max_gap = 0;
  longint serial = 0;

  beat_t   uplink_queue[$];
  flight_t flight[$];
  beat_t   driver_beat;
  bit      driver_busy = 1'b0;
  int      driver_idle = 0;
  longint  beats_driven = 0;
  longint  beats_checked = 0;
  longint  beats_dropped = 0;
  longint  beat_mark = 0;
  event    beat_driven;

  string   phase_names[$];
  int      current_phase = -1;

  ref_entry_t ref_queue[$];
  bit      ref_hold = 1'b0;
  int      ref_count = 0;
  bit      ref_ready_last = 1'b0;
  bit      ref_head_new = 1'b0;
  longint  ref_taken = 0;

  // Beats driven faster than the block takes them may be lost.
  bit      overflow_window = 1'b0;
  int      overflow_tail = 0;

  // Reset bookkeeping
  int      reset_epoch = 0;
  bit      drop_window = 1'b1;
  realtime release_time = 0.0;
  int      tag0_epoch_seen = -1;
  int      core_low_cycles = 0;
  int      fe_low_cycles = 0;
  longint  core_release_cycle = -100000;
  longint  fe_assert_cycle = -100000;
  bit      clearing_last = 1'b0;
  longint  clear_start = 0;
  bit      clear_hit_by_reset = 1'b0;
  int      clear_pulses = 0;
  int      clear_mark = 0;

  // Throughput window
  bit      measure_on = 1'b0;
  longint  measure_beats = 0;
  realtime measure_first = 0.0;
  realtime measure_last = 0.0;
  longint  measure_cycle_first = 0;
  longint  measure_cycle_last = 0;
  longint  measure_drops = 0;
  longint  measure_driven = 0;
  realtime measure_in_first = 0.0;
  realtime measure_in_last = 0.0;

  // Report one failed check, stop after a few
  function automatic void report_error(string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // Stop at once
  task automatic fail(string message);
    $display("[%0t] ERROR %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CRC-16/CCITT-FALSE over whole words, most significant byte first
  function automatic logic [15:0] crc_word(logic [15:0] crc, logic [31:0] word);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic string beat_name(beat_t beat);
    if (beat.phase < 0) begin
      return $sformatf("pass-through beat %0d tag %0d", beat.index, beat.tag);
    end
    return $sformatf("phase %s round %0d antenna %0d", phase_names[beat.phase], beat.index, beat.tag);
  endfunction

  // Core clock
  task automatic run_core_clock();
    realtime half;
    half = core_period_ns / 2.0;
    forever begin
      #(half);
      core_clk = ~core_clk;
    end
  endtask

  // Front-end clock, its edges rounded to whole picoseconds from a period in
  // hundredths of a picosecond
  task automatic run_fe_clock();
    longint now_ps;
    longint edge_ps;
    longint edge_centi;
    now_ps = 0;
    edge_centi = (3000 + fe_phase_ps) * 100;
    forever begin
      edge_ps = (edge_centi + 50) / 100;
      #((edge_ps - now_ps) / 1000.0);
      now_ps = edge_ps;
      fe_clk = ~fe_clk;
      edge_centi += fe_period_centi / 2;
    end
  endtask

  // Uplink driver
  function automatic void drive_uplink();
    if (!driver_busy && uplink_queue.size() > 0) begin
      driver_beat = uplink_queue.pop_front();
      driver_busy = 1'b1;
      driver_idle = driver_beat.gap;
    end

    if (driver_busy && driver_idle == 0) begin
      flight_t entry;
      ul_valid <= 1'b1;
      ul_data <= driver_beat.data;
      ul_ant <= driver_beat.tag;
      entry.beat = driver_beat;
      entry.cycle = fe_cycle + 1;
      entry.epoch = reset_epoch;
      entry.droppable = drop_window || overflow_window || overflow_tail > 0;
      entry.post_reset = drop_window;
      if (!overflow_window && overflow_tail > 0) begin
        overflow_tail--;
      end
      entry.measured = measure_on;
      if (measure_on) begin
        if (measure_driven == 0) begin
          measure_in_first = $realtime;
        end
        measure_driven++;
        measure_in_last = $realtime;
      end

      // The first tag 0 well after both resets rose must be kept.
      if (drop_window && core_rst_n && fe_rst_n && driver_beat.tag == 3'd0
          && $realtime >= release_time + 24 * FE_PERIOD_NS) begin
        drop_window = 1'b0;
        entry.droppable = 1'b0;
      end

      flight.push_back(entry);
      driver_busy = 1'b0;
      beats_driven++;
      ->beat_driven;
    end
    else begin
      ul_valid <= 1'b0;
      ul_data <= '0;
      ul_ant <= '0;
      if (driver_busy) begin
        driver_idle--;
      end
    end
  endfunction

  // Cleaned beats are checked before the next uplink beat is driven.
  always @(posedge fe_clk) begin
    fe_cycle++;
    if (fe_rst_n) begin
      fe_low_cycles = 0;
    end
    else begin
      fe_low_cycles++;
    end

    if (monitor_on) begin
      if ($isunknown(cl_valid)) begin
        report_error("cl_valid is unknown");
      end

      if (cl_valid === 1'b1 && fe_low_cycles >= 6) begin
        report_error("cl_valid high while fe_rst_n is low");
      end
      else if (cl_valid === 1'b1 && core_low_cycles >= 20) begin
        report_error("cl_valid high while core_rst_n is low");
      end
      else if (cl_valid === 1'b1) begin
        check_cleaned();
      end

      // Beats past the latency limit are gone; only a droppable one may be.
      while (flight.size() > 0 && fe_cycle - flight[0].cycle > LATENCY_LIMIT) begin
        if (!flight[0].droppable) begin
          report_error($sformatf("%s missing after %0d fe_clk cycles", beat_name(flight[0].beat), LATENCY_LIMIT));
        end
        else begin
          beats_dropped++;
        end
        if (measure_on) begin
          measure_drops++;
        end
        void'(flight.pop_front());
      end
    end

    drive_uplink();
  end

  function automatic void check_cleaned();
    flight_t head;

    while (flight.size() > 0 && flight[0].droppable
           && !(flight[0].beat.tag == cl_ant && flight[0].beat.expected == cl_data)) begin
      beats_dropped++;
      if (measure_on) begin
        measure_drops++;
      end
      void'(flight.pop_front());
    end

    if (flight.size() == 0) begin
      report_error($sformatf("unexpected cleaned beat tag %0d data %016h", cl_ant, cl_data));
      return;
    end

    head = flight.pop_front();
    beats_checked++;

    if (measure_on) begin
      if (measure_first == 0.0) begin
        measure_first = $realtime;
        measure_cycle_first = core_cycle;
      end
      measure_last = $realtime;
      measure_cycle_last = core_cycle;
      if (head.measured) begin
        measure_beats++;
      end
    end
    if (head.beat.tag != cl_ant || head.beat.expected != cl_data) begin
      report_error($sformatf("%s: expected tag %0d data %016h, got tag %0d data %016h (uplink %016h)",
                             beat_name(head.beat), head.beat.tag, head.beat.expected, cl_ant, cl_data,
                             head.beat.data));
      return;
    end

    if (fe_cycle - head.cycle > LATENCY_LIMIT) begin
      report_error($sformatf("%s took %0d fe_clk cycles", beat_name(head.beat), fe_cycle - head.cycle));
    end

    // After a reset nothing passes ahead of the first tag 0.
    if (head.post_reset) begin
      if (head.beat.tag == 3'd0) begin
        tag0_epoch_seen = head.epoch;
      end
      else if (tag0_epoch_seen != head.epoch) begin
        report_error($sformatf("%s passed before the first tag 0 after a reset", beat_name(head.beat)));
      end
    end

  endfunction

  // Reference driver and core-side monitors
  always @(posedge core_clk) begin
    bit transfer;
    bit present;
    core_cycle++;
    if (core_rst_n) begin
      core_low_cycles = 0;
    end
    else begin
      core_low_cycles++;
    end

    transfer = (ref_valid === 1'b1) && (ref_ready === 1'b1);

    if (monitor_on) begin
      if ($isunknown({ref_ready, st_enabled, st_search, st_track, st_clearing, st_timing_lost,
                      st_ref_late, st_pkt_error, st_cfg_lost, st_count})) begin
        report_error("a core_clk output is unknown");
      end
      if (ref_ready === 1'b1 && core_low_cycles >= 6) begin
        report_error("ref_ready high while core_rst_n is low");
      end
      if (ref_ready === 1'b1 && core_low_cycles == 0 && core_cycle - core_release_cycle <= CLEAR_CYCLES) begin
        report_error($sformatf("ref_ready high %0d cycles after core_rst_n rose, during the buffer clear",
                               core_cycle - core_release_cycle));
      end
      if (ref_ready === 1'b1 && core_cycle - fe_assert_cycle >= 16 && core_cycle - fe_assert_cycle <= CLEAR_CYCLES) begin
        report_error($sformatf("ref_ready high %0d cycles after fe_rst_n fell, during the buffer clear",
                               core_cycle - fe_assert_cycle));
      end
      if (transfer && st_clearing === 1'b1 && clearing_last) begin
        report_error("reference word taken during a buffer clear");
      end
    end

    // Check ready for a held-back word. It is needed from the first cycle of its window and late
    // after the window, so ref_ready stays high until it transfers.
    if (monitor_on && !transfer && ref_count > 0 && ref_queue.size() > 0 && ref_queue[0].delay > 1
        && ref_ready !== 1'b1) begin
      report_error($sformatf("ref_ready low in cycle %0d of a window whose sample %08h is outstanding", ref_count + 1,
                             ref_queue[0].word));
    end

    // Count the cycles of a delayed word from the first cycle in which ref_ready is high for it.
    if (!transfer && ref_queue.size() > 0 && ref_queue[0].delay > 1) begin
      if (ref_count > 0) begin
        ref_count++;
      end
      else if (ref_ready === 1'b1 && (!ref_ready_last || ref_head_new)) begin
        ref_count = 1;
      end
    end

    if (transfer) begin
      void'(ref_queue.pop_front());
      ref_taken++;
      ref_count = 0;
    end
    ref_head_new = transfer;

    if (ref_hold && st_enabled === 1'b1) begin
      ref_hold = 1'b0;
    end

    present = 1'b0;
    if (ref_queue.size() > 0 && !ref_hold && $realtime >= ref_queue[0].not_before - 0.001) begin
      present = ref_queue[0].delay <= 1 || ref_count >= ref_queue[0].delay - 1;
    end
    ref_valid <= present;
    ref_data <= present ? ref_queue[0].word : 32'h0;

    ref_ready_last = (ref_ready === 1'b1);

    // Every buffer clear lasts 256 cycles unless a core reset cuts it short.
    if (monitor_on && st_clearing === 1'b1 && !clearing_last) begin
      clear_start = core_cycle;
      clear_hit_by_reset = !core_rst_n;
    end
    if (!core_rst_n) begin
      clear_hit_by_reset = 1'b1;
    end
    if (monitor_on && st_clearing === 1'b0 && clearing_last) begin
      clear_pulses++;
      if (core_cycle - clear_start < CLEAR_CYCLES && !clear_hit_by_reset) begin
        report_error($sformatf("buffer clear lasted %0d cycles", core_cycle - clear_start));
      end
    end
    clearing_last = (st_clearing === 1'b1);
  end

  // Watchdog
  bit watchdog_given = 1'b0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
      end
    end
  end

  // Wait helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_clear(int limit);
    int waited;
    waited = 0;
    wait_core(8);
    while (st_clearing !== 1'b0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("buffer clear did not end");
      end
    end
  endtask

  task automatic wait_clear_pulse(string what);
    int start;
    int waited;
    start = clear_pulses;
    waited = 0;
    while (clear_pulses == start) begin
      @(posedge core_clk);
      waited++;
      if (waited > 700) begin
        fail($sformatf("no complete buffer clear after %s", what));
      end
    end
  endtask

  task automatic ref_wait(int limit, string what);
    int waited;
    waited = 0;
    while (ref_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d reference words not taken after %0d cycles", what, ref_queue.size(), limit));
      end
    end
  endtask

  function automatic void push_word(logic [31:0] word, int delay, realtime not_before);
    ref_entry_t entry;
    entry.word = word;
    entry.delay = delay;
    entry.not_before = not_before;
    ref_queue.push_back(entry);
  endfunction

  // Register write packet
  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [15:0] crc;
    logic [31:0] header;
    header = 32'h0200_0002;
    crc = crc_word(16'hFFFF, header);
    crc = crc_word(crc, {24'h0, address});
    crc = crc_word(crc, value);
    push_word(32'h8000_8000, 0, 0.0);
    push_word(header, 0, 0.0);
    push_word({24'h0, address}, 0, 0.0);
    push_word(value, 0, 0.0);
    push_word({16'h0, crc}, 0, 0.0);
    ref_wait(2000, $sformatf("register write %02h", address));
  endtask

  // Counter read through COUNT_SEL
  task automatic expect_count(int select, int value);
    write_register(8'h06, select);
    wait_core(5);
    if (st_count !== value[15:0]) begin
      report_error($sformatf("counter %0d: expected %0d (%04h), got %0d (%04h)", select, value, value[15:0],
                             st_count, st_count));
    end
  endtask

  // Flags as {cfg_lost, pkt_error, ref_late, timing_lost, clearing, track, search, enabled}
  task automatic expect_flags(logic [7:0] mask, logic [7:0] value);
    logic [7:0] flags;
    flags = {st_cfg_lost, st_pkt_error, st_ref_late, st_timing_lost, st_clearing, st_track, st_search, st_enabled};
    if ((flags & mask) !== (value & mask)) begin
      report_error($sformatf("flags {cfg_lost pkt_error ref_late timing_lost clearing track search enabled}: expected %08b under mask %08b, got %08b",
                             value, mask, flags));
    end
  endtask

  // Pass-through beats with a unique word in each, tags from 0 in order
  function automatic void push_traffic(int count);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      serial++;
      beat.data = {serial[31:0], next_random()};
      beat.expected = beat.data;
      beat.tag = index % 8;
      beat.gap = max_gap > 0 ? next_random() % (max_gap + 1) : 0;
      beat.phase = -1;
      beat.index = serial;
      uplink_queue.push_back(beat);
    end
  endfunction

  // Wait for the uplink to empty and every kept beat to come out
  task automatic drain();
    int waited;
    waited = 0;
    while (uplink_queue.size() > 0 || driver_busy) begin
      @(posedge fe_clk);
    end
    while (flight.size() > 0) begin
      @(posedge fe_clk);
      waited++;
      if (waited > 4 * LATENCY_LIMIT) begin
        fail("cleaned beats still outstanding");
      end
    end
  endtask

  // Reset pulse of one or both domains, asserted at a core_clk edge
  task automatic pulse_reset(string kind, int delay, int flush, int access);
    int length;
    realtime release_at;
    longint assert_cycle;
    int start_pulses;
    bit core_kind;
    bit fe_kind;

    core_kind = kind == "core" || kind == "both";
    fe_kind = kind == "fe" || kind == "both";
    if (!core_kind && !fe_kind) begin
      fail($sformatf("unknown reset kind %s", kind));
    end
    length = $rtoi($ceil(RESET_NS / core_period_ns - 0.0001));

    repeat (delay) @(posedge core_clk);
    @(posedge core_clk);
    if (core_kind) begin
      core_rst_n <= 1'b0;
    end
    if (fe_kind) begin
      fe_rst_n <= 1'b0;
      fe_assert_cycle = core_cycle;
    end
    assert_cycle = core_cycle;
    release_at = $realtime + length * core_period_ns;
    $display("[%0t] %s reset for %0d ns, %0d core cycles after the mark", $realtime, kind, length, delay);

    // Beats still in flight may be lost, and every beat from here on until the first kept tag 0.
    reset_epoch++;
    drop_window = 1'b1;
    release_time = release_at;
    foreach (flight[index]) begin
      flight[index].droppable = 1'b1;
    end
    if (flush != 0) begin
      ref_queue.delete();
      ref_count = 0;
    end

    // Present reference samples from the first cycle after the release.
    for (int index = 0; index < access; index++) begin
      push_word(32'h0123_0456 + index, 0, release_at);
    end

    start_pulses = clear_pulses;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1'b1;
    fe_rst_n <= 1'b1;
    if (core_kind) begin
      core_release_cycle = core_cycle;
    end
    release_time = $realtime;

    // Every reset is followed by a buffer clear.
    while (clear_pulses == start_pulses) begin
      @(posedge core_clk);
      if (core_cycle - assert_cycle > length + 700) begin
        fail($sformatf("no complete buffer clear after the %s reset", kind));
      end
    end
  endtask

  // Script interpreter
  task automatic run_script(string file_name);
    int    file;
    string line;
    string command;
    string text;
    string name;
    int    line_number;
    int    count;
    logic [63:0] value_a;
    logic [63:0] value_b;
    int    number_a;
    int    number_b;
    int    number_c;
    beat_t beat;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
    end

    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      command = "";
      count = $sscanf(line, "%s", command);
      if (count < 1 || command.len() == 0 || command.substr(0, 0) == "#") begin
        continue;
      end

      if (command == "u") begin
        count = $sscanf(line, "%s %d %d %h %h", text, number_b, number_a, value_a, value_b);
        if (count != 5) fail($sformatf("%s:%0d: bad beat line", file_name, line_number));
        beat.tag = number_a;
        beat.data = value_a;
        beat.expected = value_b;
        beat.gap = max_gap > 0 ? next_random() % (max_gap + 1) : 0;
        beat.phase = current_phase;
        beat.index = number_b;
        uplink_queue.push_back(beat);
      end
      else if (command == "r") begin
        count = $sscanf(line, "%s %h %d", text, value_a, number_a);
        if (count != 3) fail($sformatf("%s:%0d: bad reference line", file_name, line_number));
        push_word(value_a[31:0], number_a, 0.0);
      end
      else if (command == "title") begin
        $display("[%0t] %s", $realtime, line.substr(6, line.len() - 2));
      end
      else if (command == "watchdog_ns") begin
        // The plusarg wins so that a slow netlist run can be given more time.
        void'($sscanf(line, "%s %d", text, number_a));
        if (!watchdog_given) begin
          watchdog_ns = number_a;
        end
      end
      else if (command == "power_up") begin
        void'($sscanf(line, "%s %d", text, number_a));
        #(number_a * 0.6);
        monitor_on = 1'b1;
        #(number_a * 0.4);
        @(posedge core_clk);
        core_rst_n <= 1'b1;
        fe_rst_n <= 1'b1;
        core_release_cycle = core_cycle;
        release_time = $realtime;
        $display("[%0t] power-up reset released", $realtime);
      end
      else if (command == "wait_core") begin
        void'($sscanf(line, "%s %d", text, number_a));
        wait_core(number_a);
      end
      else if (command == "wait_clear") begin
        wait_clear(2000);
      end
      else if (command == "wait_clear_pulse") begin
        wait_clear_pulse($sformatf("line %0d", line_number));
      end
      else if (command == "clear_mark") begin
        clear_mark = clear_pulses;
      end
      else if (command == "expect_clears") begin
        void'($sscanf(line, "%s %d", text, number_a));
        if (clear_pulses - clear_mark != number_a) begin
          report_error($sformatf("%0d buffer clears, expected %0d", clear_pulses - clear_mark, number_a));
        end
      end
      else if (command == "write") begin
        count = $sscanf(line, "%s %h %h", text, value_a, value_b);
        if (count != 3) fail($sformatf("%s:%0d: bad write line", file_name, line_number));
        write_register(value_a[7:0], value_b[31:0]);
      end
      else if (command == "ref_hold") begin
        ref_hold = 1'b1;
      end
      else if (command == "ref_wait") begin
        void'($sscanf(line, "%s %d", text, number_a));
        ref_wait(number_a, "reference stream");
      end
      else if (command == "phase") begin
        void'($sscanf(line, "%s %s", text, name));
        phase_names.push_back(name);
        current_phase = phase_names.size() - 1;
        $display("[%0t] phase %s", $realtime, name);
      end
      else if (command == "traffic") begin
        void'($sscanf(line, "%s %d", text, number_a));
        current_phase = -1;
        push_traffic(number_a * 8);
      end
      else if (command == "beats") begin
        void'($sscanf(line, "%s %d", text, number_a));
        current_phase = -1;
        push_traffic(number_a);
      end
      else if (command == "mark") begin
        beat_mark = beats_driven;
      end
      else if (command == "wait_beat") begin
        void'($sscanf(line, "%s %d", text, number_a));
        while (beats_driven < beat_mark + number_a) begin
          @(beat_driven);
        end
      end
      else if (command == "reset") begin
        count = $sscanf(line, "%s %s %d %d %d", text, name, number_a, number_b, number_c);
        if (count != 5) fail($sformatf("%s:%0d: bad reset line", file_name, line_number));
        pulse_reset(name, number_a, number_b, number_c);
      end
      else if (command == "drain") begin
        drain();
        $display("[%0t] drained: %0d beats driven, %0d checked, %0d dropped", $realtime, beats_driven,
                 beats_checked, beats_dropped);
      end
      else if (command == "expect_count") begin
        void'($sscanf(line, "%s %d %d", text, number_a, number_b));
        expect_count(number_a, number_b);
      end
      else if (command == "expect_flags") begin
        void'($sscanf(line, "%s %h %h", text, value_a, value_b));
        expect_flags(value_a[7:0], value_b[7:0]);
      end
      else if (command == "measure") begin
        void'($sscanf(line, "%s %d", text, number_a));
        if (number_a != 0) begin
          measure_on = 1'b1;
          measure_beats = 0;
          measure_drops = 0;
          measure_driven = 0;
          measure_first = 0.0;
        end
        else begin
          measure_on = 1'b0;
          report_throughput();
        end
      end
      else if (command == "fe_period_ps") begin
        // Out of specification on purpose: a fast uplink overflows the uplink FIFO.
        void'($sscanf(line, "%s %d", text, number_a));
        @(posedge fe_clk);
        if (number_a > 0) begin
          fe_period_centi = number_a * 100;
          overflow_window = 1'b1;
          $display("[%0t] fe_clk period %0d ps", $realtime, number_a);
        end
        else begin
          fe_period_centi = 203450;
          overflow_window = 1'b0;
          overflow_tail = 8;
          $display("[%0t] fe_clk period back to 2034.5 ps", $realtime);
        end
      end
      else if (command == "finish") begin
        break;
      end
      else begin
        fail($sformatf("%s:%0d: unknown command %s", file_name, line_number, command));
      end
    end
    $fclose(file);
  endtask

  // Cleaned samples delivered for the uplink beats of the window, over the
  // window's length in uplink time. Counting against the uplink side keeps a
  // cycle of crossing jitter at either end out of the figure.
  function automatic void report_throughput();
    real span_ns;
    real msps;
    if (measure_driven < 2) begin
      report_error("no uplink beats in the measured window");
      return;
    end
    span_ns = measure_in_last - measure_in_first + FE_PERIOD_NS;
    msps = 2.0 * measure_beats * 1000.0 / span_ns;
    $display("[%0t] window: %0d uplink beats from %0.3f ns over %0.3f ns, %0d cleaned beats delivered for them, %0d dropped",
             $realtime, measure_driven, measure_in_first, span_ns, measure_beats, measure_drops);
    $display("[%0t] cleaned beats of the window left the block from %0.3f ns to %0.3f ns", $realtime,
             measure_first, measure_last);
    $display("FIGURE cleaned_msps %0.2f", msps);
    $display("FIGURE cycles %0d", measure_cycle_last - measure_cycle_first);
    $display("FIGURE workload_start_ns %0.0f", measure_first);
    $display("FIGURE workload_end_ns %0.0f", measure_last);
    if (measure_drops != 0 || measure_beats != measure_driven) begin
      report_error($sformatf("%0d of %0d beats of the measured window not delivered", measure_driven - measure_beats,
                             measure_driven));
    end
    if (msps < 983.0) begin
      report_error($sformatf("cleaned rate %0.2f Msps is below 983", msps));
    end
  endfunction

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fe_phase_ps=%d", fe_phase_ps));
    void'($value$plusargs("max_errors=%d", max_errors));
    watchdog_given = $value$plusargs("watchdog_ns=%d", watchdog_ns);
    void'($value$plusargs("gaps=%d", max_gap));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'd2654435761 + 32'd1;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end
    $display("[%0t] test %s, core_clk %0.4f ns, fe_clk %0.4f ns, fe_clk phase %0d ps", $realtime, test_name,
             core_period_ns, FE_PERIOD_NS, fe_phase_ps);

    // Keep the design's assertions off until both resets have reached every
    // register through their synchronizers; from a random start state the
    // registers hold arbitrary values before that.
    $assertoff;
    fork
      run_core_clock();
      run_fe_clock();
      begin
        repeat (6) @(posedge fe_clk);
        if (core_rst_n !== 1'b0 || fe_rst_n !== 1'b0) begin
          fail("the resets were released before they reached every register");
        end
        $asserton;
      end
    join_none

    run_script({"tests/cases/", test_name, ".txt"});

    drain();
    $display("[%0t] %0d beats driven, %0d checked, %0d dropped, %0d reference words taken", $realtime,
             beats_driven, beats_checked, beats_dropped, ref_taken);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
