// Envelope dropout detector

module dropout_detector
  import blesbok_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_start,

  input  logic        symbol_valid,
  input  logic [10:0] symbol_sample,

  input  logic [9:0]  cfg_dropout_threshold,
  input  logic        cfg_dropout_enable,

  output logic        envelope_dropout
);

  localparam logic [10:0] ENVELOPE_START = 11'd1024;

  // move the envelope toward the magnitude in c6
  logic [10:0] envelope;
  logic [10:0] magnitude;
  logic signed [11:0] envelope_difference;
  logic signed [10:0] envelope_step;
  logic [10:0] envelope_next;

  assign magnitude = symbol_sample[10] ? -symbol_sample : symbol_sample;
  assign envelope_difference = $signed({1'b0, magnitude}) - $signed({1'b0, envelope});
  assign envelope_step = 11'(envelope_difference >>> ENV_SHIFT);
  assign envelope_next = symbol_valid ? envelope + envelope_step : envelope;

  // register the envelope and its flag
  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      envelope <= ENVELOPE_START;
      envelope_dropout <= 1'b0;
    end else begin
      envelope <= envelope_next;
      envelope_dropout <= cfg_dropout_enable && envelope_next < {1'b0, cfg_dropout_threshold};
    end
  end

endmodule
