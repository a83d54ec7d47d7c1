// Gokyo-CLIC slice

module clic_slice
  import clic_pkg::*;
#(
  parameter int ANT = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       clear,
  input  logic [3:0] mu_shift,
  input  ul_beat_t   ul_in,
  output ul_beat_t   ul_out,
  input  ref_word_t  ref_in,
  output ref_word_t  ref_out
);

  localparam logic [2:0] TAG = 3'(ANT);

  logic                  clearing;
  logic                  own_beat;
  logic                  subtract;
  logic                  own_stage;
  logic [63:0]           cleaned;
  logic [63:0]           buffer_word;

  logic                  ul_valid;
  logic                  ul_aligned_valid;
  ul_beat_t              ul_stage;
  ref_pos_t              ul_aligned_odd;
  ref_pos_t              ul_aligned_even;
  logic                  ref_valid;
  ref_word_t             ref_stage;
  logic                  aligned_clk;
  logic                  ref_clk;

  cplx_t [3:0]           taps;
  logic                  taps_ready;
  logic                  fir_start;
  logic                  update_valid;
  logic [7:0]            update_word;
  logic                  update_twice;
  logic                  increment_valid;
  logic [1:0]            increment_component;
  logic [15:0]           first_increment;
  logic [15:0]           second_increment;

  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_addr;
  logic [63:0]           sram_wdata;
  logic [63:0]           sram_rdata;

  // Register the clear

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end
    else begin
      clearing <= clear;
    end
  end

  // Clean this antenna's beat

  // A beat of round 0 passes unchanged because its buffer word was never
  // read. During a clear every beat passes unchanged.
  assign own_beat = ul_in.valid && ul_in.cancel && ul_in.ant == TAG && !clear;
  assign subtract = own_beat && !ul_in.first_round;

  for (genvar component = 0; component < 4; component++) begin : g_subtract
    logic [16:0] difference;

    assign difference = {ul_in.data[16*component+15], ul_in.data[16*component +: 16]}
                      - {buffer_word[16*component+15], buffer_word[16*component +: 16]};
    assign cleaned[16*component +: 16] = difference[16] != difference[15] ? {difference[16], {15{!difference[16]}}}
                                                                          : difference[15:0];
  end

  // Register both buses

  always_ff @(posedge clk) begin
    if (rst) begin
      ul_valid <= 1'b0;
      ul_aligned_valid <= 1'b0;
      ref_valid <= 1'b0;
      own_stage <= 1'b0;
    end
    else begin
      ul_valid <= ul_in.valid;
      ul_aligned_valid <= ul_in.aligned_valid;
      ref_valid <= ref_in.valid;
      own_stage <= own_beat;
    end
  end

  always_ff @(posedge clk) begin
    ul_stage <= ul_in;
    if (subtract) begin
      ul_stage.data <= cleaned;
    end
  end

  // The aligned pair and the released word are loaded only when valid and
  // then held. They serve as the LMS's pending pair and the FIR's waiting
  // word until the next one arrives, at least 16 cycles later.
  clock_gate u_aligned_gate (
    .clk    (clk),
    .enable (ul_in.valid && ul_in.aligned_valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    ul_aligned_odd <= ul_in.aligned_odd;
    ul_aligned_even <= ul_in.aligned_even;
  end

  clock_gate u_ref_gate (
    .clk    (clk),
    .enable (ref_in.valid),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_stage <= ref_in;
  end

  always_comb begin
    ul_out = ul_stage;
    ul_out.valid = ul_valid;
    ul_out.aligned_valid = ul_aligned_valid;
    ul_out.aligned_odd = ul_aligned_odd;
    ul_out.aligned_even = ul_aligned_even;
    ref_out = ref_stage;
    ref_out.valid = ref_valid;
  end

  // Estimate the channel

  clic_slice_lms u_lms (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (clearing),
    .mu_shift      (mu_shift),
    .own_beat      (own_stage),
    .track         (ul_out.track),
    .error_negative({ul_out.data[63], ul_out.data[47], ul_out.data[31], ul_out.data[15]}),
    .aligned_valid (ul_out.valid && ul_out.aligned_valid && !clearing),
    .aligned_empty ({ul_out.aligned_odd.empty, ul_out.aligned_even.empty}),
    .aligned_value ({ul_out.aligned_odd.value, ul_out.aligned_even.value}),
    .fir_start     (fir_start),
    .taps          (taps),
    .taps_ready    (taps_ready)
  );

  // Reconstruct the interferer

  clic_slice_fir u_fir (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear              (clearing),
    .released_valid     (ref_out.valid),
    .released_fir_on    (ref_out.fir_on),
    .released_word      (ref_out.word[7:0]),
    .released_empty     ({ref_out.odd.empty, ref_out.even.empty}),
    .released_parity    ({ref_out.odd.parity, ref_out.even.parity}),
    .released_value     ({ref_out.odd.value, ref_out.even.value}),
    .taps               (taps),
    .taps_ready         (taps_ready),
    .start              (fir_start),
    .update_valid       (update_valid),
    .update_word        (update_word),
    .update_twice       (update_twice),
    .increment_valid    (increment_valid),
    .increment_component(increment_component),
    .first_increment    (first_increment),
    .second_increment   (second_increment)
  );

  // Schedule the buffer port

  clic_slice_port u_port (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear              (clearing),
    .read_request       (own_stage),
    .read_word          (ul_out.round[7:0] + 8'd1),
    .buffer_word        (buffer_word),
    .update_valid       (update_valid),
    .update_word        (update_word),
    .update_twice       (update_twice),
    .increment_valid    (increment_valid),
    .increment_component(increment_component),
    .first_increment    (first_increment),
    .second_increment   (second_increment),
    .sram_ce            (sram_ce),
    .sram_we            (sram_we),
    .sram_addr          (sram_addr),
    .sram_wdata         (sram_wdata),
    .sram_rdata         (sram_rdata)
  );

  sram_buffer u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

endmodule
