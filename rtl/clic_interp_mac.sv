// Interpolator multiply-add

module clic_interp_mac (
  input  logic               clk,
  input  logic signed [20:0] multiplicand,
  input  logic [5:0][2:0]    digits,
  input  logic [31:0]        addend,
  output logic [31:0]        sum
);

  // Each digit is {negative, two, one} of a radix-4 Booth recoding.
  // Partial products keep 22 bits with their sign bit inverted, and the
  // constant below removes the 2^21 that the inversion adds to each row.
  localparam logic [31:0] SIGN_CORRECTION = 32'h5560_0000;

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] partial_sum;
    logic [30:0] partial_carry;
    partial_sum = a ^ b ^ c;
    partial_carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {partial_carry, 1'b0, partial_sum};
  endfunction

  logic [5:0][31:0] rows;
  logic [31:0]      negative_bits;
  logic [31:0]      level1 [6];
  logic [31:0]      level2 [4];
  logic [31:0]      level3 [3];
  logic [31:0]      level4 [2];
  logic [31:0]      row_sum;
  logic [31:0]      row_carry;

  // Build the partial products
  always_comb begin
    negative_bits = '0;
    for (int i = 0; i < 6; i++) begin
      logic [21:0] magnitude;
      logic [21:0] product;
      if (digits[i][1]) begin
        magnitude = {multiplicand, 1'b0};
      end
      else if (digits[i][0]) begin
        magnitude = {multiplicand[20], multiplicand};
      end
      else begin
        magnitude = '0;
      end
      product = digits[i][2] ? ~magnitude : magnitude;
      rows[i] = 32'({!product[21], product[20:0]}) << (2 * i);
      negative_bits[2 * i] = digits[i][2];
    end
  end

  // Reduce the nine rows to two
  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(negative_bits, SIGN_CORRECTION, addend);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  // Partial sums, always written before use
  always_ff @(posedge clk) begin
    row_sum <= level4[0];
    row_carry <= level4[1];
  end

  assign sum = row_sum + row_carry;

endmodule
