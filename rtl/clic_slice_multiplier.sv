// Slice dual Booth multiply-accumulate

module clic_slice_multiplier (
  input  logic signed [15:0] first_multiplicand,
  input  logic [7:0][2:0]    first_digits,
  input  logic signed [15:0] second_multiplicand,
  input  logic [7:0][2:0]    second_digits,
  input  logic               restart,
  input  logic [34:0]        accumulated_sum,
  input  logic [34:0]        accumulated_carry,
  output logic [34:0]        sum,
  output logic [34:0]        carry
);

  // The multipliers come as radix-4 Booth digits (negative, double, single),
  // those of the second product already negated where it is subtracted. The
  // result is the accumulated value plus both products, as two rows whose
  // sum modulo 2**35 is exact. A restart drops the accumulated rows and adds
  // the rounding constant 2**13 instead. Each row carries its sign bit
  // inverted, so the sign extensions of all sixteen rows fold into one
  // constant, -2 * (2**16 + 2**18 + ... + 2**30) modulo 2**35.
  localparam int WIDTH = 35;
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = 35'h7_5556_0000;

  typedef logic [WIDTH-1:0] row_t;

  function automatic row_t booth_row(logic [15:0] multiplicand, logic [2:0] code, int digit);
    logic [16:0] magnitude;
    logic [16:0] selected;
    if (code[0]) begin
      magnitude = {multiplicand[15], multiplicand};
    end
    else if (code[1]) begin
      magnitude = {multiplicand, 1'b0};
    end
    else begin
      magnitude = '0;
    end
    selected = magnitude ^ {17{code[2]}};
    return row_t'({!selected[16], selected[15:0]}) << (2 * digit);
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(row_t first, row_t second, row_t third);
    row_t partial_sum;
    row_t partial_carry;
    partial_sum = first ^ second ^ third;
    partial_carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {partial_carry, partial_sum};
  endfunction

  row_t [18:0] rows;
  row_t [12:0] level1;
  row_t [8:0]  level2;
  row_t [5:0]  level3;
  row_t [3:0]  level4;
  row_t [2:0]  level5;

  // Form the partial products

  // The ones of each negative row sit in the two free bits below the next
  // row. Those of the two top rows are added into the constant row.
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit] = booth_row(first_multiplicand, first_digits[digit], digit);
      rows[8+digit] = booth_row(second_multiplicand, second_digits[digit], digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = first_digits[digit-1][2];
        rows[8+digit][2*digit-2] = second_digits[digit-1][2];
      end
    end
    rows[16] = SIGN_CORRECTION;
    rows[16][13] = restart;
    rows[16][14] = first_digits[7][2] ^ second_digits[7][2];
    rows[16][15] = first_digits[7][2] & second_digits[7][2];
    rows[17] = restart ? '0 : accumulated_sum;
    rows[18] = restart ? '0 : accumulated_carry;
  end

  // Reduce nineteen rows to two

  for (genvar group = 0; group < 6; group++) begin : g_level1
    assign {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end
  assign level1[12] = rows[18];

  for (genvar group = 0; group < 4; group++) begin : g_level2
    assign {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end
  assign level2[8] = level1[12];

  for (genvar group = 0; group < 3; group++) begin : g_level3
    assign {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {carry, sum} = compress(level5[0], level5[1], level5[2]);

endmodule
