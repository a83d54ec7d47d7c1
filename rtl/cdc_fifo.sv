// Asynchronous FIFO

module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_overflow,
  output logic             wr_in_reset,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_in_reset
);

  function automatic int address_bits(input int depth);
    int bits;
    bits = 0;
    while ((1 << bits) < depth) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int ADDRESS_BITS = address_bits(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t to_binary(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic             wr_reset_at_rd;
  logic             rd_in_reset_q;
  logic             rd_reset_at_wr;
  logic             wr_in_reset_q;
  pointer_t         wr_binary;
  pointer_t         wr_binary_next;
  pointer_t         wr_gray;
  pointer_t         rd_gray_at_wr;
  pointer_t         rd_binary_at_wr;
  logic             full;
  logic             write;
  logic [WIDTH-1:0] storage [DEPTH];
  pointer_t         rd_binary;
  pointer_t         rd_binary_next;
  pointer_t         rd_gray;
  pointer_t         wr_gray_at_rd;
  pointer_t         wr_binary_at_rd;
  logic             pop;

  // Peer resets

  // bring the write domain's reset to the read side
  sync_bit #(
    .STAGES(3)
  ) u_wr_reset_sync (
    .clk(rd_clk),
    .d  (wr_rst),
    .q  (wr_reset_at_rd)
  );

  assign rd_in_reset = rd_rst | wr_reset_at_rd;

  always_ff @(posedge rd_clk) begin
    rd_in_reset_q <= rd_in_reset;
  end

  // The write side waits for the read side's whole reset, so that it never
  // accepts a word while the read side is still held.
  sync_bit #(
    .STAGES(3)
  ) u_rd_reset_sync (
    .clk(wr_clk),
    .d  (rd_in_reset_q),
    .q  (rd_reset_at_wr)
  );

  assign wr_in_reset = wr_rst | rd_reset_at_wr;

  always_ff @(posedge wr_clk) begin
    wr_in_reset_q <= wr_in_reset;
  end

  // Write side

  // synchronize the read pointer
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_rd_pointer_sync
    sync_bit #(
      .STAGES(3)
    ) u_sync (
      .clk(wr_clk),
      .d  (rd_gray[i]),
      .q  (rd_gray_at_wr[i])
    );
  end

  assign rd_binary_at_wr = to_binary(rd_gray_at_wr);

  // check for a full FIFO
  assign full = (wr_binary ^ rd_binary_at_wr) == pointer_t'(DEPTH);
  assign write = wr_valid && !wr_in_reset && !full;

  // advance the write pointer
  assign wr_binary_next = wr_binary + pointer_t'(write);

  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      wr_binary <= '0;
    end
    else begin
      wr_binary <= wr_binary_next;
    end
  end

  // The published pointer holds for the first cycle of a reset and clears in
  // the second, so that the read side sees the reset no later than the jump
  // to zero.
  always_ff @(posedge wr_clk) begin
    if (wr_in_reset_q) begin
      wr_gray <= '0;
    end
    else if (!wr_in_reset) begin
      wr_gray <= to_gray(wr_binary_next);
    end
  end

  // Words are cleared only once the read side is known to be in reset, so
  // that no word changes under a read.
  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_reset_at_wr) begin
        storage[i] <= '0;
      end
      else if (write && wr_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i)) begin
        storage[i] <= wr_data;
      end
    end
  end

  // flag a dropped word
  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      wr_overflow <= 1'b0;
    end
    else begin
      wr_overflow <= wr_valid && full;
    end
  end

  // Read side

  // synchronize the write pointer
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_wr_pointer_sync
    sync_bit #(
      .STAGES(3)
    ) u_sync (
      .clk(rd_clk),
      .d  (wr_gray[i]),
      .q  (wr_gray_at_rd[i])
    );
  end

  assign wr_binary_at_rd = to_binary(wr_gray_at_rd);

  // check for a word
  assign rd_valid = !rd_in_reset && (rd_binary != wr_binary_at_rd);
  assign pop = rd_pop && rd_valid;

  // advance the read pointer
  assign rd_binary_next = rd_binary + pointer_t'(pop);

  always_ff @(posedge rd_clk) begin
    if (rd_in_reset) begin
      rd_binary <= '0;
    end
    else begin
      rd_binary <= rd_binary_next;
    end
  end

  // publish the read pointer, with the same delay at reset
  always_ff @(posedge rd_clk) begin
    if (rd_in_reset_q) begin
      rd_gray <= '0;
    end
    else if (!rd_in_reset) begin
      rd_gray <= to_gray(rd_binary_next);
    end
  end

  // select the word
  assign rd_data = storage[rd_binary[ADDRESS_BITS-1:0]];

endmodule
