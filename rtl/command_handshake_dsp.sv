// Command handshake, engine end

module command_handshake_dsp
  import blesbok_pkg::*;
(
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst,
  input  logic         fab_reset,

  // handshake with the fabric side
  input  logic         command_request,
  input  logic [3:0]   command_bits,
  output logic         command_acknowledge,
  output logic         command_accepted,

  // settings as the fabric side holds them
  input  logic [11:0]  setting_sector_words,
  input  logic [99:0]  setting_eq_coef,
  input  logic [7:0]   setting_lms_step,
  input  logic         setting_lms_enable,
  input  logic [31:0]  setting_target,
  input  logic [23:0]  setting_nco_period,
  input  logic [23:0]  setting_nco_phase,
  input  logic [23:0]  setting_freq_preload,
  input  logic [23:0]  setting_loop_acq,
  input  logic [23:0]  setting_loop_trk,
  input  logic [31:0]  setting_acq_len,
  input  logic [11:0]  setting_gain_init,
  input  logic [9:0]   setting_dropout_threshold,
  input  logic         setting_dropout_enable,
  input  logic [2:0]   setting_llr_shift,

  // shadow registers
  output logic [11:0]  cfg_sector_words,
  output logic [99:0]  cfg_eq_coef,
  output logic [7:0]   cfg_lms_step,
  output logic         cfg_lms_enable,
  output logic [31:0]  cfg_target,
  output logic [23:0]  cfg_nco_period,
  output logic [23:0]  cfg_nco_phase,
  output logic [23:0]  cfg_freq_preload,
  output logic [23:0]  cfg_loop_acq,
  output logic [23:0]  cfg_loop_trk,
  output logic [31:0]  cfg_acq_len,
  output logic [11:0]  cfg_gain_init,
  output logic [9:0]   cfg_dropout_threshold,
  output logic         cfg_dropout_enable,
  output logic [2:0]   cfg_llr_shift,

  // replay controller
  output logic         command_new,
  output logic [3:0]   command_code,
  input  logic         command_accept,
  output logic         command_pending,
  output logic         command_act,
  output logic         command_active,

  // status handshake
  input  logic         report_in_flight,
  output logic         report_hold
);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_COUNT,
    COMMAND_ANSWER,
    COMMAND_HOLD,
    COMMAND_RELEASE
  } command_state_t;

  command_state_t state;
  logic           request_seen;
  logic [1:0]     count;
  logic           report_stale;
  logic           copy_settings;
  logic           copy_sector;

  // The request synchronizer runs on the ungated branch, because the request is what opens
  // the control region's clock.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk_free),
    .rst (1'b0),
    .d   (command_request),
    .q   (request_seen)
  );

  // decide on a new request
  assign command_new = state == COMMAND_IDLE && request_seen && !fab_reset;
  assign command_code = command_bits;
  assign command_pending = state == COMMAND_COUNT;
  assign command_act = state == COMMAND_COUNT && count == 2'd0 && !fab_reset;

  // Act four cycles after the copy, so that a fabric reset which may have disturbed the copied
  // settings has reached fab_reset first and the command is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COMMAND_RELEASE;
      count <= 2'd0;
      command_acknowledge <= 1'b0;
      command_accepted <= 1'b0;
    end else begin
      case (state)
        COMMAND_IDLE: begin
          if (command_new) begin
            state <= COMMAND_COUNT;
            count <= 2'd3;
            command_accepted <= command_accept;
          end
        end
        COMMAND_COUNT: begin
          if (fab_reset) begin
            state <= COMMAND_RELEASE;
          end else if (count == 2'd0) begin
            state <= COMMAND_ANSWER;
          end else begin
            count <= count - 2'd1;
          end
        end
        COMMAND_ANSWER: begin
          if (fab_reset) begin
            state <= COMMAND_RELEASE;
          end else if (!report_stale) begin
            state <= COMMAND_HOLD;
            command_acknowledge <= 1'b1;
          end
        end
        COMMAND_HOLD: begin
          if (fab_reset || !request_seen) begin
            state <= fab_reset ? COMMAND_RELEASE : COMMAND_IDLE;
            command_acknowledge <= 1'b0;
          end
        end
        default: begin
          if (!fab_reset && !request_seen) begin
            state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // A status report latched before the decision must reach the fabric side before the answer
  // does, so that the coefficient lock there is never cleared by an older report.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_stale <= 1'b0;
    end else if (command_new) begin
      report_stale <= report_in_flight;
    end else if (!report_in_flight) begin
      report_stale <= 1'b0;
    end
  end

  assign report_hold = request_seen || state != COMMAND_IDLE;
  assign command_active = request_seen || state != COMMAND_IDLE;

  // copy the settings of an accepted command
  assign copy_settings = command_new && command_accept && command_bits[1];
  assign copy_sector = command_new && command_accept && command_bits[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_sector_words <= SECTOR_WORDS_RESET;
    end else if (copy_sector) begin
      cfg_sector_words <= setting_sector_words;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_eq_coef <= EQ_COEF_RESET;
      cfg_lms_step <= 8'd0;
      cfg_lms_enable <= 1'b0;
      cfg_target <= TARGET_RESET;
      cfg_nco_period <= NCO_PERIOD_RESET;
      cfg_nco_phase <= NCO_PHASE_RESET;
      cfg_freq_preload <= 24'd0;
      cfg_loop_acq <= LOOP_ACQ_RESET;
      cfg_loop_trk <= LOOP_TRK_RESET;
      cfg_acq_len <= ACQ_LEN_RESET;
      cfg_gain_init <= GAIN_INIT_RESET;
      cfg_dropout_threshold <= 10'd0;
      cfg_dropout_enable <= 1'b0;
      cfg_llr_shift <= LLR_SHIFT_RESET;
    end else if (copy_settings) begin
      cfg_eq_coef <= setting_eq_coef;
      cfg_lms_step <= setting_lms_step;
      cfg_lms_enable <= setting_lms_enable;
      cfg_target <= setting_target;
      cfg_nco_period <= setting_nco_period;
      cfg_nco_phase <= setting_nco_phase;
      cfg_freq_preload <= setting_freq_preload;
      cfg_loop_acq <= setting_loop_acq;
      cfg_loop_trk <= setting_loop_trk;
      cfg_acq_len <= setting_acq_len;
      cfg_gain_init <= setting_gain_init;
      cfg_dropout_threshold <= setting_dropout_threshold;
      cfg_dropout_enable <= setting_dropout_enable;
      cfg_llr_shift <= setting_llr_shift;
    end
  end

endmodule
