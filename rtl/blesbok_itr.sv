// Blesbok-ITR sector-retry detector

module blesbok_itr
  import blesbok_pkg::*;
(
  // sample bus
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic         fe_valid,
  input  logic         fe_sector_start,
  input  logic         fe_dropout,
  input  logic [127:0] fe_data,

  // LLR stream
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic         llr_last,
  output logic [127:0] llr_data,

  // AHB-Lite
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks
  logic clk_dsp_free;
  logic clk_capture;
  logic clk_filters;
  logic clk_detector;
  logic clk_output;
  logic clk_control;

  // own-domain resets
  logic rst_fe;
  logic rst_dsp;
  logic rst_fab;

  // other-domain resets
  logic fe_reset_dsp;
  logic fab_reset_dsp;
  logic dsp_reset_fe;
  logic dsp_reset_fab;

  // regional enables
  logic enable_capture;
  logic enable_filters;
  logic enable_detector;
  logic enable_output;
  logic enable_control;

  // sample FIFO
  logic         armed_fe;
  logic [3:0]   fifo_wr_gray;
  logic [3:0]   fifo_rd_gray;
  logic [2:0]   fifo_rd_addr;
  logic [129:0] fifo_word;
  logic         fifo_overflow_fe;
  logic         fifo_overflow;
  logic         fifo_flush;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_start;
  logic         word_dropout;

  // capture
  logic         capture_arm;
  logic         capture_abort;
  logic         armed;
  logic         capturing;
  logic         captured;
  logic         capture_done;
  logic         capture_restart;
  logic         capture_aborted;
  logic [11:0]  capture_words;
  logic [4:0]   dropout_count;
  logic         dropout_overflow;
  logic         capture_write;
  logic [11:0]  capture_write_word;
  logic [127:0] capture_write_data;
  logic         capture_read;
  logic [11:0]  capture_read_word;
  logic [127:0] capture_read_data;
  logic [3:0]   map_index;
  logic [11:0]  map_first;
  logic [11:0]  map_last;

  // replay samples
  logic         replay_start;
  logic         replay_abort;
  logic         reader_busy;
  logic         sample_valid;
  logic [7:0]   sample_data;
  logic         sample_dropout;
  logic         sample_last;

  // equalizer and interpolator
  logic         eq_valid;
  logic [9:0]   eq_sample;
  logic         eq_dropout;
  logic         eq_last;
  logic         coef_read_enable;
  logic [5:0]   coef_read_address;
  logic [63:0]  coef_read_data;
  logic         interp_valid;
  logic [11:0]  interp_sample;
  logic         interp_dropout;
  logic         interp_end;
  logic         phase_error;

  // symbols
  logic         symbol_valid;
  logic [10:0]  symbol_sample;
  logic         symbol_dropout;
  logic         symbol_end;

  // detector outputs
  logic         early_valid;
  logic [5:0]   early_bits;
  logic [10:0]  early_sample;
  logic [10:0]  early_sample_prev;
  logic         early_hold;
  logic         symbol_llr_valid;
  logic [3:0]   symbol_llr_value;
  logic         symbol_llr_last;
  logic         detector_busy;

  // loops
  logic [23:0]  period;
  logic         period_update;
  logic [11:0]  gain;
  logic         envelope_dropout;
  logic         lms_update;
  logic         lms_error_negative;
  logic [23:0]  frequency;

  // output buffer
  logic         pack_valid;
  logic [127:0] pack_data;
  logic         pack_end;
  logic [15:0]  symbol_count;
  logic         output_overflow;
  logic         output_clear;
  logic         output_pending;
  logic         replay_written;
  logic [10:0]  llr_words;

  // settings, fab side
  logic [11:0]  setting_sector_words;
  logic [99:0]  setting_eq_coef;
  logic [7:0]   setting_lms_step;
  logic         setting_lms_enable;
  logic [31:0]  setting_target;
  logic [23:0]  setting_nco_period;
  logic [23:0]  setting_nco_phase;
  logic [23:0]  setting_freq_preload;
  logic [23:0]  setting_loop_acq;
  logic [23:0]  setting_loop_trk;
  logic [31:0]  setting_acq_len;
  logic [11:0]  setting_gain_init;
  logic [9:0]   setting_dropout_threshold;
  logic         setting_dropout_enable;
  logic [2:0]   setting_llr_shift;

  // settings, engine shadows
  logic [11:0]  cfg_sector_words;
  logic [99:0]  cfg_eq_coef;
  logic [7:0]   cfg_lms_step;
  logic         cfg_lms_enable;
  logic [31:0]  cfg_target;
  logic [23:0]  cfg_nco_period;
  logic [23:0]  cfg_nco_phase;
  logic [23:0]  cfg_freq_preload;
  logic [23:0]  cfg_loop_acq;
  logic [23:0]  cfg_loop_trk;
  logic [31:0]  cfg_acq_len;
  logic [11:0]  cfg_gain_init;
  logic [9:0]   cfg_dropout_threshold;
  logic         cfg_dropout_enable;
  logic [2:0]   cfg_llr_shift;

  // AHB slave to register file
  logic [9:0]   lookup_index;
  logic         lookup_mapped;
  logic         lookup_command;
  logic         lookup_setting;
  logic         lookup_coef;
  logic [9:0]   read_index;
  logic [31:0]  read_data;
  logic         write_strobe;
  logic [9:0]   write_index;
  logic [31:0]  write_data;
  logic         coef_locked;
  logic         status_known;
  logic         command_busy;
  logic         command_refused;
  logic         start_accepted;
  logic         coef_write_enable;
  logic [5:0]   coef_write_address;
  logic [31:0]  coef_write_data;
  logic         coef_write_upper;

  // command handshake
  logic         command_request;
  logic [3:0]   command_bits;
  logic         command_acknowledge;
  logic         command_accepted;
  logic         command_new;
  logic [3:0]   command_code;
  logic         command_accept;
  logic         command_pending;
  logic         command_act;
  logic         command_active;

  // status handshake
  logic         report_request;
  logic [4:0]   report_flags;
  logic [11:0]  report_capture_words;
  logic [4:0]   report_dropout_count;
  logic         report_dropout_overflow;
  logic [15:0]  report_symbol_count;
  logic [10:0]  report_llr_words;
  logic [23:0]  report_frequency;
  logic [7:0]   report_events;
  logic         report_acknowledge;
  logic         report_in_flight;
  logic         report_active;
  logic         report_hold;
  logic [4:0]   status_flags;
  logic [15:0]  result_symbol_count;
  logic [10:0]  result_llr_words;
  logic [23:0]  result_frequency;
  logic [7:0]   event_pulses;

  // force open the gates of reset regions
  logic capture_gate_reset;
  logic control_gate_reset;

  assign capture_gate_reset = rst_dsp | fe_reset_dsp;
  assign control_gate_reset = rst_dsp | fab_reset_dsp;

  // chains are stitched after placement
  assign scan_out = '0;

  // ungated branch for enable flops and synchronizers
  free_clock_gate u_cg_free (
    .clk  (clk_dsp),
    .gclk (clk_dsp_free)
  );

  // regional gates
  region_clock_gate u_cg_capture (
    .clk      (clk_dsp),
    .clk_free (clk_dsp_free),
    .rst      (capture_gate_reset),
    .enable   (enable_capture),
    .scan_en  (scan_en),
    .gclk     (clk_capture)
  );

  region_clock_gate u_cg_filters (
    .clk      (clk_dsp),
    .clk_free (clk_dsp_free),
    .rst      (rst_dsp),
    .enable   (enable_filters),
    .scan_en  (scan_en),
    .gclk     (clk_filters)
  );

  region_clock_gate u_cg_detector (
    .clk      (clk_dsp),
    .clk_free (clk_dsp_free),
    .rst      (rst_dsp),
    .enable   (enable_detector),
    .scan_en  (scan_en),
    .gclk     (clk_detector)
  );

  region_clock_gate u_cg_output (
    .clk      (clk_dsp),
    .clk_free (clk_dsp_free),
    .rst      (rst_dsp),
    .enable   (enable_output),
    .scan_en  (scan_en),
    .gclk     (clk_output)
  );

  region_clock_gate u_cg_control (
    .clk      (clk_dsp),
    .clk_free (clk_dsp_free),
    .rst      (control_gate_reset),
    .enable   (enable_control),
    .scan_en  (scan_en),
    .gclk     (clk_control)
  );

  // own-domain reset synchronizers
  reset_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_n     (rst_fe_n),
    .scan_mode (scan_mode),
    .rst       (rst_fe)
  );

  reset_sync u_rst_dsp (
    .clk       (clk_dsp_free),
    .rst_n     (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst       (rst_dsp)
  );

  reset_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (rst_fab)
  );

  // other-domain reset synchronizers
  reset_catch_sync u_fe_reset_dsp (
    .clk        (clk_dsp_free),
    .source_rst (rst_fe),
    .scan_mode  (scan_mode),
    .rst        (fe_reset_dsp)
  );

  reset_catch_sync u_fab_reset_dsp (
    .clk        (clk_dsp_free),
    .source_rst (rst_fab),
    .scan_mode  (scan_mode),
    .rst        (fab_reset_dsp)
  );

  reset_catch_sync u_dsp_reset_fe (
    .clk        (clk_fe),
    .source_rst (rst_dsp),
    .scan_mode  (scan_mode),
    .rst        (dsp_reset_fe)
  );

  reset_catch_sync u_dsp_reset_fab (
    .clk        (clk_fab),
    .source_rst (rst_dsp),
    .scan_mode  (scan_mode),
    .rst        (dsp_reset_fab)
  );

  // armed level into clk_fe
  sync_2ff #(.WIDTH(1)) u_armed_sync (
    .clk (clk_fe),
    .rst (rst_fe),
    .d   (armed),
    .q   (armed_fe)
  );

  // sample port and FIFO write side
  fe_sample_port u_fe_sample_port (
    .clk              (clk_fe),
    .rst              (rst_fe),
    .dsp_reset_fe     (dsp_reset_fe),
    .fe_valid         (fe_valid),
    .fe_sector_start  (fe_sector_start),
    .fe_dropout       (fe_dropout),
    .fe_data          (fe_data),
    .armed_fe         (armed_fe),
    .fifo_rd_gray     (fifo_rd_gray),
    .fifo_rd_addr     (fifo_rd_addr),
    .fifo_wr_gray     (fifo_wr_gray),
    .fifo_word        (fifo_word),
    .fifo_overflow_fe (fifo_overflow_fe)
  );

  // FIFO read side
  sample_fifo_read u_sample_fifo_read (
    .clk              (clk_capture),
    .rst              (rst_dsp),
    .fe_reset_dsp     (fe_reset_dsp),
    .fifo_wr_gray     (fifo_wr_gray),
    .fifo_word        (fifo_word),
    .fifo_overflow_fe (fifo_overflow_fe),
    .fifo_flush       (fifo_flush),
    .fifo_rd_gray     (fifo_rd_gray),
    .fifo_rd_addr     (fifo_rd_addr),
    .fifo_overflow    (fifo_overflow),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_start       (word_start),
    .word_dropout     (word_dropout)
  );

  // capture writer and dropout map
  capture_writer u_capture_writer (
    .clk                (clk_capture),
    .rst                (rst_dsp),
    .fe_reset_dsp       (fe_reset_dsp),
    .capture_arm        (capture_arm),
    .cfg_sector_words   (cfg_sector_words),
    .capture_abort      (capture_abort),
    .armed              (armed),
    .capturing          (capturing),
    .captured           (captured),
    .capture_done       (capture_done),
    .capture_restart    (capture_restart),
    .capture_aborted    (capture_aborted),
    .capture_words      (capture_words),
    .dropout_count      (dropout_count),
    .dropout_overflow   (dropout_overflow),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_start         (word_start),
    .word_dropout       (word_dropout),
    .fifo_overflow      (fifo_overflow),
    .fifo_flush         (fifo_flush),
    .capture_write      (capture_write),
    .capture_write_word (capture_write_word),
    .capture_write_data (capture_write_data),
    .map_index          (map_index),
    .map_first          (map_first),
    .map_last           (map_last)
  );

  // capture SRAMs
  capture_buffer u_capture_buffer (
    .clk                (clk_capture),
    .rst                (rst_dsp),
    .scan_mode          (scan_mode),
    .capture_write      (capture_write),
    .capture_write_word (capture_write_word),
    .capture_write_data (capture_write_data),
    .capture_read       (capture_read),
    .capture_read_word  (capture_read_word),
    .capture_read_data  (capture_read_data)
  );

  // replay reader
  replay_reader u_replay_reader (
    .clk               (clk_capture),
    .rst               (rst_dsp),
    .replay_start      (replay_start),
    .replay_abort      (replay_abort),
    .capture_words     (capture_words),
    .dropout_count     (dropout_count),
    .map_index         (map_index),
    .map_first         (map_first),
    .map_last          (map_last),
    .capture_read      (capture_read),
    .capture_read_word (capture_read_word),
    .capture_read_data (capture_read_data),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_dropout    (sample_dropout),
    .sample_last       (sample_last),
    .reader_busy       (reader_busy)
  );

  // equalizer
  lms_equalizer u_lms_equalizer (
    .clk                (clk_filters),
    .rst                (rst_dsp),
    .replay_start       (replay_start),
    .replay_abort       (replay_abort),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_dropout     (sample_dropout),
    .sample_last        (sample_last),
    .cfg_eq_coef        (cfg_eq_coef),
    .cfg_lms_step       (cfg_lms_step),
    .lms_update         (lms_update),
    .lms_error_negative (lms_error_negative),
    .eq_valid           (eq_valid),
    .eq_sample          (eq_sample),
    .eq_dropout         (eq_dropout),
    .eq_last            (eq_last)
  );

  // NCO and interpolator
  mmse_interpolator u_mmse_interpolator (
    .clk               (clk_filters),
    .rst               (rst_dsp),
    .replay_start      (replay_start),
    .replay_abort      (replay_abort),
    .eq_valid          (eq_valid),
    .eq_sample         (eq_sample),
    .eq_dropout        (eq_dropout),
    .eq_last           (eq_last),
    .period            (period),
    .cfg_nco_phase     (cfg_nco_phase),
    .coef_read_enable  (coef_read_enable),
    .coef_read_address (coef_read_address),
    .coef_read_data    (coef_read_data),
    .interp_valid      (interp_valid),
    .interp_sample     (interp_sample),
    .interp_dropout    (interp_dropout),
    .interp_end        (interp_end),
    .phase_error       (phase_error)
  );

  // coefficient SRAM
  coef_ram_64x64 u_coef_ram (
    .clk_write          (clk_fab),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_write_upper   (coef_write_upper),
    .clk_read           (clk_filters),
    .coef_read_enable   (coef_read_enable),
    .coef_read_address  (coef_read_address),
    .coef_read_data     (coef_read_data),
    .scan_mode          (scan_mode)
  );

  // gain
  gain_stage u_gain_stage (
    .clk              (clk_filters),
    .rst              (rst_dsp),
    .replay_abort     (replay_abort),
    .interp_valid     (interp_valid),
    .interp_sample    (interp_sample),
    .interp_dropout   (interp_dropout),
    .interp_end       (interp_end),
    .gain             (gain),
    .envelope_dropout (envelope_dropout),
    .symbol_valid     (symbol_valid),
    .symbol_sample    (symbol_sample),
    .symbol_dropout   (symbol_dropout),
    .symbol_end       (symbol_end)
  );

  // trellis detector
  trellis_detector u_trellis_detector (
    .clk               (clk_detector),
    .rst               (rst_dsp),
    .replay_start      (replay_start),
    .replay_abort      (replay_abort),
    .symbol_valid      (symbol_valid),
    .symbol_sample     (symbol_sample),
    .symbol_dropout    (symbol_dropout),
    .symbol_end        (symbol_end),
    .cfg_target        (cfg_target),
    .cfg_llr_shift     (cfg_llr_shift),
    .early_valid       (early_valid),
    .early_bits        (early_bits),
    .early_sample      (early_sample),
    .early_sample_prev (early_sample_prev),
    .early_hold        (early_hold),
    .llr_valid         (symbol_llr_valid),
    .llr_value         (symbol_llr_value),
    .llr_last          (symbol_llr_last),
    .detector_busy     (detector_busy)
  );

  // timing loop, gain loop, dropout detector
  timing_loop u_timing_loop (
    .clk                   (clk_detector),
    .rst                   (rst_dsp),
    .replay_start          (replay_start),
    .replay_abort          (replay_abort),
    .early_valid           (early_valid),
    .early_bits            (early_bits),
    .early_sample          (early_sample),
    .early_sample_prev     (early_sample_prev),
    .early_hold            (early_hold),
    .symbol_valid          (symbol_valid),
    .symbol_sample         (symbol_sample),
    .cfg_target            (cfg_target),
    .cfg_nco_period        (cfg_nco_period),
    .cfg_freq_preload      (cfg_freq_preload),
    .cfg_loop_acq          (cfg_loop_acq),
    .cfg_loop_trk          (cfg_loop_trk),
    .cfg_acq_len           (cfg_acq_len),
    .cfg_gain_init         (cfg_gain_init),
    .cfg_lms_enable        (cfg_lms_enable),
    .cfg_dropout_threshold (cfg_dropout_threshold),
    .cfg_dropout_enable    (cfg_dropout_enable),
    .period                (period),
    .period_update         (period_update),
    .gain                  (gain),
    .envelope_dropout      (envelope_dropout),
    .lms_update            (lms_update),
    .lms_error_negative    (lms_error_negative),
    .frequency             (frequency)
  );

  // LLR packer
  llr_packer u_llr_packer (
    .clk             (clk_output),
    .rst             (rst_dsp),
    .replay_start    (replay_start),
    .replay_abort    (replay_abort),
    .llr_valid       (symbol_llr_valid),
    .llr_value       (symbol_llr_value),
    .llr_last        (symbol_llr_last),
    .pack_valid      (pack_valid),
    .pack_data       (pack_data),
    .pack_end        (pack_end),
    .symbol_count    (symbol_count),
    .output_overflow (output_overflow)
  );

  // output SRAMs and stream
  output_buffer u_output_buffer (
    .clk             (clk_output),
    .rst             (rst_dsp),
    .scan_mode       (scan_mode),
    .replay_start    (replay_start),
    .replay_abort    (replay_abort),
    .output_clear    (output_clear),
    .pack_valid      (pack_valid),
    .pack_data       (pack_data),
    .pack_end        (pack_end),
    .output_overflow (output_overflow),
    .output_pending  (output_pending),
    .replay_written  (replay_written),
    .llr_words       (llr_words),
    .llr_valid_o     (llr_valid),
    .llr_ready       (llr_ready),
    .llr_last        (llr_last),
    .llr_data        (llr_data)
  );

  // command handshake and shadows, engine side
  command_handshake_dsp u_command_handshake (
    .clk                       (clk_control),
    .clk_free                  (clk_dsp_free),
    .rst                       (rst_dsp),
    .fab_reset                 (fab_reset_dsp),
    .command_request           (command_request),
    .command_bits              (command_bits),
    .command_acknowledge       (command_acknowledge),
    .command_accepted          (command_accepted),
    .setting_sector_words      (setting_sector_words),
    .setting_eq_coef           (setting_eq_coef),
    .setting_lms_step          (setting_lms_step),
    .setting_lms_enable        (setting_lms_enable),
    .setting_target            (setting_target),
    .setting_nco_period        (setting_nco_period),
    .setting_nco_phase         (setting_nco_phase),
    .setting_freq_preload      (setting_freq_preload),
    .setting_loop_acq          (setting_loop_acq),
    .setting_loop_trk          (setting_loop_trk),
    .setting_acq_len           (setting_acq_len),
    .setting_gain_init         (setting_gain_init),
    .setting_dropout_threshold (setting_dropout_threshold),
    .setting_dropout_enable    (setting_dropout_enable),
    .setting_llr_shift         (setting_llr_shift),
    .cfg_sector_words          (cfg_sector_words),
    .cfg_eq_coef               (cfg_eq_coef),
    .cfg_lms_step              (cfg_lms_step),
    .cfg_lms_enable            (cfg_lms_enable),
    .cfg_target                (cfg_target),
    .cfg_nco_period            (cfg_nco_period),
    .cfg_nco_phase             (cfg_nco_phase),
    .cfg_freq_preload          (cfg_freq_preload),
    .cfg_loop_acq              (cfg_loop_acq),
    .cfg_loop_trk              (cfg_loop_trk),
    .cfg_acq_len               (cfg_acq_len),
    .cfg_gain_init             (cfg_gain_init),
    .cfg_dropout_threshold     (cfg_dropout_threshold),
    .cfg_dropout_enable        (cfg_dropout_enable),
    .cfg_llr_shift             (cfg_llr_shift),
    .command_new               (command_new),
    .command_code              (command_code),
    .command_accept            (command_accept),
    .command_pending           (command_pending),
    .command_act               (command_act),
    .command_active            (command_active),
    .report_in_flight          (report_in_flight),
    .report_hold               (report_hold)
  );

  // replay controller
  replay_controller u_replay_controller (
    .clk                 (clk_control),
    .rst                 (rst_dsp),
    .fe_reset            (fe_reset_dsp),
    .command_new         (command_new),
    .command_code        (command_code),
    .command_accept      (command_accept),
    .command_pending     (command_pending),
    .command_act         (command_act),
    .command_active      (command_active),
    .report_active       (report_active),
    .capture_arm         (capture_arm),
    .capture_abort       (capture_abort),
    .armed               (armed),
    .capturing           (capturing),
    .captured            (captured),
    .capture_done        (capture_done),
    .capture_restart     (capture_restart),
    .capture_aborted     (capture_aborted),
    .dropout_overflow    (dropout_overflow),
    .replay_start        (replay_start),
    .replay_abort        (replay_abort),
    .output_clear        (output_clear),
    .reader_busy         (reader_busy),
    .phase_error         (phase_error),
    .symbol_end          (symbol_end),
    .llr_valid           (symbol_llr_valid),
    .llr_last            (symbol_llr_last),
    .replay_written      (replay_written),
    .output_pending      (output_pending),
    .output_overflow     (output_overflow),
    .symbol_count        (symbol_count),
    .llr_words           (llr_words),
    .frequency           (frequency),
    .status_flags        (status_flags),
    .result_symbol_count (result_symbol_count),
    .result_llr_words    (result_llr_words),
    .result_frequency    (result_frequency),
    .event_pulses        (event_pulses),
    .enable_capture      (enable_capture),
    .enable_filters      (enable_filters),
    .enable_detector     (enable_detector),
    .enable_output       (enable_output),
    .enable_control      (enable_control)
  );

  // status handshake, engine side
  status_handshake_dsp u_status_handshake (
    .clk                     (clk_control),
    .rst                     (rst_dsp),
    .fab_reset               (fab_reset_dsp),
    .hold                    (report_hold),
    .live_flags              (status_flags),
    .live_capture_words      (capture_words),
    .live_dropout_count      (dropout_count),
    .live_dropout_overflow   (dropout_overflow),
    .result_symbol_count     (result_symbol_count),
    .result_llr_words        (result_llr_words),
    .result_frequency        (result_frequency),
    .event_pulses            (event_pulses),
    .report_request          (report_request),
    .report_flags            (report_flags),
    .report_capture_words    (report_capture_words),
    .report_dropout_count    (report_dropout_count),
    .report_dropout_overflow (report_dropout_overflow),
    .report_symbol_count     (report_symbol_count),
    .report_llr_words        (report_llr_words),
    .report_frequency        (report_frequency),
    .report_events           (report_events),
    .report_acknowledge      (report_acknowledge),
    .report_in_flight        (report_in_flight),
    .report_active           (report_active)
  );

  // AHB-Lite slave
  ahb_slave u_ahb_slave (
    .clk                 (clk_fab),
    .rst                 (rst_fab),
    .engine_reset        (dsp_reset_fab),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .lookup_index        (lookup_index),
    .lookup_mapped       (lookup_mapped),
    .lookup_command      (lookup_command),
    .lookup_setting      (lookup_setting),
    .lookup_coef         (lookup_coef),
    .read_index          (read_index),
    .read_data           (read_data),
    .write_strobe        (write_strobe),
    .write_index         (write_index),
    .write_data          (write_data),
    .coef_locked         (coef_locked),
    .status_known        (status_known),
    .command_busy        (command_busy),
    .command_refused     (command_refused),
    .start_accepted      (start_accepted),
    .command_request     (command_request),
    .command_bits        (command_bits),
    .command_acknowledge (command_acknowledge),
    .command_accepted    (command_accepted)
  );

  // register file
  register_file u_register_file (
    .clk                       (clk_fab),
    .rst                       (rst_fab),
    .engine_reset              (dsp_reset_fab),
    .lookup_index              (lookup_index),
    .lookup_mapped             (lookup_mapped),
    .lookup_command            (lookup_command),
    .lookup_setting            (lookup_setting),
    .lookup_coef               (lookup_coef),
    .read_index                (read_index),
    .read_data                 (read_data),
    .write_strobe              (write_strobe),
    .write_index               (write_index),
    .write_data                (write_data),
    .command_busy              (command_busy),
    .command_refused           (command_refused),
    .start_accepted            (start_accepted),
    .coef_locked               (coef_locked),
    .status_known              (status_known),
    .setting_sector_words      (setting_sector_words),
    .setting_eq_coef           (setting_eq_coef),
    .setting_lms_step          (setting_lms_step),
    .setting_lms_enable        (setting_lms_enable),
    .setting_target            (setting_target),
    .setting_nco_period        (setting_nco_period),
    .setting_nco_phase         (setting_nco_phase),
    .setting_freq_preload      (setting_freq_preload),
    .setting_loop_acq          (setting_loop_acq),
    .setting_loop_trk          (setting_loop_trk),
    .setting_acq_len           (setting_acq_len),
    .setting_gain_init         (setting_gain_init),
    .setting_dropout_threshold (setting_dropout_threshold),
    .setting_dropout_enable    (setting_dropout_enable),
    .setting_llr_shift         (setting_llr_shift),
    .coef_write_enable         (coef_write_enable),
    .coef_write_address        (coef_write_address),
    .coef_write_data           (coef_write_data),
    .coef_write_upper          (coef_write_upper),
    .report_request            (report_request),
    .report_flags              (report_flags),
    .report_capture_words      (report_capture_words),
    .report_dropout_count      (report_dropout_count),
    .report_dropout_overflow   (report_dropout_overflow),
    .report_symbol_count       (report_symbol_count),
    .report_llr_words          (report_llr_words),
    .report_frequency          (report_frequency),
    .report_events             (report_events),
    .report_acknowledge        (report_acknowledge),
    .irq                       (irq)
  );

endmodule
