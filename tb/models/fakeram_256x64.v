// 256 x 64 single-port SRAM, bench model

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] words [0:255];

  // Read data is X after a write access and after an idle cycle, as in the
  // kit model. Icarus keeps the X. Verilator replaces it as --x-assign says
  // (zero with its default, fast).
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end
    else if (ce_in) begin
      rd_out <= words[addr_in];
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
