// Reference link decoder

module clic_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  output logic        ref_ready,

  input  logic        clearing,
  input  logic        timing_lost,
  input  logic        enabling,

  input  logic        take_stay,
  input  logic        take_next,
  input  logic        block_open,
  output logic        sample_transfer,
  output logic        marker_transfer,
  output logic        open_request,
  output logic        open_check,
  output logic        open_accept,
  output logic [31:0] open_start,
  output logic [12:0] open_count,
  output logic        config_write,
  output logic        armed,

  output logic        cfg_search,
  output logic [2:0]  cfg_ant_sel,
  output logic [5:0]  cfg_lead,
  output logic [31:0] cfg_d_nom,
  output logic [3:0]  cfg_mu_shift,
  output logic [4:0]  cfg_trk_shift,
  output logic [9:0]  cfg_mu_init,
  output logic [2:0]  count_select,
  output logic        clear_flags,
  output logic        clear_counters,

  output logic        packet_error,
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

  stream_e     state;
  stream_e     state_now;
  stream_e     state_next;
  role_e       role;
  role_e       role_q;
  logic [31:0] word_q;
  logic        transfer;
  logic        marker_seen;
  logic        word_transfer;
  logic        header_bad;
  logic        sample_in_block;
  logic        ready_next;

  logic [7:0]  packet_type;
  logic        header_reserved;
  logic [31:0] payload0;
  logic [31:0] payload1;
  logic [15:0] crc;
  logic [15:0] crc_updated;
  logic        crc_ok;
  logic        d_nom_written;
  logic        previous_valid;
  logic [31:0] previous_end;

  // Word classification

  assign transfer = ref_valid && ref_ready;
  assign marker_seen = ref_data == MARKER;
  assign marker_transfer = transfer && marker_seen;
  assign word_transfer = transfer && !marker_seen;

  // An unknown type or a bad length is found one cycle after the header,
  // so that cycle's word already belongs to the hunt for the next marker.
  assign header_bad = role_q == ROLE_HEADER && !((word_q[31:24] == TYPE_BLOCK || word_q[31:24] == TYPE_WRITE) && word_q[15:0] == 16'd2);
  assign state_now = header_bad ? STREAM_HUNT : state;

  // Ready is low in the cycle that checks a header, so no sample can
  // transfer into a block that the check then cancels.
  assign sample_in_block = block_open;

  always_comb begin
    role = ROLE_NONE;
    state_next = state_now;
    if (marker_transfer) begin
      state_next = STREAM_HEADER;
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
          state_next = STREAM_PAYLOAD0;
        end
        STREAM_PAYLOAD0: begin
          role = ROLE_PAYLOAD0;
          state_next = STREAM_PAYLOAD1;
        end
        STREAM_PAYLOAD1: begin
          role = ROLE_PAYLOAD1;
          state_next = STREAM_CHECKWORD;
        end
        STREAM_CHECKWORD: begin
          role = ROLE_CHECKWORD;
          state_next = STREAM_IDLE;
        end
        default: begin
          role = ROLE_DISCARD;
        end
      endcase
    end
  end

  // A bad header only redirects the payload states, so the sample path
  // needs the registered state alone.
  assign sample_transfer = word_transfer && state == STREAM_IDLE && sample_in_block;
  assign open_request = word_transfer && state_now == STREAM_CHECKWORD && packet_type == TYPE_BLOCK && armed;

  // Reference ready
  always_comb begin
    if (clearing) begin
      ready_next = 1'b0;
    end
    else if (state_next != STREAM_IDLE) begin
      ready_next = 1'b1;
    end
    // The new block's head is classified two cycles after its check word.
    else if (open_request) begin
      ready_next = 1'b0;
    end
    else if (!block_open) begin
      ready_next = 1'b1;
    end
    else if (sample_transfer) begin
      ready_next = take_next;
    end
    else begin
      ready_next = take_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_ready <= 1'b0;
      state <= STREAM_IDLE;
      role_q <= ROLE_NONE;
    end
    else begin
      ref_ready <= ready_next;
      state <= state_next;
      role_q <= role;
    end
  end

  // Word register, always written before use
  always_ff @(posedge clk) begin
    if (transfer) begin
      word_q <= ref_data;
    end
  end

  // Packet fields

  clic_crc16 u_crc (
    .crc_in (crc),
    .word   (word_q),
    .crc_out(crc_updated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc <= 16'hFFFF;
      packet_type <= '0;
      header_reserved <= 1'b0;
      payload0 <= '0;
      payload1 <= '0;
    end
    else begin
      if (role_q == ROLE_MARKER || role_q == ROLE_TRUNCATION) begin
        crc <= 16'hFFFF;
      end
      else if (role_q == ROLE_HEADER || role_q == ROLE_PAYLOAD0 || role_q == ROLE_PAYLOAD1) begin
        crc <= crc_updated;
      end
      if (role_q == ROLE_HEADER) begin
        packet_type <= word_q[31:24];
        header_reserved <= word_q[23:16] != 8'd0;
      end
      if (role_q == ROLE_PAYLOAD0) begin
        payload0 <= word_q;
      end
      if (role_q == ROLE_PAYLOAD1) begin
        payload1 <= word_q;
      end
    end
  end

  // Speculative block open
  // The pacer loads the block when the check word transfers and the check
  // follows one cycle later, so that the first sample can be taken at once.
  // The count still sits in the word register at that point.
  assign open_start = payload0;
  assign open_count = word_q[12:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      open_check <= 1'b0;
    end
    else begin
      open_check <= open_request;
    end
  end

  // Packet checks
  // The payload checks are made when the second payload word is processed,
  // so that the check word only adds the CRC compare.

  logic        check_cycle;
  logic        block_fields_ok;
  logic        write_fields_ok;
  logic        block_ok;
  logic        write_ok;
  logic        packet_ok;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign check_cycle = role_q == ROLE_CHECKWORD;
  assign crc_ok = word_q == {16'h0000, crc};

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
    if (rst) begin
      block_ok <= 1'b0;
      write_ok <= 1'b0;
    end
    else if (role_q == ROLE_PAYLOAD1) begin
      block_ok <= packet_type == TYPE_BLOCK && block_fields_ok &&
                  (!previous_valid || signed'(payload0 - previous_end) >= 32'sd0);
      write_ok <= packet_type == TYPE_WRITE && payload0[31:8] == '0 && write_fields_ok;
    end
  end

  assign packet_ok = crc_ok && !header_reserved && (block_ok || write_ok);
  assign open_accept = packet_ok;

  assign write_address = payload0[7:0];
  assign write_data = payload1;

  // Block order

  always_ff @(posedge clk) begin
    if (rst || !armed || enabling) begin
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

  assign clear_flags = write_clear && write_data[0];
  assign clear_counters = write_clear && write_data[1];

  // enable and the D_NOM mark
  always_ff @(posedge clk) begin
    if (rst || timing_lost) begin
      armed <= 1'b0;
      d_nom_written <= 1'b0;
    end
    else begin
      if (write_ctrl) begin
        armed <= write_data[0];
      end
      if (write_d_nom) begin
        d_nom_written <= 1'b1;
      end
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

  clock_gate u_ctrl_gate (.clk(clk), .enable(write_ctrl), .rst(rst), .scan_en(scan_en), .gclk(ctrl_clock));
  clock_gate u_lead_gate (.clk(clk), .enable(write_lead), .rst(rst), .scan_en(scan_en), .gclk(lead_clock));
  clock_gate u_d_nom_gate (.clk(clk), .enable(write_d_nom), .rst(rst), .scan_en(scan_en), .gclk(d_nom_clock));
  clock_gate u_mu_shift_gate (.clk(clk), .enable(write_mu_shift), .rst(rst), .scan_en(scan_en), .gclk(mu_shift_clock));
  clock_gate u_trk_shift_gate (.clk(clk), .enable(write_trk_shift), .rst(rst), .scan_en(scan_en), .gclk(trk_shift_clock));
  clock_gate u_mu_init_gate (.clk(clk), .enable(write_mu_init), .rst(rst), .scan_en(scan_en), .gclk(mu_init_clock));
  clock_gate u_count_select_gate (.clk(clk), .enable(write_count_select), .rst(rst), .scan_en(scan_en), .gclk(count_select_clock));

  always_ff @(posedge ctrl_clock) begin
    if (rst) begin
      cfg_search <= 1'b0;
      cfg_ant_sel <= '0;
    end
    else begin
      cfg_search <= write_data[1];
      cfg_ant_sel <= write_data[4:2];
    end
  end

  always_ff @(posedge lead_clock) begin
    if (rst) begin
      cfg_lead <= 6'd16;
    end
    else begin
      cfg_lead <= write_data[5:0];
    end
  end

  always_ff @(posedge d_nom_clock) begin
    if (rst) begin
      cfg_d_nom <= '0;
    end
    else begin
      cfg_d_nom <= write_data;
    end
  end

  always_ff @(posedge mu_shift_clock) begin
    if (rst) begin
      cfg_mu_shift <= 4'd10;
    end
    else begin
      cfg_mu_shift <= write_data[3:0];
    end
  end

  always_ff @(posedge trk_shift_clock) begin
    if (rst) begin
      cfg_trk_shift <= 5'd12;
    end
    else begin
      cfg_trk_shift <= write_data[4:0];
    end
  end

  always_ff @(posedge mu_init_clock) begin
    if (rst) begin
      cfg_mu_init <= '0;
    end
    else begin
      cfg_mu_init <= write_data[9:0];
    end
  end

  always_ff @(posedge count_select_clock) begin
    if (rst) begin
      count_select <= '0;
    end
    else begin
      count_select <= write_data[2:0];
    end
  end

  // Errors and counters

  logic discard_event;
  logic block_event;

  assign packet_error = header_bad || role_q == ROLE_TRUNCATION || (check_cycle && !packet_ok);
  assign discard_event = role_q == ROLE_DISCARD;
  assign block_event = open_check && open_accept;

  clic_counter u_discarded (
    .clk  (clk),
    .rst  (rst),
    .clear(clear_counters),
    .event_pulse(discard_event),
    .count(discarded_count)
  );

  clic_counter u_packet_errors (
    .clk  (clk),
    .rst  (rst),
    .clear(clear_counters),
    .event_pulse(packet_error),
    .count(packet_error_count)
  );

  clic_counter u_blocks (
    .clk  (clk),
    .rst  (rst),
    .clear(clear_counters),
    .event_pulse(block_event),
    .count(block_count)
  );

endmodule
