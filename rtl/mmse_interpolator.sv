// MMSE interpolator

module mmse_interpolator (
  input  logic        clk,
  input  logic        rst,
  input  logic        replay_start,
  input  logic        replay_abort,
  input  logic        eq_valid,
  input  logic [9:0]  eq_sample,
  input  logic        eq_dropout,
  input  logic        eq_last,
  input  logic [23:0] period,
  input  logic [23:0] cfg_nco_phase,
  output logic        coef_read_enable,
  output logic [5:0]  coef_read_address,
  input  logic [63:0] coef_read_data,
  output logic        interp_valid,
  output logic [11:0] interp_sample,
  output logic        interp_dropout,
  output logic        interp_end,
  output logic        phase_error
);

  localparam int WINDOW = 9;
  localparam int TAPS = 8;

  logic signed [9:0]  window_sample [WINDOW];
  logic [5:0]         window_dropout;
  logic               window_final;
  logic [3:0]         window_count;
  logic               window_fresh;
  logic               window_active;

  logic               symbol_emit;
  logic               symbol_offset;
  logic               symbol_drop;
  logic               end_marker;

  logic               read_valid;
  logic               read_end;
  logic               read_dropout;
  logic signed [9:0]  read_window [TAPS];

  logic               multiply_valid;
  logic               multiply_end;
  logic               multiply_dropout;
  logic signed [9:0]  multiply_window [TAPS];
  logic signed [7:0]  multiply_tap [TAPS];

  logic               product_valid;
  logic               product_end;
  logic               product_dropout;
  logic signed [17:0] product [TAPS];

  logic               partial_valid;
  logic               partial_end;
  logic               partial_dropout;
  logic signed [20:0] partial_low;
  logic signed [20:0] partial_high;

  logic signed [20:0] filter_sum;
  logic signed [14:0] filter_rounded;

  // Shift equalizer outputs into the window
  always_ff @(posedge clk) begin
    if (eq_valid) begin
      window_sample[0] <= eq_sample;
      for (int i = 1; i < WINDOW; i++) begin
        window_sample[i] <= window_sample[i-1];
      end
      window_dropout <= {window_dropout[4:0], eq_dropout};
      window_final <= eq_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_start || replay_abort) begin
      window_count <= '0;
      window_fresh <= 1'b0;
    end else begin
      window_fresh <= eq_valid;
      if (eq_valid && window_count != 4'(WINDOW)) begin
        window_count <= window_count + 4'd1;
      end
    end
  end

  // Run the NCO while the window holds nine new samples
  assign window_active = window_fresh && window_count == 4'(WINDOW);

  symbol_nco u_nco (
    .clk           (clk),
    .rst           (rst),
    .replay_start  (replay_start),
    .replay_abort  (replay_abort),
    .cfg_nco_phase (cfg_nco_phase),
    .period        (period),
    .window_active (window_active),
    .window_final  (window_final),
    .symbol_emit   (symbol_emit),
    .symbol_offset (symbol_offset),
    .symbol_phase  (coef_read_address),
    .symbol_drop   (symbol_drop),
    .end_marker    (end_marker)
  );

  assign coef_read_enable = symbol_emit;

  // Flag a dropped symbol
  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      phase_error <= 1'b0;
    end else begin
      phase_error <= symbol_drop;
    end
  end

  // Capture the window of the symbol
  // The window is copied in c0 because it shifts before the taps arrive, and it stops shifting after the last sample.
  always_ff @(posedge clk) begin
    if (symbol_emit) begin
      for (int i = 0; i < TAPS; i++) begin
        read_window[i] <= symbol_offset ? window_sample[i+1] : window_sample[i];
      end
      read_dropout <= symbol_offset ? window_dropout[5] : window_dropout[4];
    end
  end

  // Register the taps
  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int i = 0; i < TAPS; i++) begin
        multiply_tap[i] <= coef_read_data[8*i +: 8];
        multiply_window[i] <= read_window[i];
      end
      multiply_dropout <= read_dropout;
    end
  end

  // Multiply taps and samples
  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      for (int i = 0; i < TAPS; i++) begin
        product[i] <= multiply_tap[i] * multiply_window[i];
      end
      product_dropout <= multiply_dropout;
    end
  end

  // Add the products in two halves
  always_ff @(posedge clk) begin
    if (product_valid) begin
      partial_low <= 21'(product[0]) + 21'(product[1]) + 21'(product[2]) + 21'(product[3]);
      partial_high <= 21'(product[4]) + 21'(product[5]) + 21'(product[6]) + 21'(product[7]);
      partial_dropout <= product_dropout;
    end
  end

  // Round and saturate to 12 bits
  assign filter_sum = partial_low + partial_high + 21'sd32;
  assign filter_rounded = 15'(filter_sum >>> 6);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      interp_sample <= saturate_12(filter_rounded);
      interp_dropout <= partial_dropout;
    end
  end

  // Move valid bits and the end marker along
  always_ff @(posedge clk) begin
    if (rst || replay_abort) begin
      read_valid <= 1'b0;
      read_end <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_end <= 1'b0;
      product_valid <= 1'b0;
      product_end <= 1'b0;
      partial_valid <= 1'b0;
      partial_end <= 1'b0;
      interp_valid <= 1'b0;
      interp_end <= 1'b0;
    end else begin
      read_valid <= symbol_emit;
      read_end <= end_marker;
      multiply_valid <= read_valid;
      multiply_end <= read_end;
      product_valid <= multiply_valid;
      product_end <= multiply_end;
      partial_valid <= product_valid;
      partial_end <= product_end;
      interp_valid <= partial_valid;
      interp_end <= partial_end;
    end
  end

  function automatic logic [11:0] saturate_12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      saturate_12 = 12'h7FF;
    end else if (value < -15'sd2048) begin
      saturate_12 = 12'h800;
    end else begin
      saturate_12 = value[11:0];
    end
  endfunction

endmodule
