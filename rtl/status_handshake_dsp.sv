// Status handshake, engine end

module status_handshake_dsp (
  input  logic         clk,
  input  logic         rst,
  input  logic         fab_reset,
  input  logic         hold,

  // engine state
  input  logic [4:0]   live_flags,
  input  logic [11:0]  live_capture_words,
  input  logic [4:0]   live_dropout_count,
  input  logic         live_dropout_overflow,
  input  logic [15:0]  result_symbol_count,
  input  logic [10:0]  result_llr_words,
  input  logic [23:0]  result_frequency,
  input  logic [7:0]   event_pulses,

  // held report
  output logic         report_request,
  output logic [4:0]   report_flags,
  output logic [11:0]  report_capture_words,
  output logic [4:0]   report_dropout_count,
  output logic         report_dropout_overflow,
  output logic [15:0]  report_symbol_count,
  output logic [10:0]  report_llr_words,
  output logic [23:0]  report_frequency,
  output logic [7:0]   report_events,
  input  logic         report_acknowledge,

  output logic         report_in_flight,
  output logic         report_active
);

  typedef enum logic [1:0] {
    REPORT_IDLE,
    REPORT_WAIT,
    REPORT_RELEASE
  } report_state_t;

  report_state_t state;
  logic          acknowledge_seen;
  logic [7:0]    pending;
  logic          resend;
  logic          changed;
  logic          dirty;
  logic          send;

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (report_acknowledge),
    .q   (acknowledge_seen)
  );

  // The results only change at the end of a replay, together with its REPLAY_DONE event, so
  // they need no comparison of their own.
  assign changed = {live_flags, live_capture_words, live_dropout_count, live_dropout_overflow}
                != {report_flags, report_capture_words, report_dropout_count, report_dropout_overflow};
  assign dirty = changed || pending != 8'd0 || resend;
  assign send = state == REPORT_IDLE && dirty && !hold && !fab_reset && !acknowledge_seen;

  // Events stay pending until a report that carries them is acknowledged. A fabric reset
  // cuts the handshake off, and the next report carries them again with the whole state.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= REPORT_RELEASE;
      report_request <= 1'b0;
      pending <= 8'd0;
      resend <= 1'b1;
    end else begin
      case (state)
        REPORT_IDLE: begin
          pending <= pending | event_pulses;
          if (send) begin
            state <= REPORT_WAIT;
            report_request <= 1'b1;
            resend <= 1'b0;
          end
        end
        REPORT_WAIT: begin
          if (fab_reset) begin
            pending <= pending | event_pulses;
            state <= REPORT_RELEASE;
            report_request <= 1'b0;
          end else if (acknowledge_seen) begin
            pending <= (pending & ~report_events) | event_pulses;
            state <= REPORT_RELEASE;
            report_request <= 1'b0;
          end else begin
            pending <= pending | event_pulses;
          end
        end
        default: begin
          pending <= pending | event_pulses;
          if (!acknowledge_seen) begin
            state <= REPORT_IDLE;
          end
        end
      endcase
      if (fab_reset) begin
        resend <= 1'b1;
      end
    end
  end

  // latch the report
  always_ff @(posedge clk) begin
    if (rst) begin
      report_flags <= 5'd0;
      report_capture_words <= 12'd0;
      report_dropout_count <= 5'd0;
      report_dropout_overflow <= 1'b0;
      report_symbol_count <= 16'd0;
      report_llr_words <= 11'd0;
      report_frequency <= 24'd0;
      report_events <= 8'd0;
    end else if (send) begin
      report_flags <= live_flags;
      report_capture_words <= live_capture_words;
      report_dropout_count <= live_dropout_count;
      report_dropout_overflow <= live_dropout_overflow;
      report_symbol_count <= result_symbol_count;
      report_llr_words <= result_llr_words;
      report_frequency <= result_frequency;
      report_events <= pending;
    end
  end

  assign report_in_flight = state == REPORT_WAIT;
  assign report_active = state != REPORT_IDLE || dirty;

endmodule
