// Symbol NCO

module symbol_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_start,
  input  logic        replay_abort,
  input  logic [23:0] cfg_nco_phase,
  input  logic [23:0] period,
  input  logic        window_active,
  input  logic        window_final,
  output logic        symbol_emit,
  output logic        symbol_offset,
  output logic [5:0]  symbol_phase,
  output logic        symbol_drop,
  output logic        end_marker
);

  localparam logic [23:0] ONE = 24'h10_0000;

  logic [23:0] tau;
  logic signed [3:0] tau_whole;
  logic        tau_due;
  logic        tau_skip;
  logic [23:0] tau_advance;

  // Classify tau by its integer part
  assign tau_whole = tau[23:20];
  assign tau_skip = tau_whole >= 4'sd1;
  assign tau_due = tau_whole == 4'sd0 || tau_whole == -4'sd1;

  assign symbol_emit = window_active && tau_due;
  assign symbol_drop = window_active && !tau_skip && !tau_due;
  assign symbol_offset = tau[23];
  assign symbol_phase = tau[19:14];

  // Step the phase
  assign tau_advance = tau + period - ONE;

  // Load tau on reset as well, so that the coefficient address is known from reset on
  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      tau <= cfg_nco_phase;
    end else if (window_active) begin
      tau <= tau_skip ? tau - ONE : tau_advance;
    end
  end

  // Mark the cycle after the last active one
  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      end_marker <= 1'b0;
    end else begin
      end_marker <= window_active && window_final;
    end
  end

endmodule
