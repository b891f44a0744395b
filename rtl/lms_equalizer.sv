// LMS equalizer

module lms_equalizer
  import blesbok_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   replay_start,
  input  logic                   replay_abort,
  input  logic                   sample_valid,
  input  logic [7:0]             sample_data,
  input  logic                   sample_dropout,
  input  logic                   sample_last,
  input  logic [EQ_TAPS*10-1:0]  cfg_eq_coef,
  input  logic [7:0]             cfg_lms_step,
  input  logic                   lms_update,
  input  logic                   lms_error_negative,
  output logic                   eq_valid,
  output logic [9:0]             eq_sample,
  output logic                   eq_dropout,
  output logic                   eq_last
);

  localparam int SIGN_DEPTH = LMS_DELAY + EQ_TAPS;
  localparam int HALF = EQ_TAPS / 2;

  logic signed [7:0]  sample_line [EQ_TAPS];
  logic [SIGN_DEPTH-1:EQ_TAPS] sign_line;
  logic [SIGN_DEPTH-1:0] sample_sign;
  logic               input_valid;
  logic               input_dropout;
  logic               input_last;

  logic signed [17:0] tap_acc [EQ_TAPS];
  logic signed [9:0]  tap [EQ_TAPS];
  logic signed [17:0] product [EQ_TAPS];
  logic               product_valid;
  logic               product_dropout;
  logic               product_last;

  logic signed [20:0] partial_low;
  logic signed [20:0] partial_high;
  logic               partial_valid;
  logic               partial_dropout;
  logic               partial_last;

  logic signed [20:0] filter_sum;
  logic signed [14:0] filter_rounded;

  // Register the input and shift the sample line
  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        sample_line[k] <= '0;
      end
      sign_line <= '0;
    end else if (sample_valid) begin
      sample_line[0] <= sample_data;
      for (int k = 1; k < EQ_TAPS; k++) begin
        sample_line[k] <= sample_line[k-1];
      end
      sign_line <= {sign_line[SIGN_DEPTH-2:EQ_TAPS], sample_line[EQ_TAPS-1][7]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      input_dropout <= sample_dropout;
      input_last <= sample_last;
    end
  end

  // Gather the sign history
  // The sample line supplies the first signs, and sign_line keeps the older ones that the delayed update needs.
  always_comb begin
    for (int j = 0; j < EQ_TAPS; j++) begin
      sample_sign[j] = sample_line[j][7];
    end
    sample_sign[SIGN_DEPTH-1:EQ_TAPS] = sign_line;
  end

  // Load and adapt the taps
  always_ff @(posedge clk) begin
    if (replay_start) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        tap_acc[k] <= {cfg_eq_coef[10*k +: 10], 8'd0};
      end
    end else if (lms_update) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        tap_acc[k] <= adapt_tap(tap_acc[k], cfg_lms_step, lms_error_negative == sample_sign[LMS_DELAY + k]);
      end
    end
  end

  // Multiply each tap by its sample
  always_comb begin
    for (int k = 0; k < EQ_TAPS; k++) begin
      tap[k] = tap_acc[k][17:8];
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product[k] <= tap[k] * sample_line[k];
      end
      product_dropout <= input_dropout;
      product_last <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  // Add the products in two halves
  always_ff @(posedge clk) begin
    if (product_valid) begin
      partial_low <= sum_products(0, HALF);
      partial_high <= sum_products(HALF, EQ_TAPS);
      partial_dropout <= product_dropout;
      partial_last <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  // Round and saturate to Q8.2
  assign filter_sum = partial_low + partial_high + 21'sd32;
  assign filter_rounded = 15'(filter_sum >>> 6);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      eq_sample <= saturate_10(filter_rounded);
      eq_dropout <= partial_dropout;
      eq_last <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= partial_valid;
    end
  end

  function automatic logic signed [17:0] adapt_tap(
    input logic signed [17:0] current,
    input logic [7:0]         step,
    input logic               step_down
  );
    logic signed [18:0] wide;
    if (step_down) begin
      wide = 19'(current) - 19'(signed'({1'b0, step}));
    end else begin
      wide = 19'(current) + 19'(signed'({1'b0, step}));
    end
    if (wide[18] != wide[17]) begin
      adapt_tap = wide[18] ? 18'sh20000 : 18'sh1FFFF;
    end else begin
      adapt_tap = wide[17:0];
    end
  endfunction

  function automatic logic signed [20:0] sum_products(input int first, input int limit);
    sum_products = '0;
    for (int k = first; k < limit; k++) begin
      sum_products = sum_products + 21'(product[k]);
    end
  endfunction

  function automatic logic [9:0] saturate_10(input logic signed [14:0] value);
    if (value > 15'sd511) begin
      saturate_10 = 10'h1FF;
    end else if (value < -15'sd512) begin
      saturate_10 = 10'h200;
    end else begin
      saturate_10 = value[9:0];
    end
  endfunction

endmodule
