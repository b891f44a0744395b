// Timing and gain loops

module timing_loop
  import blesbok_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_start,
  input  logic        replay_abort,

  input  logic        early_valid,
  input  logic [5:0]  early_bits,
  input  logic [10:0] early_sample,
  input  logic [10:0] early_sample_prev,
  input  logic        early_hold,

  input  logic        symbol_valid,
  input  logic [10:0] symbol_sample,

  input  logic [31:0] cfg_target,
  input  logic [23:0] cfg_nco_period,
  input  logic [23:0] cfg_freq_preload,
  input  logic [23:0] cfg_loop_acq,
  input  logic [23:0] cfg_loop_trk,
  input  logic [31:0] cfg_acq_len,
  input  logic [11:0] cfg_gain_init,
  input  logic        cfg_lms_enable,
  input  logic [9:0]  cfg_dropout_threshold,
  input  logic        cfg_dropout_enable,

  output logic [23:0] period,
  output logic        period_update,
  output logic [11:0] gain,
  output logic        envelope_dropout,
  output logic        lms_update,
  output logic        lms_error_negative,
  output logic [23:0] frequency
);

  localparam int ERROR_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 22;
  localparam int DIFFERENCE_WIDTH = PRODUCT_WIDTH + 1;
  localparam int SHIFTED_WIDTH = DIFFERENCE_WIDTH - MM_SHIFT;

  // compute the ideal of five bits, newest in bit 4
  function automatic logic signed [10:0] ideal_of(input logic [4:0] bits, input logic [31:0] target);
    logic signed [10:0] term [5];
    term[0] = bits[4] ? 11'sd32 : -11'sd32;
    for (int k = 1; k <= 4; k++) begin
      term[k] = 11'(signed'(target[8 * k - 8 +: 8]));
      if (!bits[4 - k]) begin
        term[k] = -term[k];
      end
    end
    return term[0] + term[1] + term[2] + term[3] + term[4];
  endfunction

  // Keep all 32 ideal values in flops so that c13 only selects them. The
  // target is constant during a replay, so the table settles before the
  // first early decision arrives.
  logic signed [10:0] ideal_table [32];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      ideal_table[index] <= ideal_of(5'(index), cfg_target);
    end
  end

  // select the ideal values in c13
  logic signed [10:0] ideal_current;
  logic signed [10:0] ideal_previous;
  logic signed [10:0] sample_current;
  logic signed [10:0] sample_previous;

  assign ideal_current = ideal_table[early_bits[5:1]];
  assign ideal_previous = ideal_table[early_bits[4:0]];
  assign sample_current = early_sample;
  assign sample_previous = early_sample_prev;

  // form the Mueller and Mueller error
  logic signed [PRODUCT_WIDTH-1:0] product_current;
  logic signed [PRODUCT_WIDTH-1:0] product_previous;
  logic signed [DIFFERENCE_WIDTH-1:0] mm_difference;
  logic signed [SHIFTED_WIDTH-1:0] mm_shifted;
  logic signed [ERROR_WIDTH-1:0] mm_error;
  logic mm_overflow;

  assign product_current = PRODUCT_WIDTH'(sample_current) * PRODUCT_WIDTH'(ideal_previous);
  assign product_previous = PRODUCT_WIDTH'(sample_previous) * PRODUCT_WIDTH'(ideal_current);
  assign mm_difference = DIFFERENCE_WIDTH'(product_current) - DIFFERENCE_WIDTH'(product_previous);
  assign mm_shifted = SHIFTED_WIDTH'(mm_difference >>> MM_SHIFT);

  // saturate to 16 bits
  assign mm_overflow = mm_shifted[SHIFTED_WIDTH-1:ERROR_WIDTH-1] != {(SHIFTED_WIDTH - ERROR_WIDTH + 1){mm_shifted[SHIFTED_WIDTH-1]}};

  always_comb begin
    if (mm_overflow) begin
      mm_error = {mm_shifted[SHIFTED_WIDTH-1], {(ERROR_WIDTH - 1){~mm_shifted[SHIFTED_WIDTH-1]}}};
    end else begin
      mm_error = mm_shifted[ERROR_WIDTH-1:0];
    end
  end

  // form the slicer and gain errors
  logic signed [11:0] eps;
  logic signed [11:0] gain_error;

  assign eps = 12'(sample_current) - 12'(ideal_current);
  assign gain_error = ideal_current[10] ? -eps : eps;

  // count down the acquisition symbols
  logic [15:0] acquisition_count;
  logic [15:0] acquisition_start;
  logic previous_held;
  logic in_acquisition;
  logic decision_taken;

  assign decision_taken = early_valid && !replay_abort;
  assign acquisition_start = previous_held ? cfg_acq_len[31:16] : acquisition_count;
  assign in_acquisition = acquisition_start != 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      acquisition_count <= 16'd0;
      previous_held <= 1'b0;
    end else if (replay_start) begin
      acquisition_count <= cfg_acq_len[15:0];
      previous_held <= 1'b0;
    end else if (decision_taken) begin
      previous_held <= early_hold;
      if (!early_hold) begin
        acquisition_count <= in_acquisition ? acquisition_start - 16'd1 : 16'd0;
      end
    end
  end

  // register the LMS request
  logic lms_request;

  assign lms_request = decision_taken && !early_hold && in_acquisition && cfg_lms_enable && eps != 12'sd0;

  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      lms_update <= 1'b0;
      lms_error_negative <= 1'b0;
    end else begin
      lms_update <= lms_request;
      if (lms_request) begin
        lms_error_negative <= eps[11];
      end
    end
  end

  // Register the gains of the symbol's mode with its errors, so that c14
  // holds only the multiplies.
  logic error_valid;
  logic error_hold;
  logic signed [ERROR_WIDTH-1:0] timing_error;
  logic signed [11:0] amplitude_error;
  logic [23:0] error_gains;

  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= decision_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_taken) begin
      error_hold <= early_hold;
      error_gains <= in_acquisition ? cfg_loop_acq : cfg_loop_trk;
      timing_error <= early_hold ? '0 : mm_error;
      amplitude_error <= early_hold ? '0 : gain_error;
    end
  end

  // filter the timing error
  loop_filter u_loop_filter (
    .clk               (clk),
    .rst               (rst),
    .replay_start      (replay_start),
    .replay_abort      (replay_abort),
    .error_valid       (error_valid),
    .error_hold        (error_hold),
    .timing_error      (timing_error),
    .kp                (error_gains[7:0]),
    .ki                (error_gains[15:8]),
    .cfg_nco_period    (cfg_nco_period),
    .cfg_freq_preload  (cfg_freq_preload),
    .period            (period),
    .period_update     (period_update),
    .frequency         (frequency)
  );

  // track the gain
  gain_loop u_gain_loop (
    .clk               (clk),
    .rst               (rst),
    .replay_start      (replay_start),
    .replay_abort      (replay_abort),
    .error_valid       (error_valid),
    .error_hold        (error_hold),
    .amplitude_error   (amplitude_error),
    .kg                (error_gains[23:16]),
    .cfg_gain_init     (cfg_gain_init),
    .gain              (gain)
  );

  // watch the envelope in c6
  dropout_detector u_dropout_detector (
    .clk                   (clk),
    .rst                   (rst),
    .replay_start          (replay_start),
    .symbol_valid          (symbol_valid),
    .symbol_sample         (symbol_sample),
    .cfg_dropout_threshold (cfg_dropout_threshold),
    .cfg_dropout_enable    (cfg_dropout_enable),
    .envelope_dropout      (envelope_dropout)
  );

endmodule
