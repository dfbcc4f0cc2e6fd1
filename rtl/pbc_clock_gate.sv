// Clock gate

module pbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit's integrated gate rather than a latch and AND, so that synthesis
  // keeps it as one cell and the tree builder treats it as a gate.
  ICGx2_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
