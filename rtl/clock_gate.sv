// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open while the domain is in reset, so that every gated
  // register sees its synchronous reset.
  logic gate_open;

  assign gate_open = enable | rst;

  // instantiate the kit cell
  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (gate_open),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
