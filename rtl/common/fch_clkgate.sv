// Clock gate on the kit's integrated gating cell, held open during reset and test.
module fch_clkgate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The reset is synchronous, so a closed gate would keep its flops out of it.
  logic gate_enable;
  assign gate_enable = enable | !rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
