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

  function automatic logic signed [TAP_W-1:0] saturated_step(logic signed [TAP_W-1:0] weight,
                                                             logic signed [18:0] step);
    logic signed [TAP_W:0] sum;
    sum = (TAP_W+1)'(weight) + (TAP_W+1)'(step);
    if (sum[TAP_W] != sum[TAP_W-1]) begin
      return sum[TAP_W] ? {1'b1, {(TAP_W-1){1'b0}}} : {1'b0, {(TAP_W-1){1'b1}}};
    end
    return sum[TAP_W-1:0];
  endfunction

  logic [1:0]                    beat_valid;
  logic                          beat_head;
  logic                          beat_tail;
  logic [4:0]                    beat_next;
  logic                          round_ready;
  logic                          history_ready;
  logic                          launch;
  logic                          finish;
  logic [3:0]                    negative;
  logic                          stepping;
  logic [2:0]                    step;
  logic                          applying;
  logic                          applying_last;

  logic                          pending_valid;
  logic [1:0]                    pending_empty;
  cplx_t [1:0]                   pending_value;
  logic                          shift;
  logic [4:0]                    history_empty;
  cplx_t [4:0]                   history_value;

  cplx_t                         earlier;
  cplx_t                         later;
  logic                          imaginary;
  logic signed [18:0]            gradient;
  logic signed [18:0]            gradient_step;
  logic signed [7:0][TAP_W-1:0]  weight;

  logic                          pending_clk;
  logic                          history_clk;
  logic                          weight_clk;

  // Order the FIR starts and the updates

  // The FIR may take the working taps only while taps_ready is set, and
  // the update of round r only runs after the FIR has taken them for the
  // word released in round r. Words and updates therefore alternate, and
  // the word of round r sees the taps after update r-1 and before update r,
  // whatever the order in which words and beats reach the slice.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      taps_ready <= 1'b1;
    end
    else if (fir_start) begin
      taps_ready <= 1'b0;
    end
    else if (finish) begin
      taps_ready <= 1'b1;
    end
  end

  // Queue the error signs of own beats

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= '0;
      beat_head <= 1'b0;
      beat_tail <= 1'b0;
    end
    else begin
      if (launch) begin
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

  // Start an update

  // An update needs its own beat and the aligned pair of its round in the
  // history. A round without tracking or with an empty position in the
  // history finishes at once and leaves the taps unchanged.
  assign round_ready = beat_valid[beat_head] && !taps_ready && !stepping && !applying;
  assign launch = round_ready && history_ready;
  assign finish = (launch && !(beat_next[4] && &(~history_empty))) || applying_last;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stepping <= 1'b0;
      step <= '0;
    end
    else if (launch) begin
      stepping <= beat_next[4] && &(~history_empty);
      step <= '0;
    end
    else if (stepping) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        stepping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      negative <= beat_next[3:0];
    end
  end

  // Hold the aligned pair until its round is next

  assign shift = pending_valid && !history_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending_valid <= 1'b0;
      history_ready <= 1'b0;
    end
    else begin
      if (aligned_valid) begin
        pending_valid <= 1'b1;
      end
      else if (shift) begin
        pending_valid <= 1'b0;
      end

      if (shift) begin
        history_ready <= 1'b1;
      end
      else if (finish) begin
        history_ready <= 1'b0;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk    (clk),
    .enable (aligned_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_empty <= aligned_empty;
    pending_value <= aligned_value;
  end

  // Shift the aligned history

  // Index 0 holds position 2r-3 and index 4 position 2r+1.
  clock_gate u_history_gate (
    .clk    (clk),
    .enable (shift || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst || clear) begin
      history_empty <= '1;
    end
    else begin
      history_empty <= {pending_empty, history_empty[4:2]};
    end
  end

  always_ff @(posedge history_clk) begin
    history_value <= {pending_value, history_value[4:2]};
  end

  // Form the gradient of one tap component

  // Steps run over tap k = step / 2, real part on even steps. The terms are
  // csgn(e(2r)) * conj(y(2r-k)) and csgn(e(2r+1)) * conj(y(2r+1-k)).
  assign earlier = history_value[3 - step[2:1]];
  assign later = history_value[4 - step[2:1]];
  assign imaginary = step[0];

  always_comb begin
    logic [3:0] negate;
    if (imaginary) begin
      negate = {!negative[2], negative[3], !negative[0], negative[1]};
    end
    else begin
      negate = negative;
    end
    gradient = flipped(earlier.i, negate[0]) + flipped(earlier.q, negate[1])
             + flipped(later.i, negate[2]) + flipped(later.q, negate[3])
             + 19'(negate[0]) + 19'(negate[1]) + 19'(negate[2]) + 19'(negate[3]);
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

  always_ff @(posedge clk) begin
    gradient_step <= gradient;
  end

  // Apply the step to the working taps

  // The eight tap components rotate through one adder, real part of tap 0
  // first, and are back in place after the eighth step. Reset and clear
  // turn the ring with zeros, which empties it in eight cycles, well within
  // the shortest reset and the clear.
  clock_gate u_weight_gate (
    .clk    (clk),
    .enable (applying || clear),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst || clear) begin
      weight <= {TAP_W'(0), weight[7:1]};
    end
    else begin
      weight <= {saturated_step(weight[0], gradient_step >>> mu_shift), weight[7:1]};
    end
  end

  // Take c[k] = h[k] >>> 4 for the FIR, imaginary part above real part
  assign taps = {weight[7][TAP_W-1:4], weight[6][TAP_W-1:4], weight[5][TAP_W-1:4], weight[4][TAP_W-1:4],
                 weight[3][TAP_W-1:4], weight[2][TAP_W-1:4], weight[1][TAP_W-1:4], weight[0][TAP_W-1:4]};

  // Check the queues

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(aligned_valid && pending_valid && !shift));
      assert (!(own_beat && &beat_valid && !launch));
      assert (!(fir_start && !taps_ready));
    end
  end

endmodule
