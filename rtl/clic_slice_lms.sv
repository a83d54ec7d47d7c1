// Slice sign-error LMS

module clic_slice_lms
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [3:0]  mu_shift,

  input  logic        own_beat,
  input  logic        track,
  input  logic [3:0]  error_negative,
  input  logic        aligned_valid,
  input  logic [1:0]  aligned_empty,
  input  cplx_t [1:0] aligned_value,

  input  logic        fir_start,
  output cplx_t [3:0] taps,
  output logic        taps_ready
);

  // Return the value, or its ones' complement when negated. The caller adds
  // the count of negated terms to complete the two's complements.
  function automatic logic signed [18:0] flipped(logic signed [15:0] value, logic negate);
    return 19'($signed(value ^ {16{negate}}));
  endfunction

  logic [1:0]                    beat_valid;
  logic                          beat_head;
  logic                          beat_tail;
  logic [4:0]                    beat_next;
  logic                          launch;
  logic                          finish;
  logic                          updating;
  logic signed [3:0]             balance;
  logic                          stepping;
  logic                          skipping;
  logic [2:0]                    step;
  logic                          rotate;
  logic                          applying;
  logic                          applying_last;

  logic                          pair_held;
  logic                          history_ready;
  logic                          shift;
  logic [2:0]                    older_empty;
  cplx_t [2:0]                   older_value;
  logic [1:0]                    newer_empty;
  cplx_t [1:0]                   newer_value;

  logic [3:0]                    negate;
  logic [3:0]                    negate_next;
  logic signed [18:0]            gradient;
  logic signed [18:0]            gradient_value;
  logic signed [14:0]            shifted;
  logic [7:0][TAP_W-1:0]         ring;
  logic [TAP_W-1:0]              weight;
  logic [TAP_W-1:0]              stepped;

  logic                          older_clk;
  logic                          newer_clk;
  logic                          weight_clk;

  // Order the FIR starts and the updates

  // Words and rounds pair up by their order after a clear. The balance
  // counts FIR starts less finished rounds. The FIR takes the taps for the
  // word of round r once every earlier round has finished (balance 0 or
  // less), and a round that updates the taps launches only after the FIR
  // has taken them for its own round's word (balance 1). The word of round
  // r therefore sees the taps after update r-1 and before update r. A round
  // without an update can run ahead of a late word.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      balance <= '0;
    end
    else if (fir_start && !finish) begin
      balance <= balance + 4'sd1;
    end
    else if (finish && !fir_start) begin
      balance <= balance - 4'sd1;
    end
  end

  // Register balance <= 0 for the FIR's start path
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      taps_ready <= 1'b1;
    end
    else if (fir_start && !finish) begin
      taps_ready <= (balance < 4'sd0);
    end
    else if (finish) begin
      taps_ready <= 1'b1;
    end
  end

  // Queue the error signs of own beats

  // The head entry stays until its round has finished.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= '0;
      beat_head <= 1'b0;
      beat_tail <= 1'b0;
    end
    else begin
      if (finish) begin
        beat_valid[beat_head] <= 1'b0;
        beat_head <= !beat_head;
      end
      if (own_beat) begin
        beat_valid[beat_tail] <= 1'b1;
        beat_tail <= !beat_tail;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_beat
    logic [4:0] stored;

    always_ff @(posedge clk) begin
      if (own_beat && beat_tail == 1'(entry)) begin
        stored <= {track, error_negative};
      end
    end
  end

  assign beat_next = beat_head ? g_beat[1].stored : g_beat[0].stored;

  // Start a round

  // A round needs its own beat and the aligned pair of its round in the
  // history. It steps through the eight tap components when tracking is in
  // effect and the history holds no empty position, but only once the FIR
  // has taken the taps for its round's word. Otherwise it only turns the
  // history, leaves the taps unchanged and needs no FIR start.
  assign updating = beat_next[4] && !(|older_empty) && !(|newer_empty);
  assign launch = beat_valid[beat_head] && history_ready && !(updating && taps_ready) && !stepping && !skipping
                  && !applying;
  assign finish = applying_last || (skipping && step == 3'd2);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stepping <= 1'b0;
      skipping <= 1'b0;
      step <= '0;
    end
    else if (launch) begin
      stepping <= updating;
      skipping <= !updating;
      step <= '0;
    end
    else if (stepping || skipping) begin
      step <= step + 3'd1;
      if (stepping && step == 3'd7) begin
        stepping <= 1'b0;
      end
      if (skipping && step == 3'd2) begin
        skipping <= 1'b0;
      end
    end
  end

  // Hold the aligned pair until its round is next

  // The pair stays on the slice's uplink bus register until the next aligned
  // pair arrives, one round later.
  assign shift = (pair_held || aligned_valid) && !history_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pair_held <= 1'b0;
      history_ready <= 1'b0;
    end
    else begin
      pair_held <= (pair_held || aligned_valid) && !shift;

      if (shift) begin
        history_ready <= 1'b1;
      end
      else if (finish) begin
        history_ready <= 1'b0;
      end
    end
  end

  // Turn the aligned history

  // At launch the older part holds positions 2r-3 to 2r-1 and the newer
  // part 2r and 2r+1. The ring turns by one after each tap, so tap k always
  // reads y(2r-k) and y(2r+1-k) from the newer part. After three turns the
  // older part holds positions 2r-1 to 2r+1, and the next aligned pair goes
  // into the newer part. A round without an update turns the ring all the
  // same.
  assign rotate = (stepping && step[0] && step != 3'd7) || skipping;

  clock_gate u_older_gate (
    .clk    (clk),
    .enable (rotate || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (older_clk)
  );

  clock_gate u_newer_gate (
    .clk    (clk),
    .enable (rotate || shift || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (newer_clk)
  );

  always_ff @(posedge older_clk) begin
    if (rst || clear) begin
      older_empty <= '1;
    end
    else begin
      older_empty <= {older_empty[1:0], newer_empty[1]};
    end
  end

  // The older entries alternate in polarity, so that only one step of the
  // turn needs an inverter between the kit's inverting flops.
  always_ff @(posedge older_clk) begin
    older_value <= {~older_value[1:0], ~newer_value[1]};
  end

  always_ff @(posedge newer_clk) begin
    if (rst || clear) begin
      newer_empty <= '1;
    end
    else if (shift) begin
      newer_empty <= aligned_empty;
    end
    else begin
      newer_empty <= {newer_empty[0], older_empty[2]};
    end
  end

  always_ff @(posedge newer_clk) begin
    if (shift) begin
      newer_value <= aligned_value;
    end
    else begin
      newer_value <= {newer_value[0], ~older_value[2]};
    end
  end

  // Form the gradient of one tap component

  // Steps run over tap k = step / 2, real part on even steps. The terms are
  // csgn(e(2r)) * conj(y(2r-k)) and csgn(e(2r+1)) * conj(y(2r+1-k)). The
  // negations of a step are registered one cycle ahead.
  always_comb begin
    logic imaginary;
    imaginary = launch ? 1'b0 : !step[0];
    if (imaginary) begin
      negate_next = {!beat_next[2], beat_next[3], !beat_next[0], beat_next[1]};
    end
    else begin
      negate_next = beat_next[3:0];
    end
  end

  always_ff @(posedge clk) begin
    negate <= negate_next;
  end

  // Add the four terms as carry-save rows. The negations add their ones in
  // the free low bits of the carry rows.
  always_comb begin
    logic [18:0] first;
    logic [18:0] second;
    logic [18:0] third;
    logic [18:0] fourth;
    logic [18:0] partial_sum;
    logic [18:0] partial_carry;
    logic [18:0] total_sum;
    logic [18:0] total_carry;
    first = flipped(newer_value[0].i, negate[0]);
    second = flipped(newer_value[0].q, negate[1]);
    third = flipped(newer_value[1].i, negate[2]);
    fourth = flipped(newer_value[1].q, negate[3]);
    partial_sum = first ^ second ^ third;
    partial_carry = {(first[17:0] & second[17:0]) | (first[17:0] & third[17:0]) | (second[17:0] & third[17:0]),
                     negate[0]};
    total_sum = partial_sum ^ partial_carry ^ fourth;
    total_carry = {(partial_sum[17:0] & partial_carry[17:0]) | (partial_sum[17:0] & fourth[17:0])
                   | (partial_carry[17:0] & fourth[17:0]),
                   negate[1]};
    gradient = total_sum + total_carry + 19'(negate[2]) + 19'(negate[3]);
  end

  always_ff @(posedge clk) begin
    gradient_value <= gradient;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      applying <= 1'b0;
      applying_last <= 1'b0;
    end
    else begin
      applying <= stepping;
      applying_last <= stepping && step == 3'd7;
    end
  end

  // Apply the step to the working taps

  // The eight tap components rotate through one adder, real part of tap 0
  // first, and are back in place after the eighth step. Reset and clear
  // turn the ring with zeros, which empties it in eight cycles, well within
  // the shortest reset and the clear. Even entries hold the ones' complement
  // of their component, so that the ring shifts without an inverter between
  // the kit's inverting flops.
  clock_gate u_weight_gate (
    .clk    (clk),
    .enable (applying || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  clic_slice_shifter u_shifter (
    .gradient(gradient_value),
    .shift   (mu_shift),
    .step    (shifted)
  );

  clic_slice_saturating_adder #(
    .WIDTH(TAP_W)
  ) u_adder (
    .left (TAP_W'(shifted)),
    .right(weight),
    .sum  (stepped)
  );

  assign weight = ~ring[0];

  always_ff @(posedge weight_clk) begin
    if (rst || clear) begin
      ring <= {TAP_W'(0), ~ring[7:1]};
    end
    else begin
      ring <= {stepped, ~ring[7:1]};
    end
  end

  // Take c[k] = h[k] >>> 4 for the FIR, imaginary part above real part
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    assign taps[tap].i = ~ring[2*tap][TAP_W-1:4];
    assign taps[tap].q = ring[2*tap+1][TAP_W-1:4];
  end

  // Check the queues, the balance and the step size

  // The balance stays from -7 to 1, clear of the counter's wrap.
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(aligned_valid && pair_held));
      assert (!(own_beat && &beat_valid && !finish));
      assert (!(fir_start && !taps_ready));
      assert (balance >= -4'sd7 && balance <= 4'sd1);
      assert (taps_ready == (balance <= 4'sd0));
      assert (!(stepping && mu_shift < 4'd4));
    end
  end

endmodule
