// Slice saturating adder

module clic_slice_saturating_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] total;
  logic             overflow;

  // Only operands of one sign can overflow, toward their sign
  assign total = left + right;
  assign overflow = left[WIDTH-1] == right[WIDTH-1] && total[WIDTH-1] != right[WIDTH-1];
  assign sum = overflow ? {right[WIDTH-1], {(WIDTH-1){!right[WIDTH-1]}}} : total;

endmodule
