// Scan flop model for shift simulation

module SDFHx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  // The state changes in the nonblocking region, after every buffered clock edge of the same
  // instant has arrived, so a zero-delay clock tree cannot race the chain.
  always_ff @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  assign QN = ~state;

endmodule
