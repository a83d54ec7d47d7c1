// Slice LMS step shifter

module clic_slice_shifter (
  input  logic signed [18:0] gradient,
  input  logic [3:0]         shift,
  output logic signed [14:0] step
);

  // MU_SHIFT is at least 4, so the shifted gradient fits in 15 bits.
  assign step = 15'(gradient >>> shift);

endmodule
