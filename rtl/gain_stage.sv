// Gain stage

module gain_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_abort,
  input  logic        interp_valid,
  input  logic [11:0] interp_sample,
  input  logic        interp_dropout,
  input  logic        interp_end,
  input  logic [11:0] gain,
  input  logic        envelope_dropout,
  output logic        symbol_valid,
  output logic [10:0] symbol_sample,
  output logic        symbol_dropout,
  output logic        symbol_end
);

  logic signed [24:0] scaled;
  logic signed [16:0] scaled_rounded;

  // Scale by the Q4.8 gain and round
  assign scaled = signed'(interp_sample) * signed'({1'b0, gain}) + 25'sd128;
  assign scaled_rounded = 17'(scaled >>> 8);

  always_ff @(posedge clk) begin
    if (interp_valid) begin
      symbol_sample <= saturate_11(scaled_rounded);
      symbol_dropout <= interp_dropout || envelope_dropout;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      symbol_valid <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      symbol_valid <= interp_valid;
      symbol_end <= interp_end;
    end
  end

  function automatic logic [10:0] saturate_11(input logic signed [16:0] value);
    if (value > 17'sd1023) begin
      saturate_11 = 11'h3FF;
    end else if (value < -17'sd1024) begin
      saturate_11 = 11'h400;
    end else begin
      saturate_11 = value[10:0];
    end
  endfunction

endmodule
