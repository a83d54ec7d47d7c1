// Correlator lag lane

module clic_corr_lane
  import clic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    shift,
  input  logic signed [ACC_W-1:0] shift_re,
  input  logic signed [ACC_W-1:0] shift_im,
  input  csign_t                  sign,
  input  logic                    sign_empty,
  input  logic [12:0]             first,
  input  logic [12:0]             second,
  output logic signed [ACC_W-1:0] acc_re,
  output logic signed [ACC_W-1:0] acc_im
);

  // Gate the lane clock
  logic lane_clk;

  clock_gate u_gate (
    .clk    (clk),
    .enable (enable),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  // Select the term of the conjugate product
  // On either axis u * conj(s) is one of two values offered by the bus, the
  // second one for a sign of mixed polarity, negated when s has a negative
  // real part.
  logic        swap;
  logic [12:0] operand;
  logic        negate;

  assign swap = sign.i_neg ^ sign.q_neg;

  always_comb begin
    operand = swap ? second : first;
    negate = sign.i_neg;
    if (sign_empty) begin
      operand = '0;
      negate = 1'b0;
    end
  end

  // Negate as ones complement and add the missing one as the carry.
  logic [ACC_W-1:0] term;

  assign term = ACC_W'(signed'(operand ^ {13{negate}}));

  // Rotate the pair through the adder or shift toward lane 0
  // Each update takes two cycles, the real axis first. In between, acc_re
  // holds the imaginary part and acc_im the new real part.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      acc_re <= '0;
      acc_im <= '0;
    end
    else if (shift) begin
      acc_re <= shift_re;
      acc_im <= shift_im;
    end
    else begin
      acc_re <= acc_im;
      acc_im <= acc_re + term + ACC_W'(negate);
    end
  end

endmodule
