// Reference pacer

module clic_pacer (
  input  logic             clk,
  input  logic             rst,

  input  logic             enabled,
  input  logic             enabling,
  input  logic             round_tick,
  input  logic [4:0]       lead_half,

  input  logic             armed,
  input  logic             sample_transfer,
  input  logic             marker_transfer,
  input  logic             open_request,
  input  logic             open_check,
  input  logic             open_accept,
  input  logic [31:0]      open_start,
  input  logic [12:0]      open_count,
  input  logic [31:0]      ref_data,
  input  logic [31:0]      word_q,
  output logic             take_stay,
  output logic             take_next,
  output logic             take_open,
  output logic             block_open,

  input  logic [31:0]      word_d,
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

  input  logic             clear_counters,
  output logic             late_event,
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

  // Clamp a history distance to a range that no entry distance reaches.
  function automatic logic signed [7:0] clamp_history(input logic [31:0] value);
    if (value[31:6] == {26{value[31]}}) begin
      return value[7:0];
    end
    else if (value[31]) begin
      return -8'sd64;
    end
    else begin
      return 8'sd63;
    end
  endfunction

  function automatic head_flags_t decode_head(input logic signed [7:0] offset);
    head_flags_t flags;
    flags.below = offset < -8'sd2;
    flags.up_to_two = offset <= 8'sd2;
    flags.slot = 3'(offset + 8'sd2);
    return flags;
  endfunction

  logic active;
  assign active = enabled || enabling;

  // Block state
  // The decoder opens a block when the check word of its header transfers
  // and confirms it one cycle later.

  logic [31:0] sample_index;
  logic [31:0] block_start;
  logic [12:0] block_count;
  logic [12:0] remaining;
  logic        parity;
  logic        parity_committed;
  logic        block_ends;

  assign block_open = remaining != 13'd0;
  assign block_ends = (open_check && !open_accept) || (marker_transfer && block_open) ||
                      (sample_transfer && remaining == 13'd1);

  always_ff @(posedge clk) begin
    if (rst || !armed) begin
      sample_index <= '0;
      block_start <= '0;
      block_count <= '0;
      remaining <= '0;
      parity <= 1'b0;
      parity_committed <= 1'b0;
    end
    else if (open_request) begin
      sample_index <= open_start;
      block_start <= open_start;
      block_count <= open_count;
      remaining <= open_count;
      parity <= !parity_committed;
    end
    else begin
      if (open_check && open_accept) begin
        parity_committed <= parity;
      end
      if (open_check && !open_accept) begin
        remaining <= '0;
        parity <= parity_committed;
      end
      else if (marker_transfer) begin
        remaining <= '0;
      end
      else if (sample_transfer) begin
        remaining <= remaining - 13'd1;
      end
      if (sample_transfer) begin
        sample_index <= sample_index + 32'd1;
      end
    end
  end

  // Anchors
  // The current anchor belongs to the last word whose window opened. The
  // next anchor is prepared for the coming tick and is fresh once it and
  // the flags computed from it have held for a cycle.

  logic [31:0] word_next;
  logic [31:0] anchor_current;
  logic [31:0] anchor_next;
  logic [31:0] anchor_calculated;
  logic        released;
  logic        anchor_match_q;
  logic        block_stable_q;
  logic        anchor_fresh;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      word_next <= {27'd0, lead_half};
    end
    else if (window_start) begin
      word_next <= word_next + 32'd1;
    end
  end

  assign next_word = word_next[15:0];
  assign anchor_calculated = {word_next[30:0], 1'b0} - word_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      anchor_next <= '0;
      anchor_match_q <= 1'b0;
      block_stable_q <= 1'b0;
    end
    else begin
      anchor_next <= anchor_calculated;
      anchor_match_q <= anchor_calculated == anchor_next;
      block_stable_q <= !open_request;
    end
  end

  assign anchor_fresh = anchor_match_q && anchor_calculated == anchor_next && block_stable_q && !open_request;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      anchor_current <= '0;
      released <= 1'b0;
    end
    else if (window_start) begin
      anchor_current <= anchor_next;
      released <= 1'b1;
    end
  end

  // Distances

  logic [31:0] late_limit;
  logic        late_valid;
  logic        late_just;
  logic [31:0] current_distance;
  logic [31:0] next_distance;
  logic [31:0] next_start_distance;
  logic [31:0] next_end_distance;
  logic [31:0] late_distance;
  logic [31:0] open_distance;

  assign current_distance = sample_index - anchor_current;
  assign next_distance = sample_index - anchor_next;
  assign next_start_distance = block_start - anchor_next;
  assign next_end_distance = block_start + {19'd0, block_count} + ~anchor_next;
  assign late_distance = late_limit - sample_index;
  assign open_distance = open_start - anchor_current;

  // Head flags for the next cycle
  // Index j of each pair describes the sample j places behind the head, so
  // that a transfer in this cycle only selects the other entry.

  head_flags_t [1:0] current_flags;
  head_flags_t [1:0] next_flags;
  logic [1:0]        late_flags;
  head_flags_t [1:0] current_flags_d;
  head_flags_t [1:0] next_flags_d;
  logic [1:0]        late_flags_d;
  logic              next_start_near;
  logic              next_end_reached;
  logic              next_end_close;

  always_comb begin
    logic signed [7:0] current_offset;
    logic signed [7:0] next_offset;
    logic signed [7:0] late_room;
    next_offset = clamp_difference(next_distance);
    late_room = clamp_difference(late_distance);
    if (window_start) begin
      current_offset = next_offset;
    end
    else begin
      current_offset = clamp_difference(current_distance);
    end
    if (open_request) begin
      current_offset = clamp_difference(open_distance);
    end
    else if (sample_transfer) begin
      current_offset = current_offset + 8'sd1;
      next_offset = next_offset + 8'sd1;
      late_room = late_room - 8'sd1;
    end
    current_flags_d[0] = decode_head(current_offset);
    current_flags_d[1] = decode_head(current_offset + 8'sd1);
    next_flags_d[0] = decode_head(next_offset);
    next_flags_d[1] = decode_head(next_offset + 8'sd1);
    late_flags_d[0] = late_valid && !open_request && late_room >= 8'sd0;
    late_flags_d[1] = late_valid && !open_request && late_room >= 8'sd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_flags <= '0;
      next_flags <= '0;
      late_flags <= '0;
      next_start_near <= 1'b0;
      next_end_reached <= 1'b0;
      next_end_close <= 1'b0;
    end
    else begin
      current_flags <= current_flags_d;
      next_flags <= next_flags_d;
      late_flags <= late_flags_d;
      next_start_near <= clamp_difference(next_start_distance) <= 8'sd1;
      next_end_reached <= !next_end_distance[31];
      next_end_close <= clamp_difference(next_end_distance) <= 8'sd2;
    end
  end

  // Classification
  // A head sample is late (up to the late limit of its block), skipped
  // (below the current anchor - 2, at any time), needed (in the open
  // window up to its high end) or held.

  logic        window_open;
  logic        window_needs;
  logic        high_at_end;
  logic        late_now;
  logic        skip_now;
  logic        need_now;

  assign late_now = late_flags[0] || (late_just && (high_at_end || current_flags[0].up_to_two));
  assign skip_now = released && current_flags[0].below;
  assign need_now = window_open && window_needs && !current_flags[0].below &&
                    (high_at_end || current_flags[0].up_to_two);

  logic transfer_late;
  logic transfer_skip;
  logic transfer_need;

  assign transfer_late = sample_transfer && late_now;
  assign transfer_need = sample_transfer && !late_now && !skip_now && need_now;
  assign transfer_skip = sample_transfer && !late_now && !transfer_need;

  // Window control

  logic [3:0] counted_cycles;
  logic [1:0] pending_ticks;
  logic [2:0] since_close;
  logic       counted;
  logic       timeout;
  logic [1:0] block_after;
  logic [1:0] remain_after;
  logic       window_close;
  logic       missing;
  logic [1:0] pending_nonempty;
  logic       can_open;

  assign counted = !transfer_skip;
  assign timeout = window_open && counted && counted_cycles == 4'd7;

  // index 0 without a sample transfer in this cycle, index 1 with one
  assign block_after[0] = !marker_transfer && !(open_check && !open_accept) && remaining >= 13'd1;
  assign block_after[1] = remaining >= 13'd2;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      remain_after[a] = block_after[a] && window_needs && (high_at_end || current_flags[a].up_to_two);
      pending_nonempty[a] = block_after[a] && next_start_near && next_end_reached &&
                            (next_end_close || next_flags[a].up_to_two);
    end
  end

  assign window_close = window_open && (!remain_after[sample_transfer] || timeout);
  assign missing = timeout && remain_after[sample_transfer];

  assign can_open = !window_open && anchor_fresh && since_close == 3'd7 && active;
  assign window_start = (round_tick || pending_ticks != 2'd0) && can_open;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      window_open <= 1'b0;
      window_needs <= 1'b0;
      high_at_end <= 1'b0;
      counted_cycles <= '0;
      pending_ticks <= '0;
      since_close <= 3'd7;
    end
    else begin
      if (window_start) begin
        window_open <= 1'b1;
        window_needs <= pending_nonempty[sample_transfer];
        high_at_end <= next_end_close;
        counted_cycles <= '0;
      end
      else begin
        if (window_close) begin
          window_open <= 1'b0;
        end
        if (window_open && counted) begin
          counted_cycles <= counted_cycles + 4'd1;
        end
      end
      if (round_tick && !window_start) begin
        pending_ticks <= pending_ticks + 2'd1;
      end
      else if (!round_tick && window_start) begin
        pending_ticks <= pending_ticks - 2'd1;
      end
      if (window_close) begin
        since_close <= '0;
      end
      else if (since_close != 3'd7) begin
        since_close <= since_close + 3'd1;
      end
    end
  end

  // Late limit, kept for the block that it belongs to
  always_ff @(posedge clk) begin
    if (rst || !armed) begin
      late_valid <= 1'b0;
      late_limit <= '0;
      late_just <= 1'b0;
    end
    else begin
      late_just <= missing;
      if (block_ends || open_request) begin
        late_valid <= 1'b0;
      end
      else if (missing) begin
        late_valid <= 1'b1;
        late_limit <= high_at_end ? block_start + {19'd0, block_count} - 32'd1 : anchor_current + 32'd2;
      end
    end
  end

  // Ready for the next cycle

  logic [1:0] take;
  logic       next_counted;

  assign next_counted = late_now || !skip_now;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic timeout_a;
      logic missing_a;
      logic late_a;
      logic skip_a;
      logic need_a;
      timeout_a = window_open && (a == 0 || next_counted) && counted_cycles == 4'd7;
      missing_a = timeout_a && remain_after[a];
      late_a = late_flags[a] || ((late_just || missing_a) && (high_at_end || current_flags[a].up_to_two));
      if (window_start) begin
        skip_a = next_flags[a].below;
        need_a = pending_nonempty[a] && !next_flags[a].below && (next_end_close || next_flags[a].up_to_two);
      end
      else begin
        skip_a = released && current_flags[a].below;
        need_a = window_open && !timeout_a && remain_after[a] && !current_flags[a].below;
      end
      take[a] = late_a || skip_a || need_a;
    end
  end

  assign take_stay = take[0];
  assign take_next = remaining == 13'd1 || take[1];
  assign take_open = released && clamp_difference(open_distance) < -8'sd2;

  // Window slots
  // Slot k holds the sample at anchor - 2 + k. Needed samples go straight
  // from the port into their slot, so that the interpolator can start in
  // the cycle after the last one arrives.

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
    if (rst || !armed) begin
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
        slot_value[k] <= ref_data;
      end
    end
  end

  // Window word
  always_ff @(posedge clk) begin
    if (rst) begin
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
    if (rst || !active) begin
      interp_start <= 1'b0;
    end
    else begin
      interp_start <= window_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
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

  logic        class_late_q;
  logic        class_push_q;
  logic [31:0] index_q;
  logic        parity_q;
  logic        last_q;
  logic [31:0] gap_full;
  logic [4:0]  gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_late_q <= 1'b0;
      class_push_q <= 1'b0;
      index_q <= '0;
      parity_q <= 1'b0;
      last_q <= 1'b0;
    end
    else begin
      class_late_q <= transfer_late;
      class_push_q <= transfer_skip || transfer_need;
      index_q <= sample_index;
      parity_q <= parity;
      last_q <= remaining == 13'd1;
    end
  end

  assign gap_full = index_q - history_index;
  assign gap = gap_full[31:5] == '0 ? gap_full[4:0] : 5'd31;

  always_ff @(posedge clk) begin
    if (rst || !armed) begin
      history_valid <= '0;
      history_parity <= '0;
      history_last <= '0;
      history_distance <= '0;
      history_index <= '0;
    end
    else if (class_push_q) begin
      history_valid <= {history_valid[3:0], 1'b1};
      history_parity <= {history_parity[3:0], parity_q};
      history_last <= {history_last[3:0], last_q};
      history_distance[0] <= '0;
      for (int j = 1; j < 5; j++) begin
        history_distance[j] <= 6'(history_distance[j - 1]) + 6'(gap) >= 6'd31 ? 5'd31 : history_distance[j - 1] + gap;
      end
      history_index <= index_q;
    end
  end

  // History values, always written before use
  always_ff @(posedge clk) begin
    if (class_push_q) begin
      history_value <= {history_value[3:0], word_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_offset_q <= '0;
    end
    else begin
      history_offset_q <= clamp_history(history_index - anchor_next);
    end
  end

  // Late samples

  assign late_event = class_late_q;

  clic_counter u_late (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear_counters),
    .event_pulse(late_event),
    .count      (late_count)
  );

endmodule
