// Pulse synchronizer

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic       src_toggle;
  logic       dst_toggle;
  logic       dst_toggle_q;
  logic       src_rst_at_dst;
  logic [2:0] settle_q;
  logic       resync;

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

  // bring the source reset to the destination
  sync_bit #(
    .STAGES(3)
  ) u_reset_sync (
    .clk(dst_clk),
    .d  (src_rst),
    .q  (src_rst_at_dst)
  );

  // Follow the toggle through resets
  // The source reset clears the toggle without a pulse, and the destination
  // must not see toggles from before its own reset. The reference therefore
  // follows the toggle, with no pulse, while either side is in reset and for
  // the synchronizer's depth after it. The source reset reaches its
  // synchronizer one source cycle ahead of the cleared toggle.
  always_ff @(posedge dst_clk) begin
    if (dst_rst || src_rst_at_dst) begin
      settle_q <= '1;
    end
    else begin
      settle_q <= {settle_q[1:0], 1'b0};
    end
  end

  assign resync = dst_rst || src_rst_at_dst || settle_q[2];

  // one pulse per toggle seen
  always_ff @(posedge dst_clk) begin
    dst_toggle_q <= dst_toggle;
  end

  always_ff @(posedge dst_clk) begin
    if (resync) begin
      dst_pulse <= 1'b0;
    end
    else begin
      dst_pulse <= dst_toggle != dst_toggle_q;
    end
  end

endmodule
