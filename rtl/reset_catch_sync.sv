// Other-domain reset synchronizer

module reset_catch_sync (
  input  logic clk,
  input  logic source_rst,
  input  logic scan_mode,
  output logic rst
);

  logic       caught;
  logic [1:0] stage;

  // catch the source reset at once
  DFFASRHQNx1_ASAP7_75t_R u_catch (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (~source_rst),
    .QN     (caught)
  );

  // The catch flop releases asynchronously to this clock, and its set can land close to an
  // edge, so only the last ordinary stage is used by the logic.
  always_ff @(posedge clk) begin
    stage <= {stage[0], caught};
  end

  // hold inactive in scan mode
  assign rst = stage[1] & ~scan_mode;

endmodule
