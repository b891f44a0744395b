// Capture writer

module capture_writer
  import blesbok_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         fe_reset_dsp,
  input  logic         capture_arm,
  input  logic [11:0]  cfg_sector_words,
  input  logic         capture_abort,
  output logic         armed,
  output logic         capturing,
  output logic         captured,
  output logic         capture_done,
  output logic         capture_restart,
  output logic         capture_aborted,
  output logic [11:0]  capture_words,
  output logic [4:0]   dropout_count,
  output logic         dropout_overflow,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_start,
  input  logic         word_dropout,
  input  logic         fifo_overflow,
  output logic         fifo_flush,
  output logic         capture_write,
  output logic [11:0]  capture_write_word,
  output logic [127:0] capture_write_data,
  input  logic [3:0]   map_index,
  output logic [11:0]  map_first,
  output logic [11:0]  map_last
);

  localparam int FLUSH_CYCLES = 4;

  logic [11:0] sector_last;
  logic [2:0]  flush_count;
  logic        fe_reset_seen;
  logic        overflow_seen;
  logic        fe_reset_rise;
  logic        overflow_rise;
  logic        lost;
  logic        stop;
  logic        arm_now;
  logic        take;
  logic        restart;
  logic        complete;

  // detect the abort events
  assign fe_reset_rise = fe_reset_dsp & ~fe_reset_seen;
  assign overflow_rise = fifo_overflow & ~overflow_seen;
  assign lost = armed & (fe_reset_rise | overflow_rise);
  assign stop = capture_abort | lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_reset_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      fe_reset_seen <= fe_reset_dsp;
      overflow_seen <= fifo_overflow;
    end
  end

  // take a word of a started sector
  assign fifo_flush = flush_count != 3'd0;
  assign take = word_valid & armed & ~fifo_flush & (capturing | word_start) & ~capture_arm & ~stop;
  assign restart = take & word_start & capturing;
  assign complete = take & (capture_write_word == sector_last);

  assign capture_write = take;
  assign capture_write_word = word_start ? 12'd0 : capture_words;
  assign capture_write_data = word_data;

  // Flush the FIFO when arming from idle, because words written after the previous capture ended
  // may still wait there from while the region clock was stopped.
  assign arm_now = capture_arm & ~armed & ~stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      flush_count <= 3'd0;
      capturing <= 1'b0;
      captured <= 1'b0;
      capture_words <= 12'd0;
    end else begin
      if (fifo_flush) begin
        flush_count <= flush_count - 3'd1;
      end
      if (take) begin
        capturing <= 1'b1;
        capture_words <= capture_write_word + 12'd1;
      end
      if (complete) begin
        armed <= 1'b0;
        capturing <= 1'b0;
        captured <= 1'b1;
      end
      if (capture_arm) begin
        capturing <= 1'b0;
        captured <= 1'b0;
        capture_words <= 12'd0;
      end
      if (arm_now) begin
        armed <= 1'b1;
        flush_count <= 3'(FLUSH_CYCLES);
      end
      if (stop) begin
        armed <= 1'b0;
        capturing <= 1'b0;
      end
    end
  end

  // copy the sector length on ARM
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_last <= 12'(CAPTURE_WORDS_MAX - 1);
    end else if (capture_arm) begin
      if (cfg_sector_words == 12'd0 || cfg_sector_words > 12'(CAPTURE_WORDS_MAX)) begin
        sector_last <= 12'(CAPTURE_WORDS_MAX - 1);
      end else begin
        sector_last <= cfg_sector_words - 12'd1;
      end
    end
  end

  // report events
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_done <= 1'b0;
      capture_restart <= 1'b0;
      capture_aborted <= 1'b0;
    end else begin
      capture_done <= complete;
      capture_restart <= restart;
      capture_aborted <= lost;
    end
  end

  // record dropouts
  dropout_map u_dropout_map (
    .clk            (clk),
    .rst            (rst),
    .clear          (capture_arm | restart),
    .mark           (take),
    .mark_word      (capture_write_word),
    .mark_flagged   (word_dropout),
    .read_index     (map_index),
    .read_first     (map_first),
    .read_last      (map_last),
    .interval_count (dropout_count),
    .overflow       (dropout_overflow)
  );

endmodule
