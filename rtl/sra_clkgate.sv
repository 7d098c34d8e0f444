// Clock gate

module sra_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_mode,
  output logic gclk
);

  logic gate_enable;

  // Keep the clock running during reset so gated registers reset synchronously
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
