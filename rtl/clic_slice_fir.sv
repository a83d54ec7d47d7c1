// Slice reconstruction FIR

module clic_slice_fir
  import clic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic                  released_valid,
  input  logic                  released_fir_on,
  input  logic [WORD_IDX_W-1:0] released_word,
  input  logic [1:0]            released_empty,
  input  logic [1:0]            released_parity,
  input  cplx_t [1:0]           released_value,
  input  cplx_t [3:0]           taps,
  input  logic                  taps_ready,
  output logic                  start,

  output logic                  update_valid,
  output logic [WORD_IDX_W-1:0] update_word,
  output logic                  update_twice,
  output logic [63:0]           first_increment,
  output logic [63:0]           second_increment
);

  localparam int SUM_W = 34;

  typedef struct packed {
    logic                  fir_on;
    logic [WORD_IDX_W-1:0] word;
    logic [1:0]            empty;
    logic [1:0]            parity;
    cplx_t [1:0]           value;
  } word_t;

  function automatic logic [15:0] round_saturate(logic signed [SUM_W-1:0] sum);
    logic signed [SUM_W-15:0] scaled;
    scaled = (SUM_W-14)'((sum + SUM_W'(2**13)) >>> 14);
    if (scaled[SUM_W-15:15] != {(SUM_W-29){scaled[15]}}) begin
      return scaled[SUM_W-15] ? 16'h8000 : 16'h7fff;
    end
    return scaled[15:0];
  endfunction

  logic                  arriving;
  word_t                 arriving_word;
  logic                  candidate_valid;
  word_t                 candidate;
  logic                  window_free;
  logic                  accept;
  logic                  job_ready;
  logic                  start_fir_on;
  logic                  waiting;

  logic [1:0]            skid_valid;
  logic                  skid_waiting;
  logic                  skid_head;
  logic                  skid_tail;
  logic                  skid_push;
  word_t                 skid_word;

  logic [4:0]            window_empty;
  logic [4:0]            window_parity;
  cplx_t [4:0]           window_value;
  logic [WORD_IDX_W-1:0] job_word;
  logic                  job_fir_on;
  cplx_t [3:0]           job_taps;

  logic [4:0]            present;
  logic                  older_parity;
  logic [4:0]            newer_mark;
  logic [4:0]            newer;

  logic                  issuing;
  logic [3:0]            count;
  logic [2:0]            product;
  logic [2:0]            position;
  logic [1:0]            tap;
  logic                  imaginary;
  cplx_t                 sample;
  cplx_t                 coefficient;

  logic                  operand_valid;
  logic                  operand_imaginary;
  logic                  operand_newer;
  logic                  operand_first;
  logic                  operand_last;
  logic                  operand_end;
  logic [1:0][15:0]      operand_coefficient;
  logic [1:0][15:0]      operand_sample;

  logic                  partial_valid;
  logic                  partial_newer;
  logic                  partial_first;
  logic                  partial_last;
  logic                  partial_end;
  logic [31:0]           first_product_sum;
  logic [31:0]           first_product_carry;
  logic [31:0]           second_product_sum;
  logic [31:0]           second_product_carry;
  logic [1:0][31:0]      partial_sum;
  logic [1:0][31:0]      partial_carry;

  logic                  term_valid;
  logic                  term_newer;
  logic                  term_first;
  logic                  term_last;
  logic                  term_end;
  logic signed [31:0]    term;

  logic signed [SUM_W-1:0]            first_sum;
  logic signed [SUM_W-1:0]            second_sum;
  logic signed [3:0][SUM_W-1:0]       first_ring;
  logic signed [3:0][SUM_W-1:0]       second_ring;

  logic                  converting;
  logic                  finishing;
  logic [WORD_IDX_W-1:0] tail_word;
  logic                  tail_has_older;
  logic                  tail_has_newer;

  logic [1:0]            skid_clk;
  logic                  window_clk;
  logic                  taps_clk;
  logic                  pipe_clk;
  logic                  ring_clk;
  logic                  result_clk;

  // Take the next released word

  // A word that cannot enter the window at once waits in the two-entry
  // skid queue. Every word then waits in the window until the LMS has
  // finished the update of the round before the one that released it.
  assign arriving = released_valid && !clear;
  assign arriving_word = {released_fir_on, released_word, released_empty, released_parity, released_value};
  assign skid_waiting = |skid_valid;
  assign skid_word = skid_head ? g_skid[1].stored : g_skid[0].stored;
  assign candidate_valid = skid_waiting || arriving;
  assign candidate = skid_waiting ? skid_word : arriving_word;

  assign window_free = !waiting && (!issuing || count == 4'd15);
  assign accept = candidate_valid && window_free;
  assign job_ready = waiting || accept;
  assign start = job_ready && taps_ready;
  assign start_fir_on = waiting ? job_fir_on : candidate.fir_on;
  assign skid_push = arriving && (skid_waiting || !accept);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      if (skid_waiting && accept) begin
        skid_valid[skid_head] <= 1'b0;
        skid_head <= !skid_head;
      end
      if (skid_push) begin
        skid_valid[skid_tail] <= 1'b1;
        skid_tail <= !skid_tail;
      end
      waiting <= job_ready && !start;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    word_t stored;

    clock_gate u_skid_gate (
      .clk    (clk),
      .enable (skid_push && skid_tail == 1'(entry)),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      stored <= arriving_word;
    end
  end

  // Shift the released positions

  // Index 0 holds position 2w-3 and index 4 position 2w+1.
  clock_gate u_window_gate (
    .clk    (clk),
    .enable (accept || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst || clear) begin
      window_empty <= '1;
    end
    else begin
      window_empty <= {candidate.empty, window_empty[4:2]};
    end
  end

  always_ff @(posedge window_clk) begin
    window_parity <= {candidate.parity, window_parity[4:2]};
    window_value <= {candidate.value, window_value[4:2]};
    job_word <= candidate.word;
    job_fir_on <= candidate.fir_on;
  end

  // Latch the taps for this word

  clock_gate u_taps_gate (
    .clk    (clk),
    .enable (start && start_fir_on),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    job_taps <= taps;
  end

  // Split the window into blocks

  // The older block is the one of the first non-empty position. Parity
  // marks tell the newer block apart, and no window holds three blocks.
  assign present = ~window_empty;

  always_comb begin
    older_parity = window_parity[4];
    for (int j = 4; j >= 0; j--) begin
      if (present[j]) begin
        older_parity = window_parity[j];
      end
    end
  end

  assign newer_mark = present & (window_parity ^ {5{older_parity}});

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < 5; j++) begin
      seen = seen || newer_mark[j];
      newer[j] = seen;
    end
  end

  // Count the products of the word

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issuing <= 1'b0;
      count <= '0;
    end
    else if (start && start_fir_on) begin
      issuing <= 1'b1;
      count <= '0;
    end
    else if (issuing) begin
      count <= count + 4'd1;
      if (count == 4'd15) begin
        issuing <= 1'b0;
      end
    end
  end

  // Select the operands

  // Product n pairs position (n+1)/2 with tap 3 - n/2, for outputs 2w and
  // 2w+1 in turn. Each product takes a real cycle and an imaginary cycle.
  assign product = count[3:1];
  assign imaginary = count[0];
  assign position = 3'((4'(product) + 4'd1) >> 1);
  assign tap = ~product[2:1];
  assign sample = window_value[position];
  assign coefficient = job_taps[tap];

  clock_gate u_pipe_gate (
    .clk    (clk),
    .enable (issuing || operand_valid || partial_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      term_valid <= 1'b0;
    end
    else begin
      operand_valid <= issuing;
      partial_valid <= operand_valid;
      term_valid <= partial_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    operand_imaginary <= imaginary;
    operand_newer <= newer[position];
    operand_first <= count[3:2] == 2'd0;
    operand_last <= count[3:2] == 2'd3;
    operand_end <= count == 4'd15;
    operand_coefficient[0] <= coefficient.i;
    operand_coefficient[1] <= coefficient.q;
    if (window_empty[position]) begin
      operand_sample[0] <= '0;
      operand_sample[1] <= '0;
    end
    else if (imaginary) begin
      operand_sample[0] <= sample.q;
      operand_sample[1] <= sample.i;
    end
    else begin
      operand_sample[0] <= sample.i;
      operand_sample[1] <= sample.q;
    end
  end

  // Multiply to carry-save form

  clic_slice_multiplier u_first_multiplier (
    .multiplicand(operand_sample[0]),
    .multiplier  (operand_coefficient[0]),
    .negate      (1'b0),
    .sum         (first_product_sum),
    .carry       (first_product_carry)
  );

  clic_slice_multiplier u_second_multiplier (
    .multiplicand(operand_sample[1]),
    .multiplier  (operand_coefficient[1]),
    .negate      (!operand_imaginary),
    .sum         (second_product_sum),
    .carry       (second_product_carry)
  );

  always_ff @(posedge pipe_clk) begin
    partial_newer <= operand_newer;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_end <= operand_end;
    partial_sum <= {second_product_sum, first_product_sum};
    partial_carry <= {second_product_carry, first_product_carry};
  end

  // Combine into one term

  // The real cycle forms cI*yI - cQ*yQ and the imaginary cycle cI*yQ + cQ*yI,
  // the second multiplier negating on the real cycle. Neither sum can reach
  // 2**31 in magnitude, so the sum modulo 2**32 is exact.
  always_ff @(posedge pipe_clk) begin
    term_newer <= partial_newer;
    term_first <= partial_first;
    term_last <= partial_last;
    term_end <= partial_end;
    term <= partial_sum[0] + partial_carry[0] + partial_sum[1] + partial_carry[1];
  end

  // Accumulate into the rings

  // Each ring holds the sums of outputs 2w (real, imaginary) and 2w+1 (real,
  // imaginary), the first for the older block and the second for the newer.
  // A term is added at the head and written to the tail, so the ring turns
  // once every four terms and starts each word in place.
  assign first_sum = (term_first ? SUM_W'(0) : first_ring[0]) + (term_newer ? SUM_W'(0) : SUM_W'(term));
  assign second_sum = (term_first ? SUM_W'(0) : second_ring[0]) + (term_newer ? SUM_W'(term) : SUM_W'(0));

  clock_gate u_ring_gate (
    .clk    (clk),
    .enable (term_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    first_ring <= {first_sum, first_ring[3:1]};
    second_ring <= {second_sum, second_ring[3:1]};
  end

  // Round the final sums

  // The last four terms leave the final sums in the tail one at a time, in
  // the order of the word's bits.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      converting <= 1'b0;
      finishing <= 1'b0;
      update_valid <= 1'b0;
    end
    else begin
      converting <= term_valid && term_last;
      finishing <= term_valid && term_end;
      update_valid <= finishing && tail_has_older;
    end
  end

  clock_gate u_result_gate (
    .clk    (clk),
    .enable (converting),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    first_increment <= {round_saturate(first_ring[3]), first_increment[63:16]};
    second_increment <= {round_saturate(second_ring[3]), second_increment[63:16]};
  end

  // Keep the word's marks for the update

  always_ff @(posedge clk) begin
    if (issuing && count == 4'd15) begin
      tail_word <= job_word;
      tail_has_older <= |present;
      tail_has_newer <= |newer_mark;
    end
  end

  assign update_word = tail_word;
  assign update_twice = tail_has_newer;

  // Check the queue

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(arriving && &skid_valid && !accept));
    end
  end

endmodule
