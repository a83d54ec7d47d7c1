// Slice Booth multiplier, carry-save result

module clic_slice_multiplier (
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  input  logic               negate,
  output logic [31:0]        sum,
  output logic [31:0]        carry
);

  // Each radix-4 row carries its sign inverted, so the sign extensions of
  // all eight rows fold into one constant, -(2**17 + 2**19 + ... + 2**31).
  // Negate turns every digit around, which gives minus the product.
  localparam logic [31:0] SIGN_CORRECTION = 32'h5556_0000;

  function automatic logic [63:0] compress(logic [31:0] first, logic [31:0] second, logic [31:0] third);
    logic [31:0] partial_sum;
    logic [30:0] partial_carry;
    partial_sum = first ^ second ^ third;
    partial_carry = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
    return {partial_carry, 1'b0, partial_sum};
  endfunction

  logic [8:0][31:0] rows;
  logic [5:0][31:0] level1;
  logic [3:0][31:0] level2;
  logic [2:0][31:0] level3;

  // Form the partial products

  always_comb begin
    logic [16:0] multiplier_bits;
    logic [31:0] negate_bits;
    multiplier_bits = {multiplier, 1'b0};
    negate_bits = '0;
    for (int digit = 0; digit < 8; digit++) begin
      logic       high;
      logic       middle;
      logic       low;
      logic       single;
      logic       double;
      logic [17:0] magnitude;
      logic [17:0] row;
      high = multiplier_bits[2*digit+2];
      middle = multiplier_bits[2*digit+1];
      low = multiplier_bits[2*digit];
      single = middle ^ low;
      double = (high && !middle && !low) || (!high && middle && low);
      if (single) begin
        magnitude = {{2{multiplicand[15]}}, multiplicand};
      end
      else if (double) begin
        magnitude = {multiplicand[15], multiplicand, 1'b0};
      end
      else begin
        magnitude = '0;
      end
      row = (high ^ negate) ? ~magnitude : magnitude;
      rows[digit] = 32'({!row[17], row[16:0]}) << (2 * digit);
      negate_bits[2*digit] = high ^ negate;
    end
    rows[8] = SIGN_CORRECTION | negate_bits;
  end

  // Reduce nine rows to two

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign {carry, sum} = compress(level3[0], level3[1], level3[2]);

endmodule
