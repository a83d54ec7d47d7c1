// Bus pipeline stage

module clic_pipe #(
  parameter int               WIDTH      = 1,
  parameter logic [WIDTH-1:0] VALID_MASK = '1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Only the bits in VALID_MASK take the reset. The rest are datapath and are
  // never used while their valid bit is low.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALID_MASK[bit_index]) begin : g_valid
      always_ff @(posedge clk) begin
        if (rst) begin
          out[bit_index] <= 1'b0;
        end
        else begin
          out[bit_index] <= in[bit_index];
        end
      end
    end
    else begin : g_data
      always_ff @(posedge clk) begin
        out[bit_index] <= in[bit_index];
      end
    end
  end

endmodule
