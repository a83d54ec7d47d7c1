// Bit synchronizer

module sync_bit #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // These are plain flops without a reset, so that nothing but the foreign
  // signal enters the first stage. STAGES must be at least 2.
  logic [STAGES-1:0] stage_q;

  // sample and shift
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], d};
  end

  assign q = stage_q[STAGES-1];

endmodule
