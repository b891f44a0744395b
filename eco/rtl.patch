diff --git a/rtl/blesbok_itr.sv b/rtl/blesbok_itr.sv
index 6277423..d51423d 100644
--- a/rtl/blesbok_itr.sv
+++ b/rtl/blesbok_itr.sv
@@ -104,6 +104,15 @@ module blesbok_itr
   logic [3:0]   map_index;
   logic [11:0]  map_first;
   logic [11:0]  map_last;
+  logic         capture_last;
+
+  // preamble estimate
+  logic         estimate_clear;
+  logic         estimator_busy;
+  logic         estimate_valid;
+  logic [23:0]  estimate_period;
+  logic [23:0]  estimate_phase;
+  logic         acq_fallback;
 
   // replay samples
   logic         replay_start;
@@ -181,6 +190,9 @@ module blesbok_itr
   logic [9:0]   setting_dropout_threshold;
   logic         setting_dropout_enable;
   logic [2:0]   setting_llr_shift;
+  logic [1:0]   setting_acq_ctrl;
+  logic [3:0]   setting_preamble_words;
+  logic [7:0]   setting_preamble_floor;
 
   // settings, engine shadows
   logic [11:0]  cfg_sector_words;
@@ -198,6 +210,8 @@ module blesbok_itr
   logic [9:0]   cfg_dropout_threshold;
   logic         cfg_dropout_enable;
   logic [2:0]   cfg_llr_shift;
+  logic [3:0]   cfg_preamble_words;
+  logic [7:0]   cfg_preamble_floor;
 
   // AHB slave to register file
   logic [9:0]   lookup_index;
@@ -238,6 +252,10 @@ module blesbok_itr
   logic [11:0]  report_capture_words;
   logic [4:0]   report_dropout_count;
   logic         report_dropout_overflow;
+  logic         report_acq_valid;
+  logic [23:0]  report_acq_period;
+  logic [23:0]  report_acq_phase;
+  logic         report_acq_fallback;
   logic [15:0]  report_symbol_count;
   logic [10:0]  report_llr_words;
   logic [23:0]  report_frequency;
@@ -436,7 +454,28 @@ module blesbok_itr
     .capture_write_data (capture_write_data),
     .map_index          (map_index),
     .map_first          (map_first),
-    .map_last           (map_last)
+    .map_last           (map_last),
+    .estimator_busy     (estimator_busy),
+    .capture_last       (capture_last),
+    .estimate_clear     (estimate_clear)
+  );
+
+  // preamble estimator
+  preamble_estimator u_preamble_estimator (
+    .clk              (clk_capture),
+    .rst              (rst_dsp),
+    .clear            (estimate_clear),
+    .cfg_window_words (cfg_preamble_words),
+    .cfg_floor        (cfg_preamble_floor),
+    .word_write       (capture_write),
+    .word_index       (capture_write_word),
+    .word_data        (capture_write_data),
+    .word_dropout     (word_dropout),
+    .capture_complete (capture_last),
+    .busy             (estimator_busy),
+    .valid            (estimate_valid),
+    .period           (estimate_period),
+    .phase            (estimate_phase)
   );
 
   // capture SRAMs
@@ -663,6 +702,12 @@ module blesbok_itr
     .setting_dropout_threshold (setting_dropout_threshold),
     .setting_dropout_enable    (setting_dropout_enable),
     .setting_llr_shift         (setting_llr_shift),
+    .setting_acq_ctrl          (setting_acq_ctrl),
+    .setting_preamble_words    (setting_preamble_words),
+    .setting_preamble_floor    (setting_preamble_floor),
+    .estimate_valid            (estimate_valid),
+    .estimate_period           (estimate_period),
+    .estimate_phase            (estimate_phase),
     .cfg_sector_words          (cfg_sector_words),
     .cfg_eq_coef               (cfg_eq_coef),
     .cfg_lms_step              (cfg_lms_step),
@@ -678,6 +723,9 @@ module blesbok_itr
     .cfg_dropout_threshold     (cfg_dropout_threshold),
     .cfg_dropout_enable        (cfg_dropout_enable),
     .cfg_llr_shift             (cfg_llr_shift),
+    .cfg_preamble_words        (cfg_preamble_words),
+    .cfg_preamble_floor        (cfg_preamble_floor),
+    .acq_fallback              (acq_fallback),
     .command_new               (command_new),
     .command_code              (command_code),
     .command_accept            (command_accept),
@@ -709,6 +757,7 @@ module blesbok_itr
     .capture_restart     (capture_restart),
     .capture_aborted     (capture_aborted),
     .dropout_overflow    (dropout_overflow),
+    .estimator_busy      (estimator_busy),
     .replay_start        (replay_start),
     .replay_abort        (replay_abort),
     .output_clear        (output_clear),
@@ -745,6 +794,10 @@ module blesbok_itr
     .live_capture_words      (capture_words),
     .live_dropout_count      (dropout_count),
     .live_dropout_overflow   (dropout_overflow),
+    .live_acq_valid          (estimate_valid),
+    .live_acq_period         (estimate_period),
+    .live_acq_phase          (estimate_phase),
+    .live_acq_fallback       (acq_fallback),
     .result_symbol_count     (result_symbol_count),
     .result_llr_words        (result_llr_words),
     .result_frequency        (result_frequency),
@@ -754,6 +807,10 @@ module blesbok_itr
     .report_capture_words    (report_capture_words),
     .report_dropout_count    (report_dropout_count),
     .report_dropout_overflow (report_dropout_overflow),
+    .report_acq_valid        (report_acq_valid),
+    .report_acq_period       (report_acq_period),
+    .report_acq_phase        (report_acq_phase),
+    .report_acq_fallback     (report_acq_fallback),
     .report_symbol_count     (report_symbol_count),
     .report_llr_words        (report_llr_words),
     .report_frequency        (report_frequency),
@@ -836,6 +893,9 @@ module blesbok_itr
     .setting_dropout_threshold (setting_dropout_threshold),
     .setting_dropout_enable    (setting_dropout_enable),
     .setting_llr_shift         (setting_llr_shift),
+    .setting_acq_ctrl          (setting_acq_ctrl),
+    .setting_preamble_words    (setting_preamble_words),
+    .setting_preamble_floor    (setting_preamble_floor),
     .coef_write_enable         (coef_write_enable),
     .coef_write_address        (coef_write_address),
     .coef_write_data           (coef_write_data),
@@ -849,6 +909,10 @@ module blesbok_itr
     .report_llr_words          (report_llr_words),
     .report_frequency          (report_frequency),
     .report_events             (report_events),
+    .report_acq_valid          (report_acq_valid),
+    .report_acq_period         (report_acq_period),
+    .report_acq_phase          (report_acq_phase),
+    .report_acq_fallback       (report_acq_fallback),
     .report_acknowledge        (report_acknowledge),
     .irq                       (irq)
   );
diff --git a/rtl/blesbok_pkg.sv b/rtl/blesbok_pkg.sv
index 9a8ba82..d3ec5b6 100644
--- a/rtl/blesbok_pkg.sv
+++ b/rtl/blesbok_pkg.sv
@@ -29,7 +29,7 @@ package blesbok_pkg;
   localparam int ENV_SHIFT = 4;
 
   // register reset values
-  localparam logic [31:0] ID_VALUE = 32'h4254_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4254_0002;
   localparam logic [11:0] SECTOR_WORDS_RESET = 12'd2560;
   localparam logic [99:0] EQ_COEF_RESET = {
     10'h017, 10'h05C, 10'h03A, 10'h3CC, 10'h015,
@@ -43,5 +43,7 @@ package blesbok_pkg;
   localparam logic [31:0] ACQ_LEN_RESET = 32'h0080_0200;
   localparam logic [11:0] GAIN_INIT_RESET = 12'h080;
   localparam logic [2:0] LLR_SHIFT_RESET = 3'd5;
+  localparam logic [3:0] PREAMBLE_WORDS_RESET = 4'd6;
+  localparam logic [7:0] PREAMBLE_FLOOR_RESET = 8'd24;
 
 endpackage
diff --git a/rtl/capture_writer.sv b/rtl/capture_writer.sv
index f76456e..f91681f 100644
--- a/rtl/capture_writer.sv
+++ b/rtl/capture_writer.sv
@@ -29,7 +29,10 @@ module capture_writer
   output logic [127:0] capture_write_data,
   input  logic [3:0]   map_index,
   output logic [11:0]  map_first,
-  output logic [11:0]  map_last
+  output logic [11:0]  map_last,
+  input  logic         estimator_busy,
+  output logic         capture_last,
+  output logic         estimate_clear
 );
 
   localparam int FLUSH_CYCLES = 4;
@@ -46,11 +49,12 @@ module capture_writer
   logic        take;
   logic        restart;
   logic        complete;
+  logic        finish;
 
   // detect the abort events
   assign fe_reset_rise = fe_reset_dsp & ~fe_reset_seen;
   assign overflow_rise = fifo_overflow & ~overflow_seen;
-  assign lost = armed & (fe_reset_rise | overflow_rise);
+  assign lost = (armed | capturing) & (fe_reset_rise | overflow_rise);
   assign stop = capture_abort | lost;
 
   always_ff @(posedge clk) begin
@@ -69,9 +73,17 @@ module capture_writer
   assign restart = take & word_start & capturing;
   assign complete = take & (capture_write_word == sector_last);
 
+  // Hold the end of the capture while the estimator works on the preamble, so that no START
+  // is taken before its estimate is final. CAPTURING stays high in that time.
+  assign finish = (complete | (capturing & ~armed & ~capture_arm & ~stop)) & ~estimator_busy;
+
   assign capture_write = take;
   assign capture_write_word = word_start ? 12'd0 : capture_words;
   assign capture_write_data = word_data;
+  assign capture_last = complete;
+
+  // drop the estimate with the capture it belongs to
+  assign estimate_clear = capture_arm | (stop & (armed | capturing));
 
   // Flush the FIFO when arming from idle, because words written after the previous capture ended
   // may still wait there from while the region clock was stopped.
@@ -94,6 +106,8 @@ module capture_writer
       end
       if (complete) begin
         armed <= 1'b0;
+      end
+      if (finish) begin
         capturing <= 1'b0;
         captured <= 1'b1;
       end
@@ -133,7 +147,7 @@ module capture_writer
       capture_restart <= 1'b0;
       capture_aborted <= 1'b0;
     end else begin
-      capture_done <= complete;
+      capture_done <= finish;
       capture_restart <= restart;
       capture_aborted <= lost;
     end
diff --git a/rtl/command_handshake_dsp.sv b/rtl/command_handshake_dsp.sv
index 0e9f093..db7a346 100644
--- a/rtl/command_handshake_dsp.sv
+++ b/rtl/command_handshake_dsp.sv
@@ -30,6 +30,14 @@ module command_handshake_dsp
   input  logic [9:0]   setting_dropout_threshold,
   input  logic         setting_dropout_enable,
   input  logic [2:0]   setting_llr_shift,
+  input  logic [1:0]   setting_acq_ctrl,
+  input  logic [3:0]   setting_preamble_words,
+  input  logic [7:0]   setting_preamble_floor,
+
+  // estimate of the captured sector
+  input  logic         estimate_valid,
+  input  logic [23:0]  estimate_period,
+  input  logic [23:0]  estimate_phase,
 
   // shadow registers
   output logic [11:0]  cfg_sector_words,
@@ -47,6 +55,9 @@ module command_handshake_dsp
   output logic [9:0]   cfg_dropout_threshold,
   output logic         cfg_dropout_enable,
   output logic [2:0]   cfg_llr_shift,
+  output logic [3:0]   cfg_preamble_words,
+  output logic [7:0]   cfg_preamble_floor,
+  output logic         acq_fallback,
 
   // replay controller
   output logic         command_new,
@@ -75,6 +86,14 @@ module command_handshake_dsp
   logic           report_stale;
   logic           copy_settings;
   logic           copy_sector;
+  logic [3:0]     preamble_words;
+  logic           acq_select;
+  logic           acq_use;
+  logic [24:0]    period_offset;
+  logic [F_SHIFT + 1:0] offset_high;
+  logic [23:0]    estimate_preload;
+  logic [23:0]    start_preload;
+  logic [23:0]    start_phase;
 
   // The request synchronizer runs on the ungated branch, because the request is what opens
   // the control region's clock.
@@ -159,14 +178,50 @@ module command_handshake_dsp
   assign copy_settings = command_new && command_accept && command_bits[1];
   assign copy_sector = command_new && command_accept && command_bits[0];
 
+  // clamp the preamble window to 2..8 words
+  always_comb begin
+    if (setting_preamble_words < 4'd2) begin
+      preamble_words = 4'd2;
+    end else if (setting_preamble_words > 4'd8) begin
+      preamble_words = 4'd8;
+    end else begin
+      preamble_words = setting_preamble_words;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_sector_words <= SECTOR_WORDS_RESET;
+      cfg_preamble_words <= PREAMBLE_WORDS_RESET;
+      cfg_preamble_floor <= PREAMBLE_FLOOR_RESET;
     end else if (copy_sector) begin
       cfg_sector_words <= setting_sector_words;
+      cfg_preamble_words <= preamble_words;
+      cfg_preamble_floor <= setting_preamble_floor;
     end
   end
 
+  // Form the frequency start value against the NCO_PERIOD copied with it, so that the loop
+  // starts at the measured period whatever NCO_PERIOD holds.
+  assign acq_select = setting_acq_ctrl != 2'd0;
+  assign acq_use = acq_select & estimate_valid;
+  assign period_offset = {1'b0, estimate_period} - {1'b0, setting_nco_period};
+  assign offset_high = period_offset[24:23 - F_SHIFT];
+
+  always_comb begin
+    if (offset_high == '0 || offset_high == '1) begin
+      estimate_preload = {period_offset[23 - F_SHIFT:0], F_SHIFT'(0)};
+    end else if (period_offset[24]) begin
+      estimate_preload = 24'h80_0000;
+    end else begin
+      estimate_preload = 24'h7F_FFFF;
+    end
+  end
+
+  // pick the start values
+  assign start_preload = setting_acq_ctrl[0] && acq_use ? estimate_preload : setting_freq_preload;
+  assign start_phase = setting_acq_ctrl[1] && acq_use ? estimate_phase : setting_nco_phase;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_eq_coef <= EQ_COEF_RESET;
@@ -189,8 +244,8 @@ module command_handshake_dsp
       cfg_lms_enable <= setting_lms_enable;
       cfg_target <= setting_target;
       cfg_nco_period <= setting_nco_period;
-      cfg_nco_phase <= setting_nco_phase;
-      cfg_freq_preload <= setting_freq_preload;
+      cfg_nco_phase <= start_phase;
+      cfg_freq_preload <= start_preload;
       cfg_loop_acq <= setting_loop_acq;
       cfg_loop_trk <= setting_loop_trk;
       cfg_acq_len <= setting_acq_len;
@@ -201,4 +256,13 @@ module command_handshake_dsp
     end
   end
 
+  // note a START that selected an estimate and found none
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      acq_fallback <= 1'b0;
+    end else if (copy_settings) begin
+      acq_fallback <= acq_select & ~estimate_valid;
+    end
+  end
+
 endmodule
diff --git a/rtl/preamble_estimator.sv b/rtl/preamble_estimator.sv
new file mode 100644
index 0000000..1289954
--- /dev/null
+++ b/rtl/preamble_estimator.sv
@@ -0,0 +1,584 @@
+// Preamble estimator
+
+module preamble_estimator
+  import blesbok_pkg::*;
+(
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         clear,
+  input  logic [3:0]   cfg_window_words,
+  input  logic [7:0]   cfg_floor,
+  input  logic         word_write,
+  input  logic [11:0]  word_index,
+  input  logic [127:0] word_data,
+  input  logic         word_dropout,
+  input  logic         capture_complete,
+  output logic         busy,
+  output logic         valid,
+  output logic [23:0]  period,
+  output logic [23:0]  phase
+);
+
+  // estimate constants, equal to the reference model's
+  localparam int CORDIC_STEPS = 14;
+  localparam int CORDIC_GUARD = 4;
+  localparam int CORDIC_WIDTH = 18;
+  localparam int FRACTION = 4;
+  localparam int SLOPE_SHIFT = 14;
+  localparam int MEAN_SHIFT = 14;
+  localparam int MEAN_STEPS = FRACTION + MEAN_SHIFT;
+  localparam logic signed [23:0] CALIBRATION = 24'sd4322869;
+
+  // datapath widths
+  localparam int UNWRAP_WIDTH = 19;
+  localparam int SUM_WIDTH = 22;
+  localparam int ACC_WIDTH = FRACTION + 21 > 25 ? FRACTION + 21 : 25;
+  localparam int SLOPE_WIDTH = FRACTION + 18;
+  localparam int PERIOD_WIDTH = 21;
+  localparam int MEAN_BASE = 24 - MEAN_STEPS + MEAN_SHIFT;
+
+  typedef enum logic [3:0] {
+    ESTIMATE_IDLE,
+    ESTIMATE_COLLECT,
+    ESTIMATE_ALIGN,
+    ESTIMATE_VECTOR,
+    ESTIMATE_SLOPE_SUM,
+    ESTIMATE_SLOPE,
+    ESTIMATE_MEAN,
+    ESTIMATE_PHASE,
+    ESTIMATE_DIVIDE,
+    ESTIMATE_TAU,
+    ESTIMATE_CALIBRATE,
+    ESTIMATE_REDUCE
+  } estimate_state_t;
+
+  estimate_state_t state;
+  logic [4:0]      step;
+  logic [3:0]      word;
+  logic [3:0]      window_words;
+
+  logic signed [7:0]  sample [16];
+  logic signed [9:0]  in_phase_plus;
+  logic signed [9:0]  in_phase_minus;
+  logic signed [9:0]  quadrature_plus;
+  logic signed [9:0]  quadrature_minus;
+  logic signed [10:0] in_phase_half;
+  logic signed [10:0] quadrature_half;
+  logic               in_phase_low;
+  logic               quadrature_low;
+  logic               window_pending;
+  logic [23:0]        correlation [8];
+  logic               store_shift;
+
+  logic       restart;
+  logic       window_word;
+  logic       window_last;
+  logic       restart_fail;
+  logic       collect_fail;
+  logic [3:0] window_end;
+  logic [4:0] align_end;
+
+  logic                           load;
+  logic                           unwrap;
+  logic                           iterate;
+  logic                           gather;
+  logic                           fold;
+  logic                           vector_done;
+  logic                           below_floor;
+  logic [3:0]                     iteration;
+  logic [15:0]                    angle;
+  logic signed [11:0]             head_in_phase;
+  logic signed [11:0]             head_quadrature;
+  logic signed [CORDIC_WIDTH-1:0] load_x;
+  logic signed [CORDIC_WIDTH-1:0] load_y;
+  logic signed [CORDIC_WIDTH-1:0] cordic_x;
+  logic signed [CORDIC_WIDTH-1:0] cordic_y;
+  logic [15:0]                    cordic_z;
+  logic signed [CORDIC_WIDTH-1:0] shifted_x;
+  logic signed [CORDIC_WIDTH-1:0] shifted_y;
+  logic [CORDIC_WIDTH-1:0]        floor_level;
+
+  logic [1:0]                     angle_turn;
+  logic [2:0]                     turn_step;
+  logic signed [UNWRAP_WIDTH-1:0] unwrapped;
+  logic signed [SUM_WIDTH-1:0]    phase_sum;
+
+  logic [ACC_WIDTH-1:0]    accumulator;
+  logic [23:0]             multiplier;
+  logic [ACC_WIDTH+23:0]   product;
+  logic [SLOPE_WIDTH-1:0]  slope_product;
+  logic [SLOPE_WIDTH-1:0]  slope;
+  logic [PERIOD_WIDTH-1:0] period_estimate;
+  logic [4:0]              last_step;
+  logic                    use_scale;
+  logic                    use_slope;
+  logic                    use_divisor;
+  logic                    use_period;
+  logic                    use_calibration;
+  logic                    add_subtract;
+  logic                    reducing;
+  logic                    multiplying;
+  logic                    sign_step;
+  logic [ACC_WIDTH-1:0]    operand;
+  logic                    add_double;
+  logic                    add_enable;
+  logic                    add_negate;
+  logic [ACC_WIDTH:0]      add_a;
+  logic [ACC_WIDTH:0]      add_b;
+  logic [ACC_WIDTH:0]      add_sum;
+  logic [SLOPE_WIDTH-1:0]  slope_scale;
+  logic [MEAN_STEPS-1:0]   mean_scale;
+  logic [ACC_WIDTH-1:0]    mean_start;
+  logic                    reduce_done;
+
+  // split the word into samples
+  always_comb begin
+    for (int i = 0; i < 16; i++) begin
+      sample[i] = word_data[8 * i +: 8];
+    end
+  end
+
+  // Correlate with the quarter-rate tone over the window 1, 2, ..., 2, 1. The end samples have
+  // weight 1, so I = 2 (x4 + x8 + x12 + (x0 >>> 1) - x2 - x6 - x10 - x14) + x0[0], and Q alike.
+  // Register the two halves of each sum first, because one sum of eight samples misses the clock.
+  always_ff @(posedge clk) begin
+    in_phase_plus <= (10'(sample[4]) + 10'(sample[8])) + (10'(sample[12]) + 10'(sample[0] >>> 1));
+    in_phase_minus <= (10'(sample[2]) + 10'(sample[6])) + (10'(sample[10]) + 10'(sample[14]));
+    quadrature_plus <= (10'(sample[3]) + 10'(sample[7])) + (10'(sample[11]) + 10'(sample[15] >>> 1));
+    quadrature_minus <= (10'(sample[1]) + 10'(sample[5])) + (10'(sample[9]) + 10'(sample[13]));
+    in_phase_low <= sample[0][0];
+    quadrature_low <= sample[15][0];
+  end
+
+  assign in_phase_half = 11'(in_phase_plus) - 11'(in_phase_minus);
+  assign quadrature_half = 11'(quadrature_plus) - 11'(quadrature_minus);
+
+  // decode the word writes
+  assign restart = word_write && word_index == 12'd0;
+  assign window_end = window_words - 4'd1;
+  assign window_word = word_write && word_index < {8'd0, window_words};
+  assign window_last = word_index == {8'd0, window_end};
+  assign restart_fail = word_dropout || capture_complete;
+  assign collect_fail = word_dropout || (capture_complete && !window_last);
+
+  // mark the window words for the store
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      window_pending <= 1'b0;
+    end else begin
+      window_pending <= restart || (window_word && state == ESTIMATE_COLLECT);
+    end
+  end
+
+  // The window setting changes only at ARM, which clears the estimator, so a copy taken at word
+  // 0 serves the whole estimate and keeps the setting's wires off the datapath.
+  always_ff @(posedge clk) begin
+    if (restart) begin
+      window_words <= cfg_window_words;
+    end
+  end
+
+  // Shift every window word in at the top, then shift on until word 0 reaches the head, which
+  // is where the vectoring takes each word from.
+  assign store_shift = window_pending || state == ESTIMATE_ALIGN || load;
+  assign align_end = 5'd9 - {1'b0, window_words};
+
+  always_ff @(posedge clk) begin
+    if (store_shift) begin
+      for (int k = 0; k < 7; k++) begin
+        correlation[k] <= correlation[k + 1];
+      end
+      correlation[7] <= {in_phase_half, in_phase_low, quadrature_half, quadrature_low};
+    end
+  end
+
+  assign head_in_phase = correlation[0][23:12];
+  assign head_quadrature = correlation[0][11:0];
+
+  // Schedule the vectoring. Each word is loaded in the last cycle of the word before (of the
+  // alignment for word 0), iterated in steps 0 to N-1 and unwrapped in step N, and its sums are
+  // gathered in steps 0 and 1 of the next word.
+  assign load = (state == ESTIMATE_ALIGN && step == align_end)
+                || (state == ESTIMATE_VECTOR && step == 5'(CORDIC_STEPS) && word != window_end);
+  assign iterate = state == ESTIMATE_VECTOR && step != 5'(CORDIC_STEPS) && word != window_words;
+  assign unwrap = state == ESTIMATE_VECTOR && step == 5'(CORDIC_STEPS);
+  assign gather = state == ESTIMATE_VECTOR && step == 5'd0 && word != 4'd0;
+  assign fold = state == ESTIMATE_VECTOR && step == 5'd1 && word != 4'd0;
+  assign vector_done = fold && word == window_words;
+
+  // rotate into the right half plane on load
+  always_comb begin
+    if (head_in_phase < 0) begin
+      load_x = -(CORDIC_WIDTH'(head_in_phase) <<< CORDIC_GUARD);
+      load_y = -(CORDIC_WIDTH'(head_quadrature) <<< CORDIC_GUARD);
+    end else begin
+      load_x = CORDIC_WIDTH'(head_in_phase) <<< CORDIC_GUARD;
+      load_y = CORDIC_WIDTH'(head_quadrature) <<< CORDIC_GUARD;
+    end
+  end
+
+  // Count the iterations in a counter of their own, because the step counter already drives
+  // most of the control.
+  always_ff @(posedge clk) begin
+    if (load) begin
+      iteration <= 4'd0;
+    end else if (iterate) begin
+      iteration <= iteration + 4'd1;
+    end
+  end
+
+  // look up atan(2^-i) in 2^-16 turns
+  always_comb begin
+    case (iteration)
+      4'd0: angle = 16'd8192;
+      4'd1: angle = 16'd4836;
+      4'd2: angle = 16'd2555;
+      4'd3: angle = 16'd1297;
+      4'd4: angle = 16'd651;
+      4'd5: angle = 16'd326;
+      4'd6: angle = 16'd163;
+      4'd7: angle = 16'd81;
+      4'd8: angle = 16'd41;
+      4'd9: angle = 16'd20;
+      4'd10: angle = 16'd10;
+      4'd11: angle = 16'd5;
+      4'd12: angle = 16'd3;
+      4'd13: angle = 16'd1;
+      default: angle = 16'd0;
+    endcase
+  end
+
+  // iterate the vectoring CORDIC
+  assign shifted_x = cordic_x >>> iteration;
+  assign shifted_y = cordic_y >>> iteration;
+
+  always_ff @(posedge clk) begin
+    if (load) begin
+      cordic_x <= load_x;
+      cordic_y <= load_y;
+      cordic_z <= head_in_phase < 0 ? 16'h8000 : 16'h0000;
+    end else if (iterate) begin
+      if (cordic_y >= 0) begin
+        cordic_x <= cordic_x + shifted_y;
+        cordic_y <= cordic_y - shifted_x;
+        cordic_z <= cordic_z + angle;
+      end else begin
+        cordic_x <= cordic_x - shifted_y;
+        cordic_y <= cordic_y + shifted_x;
+        cordic_z <= cordic_z - angle;
+      end
+    end
+  end
+
+  // test the magnitude against 16 FLOOR, scaled by the guard bits
+  assign floor_level = CORDIC_WIDTH'({cfg_floor, 4'd0}) << CORDIC_GUARD;
+  assign below_floor = unwrap && cordic_x < floor_level;
+
+  // Unwrap by keeping the new angle as the low bits and stepping the turn count when the
+  // angle moved by more than half a turn.
+  assign angle_turn = 2'(({1'b0, cordic_z} - {1'b0, unwrapped[15:0]}) >> 15);
+
+  always_comb begin
+    case (angle_turn)
+      2'b10: turn_step = 3'd1;
+      2'b01: turn_step = 3'b111;
+      default: turn_step = 3'd0;
+    endcase
+  end
+
+  // Sum the unwrapped angles into S0, and fold each running sum into the accumulator as T.
+  // S1 = (W + 1) S0 - 2 T then needs one short multiply at the end instead of a weight per word.
+  always_ff @(posedge clk) begin
+    if (state == ESTIMATE_ALIGN) begin
+      unwrapped <= '0;
+      phase_sum <= '0;
+    end else begin
+      if (unwrap) begin
+        unwrapped <= {unwrapped[UNWRAP_WIDTH-1:16] + turn_step, cordic_z};
+      end
+      if (gather) begin
+        phase_sum <= phase_sum + SUM_WIDTH'(unwrapped);
+      end
+    end
+  end
+
+  // look up the per-window scale factors
+  always_comb begin
+    case (window_words)
+      4'd2: slope_scale = SLOPE_WIDTH'(262144);
+      4'd3: slope_scale = SLOPE_WIDTH'(65536);
+      4'd4: slope_scale = SLOPE_WIDTH'(26214);
+      4'd5: slope_scale = SLOPE_WIDTH'(13107);
+      4'd6: slope_scale = SLOPE_WIDTH'(7490);
+      4'd7: slope_scale = SLOPE_WIDTH'(4681);
+      default: slope_scale = SLOPE_WIDTH'(3121);
+    endcase
+  end
+
+  always_comb begin
+    case (window_words)
+      4'd2: mean_scale = MEAN_STEPS'(131072);
+      4'd3: mean_scale = MEAN_STEPS'(87381);
+      4'd4: mean_scale = MEAN_STEPS'(65536);
+      4'd5: mean_scale = MEAN_STEPS'(52429);
+      4'd6: mean_scale = MEAN_STEPS'(43691);
+      4'd7: mean_scale = MEAN_STEPS'(37449);
+      default: mean_scale = MEAN_STEPS'(32768);
+    endcase
+  end
+
+  // The shared adder runs one step of a shift-add multiply, a restoring divide or a plain add
+  // on the accumulator. A multiply holds its product in {accumulator, multiplier}.
+  assign product = {accumulator, multiplier};
+  assign slope_product = product[SLOPE_SHIFT +: SLOPE_WIDTH];
+
+  // Start the phase product from 2^(18+F) - 32 mF, so that its bits 3+F and up give the
+  // symbol phase 2^(15+F) - 4 mF + (sF (16W - 1) >>> 3) directly. The mean product holds -mF.
+  assign mean_start = ACC_WIDTH'({~product[MEAN_BASE + FRACTION + 13],
+                                  product[MEAN_BASE +: FRACTION + 13], 5'd0});
+
+  // count the steps of each operation
+  always_comb begin
+    case (state)
+      ESTIMATE_SLOPE_SUM: last_step = 5'd4;
+      ESTIMATE_SLOPE: last_step = 5'd24;
+      ESTIMATE_MEAN: last_step = 5'(MEAN_STEPS);
+      ESTIMATE_PHASE: last_step = 5'd7;
+      ESTIMATE_DIVIDE: last_step = 5'(PERIOD_WIDTH);
+      ESTIMATE_TAU: last_step = 5'd16;
+      default: last_step = 5'd0;
+    endcase
+  end
+
+  // The adder's controls are registered from the state, so that the operand select comes
+  // straight from flops. Each state therefore starts with one cycle in which the adder result
+  // is not used.
+  always_ff @(posedge clk) begin
+    use_scale <= state == ESTIMATE_SLOPE;
+    use_slope <= state == ESTIMATE_PHASE;
+    use_divisor <= state == ESTIMATE_DIVIDE;
+    use_period <= state == ESTIMATE_TAU || state == ESTIMATE_REDUCE;
+    use_calibration <= state == ESTIMATE_CALIBRATE;
+    add_double <= state == ESTIMATE_DIVIDE;
+    add_subtract <= state == ESTIMATE_VECTOR || state == ESTIMATE_MEAN || state == ESTIMATE_DIVIDE;
+    reducing <= state == ESTIMATE_REDUCE;
+    multiplying <= state == ESTIMATE_SLOPE_SUM || state == ESTIMATE_SLOPE || state == ESTIMATE_MEAN
+                   || state == ESTIMATE_PHASE || state == ESTIMATE_TAU;
+  end
+
+  // The slope multiplier is signed, so its last step subtracts. Flag that step a cycle ahead.
+  always_ff @(posedge clk) begin
+    sign_step <= state == ESTIMATE_SLOPE && step == 5'd23;
+  end
+
+  // select the operand
+  always_comb begin
+    if (use_scale) begin
+      operand = ACC_WIDTH'(slope_scale);
+    end else if (use_slope) begin
+      operand = ACC_WIDTH'(signed'(slope));
+    end else if (use_divisor) begin
+      operand = ACC_WIDTH'({~slope[SLOPE_WIDTH-1], slope});
+    end else if (use_period) begin
+      operand = ACC_WIDTH'(period_estimate);
+    end else if (use_calibration) begin
+      operand = ACC_WIDTH'(CALIBRATION);
+    end else begin
+      operand = ACC_WIDTH'(phase_sum);
+    end
+  end
+
+  // add, subtract or double and subtract
+  assign add_negate = add_subtract || sign_step || (reducing && !accumulator[ACC_WIDTH-1]);
+  assign add_enable = multiplying ? multiplier[0] : 1'b1;
+  assign add_a = add_double ? {accumulator, 1'b0} : {accumulator[ACC_WIDTH-1], accumulator};
+  assign add_b = (add_enable ? {operand[ACC_WIDTH-1], operand} : '0) ^ {(ACC_WIDTH + 1){add_negate}};
+  assign add_sum = add_a + add_b + (ACC_WIDTH + 1)'(add_negate);
+
+  // Reduce tau into [0, P) by adding P while negative and subtracting it while that stays
+  // positive.
+  assign reduce_done = state == ESTIMATE_REDUCE && step != 5'd0 && !accumulator[ACC_WIDTH-1]
+                       && add_sum[ACC_WIDTH];
+
+  // run the shared adder
+  always_ff @(posedge clk) begin
+    case (state)
+      ESTIMATE_ALIGN: begin
+        accumulator <= '0;
+      end
+      ESTIMATE_VECTOR: begin
+        if (fold) begin
+          accumulator <= add_sum[ACC_WIDTH-1:0];
+        end
+      end
+      // S1 = (W + 1) S0 - 2 T
+      ESTIMATE_SLOPE_SUM: begin
+        if (step == 5'd0) begin
+          accumulator <= {accumulator[ACC_WIDTH-2:0], 1'b0};
+          multiplier <= 24'(window_words + 4'd1);
+        end else begin
+          {accumulator, multiplier} <= {add_sum, multiplier[23:1]};
+        end
+      end
+      // S1 SLOPE_SCALE, a signed multiplier
+      ESTIMATE_SLOPE: begin
+        if (step == 5'd0) begin
+          accumulator <= '0;
+          multiplier <= product[20 +: 24];
+        end else begin
+          {accumulator, multiplier} <= {add_sum, multiplier[23:1]};
+        end
+      end
+      // 2^MEAN_SHIFT - 1 - S0 MEAN_SCALE, which gives -mF after the shift
+      ESTIMATE_MEAN: begin
+        if (step == 5'd0) begin
+          accumulator <= ACC_WIDTH'((1 << MEAN_SHIFT) - 1);
+          multiplier <= 24'(mean_scale);
+        end else begin
+          {accumulator, multiplier} <= {add_sum, multiplier[23:1]};
+        end
+      end
+      // sF (16W - 1) on top of the mean
+      ESTIMATE_PHASE: begin
+        if (step == 5'd0) begin
+          accumulator <= mean_start;
+          multiplier <= 24'({window_end, 4'hF});
+        end else begin
+          {accumulator, multiplier} <= {add_sum, multiplier[23:1]};
+        end
+      end
+      // 2^(38+F) / (2^(18+F) + sF), restoring, from a remainder below every divisor
+      ESTIMATE_DIVIDE: begin
+        if (step == 5'd0) begin
+          accumulator <= ACC_WIDTH'(1) << (FRACTION + 17);
+          multiplier <= 24'(product[20 + FRACTION +: 16]);
+        end else if (add_sum[ACC_WIDTH]) begin
+          accumulator <= {accumulator[ACC_WIDTH-2:0], 1'b0};
+        end else begin
+          accumulator <= add_sum[ACC_WIDTH-1:0];
+        end
+      end
+      // (P v16) >> 16
+      ESTIMATE_TAU: begin
+        if (step == 5'd0) begin
+          accumulator <= '0;
+        end else begin
+          {accumulator, multiplier} <= {add_sum, multiplier[23:1]};
+        end
+      end
+      ESTIMATE_CALIBRATE: begin
+        if (step != 5'd0) begin
+          accumulator <= add_sum[ACC_WIDTH-1:0];
+        end
+      end
+      ESTIMATE_REDUCE: begin
+        if (step != 5'd0 && !reduce_done) begin
+          accumulator <= add_sum[ACC_WIDTH-1:0];
+        end
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  // keep the slope for the divisor and the phase, and shift in the quotient bits
+  always_ff @(posedge clk) begin
+    if (state == ESTIMATE_MEAN && step == 5'd0) begin
+      slope <= slope_product;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == ESTIMATE_DIVIDE) begin
+      if (step == 5'd0) begin
+        period_estimate <= '0;
+      end else begin
+        period_estimate <= {period_estimate[PERIOD_WIDTH-2:0], !add_sum[ACC_WIDTH]};
+      end
+    end
+  end
+
+  // sequence the estimate
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      state <= ESTIMATE_IDLE;
+      step <= 5'd0;
+      word <= 4'd0;
+      busy <= 1'b0;
+      valid <= 1'b0;
+    end else if (restart) begin
+      state <= restart_fail ? ESTIMATE_IDLE : ESTIMATE_COLLECT;
+      busy <= !restart_fail;
+      valid <= 1'b0;
+    end else begin
+      case (state)
+        ESTIMATE_COLLECT: begin
+          if (window_word && collect_fail) begin
+            state <= ESTIMATE_IDLE;
+            busy <= 1'b0;
+          end else if (window_word && window_last) begin
+            state <= ESTIMATE_ALIGN;
+            step <= 5'd0;
+          end
+        end
+        ESTIMATE_ALIGN: begin
+          if (step == align_end) begin
+            state <= ESTIMATE_VECTOR;
+            step <= 5'd0;
+            word <= 4'd0;
+          end else begin
+            step <= step + 5'd1;
+          end
+        end
+        ESTIMATE_VECTOR: begin
+          if (below_floor) begin
+            state <= ESTIMATE_IDLE;
+            busy <= 1'b0;
+          end else if (vector_done) begin
+            state <= ESTIMATE_SLOPE_SUM;
+            step <= 5'd0;
+          end else if (step == 5'(CORDIC_STEPS)) begin
+            step <= 5'd0;
+            word <= word + 4'd1;
+          end else begin
+            step <= step + 5'd1;
+          end
+        end
+        ESTIMATE_SLOPE_SUM, ESTIMATE_SLOPE, ESTIMATE_MEAN, ESTIMATE_PHASE, ESTIMATE_DIVIDE,
+        ESTIMATE_TAU: begin
+          if (step == last_step) begin
+            state <= estimate_state_t'(state + 4'd1);
+            step <= 5'd0;
+          end else begin
+            step <= step + 5'd1;
+          end
+        end
+        ESTIMATE_CALIBRATE: begin
+          if (step != 5'd0) begin
+            state <= ESTIMATE_REDUCE;
+            step <= 5'd0;
+          end else begin
+            step <= 5'd1;
+          end
+        end
+        ESTIMATE_REDUCE: begin
+          if (step == 5'd0) begin
+            step <= 5'd1;
+          end else if (reduce_done) begin
+            state <= ESTIMATE_IDLE;
+            busy <= 1'b0;
+            valid <= 1'b1;
+          end
+        end
+        default: begin
+        end
+      endcase
+    end
+  end
+
+  // The period and tau stay in their working registers, which change only after a restart
+  // has cleared valid, so the result shows through while valid is set.
+  assign period = valid ? 24'(period_estimate) : 24'd0;
+  assign phase = valid ? 24'(accumulator[PERIOD_WIDTH-1:0]) : 24'd0;
+
+endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index cbab994..0e03a06 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -44,6 +44,9 @@ module register_file
   output logic [9:0]   setting_dropout_threshold,
   output logic         setting_dropout_enable,
   output logic [2:0]   setting_llr_shift,
+  output logic [1:0]   setting_acq_ctrl,
+  output logic [3:0]   setting_preamble_words,
+  output logic [7:0]   setting_preamble_floor,
 
   // coefficient SRAM write port
   output logic         coef_write_enable,
@@ -61,6 +64,10 @@ module register_file
   input  logic [10:0]  report_llr_words,
   input  logic [23:0]  report_frequency,
   input  logic [7:0]   report_events,
+  input  logic         report_acq_valid,
+  input  logic [23:0]  report_acq_period,
+  input  logic [23:0]  report_acq_phase,
+  input  logic         report_acq_fallback,
   output logic         report_acknowledge,
 
   output logic         irq
@@ -78,6 +85,8 @@ module register_file
   localparam logic [9:0] INDEX_LLR_WORDS = 10'd8;
   localparam logic [9:0] INDEX_DROPOUT_MAP = 10'd9;
   localparam logic [9:0] INDEX_FREQ_STATUS = 10'd10;
+  localparam logic [9:0] INDEX_ACQ_FREQ = 10'd11;
+  localparam logic [9:0] INDEX_ACQ_PHASE = 10'd12;
   localparam logic [9:0] INDEX_EQ_COEF = 10'd16;
   localparam logic [9:0] INDEX_LMS_CTRL = 10'd26;
   localparam logic [9:0] INDEX_TARGET = 10'd27;
@@ -90,6 +99,8 @@ module register_file
   localparam logic [9:0] INDEX_GAIN_INIT = 10'd34;
   localparam logic [9:0] INDEX_DROPOUT_CTRL = 10'd35;
   localparam logic [9:0] INDEX_DETECTOR = 10'd36;
+  localparam logic [9:0] INDEX_ACQ_CTRL = 10'd37;
+  localparam logic [9:0] INDEX_PREAMBLE = 10'd38;
 
   logic [4:0]  flags;
   logic [11:0] capture_words;
@@ -98,6 +109,10 @@ module register_file
   logic [15:0] symbol_count;
   logic [10:0] llr_words;
   logic [23:0] frequency;
+  logic        acq_valid;
+  logic [23:0] acq_period;
+  logic [23:0] acq_phase;
+  logic        acq_fallback;
   logic [9:0]  irq_status;
   logic [9:0]  irq_enable;
   logic [9:0]  irq_set;
@@ -112,9 +127,9 @@ module register_file
   always_comb begin
     lookup_command = lookup_index == INDEX_COMMAND;
     lookup_setting = lookup_index == INDEX_SECTOR_WORDS
-                   || (lookup_index >= INDEX_EQ_COEF && lookup_index <= INDEX_DETECTOR);
+                   || (lookup_index >= INDEX_EQ_COEF && lookup_index <= INDEX_PREAMBLE);
     lookup_coef = lookup_index[9:7] == 3'b010;
-    lookup_mapped = lookup_index <= INDEX_FREQ_STATUS || lookup_setting || lookup_coef;
+    lookup_mapped = lookup_index <= INDEX_ACQ_PHASE || lookup_setting || lookup_coef;
   end
 
   // write the settings
@@ -135,6 +150,9 @@ module register_file
       setting_dropout_threshold <= 10'd0;
       setting_dropout_enable <= 1'b0;
       setting_llr_shift <= LLR_SHIFT_RESET;
+      setting_acq_ctrl <= 2'd0;
+      setting_preamble_words <= PREAMBLE_WORDS_RESET;
+      setting_preamble_floor <= PREAMBLE_FLOOR_RESET;
     end else if (write_strobe) begin
       for (int k = 0; k < EQ_TAPS; k++) begin
         if (write_index == INDEX_EQ_COEF + 10'(k)) begin
@@ -160,6 +178,11 @@ module register_file
           setting_dropout_enable <= write_data[16];
         end
         INDEX_DETECTOR: setting_llr_shift <= write_data[2:0];
+        INDEX_ACQ_CTRL: setting_acq_ctrl <= write_data[1:0];
+        INDEX_PREAMBLE: begin
+          setting_preamble_words <= write_data[3:0];
+          setting_preamble_floor <= write_data[15:8];
+        end
         default: ;
       endcase
     end
@@ -208,12 +231,20 @@ module register_file
       dropout_count <= 5'd0;
       dropout_overflow <= 1'b0;
       status_known <= 1'b0;
+      acq_valid <= 1'b0;
+      acq_period <= 24'd0;
+      acq_phase <= 24'd0;
+      acq_fallback <= 1'b0;
     end else if (report_take) begin
       flags <= report_flags;
       capture_words <= report_capture_words;
       dropout_count <= report_dropout_count;
       dropout_overflow <= report_dropout_overflow;
       status_known <= 1'b1;
+      acq_valid <= report_acq_valid;
+      acq_period <= report_acq_period;
+      acq_phase <= report_acq_phase;
+      acq_fallback <= report_acq_fallback;
     end
   end
 
@@ -309,6 +340,8 @@ module register_file
       INDEX_LLR_WORDS: read_data[10:0] = llr_words;
       INDEX_DROPOUT_MAP: read_data[8:0] = {dropout_overflow, 3'd0, dropout_count};
       INDEX_FREQ_STATUS: read_data[23:0] = frequency;
+      INDEX_ACQ_FREQ: read_data = {acq_valid, 7'd0, acq_period};
+      INDEX_ACQ_PHASE: read_data = {acq_fallback, 7'd0, acq_phase};
       INDEX_LMS_CTRL: read_data[8:0] = {setting_lms_enable, setting_lms_step};
       INDEX_TARGET: read_data = setting_target;
       INDEX_NCO_PERIOD: read_data[23:0] = setting_nco_period;
@@ -320,6 +353,8 @@ module register_file
       INDEX_GAIN_INIT: read_data[11:0] = setting_gain_init;
       INDEX_DROPOUT_CTRL: read_data[16:0] = {setting_dropout_enable, 6'd0, setting_dropout_threshold};
       INDEX_DETECTOR: read_data[2:0] = setting_llr_shift;
+      INDEX_ACQ_CTRL: read_data[1:0] = setting_acq_ctrl;
+      INDEX_PREAMBLE: read_data[15:0] = {setting_preamble_floor, 4'd0, setting_preamble_words};
       default: ;
     endcase
   end
diff --git a/rtl/replay_controller.sv b/rtl/replay_controller.sv
index f6aaae3..b59b431 100644
--- a/rtl/replay_controller.sv
+++ b/rtl/replay_controller.sv
@@ -24,6 +24,7 @@ module replay_controller (
   input  logic         capture_restart,
   input  logic         capture_aborted,
   input  logic         dropout_overflow,
+  input  logic         estimator_busy,
 
   // replay
   output logic         replay_start,
@@ -127,7 +128,7 @@ module replay_controller (
   end
 
   // act on the command
-  assign abort_capture = command_act & is_abort & armed;
+  assign abort_capture = command_act & is_abort & (armed | capturing);
   assign abort_replay = command_act & is_abort & replaying;
 
   always_ff @(posedge clk) begin
@@ -219,8 +220,9 @@ module replay_controller (
 
   // Work out which regions need the clock two edges from now. A region whose work ends keeps
   // its clock for a few more cycles, so that its last pulses clear and the control region
-  // sees its final state. The capture tail also covers the FIFO flush after ARMED falls.
-  assign need_capture = armed | (command_pending & (code[0] | code[1] | code[2]))
+  // sees its final state. The capture tail also covers the FIFO flush after ARMED falls, and
+  // the estimator's last result writes after its busy flag falls.
+  assign need_capture = armed | estimator_busy | (command_pending & (code[0] | code[1] | code[2]))
                       | (replaying & (startup != 3'd0 | reader_busy));
   assign need_filters = (command_pending & (code[1] | code[2])) | (replaying & ~end_seen);
   assign need_detector = (command_pending & (code[1] | code[2])) | (replaying & ~last_seen);
diff --git a/rtl/status_handshake_dsp.sv b/rtl/status_handshake_dsp.sv
index 13a2c20..b46ec85 100644
--- a/rtl/status_handshake_dsp.sv
+++ b/rtl/status_handshake_dsp.sv
@@ -11,6 +11,10 @@ module status_handshake_dsp (
   input  logic [11:0]  live_capture_words,
   input  logic [4:0]   live_dropout_count,
   input  logic         live_dropout_overflow,
+  input  logic         live_acq_valid,
+  input  logic [23:0]  live_acq_period,
+  input  logic [23:0]  live_acq_phase,
+  input  logic         live_acq_fallback,
   input  logic [15:0]  result_symbol_count,
   input  logic [10:0]  result_llr_words,
   input  logic [23:0]  result_frequency,
@@ -22,6 +26,10 @@ module status_handshake_dsp (
   output logic [11:0]  report_capture_words,
   output logic [4:0]   report_dropout_count,
   output logic         report_dropout_overflow,
+  output logic         report_acq_valid,
+  output logic [23:0]  report_acq_period,
+  output logic [23:0]  report_acq_phase,
+  output logic         report_acq_fallback,
   output logic [15:0]  report_symbol_count,
   output logic [10:0]  report_llr_words,
   output logic [23:0]  report_frequency,
@@ -55,8 +63,10 @@ module status_handshake_dsp (
 
   // The results only change at the end of a replay, together with its REPLAY_DONE event, so
   // they need no comparison of their own.
-  assign changed = {live_flags, live_capture_words, live_dropout_count, live_dropout_overflow}
-                != {report_flags, report_capture_words, report_dropout_count, report_dropout_overflow};
+  assign changed = {live_flags, live_capture_words, live_dropout_count, live_dropout_overflow,
+                    live_acq_valid, live_acq_period, live_acq_phase, live_acq_fallback}
+                != {report_flags, report_capture_words, report_dropout_count, report_dropout_overflow,
+                    report_acq_valid, report_acq_period, report_acq_phase, report_acq_fallback};
   assign dirty = changed || pending != 8'd0 || resend;
   assign send = state == REPORT_IDLE && dirty && !hold && !fab_reset && !acknowledge_seen;
 
@@ -111,6 +121,10 @@ module status_handshake_dsp (
       report_capture_words <= 12'd0;
       report_dropout_count <= 5'd0;
       report_dropout_overflow <= 1'b0;
+      report_acq_valid <= 1'b0;
+      report_acq_period <= 24'd0;
+      report_acq_phase <= 24'd0;
+      report_acq_fallback <= 1'b0;
       report_symbol_count <= 16'd0;
       report_llr_words <= 11'd0;
       report_frequency <= 24'd0;
@@ -120,6 +134,10 @@ module status_handshake_dsp (
       report_capture_words <= live_capture_words;
       report_dropout_count <= live_dropout_count;
       report_dropout_overflow <= live_dropout_overflow;
+      report_acq_valid <= live_acq_valid;
+      report_acq_period <= live_acq_period;
+      report_acq_phase <= live_acq_phase;
+      report_acq_fallback <= live_acq_fallback;
       report_symbol_count <= result_symbol_count;
       report_llr_words <= result_llr_words;
       report_frequency <= result_frequency;
