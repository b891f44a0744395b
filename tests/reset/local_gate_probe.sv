// Local clock gate probe

module local_gate_probe (
  input logic latched
);

  // report the latched enable whenever the testbench samples the gates
  always @(reset_x_tb.sample_gates) begin
    reset_x_tb.gate_latched[$sformatf("%m")] = latched;
  end

endmodule
