// Regional clock gate

module region_clock_gate (
  input  logic clk,
  input  logic clk_free,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_q;

  // The gate sees the trunk clock about 120 ps before the region's registers, so the enable
  // is registered here on the ungated branch rather than taken straight from the controller.
  always_ff @(posedge clk_free) begin
    enable_q <= enable | rst;
  end

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_q),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
