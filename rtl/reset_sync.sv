// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;
  logic held;

  // Both stages assert asynchronously from the pin. The first stage is set and the second
  // cleared, so each QN output has the right sense without an inverter between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_second (
    .CLK    (clk),
    .D      (released),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (held)
  );

  // hold inactive in scan mode
  assign rst = held & ~scan_mode;

endmodule
