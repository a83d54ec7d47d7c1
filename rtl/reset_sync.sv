// Domain reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  // sample the reset port
  sync_bit #(
    .STAGES(STAGES)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  // The port bypasses the synchronizer in test mode, so that the tester
  // controls the reset during shift.
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
