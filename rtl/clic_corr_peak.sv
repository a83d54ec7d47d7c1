// Correlator peak search

module clic_corr_peak
  import clic_pkg::*;
#(
  parameter int LAG_W = 11
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    flush,
  input  logic                    sample,
  input  logic                    sample_last,
  input  logic                    track,
  input  logic signed [ACC_W-1:0] acc_re,
  input  logic signed [ACC_W-1:0] acc_im,
  input  logic                    lag_load,
  input  logic signed [LAG_W-1:0] lag_start,
  output logic                    done,
  output logic signed [LAG_W-1:0] best_lag,
  output logic [MAG_W-1:0]        best_magnitude,
  output logic [MAG_W-1:0]        magnitude
);

  // Take absolute values
  logic             abs_valid;
  logic             abs_last;
  logic [ACC_W-1:0] abs_re;
  logic [ACC_W-1:0] abs_im;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      abs_valid <= 1'b0;
    end
    else begin
      abs_valid <= sample;
    end
  end

  always_ff @(posedge clk) begin
    abs_last <= sample_last;
    abs_re <= acc_re[ACC_W-1] ? ACC_W'(-acc_re) : ACC_W'(acc_re);
    abs_im <= acc_im[ACC_W-1] ? ACC_W'(-acc_im) : ACC_W'(acc_im);
  end

  // Add the two axes
  logic magnitude_valid;
  logic magnitude_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      magnitude_valid <= 1'b0;
    end
    else begin
      magnitude_valid <= abs_valid;
    end
  end

  // Hold the magnitude, the late one of a tracking result
  always_ff @(posedge clk) begin
    magnitude_last <= abs_last;
    if (abs_valid) begin
      magnitude <= MAG_W'(abs_re) + MAG_W'(abs_im);
    end
  end

  // Compare in lane order, strictly greater wins
  // In tracking the first magnitude is the early one, and the best register
  // keeps it for the result.
  logic signed [LAG_W-1:0] lag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      best_magnitude <= '0;
      best_lag <= '0;
    end
    else if (magnitude_valid) begin
      if (track) begin
        if (!magnitude_last) begin
          best_magnitude <= magnitude;
        end
      end
      else if (magnitude > best_magnitude) begin
        best_magnitude <= magnitude;
        best_lag <= lag;
      end
    end
  end

  // Count the lag of each lane
  always_ff @(posedge clk) begin
    if (lag_load) begin
      lag <= lag_start;
    end
    else if (magnitude_valid) begin
      lag <= lag + LAG_W'(1);
    end
  end

  // Flag the last lane
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done <= 1'b0;
    end
    else begin
      done <= magnitude_valid && magnitude_last;
    end
  end

endmodule
