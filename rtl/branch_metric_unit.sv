// Trellis branch metrics

module branch_metric_unit
  import blesbok_pkg::*;
(
  input  logic                clk,
  input  logic                symbol_valid,
  input  logic                symbol_end,
  input  logic signed [10:0]  symbol_sample,
  input  logic [31:0]         cfg_target,
  output logic [31:0][7:0]    branch_metric
);

  // Smallest |d| whose scaled square no longer fits in 8 bits. Below it the
  // metric is a plain square of a few bits, at or above it the metric is 255.
  function automatic int square_limit();
    int magnitude;
    magnitude = 0;
    while (((magnitude * magnitude) >> BM_SHIFT) <= 255) begin
      magnitude = magnitude + 1;
    end
    return magnitude;
  endfunction

  function automatic int magnitude_bits(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int SQUARE_LIMIT = square_limit();
  localparam int SQUARE_BITS = magnitude_bits(SQUARE_LIMIT);
  localparam logic signed [11:0] LIMIT_VALUE = 12'(SQUARE_LIMIT);

  // Ideal values with b_m = 1, indexed by {b_m-1, b_m-2, b_m-3, b_m-4}. A
  // branch with b_m = 0 uses the negated ideal of the complement bits.
  logic signed [10:0] ideal_value [16];

  // Register ideals from the target
  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 16; pattern++) begin
      ideal_value[pattern] <= 11'sd32
                              + (pattern[3] ? 11'(signed'(cfg_target[7:0])) : -11'(signed'(cfg_target[7:0])))
                              + (pattern[2] ? 11'(signed'(cfg_target[15:8])) : -11'(signed'(cfg_target[15:8])))
                              + (pattern[1] ? 11'(signed'(cfg_target[23:16])) : -11'(signed'(cfg_target[23:16])))
                              + (pattern[0] ? 11'(signed'(cfg_target[31:24])) : -11'(signed'(cfg_target[31:24])));
    end
  end

  logic [31:0][7:0] metric_next;

  for (genvar branch = 0; branch < 32; branch++) begin : g_branch
    logic signed [11:0] error;
    logic signed [SQUARE_BITS:0] error_small;
    logic signed [2*SQUARE_BITS+1:0] error_square;
    logic in_range;

    // Form y - ideal
    if (branch >= 16) begin : g_positive
      assign error = 12'(symbol_sample) - 12'(ideal_value[branch - 16]);
    end else begin : g_negative
      assign error = 12'(symbol_sample) + 12'(ideal_value[15 - branch]);
    end

    // Square or saturate
    assign in_range = (error > -LIMIT_VALUE) && (error < LIMIT_VALUE);
    assign error_small = error[SQUARE_BITS:0];
    assign error_square = error_small * error_small;
    assign metric_next[branch] = in_range ? 8'(error_square >>> BM_SHIFT) : 8'd255;
  end

  // Register metrics
  // A flush step needs zero metrics, so the end marker loads zeros and they
  // are held through the flush.
  always_ff @(posedge clk) begin
    if (symbol_valid || symbol_end) begin
      branch_metric <= symbol_valid ? metric_next : '0;
    end
  end

endmodule
