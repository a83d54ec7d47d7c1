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
  input  logic signed [ACC_W-1:0] even_re,
  input  logic signed [ACC_W-1:0] even_im,
  input  logic signed [ACC_W-1:0] odd_re,
  input  logic signed [ACC_W-1:0] odd_im,
  input  logic                    lag_load,
  input  logic signed [LAG_W-1:0] lag_start,
  output logic                    done,
  output logic signed [LAG_W-1:0] best_lag,
  output logic [MAG_W-1:0]        best_magnitude,
  output logic [MAG_W-1:0]        odd_magnitude
);

  // Take absolute values
  logic             abs_valid;
  logic             abs_last;
  logic [ACC_W-1:0] abs_even_re;
  logic [ACC_W-1:0] abs_even_im;
  logic [ACC_W-1:0] abs_odd_re;
  logic [ACC_W-1:0] abs_odd_im;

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
    abs_even_re <= even_re[ACC_W-1] ? ACC_W'(-even_re) : ACC_W'(even_re);
    abs_even_im <= even_im[ACC_W-1] ? ACC_W'(-even_im) : ACC_W'(even_im);
    abs_odd_re <= odd_re[ACC_W-1] ? ACC_W'(-odd_re) : ACC_W'(odd_re);
    abs_odd_im <= odd_im[ACC_W-1] ? ACC_W'(-odd_im) : ACC_W'(odd_im);
  end

  // Add the two axes
  logic             magnitude_valid;
  logic             magnitude_last;
  logic [MAG_W-1:0] even_magnitude;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      magnitude_valid <= 1'b0;
    end
    else begin
      magnitude_valid <= abs_valid;
    end
  end

  // Hold the magnitudes, the odd one as the late one of a tracking result
  always_ff @(posedge clk) begin
    magnitude_last <= abs_last;
    if (abs_valid) begin
      even_magnitude <= MAG_W'(abs_even_re) + MAG_W'(abs_even_im);
      odd_magnitude <= MAG_W'(abs_odd_re) + MAG_W'(abs_odd_im);
    end
  end

  // Compare in lane order, strictly greater wins
  // The three comparisons run in parallel and give the same winner as taking
  // the even lane and then the odd lane one at a time.
  logic even_beats_best;
  logic odd_beats_best;
  logic odd_beats_even;
  logic take_even;
  logic take_odd;

  assign even_beats_best = (even_magnitude > best_magnitude);
  assign odd_beats_best = (odd_magnitude > best_magnitude);
  assign odd_beats_even = (odd_magnitude > even_magnitude);
  assign take_odd = even_beats_best ? odd_beats_even : odd_beats_best;
  assign take_even = even_beats_best && !odd_beats_even;

  // Keep the best lane
  // In tracking the even magnitude is the early one, and the best register
  // keeps it for the result.
  logic signed [LAG_W-1:0] lag;
  logic signed [LAG_W-1:0] odd_lag;

  assign odd_lag = lag + LAG_W'(1);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      best_magnitude <= '0;
      best_lag <= '0;
    end
    else if (magnitude_valid) begin
      if (track) begin
        best_magnitude <= even_magnitude;
      end
      else if (take_odd) begin
        best_magnitude <= odd_magnitude;
        best_lag <= odd_lag;
      end
      else if (take_even) begin
        best_magnitude <= even_magnitude;
        best_lag <= lag;
      end
    end
  end

  // Count the lag of each lane pair
  always_ff @(posedge clk) begin
    if (lag_load) begin
      lag <= lag_start;
    end
    else if (magnitude_valid) begin
      lag <= lag + LAG_W'(2);
    end
  end

  // Flag the last pair
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done <= 1'b0;
    end
    else begin
      done <= magnitude_valid && magnitude_last;
    end
  end

endmodule
