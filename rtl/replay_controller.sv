// Replay controller

module replay_controller (
  input  logic         clk,
  input  logic         rst,
  input  logic         fe_reset,

  // commands
  input  logic         command_new,
  input  logic [3:0]   command_code,
  output logic         command_accept,
  input  logic         command_pending,
  input  logic         command_act,
  input  logic         command_active,
  input  logic         report_active,

  // capture
  output logic         capture_arm,
  output logic         capture_abort,
  input  logic         armed,
  input  logic         capturing,
  input  logic         captured,
  input  logic         capture_done,
  input  logic         capture_restart,
  input  logic         capture_aborted,
  input  logic         dropout_overflow,

  // replay
  output logic         replay_start,
  output logic         replay_abort,
  output logic         output_clear,
  input  logic         reader_busy,
  input  logic         phase_error,
  input  logic         symbol_end,
  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic         replay_written,
  input  logic         output_pending,
  input  logic         output_overflow,
  input  logic [15:0]  symbol_count,
  input  logic [10:0]  llr_words,
  input  logic [23:0]  frequency,

  // status
  output logic [4:0]   status_flags,
  output logic [15:0]  result_symbol_count,
  output logic [10:0]  result_llr_words,
  output logic [23:0]  result_frequency,
  output logic [7:0]   event_pulses,

  // regional clock enables, one cycle ahead of the gates
  output logic         enable_capture,
  output logic         enable_filters,
  output logic         enable_detector,
  output logic         enable_output,
  output logic         enable_control
);

  localparam int CAPTURE_TAIL = 63;
  localparam int REGION_TAIL = 3;

  logic [3:0] code;
  logic       accepted;
  logic       is_arm;
  logic       is_start;
  logic       is_abort;
  logic       is_clear;
  logic       start_pending;
  logic       replaying;
  logic       replay_busy;
  logic [2:0] startup;
  logic       end_seen;
  logic       last_seen;
  logic       written_seen;
  logic       replay_done;
  logic       abort_capture;
  logic       abort_replay;
  logic       dropout_overflow_q;
  logic       need_capture;
  logic       need_filters;
  logic       need_detector;
  logic       need_output;
  logic       need_other;
  logic [5:0] tail_capture;
  logic [1:0] tail_filters;
  logic [1:0] tail_detector;
  logic [1:0] tail_output;
  logic [1:0] tail_control;

  // decide on a new command
  assign replay_busy = replaying | start_pending;

  always_comb begin
    case (command_code)
      4'b0001: command_accept = !replay_busy;
      4'b0010: command_accept = captured && !armed && !replay_busy && !output_pending;
      4'b0100: command_accept = 1'b1;
      4'b1000: command_accept = !replay_busy;
      default: command_accept = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code <= 4'd0;
      accepted <= 1'b0;
    end else if (command_new) begin
      code <= command_code;
      accepted <= command_accept;
    end
  end

  assign is_arm = accepted & code[0];
  assign is_start = accepted & code[1];
  assign is_abort = accepted & code[2];
  assign is_clear = accepted & code[3];

  // START counts as a replay from its decision, so that the next command sees it busy
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (command_new) begin
      start_pending <= command_accept & command_code[1];
    end else if (command_act || !command_pending) begin
      start_pending <= 1'b0;
    end
  end

  // act on the command
  assign abort_capture = command_act & is_abort & armed;
  assign abort_replay = command_act & is_abort & replaying;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_arm <= 1'b0;
      capture_abort <= 1'b0;
      replay_start <= 1'b0;
      replay_abort <= 1'b0;
      output_clear <= 1'b0;
    end else begin
      capture_arm <= command_act & is_arm;
      capture_abort <= command_act & is_abort;
      replay_start <= command_act & is_start;
      replay_abort <= abort_replay;
      output_clear <= command_act & (is_clear | (is_abort & replaying));
    end
  end

  // Follow the replay to its end. The last LLR leaves the detector and the last word is written
  // in either order, because an output overflow ends the writes early.
  assign replay_done = replaying & end_seen & last_seen & written_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      replaying <= 1'b0;
      startup <= 3'd0;
      end_seen <= 1'b0;
      last_seen <= 1'b0;
      written_seen <= 1'b0;
    end else if (command_act & is_start) begin
      replaying <= 1'b1;
      startup <= 3'd7;
      end_seen <= 1'b0;
      last_seen <= 1'b0;
      written_seen <= 1'b0;
    end else begin
      if (replay_done | abort_replay) begin
        replaying <= 1'b0;
      end
      if (startup != 3'd0) begin
        startup <= startup - 3'd1;
      end
      if (symbol_end) begin
        end_seen <= 1'b1;
      end
      if (llr_valid & llr_last) begin
        last_seen <= 1'b1;
      end
      if (replay_written) begin
        written_seen <= 1'b1;
      end
    end
  end

  // keep the results of the last replay
  always_ff @(posedge clk) begin
    if (rst) begin
      result_symbol_count <= 16'd0;
      result_llr_words <= 11'd0;
      result_frequency <= 24'd0;
    end else if (replay_done) begin
      result_symbol_count <= symbol_count;
      result_llr_words <= llr_words;
      result_frequency <= frequency;
    end
  end

  // collect status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      dropout_overflow_q <= 1'b0;
    end else begin
      dropout_overflow_q <= dropout_overflow;
    end
  end

  assign status_flags = {output_pending, replay_busy, captured, capturing, armed};

  assign event_pulses = {
    abort_replay,
    output_overflow,
    phase_error,
    dropout_overflow & ~dropout_overflow_q,
    capture_restart,
    capture_aborted | abort_capture,
    replay_done,
    capture_done
  };

  // Work out which regions need the clock two edges from now. A region whose work ends keeps
  // its clock for a few more cycles, so that its last pulses clear and the control region
  // sees its final state. The capture tail also covers the FIFO flush after ARMED falls.
  assign need_capture = armed | (command_pending & (code[0] | code[1] | code[2]))
                      | (replaying & (startup != 3'd0 | reader_busy));
  assign need_filters = (command_pending & (code[1] | code[2])) | (replaying & ~end_seen);
  assign need_detector = (command_pending & (code[1] | code[2])) | (replaying & ~last_seen);
  assign need_output = command_pending | replaying | output_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_capture <= 6'd0;
      tail_filters <= 2'd0;
      tail_detector <= 2'd0;
      tail_output <= 2'd0;
    end else begin
      tail_capture <= need_capture ? 6'(CAPTURE_TAIL) : tail_capture - 6'(tail_capture != 6'd0);
      tail_filters <= need_filters ? 2'(REGION_TAIL) : tail_filters - 2'(tail_filters != 2'd0);
      tail_detector <= need_detector ? 2'(REGION_TAIL) : tail_detector - 2'(tail_detector != 2'd0);
      tail_output <= need_output ? 2'(REGION_TAIL) : tail_output - 2'(tail_output != 2'd0);
    end
  end

  assign enable_capture = need_capture | tail_capture != 6'd0;
  assign enable_filters = need_filters | tail_filters != 2'd0;
  assign enable_detector = need_detector | tail_detector != 2'd0;
  assign enable_output = need_output | tail_output != 2'd0;

  // The control region runs while any other region does and a few cycles beyond, so that it
  // samples every pulse and level those regions leave behind.
  assign need_other = enable_capture | enable_filters | enable_detector | enable_output | fe_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_control <= 2'd0;
    end else begin
      tail_control <= need_other ? 2'(REGION_TAIL) : tail_control - 2'(tail_control != 2'd0);
    end
  end

  assign enable_control = need_other | tail_control != 2'd0 | command_active | report_active;

endmodule
