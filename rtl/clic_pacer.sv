// Reference pacer

module clic_pacer (
  input  logic             clk,
  input  logic             rst,

  input  logic             enabled,
  input  logic             enabling,
  input  logic             round_tick,
  input  logic             round_tick_next,
  input  logic             active_next,
  input  logic [4:0]       lead_half,

  input  logic             armed,
  input  logic             sample_transfer,
  input  logic             sample_control,
  input  logic             marker_transfer,
  input  logic             open_request,
  input  logic             open_check,
  input  logic             open_accept,
  input  logic [31:0]      open_start,
  input  logic [12:0]      open_count,
  input  logic [31:0]      ref_word,
  output logic             block_open,
  output logic             block_open_next,
  output logic             take_stay_next,
  output logic             take_moved_next,

  input  logic [31:0]      word_d,
  input  logic             offsets_changed,
  input  logic [9:0]       word_mu,
  input  logic             word_fir,
  output logic             window_start,
  output logic [15:0]      next_word,

  output logic             interp_start,
  output logic [4:0][31:0] slot_value,
  output logic [3:0]       mask_even,
  output logic [3:0]       mask_odd,
  output logic             empty_even,
  output logic             empty_odd,
  output logic             parity_even,
  output logic             parity_odd,
  output logic             last_even,
  output logic             last_odd,
  output logic [9:0]       interp_mu,
  output logic [15:0]      interp_word,
  output logic             interp_fir,

  input  logic             clear_counters_next,
  output logic             late_event_next,
  output logic [15:0]      late_count
);

  // Position of a head sample against an anchor t
  typedef struct packed {
    logic       below;      // below t - 2
    logic       up_to_two;  // at or below t + 2
    logic [2:0] slot;       // index - t + 2
  } head_flags_t;

  // Clamp a difference to a small signed range, keeping its side.
  function automatic logic signed [7:0] clamp_difference(input logic [31:0] value);
    if (value[31:5] == {27{value[31]}}) begin
      return {{2{value[31]}}, value[5:0]};
    end
    else if (value[31]) begin
      return -8'sd32;
    end
    else begin
      return 8'sd31;
    end
  endfunction

  // Test whether x[31:low] equals y[31:low] + 1, bit by bit without a
  // carry chain. The difference x ^ y must be the run of ones that the
  // increment flips.
  function automatic logic is_successor(input logic [31:0] x, input logic [31:0] y, input int low);
    logic [31:0] flipped;
    logic        match;
    flipped = x ^ y;
    match = flipped[low];
    for (int i = low; i < 31; i++) begin
      match = match && flipped[i + 1] == (flipped[i] && y[i]);
    end
    return match;
  endfunction

  // Offset of a history index from an anchor, within -64 to 63. Any other
  // offset is held at 63. Neither value comes within two of the anchor once
  // an entry distance of 0 to 30 is taken off, so the gather is unchanged.
  // The range is tested on the upper bits without a full subtraction.
  function automatic logic signed [7:0] history_offset(input logic [31:0] index, input logic [31:0] anchor);
    logic same;
    logic fits;
    same = index[31:6] == anchor[31:6];
    if (index[5:0] < anchor[5:0]) begin
      fits = same || is_successor(index, anchor, 6);
    end
    else begin
      fits = same || is_successor(anchor, index, 6);
    end
    return fits ? index[7:0] - anchor[7:0] : 8'sd63;
  endfunction

  // Decode the sample `step` places behind a head at `offset` from the anchor.
  function automatic head_flags_t decode_head(input logic signed [7:0] offset, input int step);
    head_flags_t flags;
    flags.below = offset < 8'(-2 - step);
    flags.up_to_two = offset <= 8'(2 - step);
    flags.slot = 3'(offset[2:0] + 3'(2 + step));
    return flags;
  endfunction

  // Local reset, kept as this unit's own register
  // The unit runs one cycle behind the reference port. Signals named _next
  // give a register or signal as it will be in the next cycle, which is the
  // port's view of it.
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  logic active;
  assign active = enabled || enabling;

  // Block state
  // The decoder opens a block when the check word of its header transfers
  // and confirms it one cycle later.

  logic [31:0] sample_index;
  logic [31:0] sample_index_next;
  logic [31:0] index_plus_one;
  logic [31:0] block_start;
  logic [31:0] block_last;
  logic [12:0] remaining;
  logic [12:0] remaining_next;
  logic        parity;
  logic        parity_committed;
  logic        block_ends;

  assign block_open = remaining != 13'd0;
  assign block_ends = (open_check && !open_accept) || (marker_transfer && block_open) ||
                      (sample_control && remaining == 13'd1);

  always_comb begin
    remaining_next = remaining;
    if (rst_local || !armed) begin
      remaining_next = '0;
    end
    else if (open_request) begin
      remaining_next = open_count;
    end
    else if ((open_check && !open_accept) || marker_transfer) begin
      remaining_next = '0;
    end
    else if (sample_control) begin
      remaining_next = remaining - 13'd1;
    end
  end

  // The index after a transfer is kept in its own register, so that a
  // transfer only selects between results and never enters an adder.
  always_comb begin
    sample_index_next = sample_index;
    if (rst_local || !armed) begin
      sample_index_next = '0;
    end
    else if (open_request) begin
      sample_index_next = open_start;
    end
    else if (sample_transfer) begin
      sample_index_next = index_plus_one;
    end
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_next;
    sample_index <= sample_index_next;
    index_plus_one <= sample_index_next + 32'd1;
    if (rst_local || !armed) begin
      block_start <= '0;
      block_last <= '1;
      parity <= 1'b0;
      parity_committed <= 1'b0;
    end
    else if (open_request) begin
      block_start <= open_start;
      block_last <= open_start + {19'd0, open_count} - 32'd1;
      parity <= !parity_committed;
    end
    else begin
      if (open_check && open_accept) begin
        parity_committed <= parity;
      end
      if (open_check && !open_accept) begin
        parity <= parity_committed;
      end
    end
  end

  // Anchors
  // The current anchor belongs to the last word whose window opened. The
  // next anchor is prepared for the coming tick. Its distances and flags
  // take three cycles to follow a change of the next word's offset, and a
  // window opens only once they have settled. The block range flags take
  // three cycles to follow a block header, so a header opened fewer than
  // three cycles before a window start adds no need to that window.

  logic [31:0] word_next;
  logic [31:0] word_position;
  logic [31:0] anchor_current;
  logic [31:0] anchor_limit;
  logic [31:0] anchor_next;
  logic        released;
  logic        released_next;
  logic [1:0]  settle;
  logic [1:0]  settle_next;
  logic [31:0] word_d_previous;
  logic        offset_changed;
  logic        word_stepped;
  logic [1:0]  header_age;
  logic [1:0]  header_age_next;
  logic        header_settled;
  logic        header_settled_next;

  always_ff @(posedge clk) begin
    if (rst_local || !active) begin
      word_next <= {27'd0, lead_half};
    end
    else if (window_start) begin
      word_next <= word_next + 32'd1;
    end
    else if (enabling) begin
      word_next <= {27'd0, lead_half};
    end
  end

  assign next_word = word_next[15:0];
  assign word_position = {word_next[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst_local) begin
      anchor_next <= '0;
    end
    else begin
      anchor_next <= word_position - word_d;
    end
  end

  // Detect a change of the next word's offset or position
  // The anchor, its distances and its flags follow such a change in three
  // cycles. The tracker also warns of a register write before an enable,
  // whose offset arrives later.
  always_ff @(posedge clk) begin
    word_d_previous <= word_d;
    word_stepped <= window_start;
  end

  assign offset_changed = word_d != word_d_previous;

  always_comb begin
    settle_next = settle;
    if (rst_local || offset_changed || word_stepped || offsets_changed) begin
      settle_next = '0;
    end
    else if (settle != 2'd2) begin
      settle_next = settle + 2'd1;
    end
  end

  // Count the cycles since the last header opened a block
  always_comb begin
    header_age_next = header_age;
    if (rst_local || open_request) begin
      header_age_next = '0;
    end
    else if (header_age != 2'd2) begin
      header_age_next = header_age + 2'd1;
    end
  end

  assign header_settled = header_age == 2'd2;
  assign header_settled_next = header_age_next == 2'd2;

  always_comb begin
    released_next = released;
    if (rst_local || !active) begin
      released_next = 1'b0;
    end
    else if (window_start) begin
      released_next = 1'b1;
    end
  end

  // The late limit of a window without the block's end is its anchor + 2,
  // kept beside the anchor.
  always_ff @(posedge clk) begin
    settle <= settle_next;
    header_age <= header_age_next;
    released <= released_next;
    if (rst_local || !active) begin
      anchor_current <= '0;
      anchor_limit <= 32'd2;
    end
    else if (window_start) begin
      anchor_current <= anchor_next;
      anchor_limit <= anchor_next + 32'd2;
    end
  end

  // Distances
  // Each distance register describes the head sample of the next cycle, so
  // a transfer in this cycle only selects between two subtractions.

  logic [31:0] late_limit;
  logic [31:0] late_low;
  logic        late_valid;
  logic        late_passed;
  logic [2:1]  late_just;
  logic [2:1]  late_just_next;
  logic [31:0] current_distance;
  logic [31:0] next_distance;
  logic [31:0] late_distance;
  logic [31:0] low_distance;
  logic [31:0] start_distance;
  logic [31:0] end_distance;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      current_distance <= '0;
      next_distance <= '0;
      late_distance <= '0;
      low_distance <= '0;
      start_distance <= '0;
      end_distance <= '0;
    end
    else begin
      if (open_request) begin
        current_distance <= window_start ? open_start - anchor_next : open_start - anchor_current;
      end
      else if (window_start) begin
        current_distance <= sample_transfer ? index_plus_one - anchor_next : sample_index - anchor_next;
      end
      else begin
        current_distance <= sample_transfer ? index_plus_one - anchor_current : sample_index - anchor_current;
      end
      if (open_request) begin
        next_distance <= open_start - anchor_next;
      end
      else begin
        next_distance <= sample_transfer ? index_plus_one - anchor_next : sample_index - anchor_next;
      end
      late_distance <= sample_transfer ? late_limit - index_plus_one : late_limit - sample_index;
      low_distance <= sample_transfer ? index_plus_one - late_low : sample_index - late_low;
      start_distance <= block_start - anchor_next;
      end_distance <= block_last - anchor_next;
    end
  end

  // Head flags
  // Entry j of a pair describes the sample j places behind the head.

  head_flags_t [1:0] current_flags;
  head_flags_t [1:0] current_flags_next;
  head_flags_t [1:0] next_flags;
  head_flags_t [1:0] next_flags_next;
  logic              late_flag;
  logic [1:0]        late_flags_next;
  logic              late_passed_next;
  logic              next_start_near;
  logic              next_start_near_next;
  logic              next_end_reached;
  logic              next_end_reached_next;
  logic              next_end_close;
  logic              next_end_close_next;

  // The late distances follow a range one cycle after it is set. The flags
  // ignore a new range until then, and an extended one keeps its old part.
  logic late_current;
  logic late_restarted;

  assign late_current = late_valid && !late_restarted;

  always_comb begin
    logic signed [7:0] current_offset;
    logic signed [7:0] next_offset;
    logic signed [7:0] late_room;
    logic signed [7:0] low_room;
    next_offset = clamp_difference(next_distance);
    current_offset = window_start ? next_offset : clamp_difference(current_distance);
    late_room = clamp_difference(late_distance);
    low_room = clamp_difference(low_distance);
    for (int j = 0; j < 2; j++) begin
      current_flags_next[j] = sample_control ? decode_head(current_offset, j + 1) : decode_head(current_offset, j);
      next_flags_next[j] = sample_control ? decode_head(next_offset, j + 1) : decode_head(next_offset, j);
    end
    late_flags_next[0] = late_current && (sample_control ? late_room >= 8'sd1 && low_room >= -8'sd1 :
                                                         late_room >= 8'sd0 && low_room >= 8'sd0);
    late_flags_next[1] = late_current && (sample_control ? late_room >= 8'sd2 && low_room >= -8'sd2 :
                                                         late_room >= 8'sd1 && low_room >= -8'sd1);
    late_passed_next = late_current && (sample_control ? late_room < 8'sd1 : late_room < 8'sd0);
    next_start_near_next = clamp_difference(start_distance) <= 8'sd1;
    next_end_reached_next = !end_distance[31];
    next_end_close_next = clamp_difference(end_distance) <= 8'sd2;
    if (rst_local) begin
      current_flags_next = '0;
      next_flags_next = '0;
      late_flags_next = '0;
      late_passed_next = 1'b0;
      next_start_near_next = 1'b0;
      next_end_reached_next = 1'b0;
      next_end_close_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    current_flags <= current_flags_next;
    next_flags <= next_flags_next;
    late_flag <= late_flags_next[0];
    late_passed <= late_passed_next;
    next_start_near <= next_start_near_next;
    next_end_reached <= next_end_reached_next;
    next_end_close <= next_end_close_next;
  end

  // Classification
  // A head sample is late (in the late range of its block), skipped
  // (below the current anchor - 2, at any time), needed (in the open
  // window up to its high end) or held. The late flags lag a new limit by
  // two cycles, which the anchor's own flags cover meanwhile.

  logic        window_open;
  logic        window_due;
  logic        window_due_next;
  logic        window_needs;
  logic        high_at_end;
  logic        late_stale;
  logic        late_now;
  logic        skip_now;
  logic        need_now;

  assign late_stale = late_just[1] || late_just[2];
  assign late_now = late_flag || (late_stale && !current_flags[0].below && (high_at_end || current_flags[0].up_to_two));
  assign skip_now = released && current_flags[0].below;
  assign need_now = window_open && !window_due && window_needs && !current_flags[0].below &&
                    (high_at_end || current_flags[0].up_to_two);

  logic transfer_late;
  logic transfer_skip;
  logic transfer_need;

  assign transfer_late = sample_transfer && late_now;
  assign transfer_need = sample_transfer && !late_now && !skip_now && need_now;
  assign transfer_skip = sample_transfer && !late_now && !transfer_need;

  // The same classification from the second sample flag drives the window
  // control and the look-ahead.
  logic control_need;
  logic control_skip;

  assign control_need = sample_control && !late_now && !skip_now && need_now;
  assign control_skip = sample_control && !late_now && !control_need;

  // Window deadline
  // Each tick's cycle is kept until its window opens, so that a window that
  // opens late behind a long one keeps the deadline of its own tick. The
  // age counts cycles from that tick.
  localparam logic [5:0] TRACK_BOUND = 6'd9;
  localparam logic [5:0] SEARCH_BOUND = 6'd48;

  logic [5:0]      cycle_count;
  logic [3:0][5:0] tick_time;
  logic [1:0]      tick_write;
  logic [1:0]      tick_read;
  logic [5:0]      start_age;
  logic [5:0]      window_age;
  logic [5:0]      window_age_next;
  logic [5:0]      window_bound;
  logic [5:0]      window_bound_next;

  assign start_age = tick_read == tick_write ? 6'd0 : cycle_count - tick_time[tick_read];

  always_comb begin
    window_age_next = window_age == 6'd63 ? window_age : window_age + 6'd1;
    window_bound_next = window_bound;
    if (window_start) begin
      window_age_next = start_age + 6'd1;
      window_bound_next = word_fir ? TRACK_BOUND : SEARCH_BOUND;
    end
  end

  // Tick times, always written before use
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (round_tick && tick_write == 2'(entry)) begin
        tick_time[entry] <= cycle_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      cycle_count <= '0;
    end
    else begin
      cycle_count <= cycle_count + 6'd1;
    end
    if (rst_local || !active) begin
      tick_write <= '0;
      tick_read <= '0;
      window_age <= '0;
      window_bound <= TRACK_BOUND;
    end
    else begin
      if (round_tick) begin
        tick_write <= tick_write + 2'd1;
      end
      if (window_start) begin
        tick_read <= tick_read + 2'd1;
      end
      window_age <= window_age_next;
      window_bound <= window_bound_next;
    end
  end

  // Window control

  logic [3:0] counted_cycles;
  logic [3:0] counted_cycles_next;
  logic [1:0] pending_ticks;
  logic [1:0] pending_ticks_next;
  logic [3:0] since_close;
  logic [3:0] since_close_next;
  logic       deadline;
  logic       close_due;
  logic       interpolator_free;
  logic       window_start_next;
  logic       window_open_next;
  logic       window_needs_next;
  logic       high_at_end_next;
  logic       push;
  logic       counted;
  logic       timeout;
  logic [1:0] block_after;
  logic [1:0] remain_after;
  logic       window_close;
  logic       missing;
  logic [1:0] pending_nonempty;

  assign counted = !control_skip;
  assign timeout = window_open && !window_due && counted && counted_cycles == 4'd7;
  assign deadline = window_open && !window_due && window_age >= window_bound;

  // Index 0 assumes no sample transfer in this cycle, index 1 one transfer.
  // A header check cannot meet an open window or a window start (the marker
  // before it closes the window and the block change holds the next one), so
  // the speculative count stands in for the block here.
  assign block_after[0] = !marker_transfer && remaining != 13'd0;
  assign block_after[1] = remaining[12:1] != 12'd0;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      remain_after[a] = block_after[a] && window_needs && (high_at_end || current_flags[a].up_to_two);
      pending_nonempty[a] = block_after[a] && next_start_near && next_end_reached &&
                            (next_end_close || next_flags[a].up_to_two);
    end
  end

  // The interpolator takes a word every nine cycles, so a window that is due
  // sooner after the previous close stays due until then and takes no more
  // samples.
  assign interpolator_free = since_close == 4'd8;
  assign close_due = window_open && (window_due || !remain_after[sample_control] || timeout || deadline);
  assign window_close = close_due && interpolator_free;
  assign missing = (timeout || deadline) && remain_after[sample_control];

  // The start is registered from its look-ahead below, because it drives
  // most of the unit.
  always_ff @(posedge clk) begin
    window_start <= window_start_next;
  end

  always_comb begin
    window_open_next = window_open;
    window_needs_next = window_needs;
    high_at_end_next = high_at_end;
    counted_cycles_next = counted_cycles;
    pending_ticks_next = pending_ticks;
    since_close_next = since_close;
    window_due_next = window_due;
    if (rst_local || !active) begin
      window_open_next = 1'b0;
      window_needs_next = 1'b0;
      high_at_end_next = 1'b0;
      counted_cycles_next = '0;
      pending_ticks_next = '0;
      since_close_next = 4'd8;
      window_due_next = 1'b0;
    end
    else begin
      if (window_start) begin
        window_open_next = 1'b1;
        window_needs_next = pending_nonempty[sample_control] && header_settled;
        high_at_end_next = next_end_close;
        counted_cycles_next = '0;
        window_due_next = 1'b0;
      end
      else begin
        if (window_close) begin
          window_open_next = 1'b0;
          window_due_next = 1'b0;
        end
        else if (close_due) begin
          window_due_next = 1'b1;
        end
        if (window_open && counted && counted_cycles != 4'd8) begin
          counted_cycles_next = counted_cycles + 4'd1;
        end
      end
      if (round_tick && !window_start) begin
        pending_ticks_next = pending_ticks + 2'd1;
      end
      else if (!round_tick && window_start) begin
        pending_ticks_next = pending_ticks - 2'd1;
      end
      if (window_close) begin
        since_close_next = '0;
      end
      else if (since_close != 4'd8) begin
        since_close_next = since_close + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_open <= window_open_next;
    window_needs <= window_needs_next;
    high_at_end <= high_at_end_next;
    counted_cycles <= counted_cycles_next;
    pending_ticks <= pending_ticks_next;
    since_close <= since_close_next;
    window_due <= window_due_next;
  end

  // Late range, kept for the block that it belongs to
  // A window that closes with samples missing makes its range from t - 2 to
  // its highest need late. A later miss extends the range while the stream
  // has not passed it, and starts a new one once it has.
  always_comb begin
    late_just_next = {late_just[1], missing};
    if (rst_local || !armed) begin
      late_just_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    late_just <= late_just_next;
    late_restarted <= 1'b0;
    if (rst_local || !armed) begin
      late_valid <= 1'b0;
      late_limit <= '0;
      late_low <= '0;
    end
    else begin
      if (block_ends || open_request) begin
        late_valid <= 1'b0;
      end
      else if (missing) begin
        late_valid <= 1'b1;
        late_limit <= high_at_end ? block_last : anchor_limit;
        if (!late_valid || late_passed) begin
          late_low <= anchor_current - 32'd2;
          late_restarted <= 1'b1;
        end
      end
    end
  end

  // Ready for the port
  // The reference port registers a word before this unit sees it, so the
  // port's ready for the next cycle is formed from the state that this unit
  // has after the current cycle. A new block's head is classified two cycles
  // after its check word, so ready stays low meanwhile.

  logic [1:0] block_after_next;
  logic [1:0] remain_after_next;
  logic [1:0] pending_nonempty_next;
  logic       open_check_next;
  logic       can_open_next;
  logic       late_now_next;
  logic       skip_now_next;
  logic       counted_next;
  logic [1:0] take;

  assign open_check_next = !rst_local && open_request;

  // The remaining count after this cycle is classified from the count
  // itself, so that the decrement stays out of this path.
  logic remaining_one_next;

  always_comb begin
    block_after_next = '0;
    remaining_one_next = 1'b0;
    if (rst_local || !armed || (!open_request && ((open_check && !open_accept) || marker_transfer))) begin
      block_after_next = '0;
    end
    else if (open_request) begin
      block_after_next = {open_count[12:1] != 12'd0, open_count != 13'd0};
      remaining_one_next = open_count == 13'd1;
    end
    else if (sample_control) begin
      block_after_next = {remaining > 13'd2, remaining[12:1] != 12'd0};
      remaining_one_next = remaining == 13'd2;
    end
    else begin
      block_after_next = {remaining[12:1] != 12'd0, remaining != 13'd0};
      remaining_one_next = remaining == 13'd1;
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      remain_after_next[a] = block_after_next[a] && window_needs_next &&
                             (high_at_end_next || current_flags_next[a].up_to_two);
      pending_nonempty_next[a] = block_after_next[a] && next_start_near_next && next_end_reached_next &&
                                 (next_end_close_next || next_flags_next[a].up_to_two);
    end
  end

  // A window opens two cycles after a close at the earliest, once the late
  // range of that close has reached its flags.
  assign can_open_next = !window_open_next && settle_next == 2'd2 && since_close_next >= 4'd2 && active_next;
  assign window_start_next = (round_tick_next || pending_ticks_next != 2'd0) && can_open_next;

  assign late_now_next = late_flags_next[0] ||
                         ((late_just_next[1] || late_just_next[2]) && !current_flags_next[0].below &&
                          (high_at_end_next || current_flags_next[0].up_to_two));
  assign skip_now_next = released_next && current_flags_next[0].below;
  assign counted_next = late_now_next || !skip_now_next;

  // Index a assumes a sample transfers in the next cycle when a is 1.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic timeout_a;
      logic missing_a;
      logic late_a;
      logic skip_a;
      logic need_a;
      timeout_a = window_open_next && !window_due_next &&
                  (((a == 0 || counted_next) && counted_cycles_next == 4'd7) || window_age_next >= window_bound_next);
      missing_a = timeout_a && remain_after_next[a];
      late_a = late_flags_next[a] ||
               ((late_just_next[1] || late_just_next[2] || missing_a) && !current_flags_next[a].below &&
                (high_at_end_next || current_flags_next[a].up_to_two));
      if (window_start_next) begin
        skip_a = next_flags_next[a].below;
        need_a = pending_nonempty_next[a] && header_settled_next && !next_flags_next[a].below &&
                 (next_end_close_next || next_flags_next[a].up_to_two);
      end
      else begin
        skip_a = released_next && current_flags_next[a].below;
        need_a = window_open_next && !window_due_next && !timeout_a && remain_after_next[a] &&
                 !current_flags_next[a].below;
      end
      take[a] = !open_check_next && (late_a || skip_a || need_a);
    end
  end

  assign block_open_next = block_after_next[0];
  assign take_stay_next = take[0];
  assign take_moved_next = remaining_one_next || take[1];

  // Window slots
  // Slot k holds the sample at anchor - 2 + k. Needed samples go straight
  // from the port register into their slot, so that the interpolator can
  // start in the cycle after the last one arrives.

  logic [4:0]  slot_valid;
  logic [4:0]  slot_parity;
  logic [4:0]  slot_last;
  logic [4:0]  slot_write;
  logic [9:0]  window_mu;
  logic [15:0] window_word;
  logic        window_fir;

  // History of consumed samples, newest first
  logic [4:0][31:0]  history_value;
  logic [4:0]        history_valid;
  logic [4:0]        history_parity;
  logic [4:0]        history_last;
  logic [4:0][4:0]   history_distance;
  logic [31:0]       history_index;
  logic signed [7:0] history_offset_q;

  // Gather from the history
  logic [4:0][31:0] gather_value;
  logic [4:0]       gather_valid;
  logic [4:0]       gather_parity;
  logic [4:0]       gather_last;

  always_comb begin
    gather_value = '0;
    gather_valid = '0;
    gather_parity = '0;
    gather_last = '0;
    for (int j = 0; j < 5; j++) begin
      logic signed [7:0] offset;
      logic              hit;
      offset = history_offset_q - signed'({3'd0, history_distance[j]});
      hit = history_valid[j] && history_distance[j] != 5'd31 && offset >= -8'sd2 && offset <= 8'sd2;
      for (int k = 0; k < 5; k++) begin
        if (hit && 3'(offset + 8'sd2) == 3'(k)) begin
          gather_value[k] = history_value[j];
          gather_valid[k] = 1'b1;
          gather_parity[k] = history_parity[j];
          gather_last[k] = history_last[j];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      slot_write[k] = transfer_need && current_flags[0].slot == 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local || !armed) begin
      slot_valid <= '0;
      slot_parity <= '0;
      slot_last <= '0;
    end
    else if (window_start) begin
      slot_valid <= gather_valid;
      slot_parity <= gather_parity;
      slot_last <= gather_last;
    end
    else begin
      for (int k = 0; k < 5; k++) begin
        if (slot_write[k]) begin
          slot_valid[k] <= 1'b1;
          slot_parity[k] <= parity;
          slot_last[k] <= remaining == 13'd1;
        end
      end
    end
  end

  // Slot values, always written before use
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (window_start) begin
        slot_value[k] <= gather_value[k];
      end
      else if (slot_write[k]) begin
        slot_value[k] <= ref_word;
      end
    end
  end

  // Window word
  always_ff @(posedge clk) begin
    if (rst_local) begin
      window_mu <= '0;
      window_word <= '0;
      window_fir <= 1'b0;
    end
    else if (window_start) begin
      window_mu <= word_mu;
      window_word <= word_next[15:0];
      window_fir <= word_fir;
    end
  end

  // Hand-off to the interpolator
  // The masks describe the slots after this cycle's write. A sample counts
  // only in the block of its position's anchor, and a position without its
  // anchor is empty and interpolates zeros.

  logic [4:0] valid_after;
  logic [4:0] parity_after;
  logic [3:2] last_after;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      valid_after[k] = slot_valid[k] || slot_write[k];
      parity_after[k] = slot_write[k] ? parity : slot_parity[k];
    end
    for (int k = 2; k < 4; k++) begin
      last_after[k] = slot_write[k] ? remaining == 13'd1 : slot_last[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local || !active) begin
      interp_start <= 1'b0;
    end
    else begin
      interp_start <= window_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      mask_even <= '0;
      mask_odd <= '0;
      empty_even <= 1'b1;
      empty_odd <= 1'b1;
      parity_even <= 1'b0;
      parity_odd <= 1'b0;
      last_even <= 1'b0;
      last_odd <= 1'b0;
      interp_mu <= '0;
      interp_word <= '0;
      interp_fir <= 1'b0;
    end
    else if (window_close) begin
      for (int k = 0; k < 4; k++) begin
        mask_even[k] <= valid_after[2] && valid_after[k] && parity_after[k] == parity_after[2];
        mask_odd[k] <= valid_after[3] && valid_after[k + 1] && parity_after[k + 1] == parity_after[3];
      end
      empty_even <= !valid_after[2];
      empty_odd <= !valid_after[3];
      parity_even <= valid_after[2] && parity_after[2];
      parity_odd <= valid_after[3] && parity_after[3];
      last_even <= valid_after[2] && last_after[2];
      last_odd <= valid_after[3] && last_after[3];
      interp_mu <= window_mu;
      interp_word <= window_word;
      interp_fir <= window_fir;
    end
  end

  // History update
  // Consumed samples enter the history as they are classified. Entry
  // distances are counted from the newest entry, and 31 stands for any
  // larger distance. The gap to the head is counted from the newest entry,
  // and an accepted header sets it from the newest entry to the block's first
  // sample. No sample transfers in the header's check cycle, because ready
  // stays low then.

  logic [4:0] gap_count;
  logic [4:0] block_jump_q;
  logic        block_jump_near;

  assign push = transfer_skip || transfer_need;
  // The jump is tested for 0 to 31 on its upper bits without a full
  // subtraction.
  assign block_jump_near = open_start[4:0] < history_index[4:0] ?
                           is_successor(open_start, history_index, 5) : open_start[31:5] == history_index[31:5];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      block_jump_q <= 5'd31;
    end
    else if (open_request) begin
      block_jump_q <= block_jump_near ? open_start[4:0] - history_index[4:0] : 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local || !armed) begin
      gap_count <= 5'd31;
    end
    else if (open_check && open_accept) begin
      gap_count <= block_jump_q;
    end
    else if (push) begin
      gap_count <= 5'd1;
    end
    else if (sample_transfer && gap_count != 5'd31) begin
      gap_count <= gap_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local || !armed) begin
      history_valid <= '0;
      history_parity <= '0;
      history_last <= '0;
      history_distance <= '0;
      history_index <= '0;
    end
    else if (push) begin
      history_valid <= {history_valid[3:0], 1'b1};
      history_parity <= {history_parity[3:0], parity};
      history_last <= {history_last[3:0], remaining == 13'd1};
      history_distance[0] <= '0;
      for (int j = 1; j < 5; j++) begin
        history_distance[j] <= 6'(history_distance[j - 1]) + 6'(gap_count) >= 6'd31 ? 5'd31 : history_distance[j - 1] + gap_count;
      end
      history_index <= sample_index;
    end
  end

  // History values, always written before use
  always_ff @(posedge clk) begin
    if (push) begin
      history_value <= {history_value[3:0], ref_word};
    end
  end

  // Form the offset of the newest entry as it will be after this cycle's
  // push, so that a window may open in the cycle after a push.
  logic signed [7:0] offset_before_push;
  logic signed [7:0] offset_after_push;

  assign offset_before_push = history_offset(history_index, anchor_next);
  assign offset_after_push = history_offset(sample_index, anchor_next);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      history_offset_q <= '0;
    end
    else begin
      history_offset_q <= push ? offset_after_push : offset_before_push;
    end
  end

  // Check the tick queue
  always_ff @(posedge clk) begin
    if (!rst_local && active) begin
      assert (!(round_tick && !window_start && pending_ticks == 2'd3));
    end
  end

  // Late samples
  // The counter runs at the port's time, like the status flags.

  assign late_event_next = !rst_local && transfer_late;

  clic_counter u_late (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear_counters_next),
    .event_pulse(late_event_next),
    .count      (late_count)
  );

endmodule
