// Cubic interpolator

module clic_interp (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,

  input  logic                start,
  input  logic [4:0][31:0]    slot_value,
  input  logic [3:0]          mask_even,
  input  logic [3:0]          mask_odd,
  input  logic                empty_even,
  input  logic                empty_odd,
  input  logic                parity_even,
  input  logic                parity_odd,
  input  logic                last_even,
  input  logic                last_odd,
  input  logic [9:0]          mu,
  input  logic [15:0]         word,
  input  logic                fir,

  output clic_pkg::ref_word_t release_word,
  output logic                ring_write,
  output clic_pkg::ref_pos_t  ring_even,
  output clic_pkg::ref_pos_t  ring_odd
);

  import clic_pkg::*;

  // Chains 0 and 1 are I and Q of the even position, 2 and 3 of the odd one.
  localparam int CHAINS = 4;

  // Local reset, kept as this unit's own register
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Recode a fractional position into radix-4 Booth digits {negative, two, one}.
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] position);
    logic [12:0] bits;
    logic [5:0][2:0] digits;
    bits = {position, 1'b0};
    for (int i = 0; i < 6; i++) begin
      logic [2:0] group;
      group = bits[2 * i +: 3];
      digits[i][0] = group[1] ^ group[0];
      digits[i][1] = (group == 3'b011) || (group == 3'b100);
      digits[i][2] = group[2] && !(group[1] && group[0]);
    end
    return digits;
  endfunction

  // Schedule
  // Each word runs through the stages below, counted from start (phase 0).
  // The sample differences are registered at 0 and the coefficients at 1.
  // Multiply-adds issue at 2 (step 1), 4 (prompt 2), 5 (early 2),
  // 6 (prompt 3), 7 (early 3), 8 (late 2) and 10 (late 3), and each sum is
  // ready one cycle later. The next word may start nine cycles later. The
  // word fields are read at 1, and the pacer holds them until its next
  // window closes.
  logic [11:0] phase;

  assign phase[0] = start;

  // The difference stage delays every later stage by one cycle, so those
  // stages take the reset and the flush one cycle later too.
  logic rst_late;
  logic flush_late;

  always_ff @(posedge clk) begin
    rst_late <= rst_local;
    flush_late <= flush;
  end

  always_ff @(posedge clk) begin
    if (rst_local || flush) begin
      phase[1] <= 1'b0;
    end
    else begin
      phase[1] <= phase[0];
    end
    if (rst_late || flush_late) begin
      phase[11:2] <= '0;
    end
    else begin
      phase[11:2] <= phase[10:1];
    end
  end

  // Sample differences
  // With P0 to P3 the masked samples of a chain, the first stage forms
  // P3 - P0, P1 - P2, 2 P0 - P3 and P2 - P0, so that each coefficient
  // below is a sum of three terms.

  logic [CHAINS-1:0][16:0] outer_difference;
  logic [CHAINS-1:0][16:0] inner_difference;
  logic [CHAINS-1:0][17:0] edge_difference;
  logic [CHAINS-1:0][16:0] span_difference;
  logic [CHAINS-1:0][15:0] second_sample;

  // Difference registers, always written before use
  always_ff @(posedge clk) begin
    if (start) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic signed [17:0] p [4];
        for (int k = 0; k < 4; k++) begin
          logic [31:0] slot;
          logic        keep;
          slot = chain < 2 ? slot_value[k] : slot_value[k + 1];
          keep = chain < 2 ? mask_even[k] : mask_odd[k];
          if (!keep) begin
            p[k] = '0;
          end
          else if (chain % 2 == 0) begin
            p[k] = 18'(signed'(slot[15:0]));
          end
          else begin
            p[k] = 18'(signed'(slot[31:16]));
          end
        end
        outer_difference[chain] <= 17'(p[3] - p[0]);
        inner_difference[chain] <= 17'(p[1] - p[2]);
        edge_difference[chain] <= (p[0] <<< 1) - p[3];
        span_difference[chain] <= 17'(p[2] - p[0]);
        second_sample[chain] <= p[1][15:0];
      end
    end
  end

  // Coefficients

  logic [CHAINS-1:0][18:0] coefficient3;
  logic [CHAINS-1:0][19:0] coefficient2;
  logic [CHAINS-1:0][16:0] coefficient1;
  logic [CHAINS-1:0][15:0] middle_sample;
  logic [5:0][2:0]         digits_prompt;
  logic [5:0][2:0]         digits_early;
  logic [5:0][2:0]         digits_late;
  logic                    meta_empty_even;
  logic                    meta_empty_odd;
  logic                    meta_parity_even;
  logic                    meta_parity_odd;
  logic                    meta_last_even;
  logic                    meta_last_odd;
  logic [15:0]             meta_word;
  logic                    meta_fir;

  // Coefficient registers, always written before use
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic signed [19:0] outer;
        logic signed [19:0] inner;
        logic signed [19:0] edge_term;
        logic signed [19:0] second;
        outer = 20'(signed'(outer_difference[chain]));
        inner = 20'(signed'(inner_difference[chain]));
        edge_term = 20'(signed'(edge_difference[chain]));
        second = 20'(signed'(second_sample[chain]));
        coefficient3[chain] <= 19'(outer + inner + (inner <<< 1));
        coefficient2[chain] <= edge_term - second - (inner <<< 2);
        coefficient1[chain] <= span_difference[chain];
        middle_sample[chain] <= second_sample[chain];
      end
      digits_prompt <= booth_digits(12'd1024 - {2'd0, mu});
      digits_early <= booth_digits(12'd512 - {2'd0, mu});
      digits_late <= booth_digits(12'd1536 - {2'd0, mu});
      meta_empty_even <= empty_even;
      meta_empty_odd <= empty_odd;
      meta_parity_even <= parity_even;
      meta_parity_odd <= parity_odd;
      meta_last_even <= last_even;
      meta_last_odd <= last_odd;
      meta_word <= word;
      meta_fir <= fir;
    end
  end

  // Multiply-add units

  logic [CHAINS-1:0][31:0] result;
  logic [CHAINS-1:0][31:0] result_q;
  logic [CHAINS-1:0][20:0] early_step1;
  logic [CHAINS-1:0][20:0] late_step1;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic signed [20:0] multiplicand;
    logic [5:0][2:0]    digits;
    logic [31:0]        addend;
    logic [31:0]        step2_addend;
    logic [31:0]        step3_addend;

    assign step2_addend = {{5{coefficient1[chain][16]}}, coefficient1[chain], 10'd0};
    assign step3_addend = {{5{middle_sample[chain][15]}}, middle_sample[chain], 11'h400};

    // select the operands of this cycle
    always_comb begin
      multiplicand = signed'(result_q[chain][30:10]);
      digits = digits_prompt;
      addend = step3_addend;
      if (phase[2]) begin
        multiplicand = 21'(signed'(coefficient3[chain]));
        addend = {{2{coefficient2[chain][19]}}, coefficient2[chain], 10'd0};
      end
      else if (phase[4]) begin
        addend = step2_addend;
      end
      else if (phase[5]) begin
        multiplicand = signed'(early_step1[chain]);
        digits = digits_early;
        addend = step2_addend;
      end
      else if (phase[7]) begin
        digits = digits_early;
      end
      else if (phase[8]) begin
        multiplicand = signed'(late_step1[chain]);
        digits = digits_late;
        addend = step2_addend;
      end
      else if (phase[10]) begin
        digits = digits_late;
      end
    end

    clic_interp_mac u_mac (
      .clk         (clk),
      .multiplicand(multiplicand),
      .digits      (digits),
      .addend      (addend),
      .sum         (result[chain])
    );

    // Sum register and the early and late first steps, always written
    // before use
    always_ff @(posedge clk) begin
      result_q[chain] <= result[chain];
      if (phase[4]) begin
        early_step1[chain] <= 21'((signed'(result_q[chain][31:9]) - 23'(signed'(coefficient3[chain]))) >>> 1);
        late_step1[chain] <= 21'((signed'(result_q[chain][31:9]) + 23'(signed'(coefficient3[chain]))) >>> 1);
      end
    end
  end

  // Rounding and saturation of a prompt sum
  function automatic logic [15:0] round_prompt(input logic [20:0] rounded);
    if (rounded[20:15] == {6{rounded[20]}}) begin
      return rounded[15:0];
    end
    else if (rounded[20]) begin
      return 16'h8000;
    end
    else begin
      return 16'h7FFF;
    end
  endfunction

  // Release

  logic [CHAINS-1:0] early_negative;
  logic [CHAINS-1:0] late_negative;

  always_ff @(posedge clk) begin
    if (rst_late || flush_late) begin
      release_word <= '0;
      ring_write <= 1'b0;
      early_negative <= '0;
      late_negative <= '0;
    end
    else begin
      release_word.valid <= phase[7];
      if (phase[7]) begin
        release_word.fir_on <= meta_fir;
        release_word.word <= meta_word;
        release_word.even.empty <= meta_empty_even;
        release_word.even.parity <= meta_parity_even;
        release_word.even.last <= meta_last_even;
        release_word.even.value.i <= round_prompt(result[0][31:11]);
        release_word.even.value.q <= round_prompt(result[1][31:11]);
        release_word.odd.empty <= meta_empty_odd;
        release_word.odd.parity <= meta_parity_odd;
        release_word.odd.last <= meta_last_odd;
        release_word.odd.value.i <= round_prompt(result[2][31:11]);
        release_word.odd.value.q <= round_prompt(result[3][31:11]);
      end
      if (phase[8]) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          early_negative[chain] <= result[chain][31];
        end
      end
      if (phase[11]) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          late_negative[chain] <= result[chain][31];
        end
      end
      ring_write <= phase[11];
    end
  end

  // The ring takes the released word with its early and late signs.
  always_comb begin
    ring_even = release_word.even;
    ring_even.early = {early_negative[1], early_negative[0]};
    ring_even.late = {late_negative[1], late_negative[0]};
    ring_odd = release_word.odd;
    ring_odd.early = {early_negative[3], early_negative[2]};
    ring_odd.late = {late_negative[3], late_negative[2]};
  end

endmodule
