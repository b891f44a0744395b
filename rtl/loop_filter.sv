// Timing loop filter

module loop_filter
  import blesbok_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_start,
  input  logic        replay_abort,

  input  logic        error_valid,
  input  logic        error_hold,
  input  logic [15:0] timing_error,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,

  input  logic [23:0] cfg_nco_period,
  input  logic [23:0] cfg_freq_preload,

  output logic [23:0] period,
  output logic        period_update,
  output logic [23:0] frequency
);

  localparam int PRODUCT_WIDTH = 24;

  // multiply by the gains in c14
  logic product_valid;
  logic product_hold;
  logic signed [PRODUCT_WIDTH-1:0] proportional_product;
  logic signed [PRODUCT_WIDTH-1:0] integral_product;

  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid && !replay_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      product_hold <= error_hold;
      proportional_product <= PRODUCT_WIDTH'($signed(timing_error) * $signed({1'b0, kp}));
      integral_product <= PRODUCT_WIDTH'($signed(timing_error) * $signed({1'b0, ki}));
    end
  end

  // integrate the frequency in c15
  logic signed [23:0] frequency_step;
  logic signed [24:0] frequency_sum;
  logic signed [23:0] frequency_next;

  assign frequency_step = 24'(integral_product >>> KI_SHIFT);
  assign frequency_sum = 25'(signed'(frequency)) + 25'(frequency_step);

  always_comb begin
    if (product_hold) begin
      frequency_next = frequency;
    end else if (frequency_sum[24] != frequency_sum[23]) begin
      frequency_next = {frequency_sum[24], {23{~frequency_sum[24]}}};
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  // Add both corrections to the nominal period. With the opposite sign the
  // timing loop diverges.
  logic [23:0] proportional_step;
  logic [23:0] period_next;

  assign proportional_step = 24'(proportional_product >>> KP_SHIFT);
  assign period_next = cfg_nco_period + proportional_step + 24'(frequency_next >>> F_SHIFT);

  // write f and P at the end of c15
  logic update;

  assign update = product_valid && !replay_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= 24'd0;
      period <= NCO_PERIOD_RESET;
      period_update <= 1'b0;
    end else if (replay_start) begin
      frequency <= cfg_freq_preload;
      period <= cfg_nco_period + 24'($signed(cfg_freq_preload) >>> F_SHIFT);
      period_update <= 1'b0;
    end else begin
      period_update <= update;
      if (update) begin
        frequency <= frequency_next;
        period <= period_next;
      end
    end
  end

endmodule
