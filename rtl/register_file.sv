// Register file

module register_file
  import blesbok_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         engine_reset,

  // address decode
  input  logic [9:0]   lookup_index,
  output logic         lookup_mapped,
  output logic         lookup_command,
  output logic         lookup_setting,
  output logic         lookup_coef,

  // register access
  input  logic [9:0]   read_index,
  output logic [31:0]  read_data,
  input  logic         write_strobe,
  input  logic [9:0]   write_index,
  input  logic [31:0]  write_data,

  // command outcomes
  input  logic         command_busy,
  input  logic         command_refused,
  input  logic         start_accepted,
  output logic         coef_locked,
  output logic         status_known,

  // settings
  output logic [11:0]  setting_sector_words,
  output logic [99:0]  setting_eq_coef,
  output logic [7:0]   setting_lms_step,
  output logic         setting_lms_enable,
  output logic [31:0]  setting_target,
  output logic [23:0]  setting_nco_period,
  output logic [23:0]  setting_nco_phase,
  output logic [23:0]  setting_freq_preload,
  output logic [23:0]  setting_loop_acq,
  output logic [23:0]  setting_loop_trk,
  output logic [31:0]  setting_acq_len,
  output logic [11:0]  setting_gain_init,
  output logic [9:0]   setting_dropout_threshold,
  output logic         setting_dropout_enable,
  output logic [2:0]   setting_llr_shift,

  // coefficient SRAM write port
  output logic         coef_write_enable,
  output logic [5:0]   coef_write_address,
  output logic [31:0]  coef_write_data,
  output logic         coef_write_upper,

  // status report from the engine
  input  logic         report_request,
  input  logic [4:0]   report_flags,
  input  logic [11:0]  report_capture_words,
  input  logic [4:0]   report_dropout_count,
  input  logic         report_dropout_overflow,
  input  logic [15:0]  report_symbol_count,
  input  logic [10:0]  report_llr_words,
  input  logic [23:0]  report_frequency,
  input  logic [7:0]   report_events,
  output logic         report_acknowledge,

  output logic         irq
);

  // word indexes (byte offset / 4)
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_COMMAND = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] INDEX_SECTOR_WORDS = 10'd5;
  localparam logic [9:0] INDEX_CAPTURE_WORDS = 10'd6;
  localparam logic [9:0] INDEX_SYMBOL_COUNT = 10'd7;
  localparam logic [9:0] INDEX_LLR_WORDS = 10'd8;
  localparam logic [9:0] INDEX_DROPOUT_MAP = 10'd9;
  localparam logic [9:0] INDEX_FREQ_STATUS = 10'd10;
  localparam logic [9:0] INDEX_EQ_COEF = 10'd16;
  localparam logic [9:0] INDEX_LMS_CTRL = 10'd26;
  localparam logic [9:0] INDEX_TARGET = 10'd27;
  localparam logic [9:0] INDEX_NCO_PERIOD = 10'd28;
  localparam logic [9:0] INDEX_NCO_PHASE = 10'd29;
  localparam logic [9:0] INDEX_FREQ_PRELOAD = 10'd30;
  localparam logic [9:0] INDEX_LOOP_ACQ = 10'd31;
  localparam logic [9:0] INDEX_LOOP_TRK = 10'd32;
  localparam logic [9:0] INDEX_ACQ_LEN = 10'd33;
  localparam logic [9:0] INDEX_GAIN_INIT = 10'd34;
  localparam logic [9:0] INDEX_DROPOUT_CTRL = 10'd35;
  localparam logic [9:0] INDEX_DETECTOR = 10'd36;

  logic [4:0]  flags;
  logic [11:0] capture_words;
  logic [4:0]  dropout_count;
  logic        dropout_overflow;
  logic [15:0] symbol_count;
  logic [10:0] llr_words;
  logic [23:0] frequency;
  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [9:0]  irq_set;
  logic [9:0]  irq_clear;
  logic        engine_reset_q;
  logic        start_pending;
  logic        report_seen;
  logic        report_take;
  logic        report_replay_done;

  // decode the address
  always_comb begin
    lookup_command = lookup_index == INDEX_COMMAND;
    lookup_setting = lookup_index == INDEX_SECTOR_WORDS
                   || (lookup_index >= INDEX_EQ_COEF && lookup_index <= INDEX_DETECTOR);
    lookup_coef = lookup_index[9:7] == 3'b010;
    lookup_mapped = lookup_index <= INDEX_FREQ_STATUS || lookup_setting || lookup_coef;
  end

  // write the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      setting_sector_words <= SECTOR_WORDS_RESET;
      setting_eq_coef <= EQ_COEF_RESET;
      setting_lms_step <= 8'd0;
      setting_lms_enable <= 1'b0;
      setting_target <= TARGET_RESET;
      setting_nco_period <= NCO_PERIOD_RESET;
      setting_nco_phase <= NCO_PHASE_RESET;
      setting_freq_preload <= 24'd0;
      setting_loop_acq <= LOOP_ACQ_RESET;
      setting_loop_trk <= LOOP_TRK_RESET;
      setting_acq_len <= ACQ_LEN_RESET;
      setting_gain_init <= GAIN_INIT_RESET;
      setting_dropout_threshold <= 10'd0;
      setting_dropout_enable <= 1'b0;
      setting_llr_shift <= LLR_SHIFT_RESET;
    end else if (write_strobe) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        if (write_index == INDEX_EQ_COEF + 10'(k)) begin
          setting_eq_coef[10*k +: 10] <= write_data[9:0];
        end
      end
      case (write_index)
        INDEX_SECTOR_WORDS: setting_sector_words <= write_data[11:0];
        INDEX_LMS_CTRL: begin
          setting_lms_step <= write_data[7:0];
          setting_lms_enable <= write_data[8];
        end
        INDEX_TARGET: setting_target <= write_data;
        INDEX_NCO_PERIOD: setting_nco_period <= write_data[23:0];
        INDEX_NCO_PHASE: setting_nco_phase <= write_data[23:0];
        INDEX_FREQ_PRELOAD: setting_freq_preload <= write_data[23:0];
        INDEX_LOOP_ACQ: setting_loop_acq <= write_data[23:0];
        INDEX_LOOP_TRK: setting_loop_trk <= write_data[23:0];
        INDEX_ACQ_LEN: setting_acq_len <= write_data;
        INDEX_GAIN_INIT: setting_gain_init <= write_data[11:0];
        INDEX_DROPOUT_CTRL: begin
          setting_dropout_threshold <= write_data[9:0];
          setting_dropout_enable <= write_data[16];
        end
        INDEX_DETECTOR: setting_llr_shift <= write_data[2:0];
        default: ;
      endcase
    end
  end

  // register a coefficient half-word write
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_write_enable <= 1'b0;
    end else begin
      coef_write_enable <= write_strobe & write_index[9:7] == 3'b010;
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      coef_write_address <= write_index[6:1];
      coef_write_upper <= write_index[0];
      coef_write_data <= write_data;
    end
  end

  // take a status report
  sync_2ff #(.WIDTH(1)) u_report_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (report_request),
    .q   (report_seen)
  );

  assign report_take = report_seen & ~report_acknowledge & ~rst;
  assign report_replay_done = report_events[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      report_acknowledge <= 1'b0;
    end else begin
      report_acknowledge <= report_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 5'd0;
      capture_words <= 12'd0;
      dropout_count <= 5'd0;
      dropout_overflow <= 1'b0;
      status_known <= 1'b0;
    end else if (report_take) begin
      flags <= report_flags;
      capture_words <= report_capture_words;
      dropout_count <= report_dropout_count;
      dropout_overflow <= report_dropout_overflow;
      status_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= 16'd0;
      llr_words <= 11'd0;
      frequency <= 24'd0;
    end else if (report_take & report_replay_done) begin
      symbol_count <= report_symbol_count;
      llr_words <= report_llr_words;
      frequency <= report_frequency;
    end
  end

  // Lock the coefficient window from an accepted START until a report arrives. The engine
  // sends no report between its START decision and the end of that command handshake, so the
  // next report already shows REPLAYING for the new replay.
  always_ff @(posedge clk) begin
    if (rst | engine_reset) begin
      start_pending <= 1'b0;
    end else if (start_accepted) begin
      start_pending <= 1'b1;
    end else if (report_take) begin
      start_pending <= 1'b0;
    end
  end

  assign coef_locked = (start_pending | flags[3]) & ~engine_reset;

  // Collect interrupt events. An engine reset that is still on when the fabric side leaves
  // its own reset is not reported, so IRQ_STATUS starts clear after a power-up reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_reset_q <= 1'b1;
    end else begin
      engine_reset_q <= engine_reset;
    end
  end

  always_comb begin
    irq_set = 10'd0;
    if (report_take) begin
      irq_set[4:0] = report_events[4:0];
      irq_set[8:6] = report_events[7:5];
    end
    irq_set[5] = command_refused;
    irq_set[9] = engine_reset & ~engine_reset_q;
    irq_clear = write_strobe && write_index == INDEX_IRQ_STATUS ? write_data[9:0] : 10'd0;
  end

  // an event in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 10'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 10'd0;
    end else if (write_strobe && write_index == INDEX_IRQ_ENABLE) begin
      irq_enable <= write_data[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read the registers
  always_comb begin
    read_data = 32'd0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (read_index == INDEX_EQ_COEF + 10'(k)) begin
        read_data[9:0] = setting_eq_coef[10*k +: 10];
      end
    end
    case (read_index)
      INDEX_ID: read_data = ID_VALUE;
      INDEX_STATUS: read_data[6:0] = {command_busy, engine_reset, flags};
      INDEX_IRQ_STATUS: read_data[9:0] = irq_status;
      INDEX_IRQ_ENABLE: read_data[9:0] = irq_enable;
      INDEX_SECTOR_WORDS: read_data[11:0] = setting_sector_words;
      INDEX_CAPTURE_WORDS: read_data[11:0] = capture_words;
      INDEX_SYMBOL_COUNT: read_data[15:0] = symbol_count;
      INDEX_LLR_WORDS: read_data[10:0] = llr_words;
      INDEX_DROPOUT_MAP: read_data[8:0] = {dropout_overflow, 3'd0, dropout_count};
      INDEX_FREQ_STATUS: read_data[23:0] = frequency;
      INDEX_LMS_CTRL: read_data[8:0] = {setting_lms_enable, setting_lms_step};
      INDEX_TARGET: read_data = setting_target;
      INDEX_NCO_PERIOD: read_data[23:0] = setting_nco_period;
      INDEX_NCO_PHASE: read_data[23:0] = setting_nco_phase;
      INDEX_FREQ_PRELOAD: read_data[23:0] = setting_freq_preload;
      INDEX_LOOP_ACQ: read_data[23:0] = setting_loop_acq;
      INDEX_LOOP_TRK: read_data[23:0] = setting_loop_trk;
      INDEX_ACQ_LEN: read_data = setting_acq_len;
      INDEX_GAIN_INIT: read_data[11:0] = setting_gain_init;
      INDEX_DROPOUT_CTRL: read_data[16:0] = {setting_dropout_enable, 6'd0, setting_dropout_threshold};
      INDEX_DETECTOR: read_data[2:0] = setting_llr_shift;
      default: ;
    endcase
  end

endmodule
