// Ungated branch clock gate

module free_clock_gate (
  input  logic clk,
  output logic gclk
);

  // Always enabled, so that the ungated branch has the same insertion delay as the regional
  // gates. The instance must be kept through synthesis.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (1'b1),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
