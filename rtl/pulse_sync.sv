// Pulse synchronizer

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_q;

  // toggle per source pulse
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_toggle <= 1'b0;
    end
    else if (src_pulse) begin
      src_toggle <= !src_toggle;
    end
  end

  sync_bit #(
    .STAGES(3)
  ) u_sync (
    .clk(dst_clk),
    .d  (src_toggle),
    .q  (dst_toggle)
  );

  // one pulse per toggle seen
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_toggle_q <= 1'b0;
      dst_pulse <= 1'b0;
    end
    else begin
      dst_toggle_q <= dst_toggle;
      dst_pulse <= dst_toggle != dst_toggle_q;
    end
  end

endmodule
