// Slice reconstruction FIR

module clic_slice_fir
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        released_valid,
  input  logic        released_fir_on,
  input  logic [7:0]  released_word,
  input  logic [1:0]  released_empty,
  input  logic [1:0]  released_parity,
  input  cplx_t [1:0] released_value,
  input  cplx_t [3:0] taps,
  input  logic        taps_ready,
  output logic        start,

  output logic        update_valid,
  output logic [7:0]  update_word,
  output logic        update_twice,
  output logic        increment_valid,
  output logic [1:0]  increment_component,
  output logic [15:0] first_increment,
  output logic [15:0] second_increment
);

  localparam int SUM_W = 35;

  // Recode a multiplier into radix-4 Booth digits, each held as negative,
  // double and single. Negate turns every digit around.
  function automatic logic [7:0][2:0] booth_digits(logic [15:0] multiplier, logic negate);
    logic [16:0] bits;
    bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      booth_digits[digit][2] = bits[2*digit+2] ^ negate;
      booth_digits[digit][1] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit])
                            || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
      booth_digits[digit][0] = bits[2*digit+1] ^ bits[2*digit];
    end
  endfunction

  logic                   word_held;
  logic                   word_pending;
  logic                   free;

  logic [4:0]             window_empty;
  logic [4:0]             window_parity;
  cplx_t [4:0]            window_stored;
  cplx_t [4:0]            window_value;
  logic [7:0]             job_word;
  cplx_t [3:0]            job_taps;

  logic [4:0]             present;
  logic                   older_parity;
  logic [4:0]             newer_mark;
  logic [4:0]             newer;

  logic                   issuing;
  logic [3:0]             count;
  logic [1:0]             component;
  logic [1:0]             term;
  logic [2:0]             position;
  cplx_t                  sample;
  cplx_t                  coefficient;
  logic                   restart;

  logic                   operand_valid;
  logic [3:0]             operand_count;
  logic                   operand_restart;
  logic                   operand_start;
  logic                   operand_newer;
  logic signed [15:0]     first_sample;
  logic signed [15:0]     second_sample;
  logic [7:0][2:0]        first_digits;
  logic [7:0][2:0]        second_digits;
  logic [SUM_W-1:0]       product_sum;
  logic [SUM_W-1:0]       product_carry;

  logic [SUM_W-1:0]       accumulated_sum;
  logic [SUM_W-1:0]       accumulated_carry;
  logic [20:0]            scaled;
  logic [15:0]            rounded;
  logic [15:0]            older;
  logic                   final_newer;

  logic                   window_clk;
  logic                   taps_clk;
  logic                   pipe_clk;
  logic                   older_clk;

  // Take the released word

  // The released word stays on the slice's reference bus register until the
  // next word arrives, so it waits there until the previous word has issued
  // its last product and the LMS has finished every round before its own.
  assign word_pending = (word_held || released_valid) && !clear;
  assign free = !issuing || count == 4'd15;
  assign start = word_pending && free && taps_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_held <= 1'b0;
    end
    else begin
      word_held <= word_pending && !start;
    end
  end

  // Shift the word into the window

  // Index 0 holds position 2w-3 and index 4 position 2w+1.
  clock_gate u_window_gate (
    .clk    (clk),
    .enable (start || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst || clear) begin
      window_empty <= '1;
    end
    else begin
      window_empty <= {released_empty, window_empty[4:2]};
    end
  end

  always_ff @(posedge window_clk) begin
    window_parity <= {released_parity, window_parity[4:2]};
    window_stored <= {released_value, ~window_stored[4:2]};
    job_word <= released_word;
  end

  // Entries 1 and 2 hold the ones' complement of their sample, so that the
  // shift needs no inverter between the kit's inverting flops.
  assign window_value = {window_stored[4:3], ~window_stored[2:1], window_stored[0]};

  // Latch the taps for this word

  clock_gate u_taps_gate (
    .clk    (clk),
    .enable (start && released_fir_on),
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
    else if (start && released_fir_on) begin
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

  // Hand the word's marks to the port

  assign update_valid = issuing && count == 4'd15 && |present;
  assign update_word = job_word;
  assign update_twice = |newer_mark;

  // Select the operands

  // The sixteen products run over the components 2w real, 2w imaginary,
  // 2w+1 real and 2w+1 imaginary, and within each from tap 3 to tap 0, so
  // the positions of one component come in ascending order. Each cycle
  // forms cI*yI - cQ*yQ for a real component and cI*yQ + cQ*yI for an
  // imaginary one.
  assign component = count[3:2];
  assign term = count[1:0];
  assign position = 3'(component[1]) + 3'(term);
  assign sample = window_empty[position] ? '0 : window_value[position];
  assign coefficient = job_taps[~term];

  // A component restarts its sum at the first position of the newer block
  always_comb begin
    restart = newer[position];
    if (term != 2'd0 && newer[position-1]) begin
      restart = 1'b0;
    end
  end

  clock_gate u_pipe_gate (
    .clk    (clk),
    .enable (issuing || operand_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      operand_valid <= 1'b0;
      increment_valid <= 1'b0;
    end
    else begin
      operand_valid <= issuing;
      increment_valid <= operand_valid && operand_count[1:0] == 2'd3;
    end
  end

  always_ff @(posedge pipe_clk) begin
    operand_count <= count;
    operand_restart <= restart;
    operand_start <= term == 2'd0 || restart;
    operand_newer <= newer[3'(component[1]) + 3'd3];
    first_sample <= component[0] ? sample.q : sample.i;
    second_sample <= component[0] ? sample.i : sample.q;
    first_digits <= booth_digits(coefficient.i, 1'b0);
    second_digits <= booth_digits(coefficient.q, !component[0]);
  end

  // Multiply and accumulate in carry-save form

  // Each sum starts from the rounding constant 2**13. Four imaginary terms
  // can reach 2**33 together, so the sum needs 35 bits.
  clic_slice_multiplier u_multiplier (
    .first_multiplicand (first_sample),
    .first_digits       (first_digits),
    .second_multiplicand(second_sample),
    .second_digits      (second_digits),
    .restart            (operand_start),
    .accumulated_sum    (accumulated_sum),
    .accumulated_carry  (accumulated_carry),
    .sum                (product_sum),
    .carry              (product_carry)
  );

  always_ff @(posedge pipe_clk) begin
    accumulated_sum <= product_sum;
    accumulated_carry <= product_carry;
    final_newer <= operand_newer;
    increment_component <= operand_count[3:2];
  end

  // Round and saturate the sum

  assign scaled = 21'((accumulated_sum + accumulated_carry) >> 14);
  assign rounded = scaled[20:15] != {6{scaled[15]}} ? {scaled[20], {15{!scaled[20]}}} : scaled[15:0];

  // Keep the older block's part of a split component

  clock_gate u_older_gate (
    .clk    (clk),
    .enable (operand_valid && operand_restart),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    if (operand_count[1:0] == 2'd0) begin
      older <= '0;
    end
    else begin
      older <= rounded;
    end
  end

  // Hand each component's increments to the port

  assign first_increment = final_newer ? older : rounded;
  assign second_increment = final_newer ? rounded : '0;

  // Check that no held word is overwritten

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(released_valid && word_held));
    end
  end

endmodule
