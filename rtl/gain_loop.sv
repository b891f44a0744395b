// Gain loop accumulator

module gain_loop
  import blesbok_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_start,
  input  logic        replay_abort,

  input  logic        error_valid,
  input  logic        error_hold,
  input  logic [11:0] amplitude_error,
  input  logic [7:0]  kg,

  input  logic [11:0] cfg_gain_init,

  output logic [11:0] gain
);

  localparam int PRODUCT_WIDTH = 20;
  localparam int ACCUMULATOR_WIDTH = 20;
  localparam logic [ACCUMULATOR_WIDTH-1:0] ACCUMULATOR_MAX = '1;

  // multiply by the gain in c14
  logic product_valid;
  logic product_hold;
  logic signed [PRODUCT_WIDTH-1:0] gain_product;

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
      gain_product <= PRODUCT_WIDTH'($signed(amplitude_error) * $signed({1'b0, kg}));
    end
  end

  // step and clamp the accumulator in c15
  logic [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic signed [ACCUMULATOR_WIDTH+1:0] accumulator_sum;
  logic [ACCUMULATOR_WIDTH-1:0] accumulator_next;

  assign accumulator_sum = $signed({2'b00, accumulator}) - (ACCUMULATOR_WIDTH + 2)'(gain_product >>> KG_SHIFT);

  always_comb begin
    if (accumulator_sum[ACCUMULATOR_WIDTH+1]) begin
      accumulator_next = '0;
    end else if (accumulator_sum[ACCUMULATOR_WIDTH]) begin
      accumulator_next = ACCUMULATOR_MAX;
    end else begin
      accumulator_next = accumulator_sum[ACCUMULATOR_WIDTH-1:0];
    end
  end

  // write g at the end of c15
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= {GAIN_INIT_RESET, 8'd0};
    end else if (replay_start) begin
      accumulator <= {cfg_gain_init, 8'd0};
    end else if (product_valid && !replay_abort && !product_hold) begin
      accumulator <= accumulator_next;
    end
  end

  assign gain = accumulator[ACCUMULATOR_WIDTH-1:ACCUMULATOR_WIDTH-12];

endmodule
