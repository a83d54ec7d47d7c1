// Reference link decoder

module clic_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  output logic        ref_ready,

  input  logic        clearing_next,
  input  logic        timing_lost,
  input  logic        enabling,

  input  logic        block_open,
  input  logic        block_open_next,
  input  logic        take_stay_next,
  input  logic        take_moved_next,
  output logic [31:0] ref_word,
  output logic        sample_transfer,
  output logic        sample_control,
  output logic        marker_transfer,
  output logic        open_request,
  output logic        open_check,
  output logic        open_accept,
  output logic [31:0] open_start,
  output logic [12:0] open_count,
  output logic        config_write,
  output logic        armed,
  output logic        armed_next,

  output logic        cfg_search,
  output logic        cfg_search_next,
  output logic [2:0]  cfg_ant_sel,
  output logic [5:0]  cfg_lead,
  output logic [31:0] cfg_d_nom,
  output logic [3:0]  cfg_mu_shift,
  output logic [4:0]  cfg_trk_shift,
  output logic [9:0]  cfg_mu_init,
  output logic [2:0]  count_select_next,
  output logic        clear_counters,
  output logic        clear_flags_next,
  output logic        clear_counters_next,

  output logic        packet_error_next,
  output logic [15:0] discarded_count,
  output logic [15:0] packet_error_count,
  output logic [15:0] block_count
);

  localparam logic [31:0] MARKER = 32'h8000_8000;
  localparam logic [7:0] TYPE_BLOCK = 8'h01;
  localparam logic [7:0] TYPE_WRITE = 8'h02;

  typedef enum logic [2:0] {
    STREAM_IDLE,
    STREAM_HEADER,
    STREAM_PAYLOAD0,
    STREAM_PAYLOAD1,
    STREAM_CHECKWORD,
    STREAM_HUNT
  } stream_e;

  typedef enum logic [3:0] {
    ROLE_NONE,
    ROLE_SAMPLE,
    ROLE_DISCARD,
    ROLE_MARKER,
    ROLE_TRUNCATION,
    ROLE_HEADER,
    ROLE_PAYLOAD0,
    ROLE_PAYLOAD1,
    ROLE_CHECKWORD
  } role_e;

  // Local reset, kept as this unit's own register
  // The unit works on the word registered at the port, one cycle after its
  // transfer. Signals named _next give a register or signal as it will be in
  // the next cycle, which is the port's view of it.
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Port registers
  // Each transfer flag is the port's handshake and marker compare, gated
  // by a condition formed from the unit's state one cycle ahead. The
  // compare and the outcomes of ready below are kept as nets, so that
  // synthesis leaves only the compare and a select between port and
  // register.
  logic port_transfer;
  (* keep *) logic port_marker;
  logic word_transfer;
  logic transfer;
  logic sample_possible_next;
  logic open_possible_next;

  assign port_transfer = ref_valid && ref_ready && !rst;
  assign port_marker = ref_data == MARKER;

  always_ff @(posedge clk) begin
    marker_transfer <= port_transfer && port_marker;
    word_transfer <= port_transfer && !port_marker;
    sample_transfer <= port_transfer && !port_marker && sample_possible_next;
    open_request <= port_transfer && !port_marker && open_possible_next;
  end

  // Second sample flag
  // The pacer's control and look-ahead logic take this copy, so that the
  // flag's fanout to the wide datapath stays out of the ready path.
  (* keep *) logic sample_copy;

  always_ff @(posedge clk) begin
    sample_copy <= port_transfer && !port_marker && sample_possible_next;
  end

  assign sample_control = sample_copy;

  // Word, used only with a transfer flag
  always_ff @(posedge clk) begin
    ref_word <= ref_data;
  end

  assign transfer = marker_transfer || word_transfer;

  stream_e     state;
  stream_e     state_now;
  stream_e     state_after;
  stream_e     state_next;
  stream_e     state_now_next;
  role_e       role;
  role_e       role_q;
  role_e       role_q_next;
  logic [31:0] word_q;
  logic [31:0] word_q_next;
  logic        header_bad;
  logic        sample_in_block;

  logic [2:0]  count_select;
  logic [7:0]  packet_type;
  logic [7:0]  packet_type_next;
  logic        header_reserved;
  logic        header_reserved_next;
  logic [31:0] payload0;
  logic [31:0] payload1;
  logic [31:0] payload1_next;
  logic        d_nom_written;
  logic        previous_valid;
  logic [31:0] previous_end;

  // Word classification

  // An unknown type or a bad length is found one cycle after the header,
  // so that cycle's word already belongs to the hunt for the next marker.
  function automatic logic header_fits(input logic [7:0] kind, input logic [15:0] length);
    return (kind == TYPE_BLOCK || kind == TYPE_WRITE) && length == 16'd2;
  endfunction

  assign header_bad = role_q == ROLE_HEADER && !header_fits(word_q[31:24], word_q[15:0]);
  assign state_now = header_bad ? STREAM_HUNT : state;

  // Ready is low in the cycle that checks a header, so no sample can
  // transfer into a block that the check then cancels.
  assign sample_in_block = block_open;

  always_comb begin
    role = ROLE_NONE;
    state_after = state_now;
    if (marker_transfer) begin
      state_after = STREAM_HEADER;
      if (state_now == STREAM_IDLE || state_now == STREAM_HUNT) begin
        role = ROLE_MARKER;
      end
      else begin
        role = ROLE_TRUNCATION;
      end
    end
    else if (word_transfer) begin
      case (state_now)
        STREAM_IDLE: begin
          role = sample_in_block ? ROLE_SAMPLE : ROLE_DISCARD;
        end
        STREAM_HEADER: begin
          role = ROLE_HEADER;
          state_after = STREAM_PAYLOAD0;
        end
        STREAM_PAYLOAD0: begin
          role = ROLE_PAYLOAD0;
          state_after = STREAM_PAYLOAD1;
        end
        STREAM_PAYLOAD1: begin
          role = ROLE_PAYLOAD1;
          state_after = STREAM_CHECKWORD;
        end
        STREAM_CHECKWORD: begin
          role = ROLE_CHECKWORD;
          state_after = STREAM_IDLE;
        end
        default: begin
          role = ROLE_DISCARD;
        end
      endcase
    end
  end

  // A bad header only redirects the payload states, so the sample path
  // needs the registered state alone. The sample and block-open flags are
  // registered at the port from these conditions one cycle ahead.
  assign sample_possible_next = state_next == STREAM_IDLE && block_open_next;
  assign open_possible_next = state_now_next == STREAM_CHECKWORD && packet_type_next == TYPE_BLOCK && armed_next;

  assign state_next = rst_local ? STREAM_IDLE : state_after;
  assign role_q_next = rst_local ? ROLE_NONE : role;
  assign word_q_next = transfer ? ref_word : word_q;

  always_ff @(posedge clk) begin
    state <= state_next;
    role_q <= role_q_next;
  end

  // Word register, always written before use
  always_ff @(posedge clk) begin
    word_q <= word_q_next;
  end

  // Packet fields

  always_comb begin
    packet_type_next = packet_type;
    header_reserved_next = header_reserved;
    payload1_next = payload1;
    if (rst_local) begin
      packet_type_next = '0;
      header_reserved_next = 1'b0;
      payload1_next = '0;
    end
    else begin
      if (role_q == ROLE_HEADER) begin
        packet_type_next = word_q[31:24];
        header_reserved_next = word_q[23:16] != 8'd0;
      end
      if (role_q == ROLE_PAYLOAD1) begin
        payload1_next = word_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    packet_type <= packet_type_next;
    header_reserved <= header_reserved_next;
    payload1 <= payload1_next;
    if (rst_local) begin
      payload0 <= '0;
    end
    else if (role_q == ROLE_PAYLOAD0) begin
      payload0 <= word_q;
    end
  end

  // Packet CRC
  // The running CRC takes each word one cycle earlier than its packet
  // fields, from the port register, so that the check word is compared
  // with a settled CRC in the cycle after its transfer.
  logic [15:0] crc;
  logic [15:0] crc_updated;
  logic        crc_ok;
  logic        crc_ok_next;

  clic_crc16 u_crc (
    .crc_in (crc),
    .word   (ref_word),
    .crc_out(crc_updated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc <= 16'hFFFF;
    end
    else if (role_q_next == ROLE_MARKER || role_q_next == ROLE_TRUNCATION) begin
      crc <= 16'hFFFF;
    end
    else if (role_q_next == ROLE_HEADER || role_q_next == ROLE_PAYLOAD0 || role_q_next == ROLE_PAYLOAD1) begin
      crc <= crc_updated;
    end
  end

  assign crc_ok_next = word_q_next == {16'h0000, crc};

  always_ff @(posedge clk) begin
    if (rst_local) begin
      crc_ok <= 1'b0;
    end
    else begin
      crc_ok <= crc_ok_next;
    end
  end

  // Speculative block open
  // The pacer loads the block when the check word transfers and the check
  // follows one cycle later, so that the first sample can be taken at once.
  // The count still sits in the word register at that point.
  assign open_start = payload0;
  assign open_count = word_q[12:0];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      open_check <= 1'b0;
    end
    else begin
      open_check <= open_request;
    end
  end

  // Packet checks
  // The payload checks are made when the second payload word is processed,
  // so that the check word only adds the CRC compare. The block order is
  // compared as the first payload word is processed.

  logic        check_cycle;
  logic        order_ok;
  logic        block_fields_ok;
  logic        write_fields_ok;
  logic        block_ok;
  logic        block_ok_next;
  logic        write_ok;
  logic        write_ok_next;
  logic        packet_ok;
  logic        packet_ok_next;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign check_cycle = role_q == ROLE_CHECKWORD;

  always_comb begin
    case (payload0[7:0])
      8'h00: write_fields_ok = word_q[31:5] == '0 && (!word_q[0] || d_nom_written);
      8'h01: write_fields_ok = word_q[31:6] == '0 && !word_q[0] && word_q[5:0] >= 6'd8 && word_q[5:0] <= 6'd32;
      8'h02: write_fields_ok = 1'b1;
      8'h03: write_fields_ok = word_q[31:4] == '0 && word_q[3:0] >= 4'd4;
      8'h04: write_fields_ok = word_q[31:5] == '0 && word_q[4:0] >= 5'd4 && word_q[4:0] <= 5'd24;
      8'h05: write_fields_ok = word_q[31:10] == '0;
      8'h06: write_fields_ok = word_q[31:3] == '0;
      8'h07: write_fields_ok = word_q[31:2] == '0;
      default: write_fields_ok = 1'b0;
    endcase
  end

  assign block_fields_ok = word_q[31:16] == 16'd0 && word_q[15:0] >= 16'd8 && word_q[15:0] <= 16'd8191;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      order_ok <= 1'b0;
    end
    else if (role_q == ROLE_PAYLOAD0) begin
      order_ok <= signed'(word_q - previous_end) >= 32'sd0;
    end
  end

  always_comb begin
    block_ok_next = block_ok;
    write_ok_next = write_ok;
    if (rst_local) begin
      block_ok_next = 1'b0;
      write_ok_next = 1'b0;
    end
    else if (role_q == ROLE_PAYLOAD1) begin
      block_ok_next = packet_type == TYPE_BLOCK && block_fields_ok && (!previous_valid || order_ok);
      write_ok_next = packet_type == TYPE_WRITE && payload0[31:8] == '0 && write_fields_ok;
    end
  end

  always_ff @(posedge clk) begin
    block_ok <= block_ok_next;
    write_ok <= write_ok_next;
  end

  assign packet_ok = crc_ok && !header_reserved && (block_ok || write_ok);
  assign packet_ok_next = crc_ok_next && !header_reserved_next && (block_ok_next || write_ok_next);
  assign open_accept = packet_ok;

  assign write_address = payload0[7:0];
  assign write_data = payload1;

  // Block order

  always_ff @(posedge clk) begin
    if (rst_local || !armed || enabling) begin
      previous_valid <= 1'b0;
      previous_end <= '0;
    end
    else if (check_cycle && packet_ok && packet_type == TYPE_BLOCK) begin
      previous_valid <= 1'b1;
      previous_end <= payload0 + {16'd0, payload1[15:0]};
    end
  end

  // Register writes

  logic write_strobe;
  logic write_ctrl;
  logic write_lead;
  logic write_d_nom;
  logic write_mu_shift;
  logic write_trk_shift;
  logic write_mu_init;
  logic write_count_select;
  logic write_clear;

  assign write_strobe = check_cycle && packet_ok && packet_type == TYPE_WRITE;
  assign config_write = write_strobe;
  assign write_ctrl = write_strobe && write_address == 8'h00;
  assign write_lead = write_strobe && write_address == 8'h01;
  assign write_d_nom = write_strobe && write_address == 8'h02;
  assign write_mu_shift = write_strobe && write_address == 8'h03;
  assign write_trk_shift = write_strobe && write_address == 8'h04;
  assign write_mu_init = write_strobe && write_address == 8'h05;
  assign write_count_select = write_strobe && write_address == 8'h06;
  assign write_clear = write_strobe && write_address == 8'h07;

  assign clear_counters = write_clear && write_data[1];

  // enable and the D_NOM mark
  always_comb begin
    armed_next = armed;
    if (rst_local || timing_lost) begin
      armed_next = 1'b0;
    end
    else if (write_ctrl) begin
      armed_next = write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    armed <= armed_next;
    if (rst_local || timing_lost) begin
      d_nom_written <= 1'b0;
    end
    else if (write_d_nom) begin
      d_nom_written <= 1'b1;
    end
  end

  // Configuration registers, each behind its own clock gate
  logic ctrl_clock;
  logic lead_clock;
  logic d_nom_clock;
  logic mu_shift_clock;
  logic trk_shift_clock;
  logic mu_init_clock;
  logic count_select_clock;

  clock_gate u_ctrl_gate (.clk(clk), .enable(write_ctrl), .rst(rst_local), .scan_en(scan_en), .gclk(ctrl_clock));
  clock_gate u_lead_gate (.clk(clk), .enable(write_lead), .rst(rst_local), .scan_en(scan_en), .gclk(lead_clock));
  clock_gate u_d_nom_gate (.clk(clk), .enable(write_d_nom), .rst(rst_local), .scan_en(scan_en), .gclk(d_nom_clock));
  clock_gate u_mu_shift_gate (.clk(clk), .enable(write_mu_shift), .rst(rst_local), .scan_en(scan_en), .gclk(mu_shift_clock));
  clock_gate u_trk_shift_gate (.clk(clk), .enable(write_trk_shift), .rst(rst_local), .scan_en(scan_en), .gclk(trk_shift_clock));
  clock_gate u_mu_init_gate (.clk(clk), .enable(write_mu_init), .rst(rst_local), .scan_en(scan_en), .gclk(mu_init_clock));
  clock_gate u_count_select_gate (.clk(clk), .enable(write_count_select), .rst(rst_local), .scan_en(scan_en), .gclk(count_select_clock));

  always_ff @(posedge ctrl_clock) begin
    if (rst_local) begin
      cfg_search <= 1'b0;
      cfg_ant_sel <= '0;
    end
    else begin
      cfg_search <= write_data[1];
      cfg_ant_sel <= write_data[4:2];
    end
  end

  always_ff @(posedge lead_clock) begin
    if (rst_local) begin
      cfg_lead <= 6'd16;
    end
    else begin
      cfg_lead <= write_data[5:0];
    end
  end

  always_ff @(posedge d_nom_clock) begin
    if (rst_local) begin
      cfg_d_nom <= '0;
    end
    else begin
      cfg_d_nom <= write_data;
    end
  end

  always_ff @(posedge mu_shift_clock) begin
    if (rst_local) begin
      cfg_mu_shift <= 4'd10;
    end
    else begin
      cfg_mu_shift <= write_data[3:0];
    end
  end

  always_ff @(posedge trk_shift_clock) begin
    if (rst_local) begin
      cfg_trk_shift <= 5'd12;
    end
    else begin
      cfg_trk_shift <= write_data[4:0];
    end
  end

  always_ff @(posedge mu_init_clock) begin
    if (rst_local) begin
      cfg_mu_init <= '0;
    end
    else begin
      cfg_mu_init <= write_data[9:0];
    end
  end

  always_ff @(posedge count_select_clock) begin
    if (rst_local) begin
      count_select <= '0;
    end
    else begin
      count_select <= write_data[2:0];
    end
  end

  assign cfg_search_next = rst_local ? 1'b0 : write_ctrl ? write_data[1] : cfg_search;
  assign count_select_next = rst_local ? 3'd0 : write_count_select ? write_data[2:0] : count_select;

  // Port view of the checks
  logic check_cycle_next;
  logic write_clear_next;
  logic header_bad_next;
  logic discard_event_next;
  logic block_event_next;

  assign check_cycle_next = role_q_next == ROLE_CHECKWORD;
  assign write_clear_next = check_cycle_next && packet_ok_next && packet_type_next == TYPE_WRITE &&
                            write_address == 8'h07;
  assign clear_flags_next = write_clear_next && payload1_next[0];
  assign clear_counters_next = write_clear_next && payload1_next[1];
  assign header_bad_next = role_q_next == ROLE_HEADER && !header_fits(word_q_next[31:24], word_q_next[15:0]);
  assign packet_error_next = header_bad_next || role_q_next == ROLE_TRUNCATION ||
                             (check_cycle_next && !packet_ok_next);
  assign discard_event_next = role_q_next == ROLE_DISCARD;
  assign block_event_next = !rst_local && open_request && packet_ok_next;

  // Reference ready
  // Ready is registered at the port for the next cycle from the unit's
  // state after this cycle, and the word at the port only selects among
  // the outcomes of no transfer, a marker and any other word.
  (* keep *) logic ready_idle;
  (* keep *) logic ready_word;
  (* keep *) logic ready_marker;

  assign state_now_next = header_bad_next ? STREAM_HUNT : state_next;

  always_comb begin
    ready_idle = state_now_next != STREAM_IDLE || !block_open_next || take_stay_next;
    case (state_now_next)
      STREAM_IDLE: begin
        ready_word = !block_open_next || take_moved_next;
      end
      // The check word of a block header while armed holds ready low,
      // because the new block's head is classified two cycles later.
      STREAM_CHECKWORD: begin
        ready_word = !open_possible_next && (!block_open_next || take_stay_next);
      end
      default: begin
        ready_word = 1'b1;
      end
    endcase
    ready_marker = 1'b1;
    if (clearing_next) begin
      ready_idle = 1'b0;
      ready_word = 1'b0;
      ready_marker = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_ready <= 1'b0;
    end
    else if (ref_valid && ref_ready) begin
      ref_ready <= port_marker ? ready_marker : ready_word;
    end
    else begin
      ref_ready <= ready_idle;
    end
  end

  // Counters, at the port's time like the status flags

  clic_counter u_discarded (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear_counters_next),
    .event_pulse(discard_event_next),
    .count      (discarded_count)
  );

  clic_counter u_packet_errors (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear_counters_next),
    .event_pulse(packet_error_next),
    .count      (packet_error_count)
  );

  clic_counter u_blocks (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear_counters_next),
    .event_pulse(block_event_next),
    .count      (block_count)
  );

endmodule
