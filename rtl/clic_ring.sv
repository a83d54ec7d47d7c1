// Aligned-reference ring

module clic_ring (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               enabling,
  input  logic               round_tick,
  input  logic [4:0]         lead_half,

  input  logic               write,
  input  clic_pkg::ref_pos_t write_even,
  input  clic_pkg::ref_pos_t write_odd,

  output clic_pkg::ref_pos_t aligned_even,
  output clic_pkg::ref_pos_t aligned_odd
);

  import clic_pkg::*;

  localparam int WORDS = 20;

  localparam ref_pos_t EMPTY_POSITION = '{empty: 1'b1, default: '0};

  // Local reset, kept as this unit's own register
  (* keep *) logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  logic [4:0]       write_slot;
  logic [4:0]       read_slot;
  logic [4:0]       early_rounds;
  logic [WORDS-1:0] word_valid;
  ref_pos_t         stored_even [WORDS];
  ref_pos_t         stored_odd [WORDS];

  // Pointers
  // Word w sits in slot w mod 20. The first released word is LEAD/2 and
  // rounds below it read as empty.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_slot <= '0;
      read_slot <= '0;
      early_rounds <= '0;
      word_valid <= '0;
    end
    else if (enabling) begin
      write_slot <= lead_half;
      read_slot <= 5'd1;
      early_rounds <= lead_half - 5'd1;
      word_valid <= '0;
    end
    else begin
      if (write) begin
        write_slot <= write_slot == 5'(WORDS - 1) ? '0 : write_slot + 5'd1;
      end
      if (round_tick) begin
        read_slot <= read_slot == 5'(WORDS - 1) ? '0 : read_slot + 5'd1;
        if (early_rounds != '0) begin
          early_rounds <= early_rounds - 5'd1;
        end
      end
      for (int i = 0; i < WORDS; i++) begin
        if (write && write_slot == 5'(i)) begin
          word_valid[i] <= 1'b1;
        end
        else if (round_tick && early_rounds == '0 && read_slot == 5'(i)) begin
          word_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Storage, one clock gate a word, always written before use
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic     word_clock;
    ref_pos_t word_even;
    ref_pos_t word_odd;

    clock_gate u_gate (
      .clk    (clk),
      .enable (write && write_slot == 5'(i)),
      .rst    (rst_local),
      .scan_en(scan_en),
      .gclk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_even <= write_even;
      word_odd <= write_odd;
    end

    assign stored_even[i] = word_even;
    assign stored_odd[i] = word_odd;
  end

  // Read the pair of the next round
  always_comb begin
    if (enabling || early_rounds != '0 || !word_valid[read_slot]) begin
      aligned_even = EMPTY_POSITION;
      aligned_odd = EMPTY_POSITION;
    end
    else begin
      aligned_even = stored_even[read_slot];
      aligned_odd = stored_odd[read_slot];
    end
  end

endmodule
