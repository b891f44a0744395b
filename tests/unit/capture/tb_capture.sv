// Capture and output path bench

`timescale 1ps / 1ps

module tb_capture;
  import blesbok_pkg::*;

  localparam int DSP_HALF = 444;
  localparam int FE_HALF = 2000;
  localparam int LOOP_DELAY = 100;
  localparam int REPLAY_CYCLE_LIMIT = 41128;

  // clocks and reset pins
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_fe_n = 1'b0;

  always #(DSP_HALF) clk_dsp = ~clk_dsp;
  always #(FE_HALF) clk_fe = ~clk_fe;

  // Model the reset synchronizers of the top: assert at once, release after two edges. The other
  // domain's reset is caught by an asynchronous set and passed through two flops.
  logic [1:0] rst_dsp_sync;
  logic [1:0] rst_fe_sync;
  logic [2:0] fe_catch;
  logic [2:0] dsp_catch;
  logic rst_dsp;
  logic rst_fe;
  logic fe_reset_dsp;
  logic dsp_reset_fe;

  always @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) rst_dsp_sync <= 2'b11;
    else rst_dsp_sync <= {rst_dsp_sync[0], 1'b0};
  end

  always @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) rst_fe_sync <= 2'b11;
    else rst_fe_sync <= {rst_fe_sync[0], 1'b0};
  end

  assign rst_dsp = rst_dsp_sync[1];
  assign rst_fe = rst_fe_sync[1];

  always @(posedge clk_dsp or posedge rst_fe) begin
    if (rst_fe) fe_catch[0] <= 1'b1;
    else fe_catch[0] <= 1'b0;
  end

  always @(posedge clk_dsp) fe_catch[2:1] <= {fe_catch[1], fe_catch[0]};

  always @(posedge clk_fe or posedge rst_dsp) begin
    if (rst_dsp) dsp_catch[0] <= 1'b1;
    else dsp_catch[0] <= 1'b0;
  end

  always @(posedge clk_fe) dsp_catch[2:1] <= {dsp_catch[1], dsp_catch[0]};

  assign fe_reset_dsp = fe_catch[2];
  assign dsp_reset_fe = dsp_catch[2];

  // controller pulses and settings
  logic        capture_arm = 1'b0;
  logic        capture_abort = 1'b0;
  logic [11:0] cfg_sector_words = 12'd0;
  logic        replay_start = 1'b0;
  logic        replay_abort = 1'b0;
  logic        output_clear = 1'b0;
  logic        scan_mode = 1'b0;

  // sample bus
  logic         fe_valid = 1'b0;
  logic         fe_sector_start = 1'b0;
  logic         fe_dropout = 1'b0;
  logic [127:0] fe_data = '0;

  // LLR source and stream sink
  logic       llr_valid_in;
  logic [3:0] llr_value_in;
  logic       llr_last_in;
  logic       source_valid = 1'b0;
  logic [3:0] source_value = 4'd0;
  logic       source_last = 1'b0;
  logic       llr_ready = 1'b0;

  // Model the capture region's clock gate: an enable flop beside the gate and the gate's latch.
  // The controller opens it one cycle ahead of ARM and START, and a reset forces it open.
  logic clk_capture;
  logic gate_request = 1'b0;
  logic gate_block = 1'b0;
  logic capture_enable;
  logic capture_enable_q = 1'b1;
  logic capture_gate = 1'b1;

  always @(posedge clk_dsp) capture_enable_q <= capture_enable;
  always @(negedge clk_dsp) capture_gate <= capture_enable_q;
  assign clk_capture = clk_dsp & capture_gate;

  // units
  logic         armed;
  logic         armed_fe;
  logic         capturing;
  logic         captured;
  logic         capture_done;
  logic         capture_restart;
  logic         capture_aborted;
  logic [11:0]  capture_words;
  logic [4:0]   dropout_count;
  logic         dropout_overflow;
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
  logic         capture_write;
  logic [11:0]  capture_write_word;
  logic [127:0] capture_write_data;
  logic         capture_read;
  logic [11:0]  capture_read_word;
  logic [127:0] capture_read_data;
  logic [3:0]   map_index;
  logic [11:0]  map_first;
  logic [11:0]  map_last;
  logic         sample_valid;
  logic [7:0]   sample_data;
  logic         sample_dropout;
  logic         sample_last;
  logic         reader_busy;
  logic         pack_valid;
  logic [127:0] pack_data;
  logic         pack_end;
  logic [15:0]  symbol_count;
  logic         output_overflow;
  logic         output_pending;
  logic         replay_written;
  logic [10:0]  llr_words;
  logic         llr_valid;
  logic         llr_last;
  logic [127:0] llr_data;

  assign capture_enable = (armed | reader_busy | gate_request | rst_dsp | fe_reset_dsp) & ~gate_block;

  sync_2ff #(.WIDTH(1)) u_armed_sync (
    .clk (clk_fe),
    .rst (rst_fe),
    .d   (armed),
    .q   (armed_fe)
  );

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

  llr_packer u_llr_packer (
    .clk             (clk_dsp),
    .rst             (rst_dsp),
    .replay_start    (replay_start),
    .replay_abort    (replay_abort),
    .llr_valid       (llr_valid_in),
    .llr_value       (llr_value_in),
    .llr_last        (llr_last_in),
    .pack_valid      (pack_valid),
    .pack_data       (pack_data),
    .pack_end        (pack_end),
    .symbol_count    (symbol_count),
    .output_overflow (output_overflow)
  );

  output_buffer u_output_buffer (
    .clk             (clk_dsp),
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

  // checks
  int errors = 0;
  int test_errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("  ERROR at %0t ps: %s", $time, message);
      errors++;
      test_errors++;
    end
  endtask

  // sample bus driver
  typedef struct {
    bit           valid;
    bit           start;
    bit           dropout;
    logic [127:0] data;
  } fe_item_t;

  fe_item_t fe_queue [$];

  always @(negedge clk_fe) begin
    if (fe_queue.size() > 0) begin
      fe_item_t item;
      item = fe_queue.pop_front();
      fe_valid <= item.valid;
      fe_sector_start <= item.start;
      fe_dropout <= item.dropout;
      fe_data <= item.data;
    end else begin
      fe_valid <= 1'b0;
      fe_sector_start <= 1'b0;
      fe_dropout <= 1'b0;
    end
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Offered words are those that reach the port while the capture is surely armed.
  fe_item_t offered [$];

  task automatic send_word(input bit start, input bit dropout, input bit count);
    fe_item_t item;
    item.valid = 1'b1;
    item.start = start;
    item.dropout = dropout;
    item.data = random_word();
    fe_queue.push_back(item);
    if (count) offered.push_back(item);
  endtask

  task automatic send_gap(input int cycles);
    fe_item_t item;
    item.valid = 1'b0;
    item.start = 1'b0;
    item.dropout = 1'b0;
    item.data = '0;
    repeat (cycles) fe_queue.push_back(item);
  endtask

  task automatic wait_fe_idle();
    while (fe_queue.size() > 0) @(posedge clk_fe);
    repeat (4) @(posedge clk_fe);
  endtask

  // Expected capture, by the rules of the dropout map
  logic [127:0] expected_words [$];
  bit           expected_flags [$];
  int           expected_intervals;
  bit           expected_overflow;
  int           expected_restarts;

  task automatic predict_capture(input int sector_words);
    int first [$];
    int last [$];
    bit started = 1'b0;
    bit previous_flagged = 1'b0;
    expected_words.delete();
    expected_flags.delete();
    expected_overflow = 1'b0;
    expected_restarts = 0;
    foreach (offered[k]) begin
      if (expected_words.size() == sector_words) break;
      if (offered[k].start) begin
        if (started) expected_restarts++;
        started = 1'b1;
        expected_words.delete();
        first.delete();
        last.delete();
        expected_overflow = 1'b0;
        previous_flagged = 1'b0;
      end
      if (!started) continue;
      if (offered[k].dropout) begin
        if (previous_flagged) begin
          last[last.size() - 1] = expected_words.size();
        end else if (first.size() < DROPOUT_INTERVALS) begin
          first.push_back(expected_words.size());
          last.push_back(expected_words.size());
        end else begin
          last[last.size() - 1] = expected_words.size();
          expected_overflow = 1'b1;
        end
      end
      previous_flagged = offered[k].dropout;
      expected_words.push_back(offered[k].data);
    end
    expected_intervals = first.size();
    foreach (expected_words[w]) begin
      bit flagged = 1'b0;
      foreach (first[i]) if (w >= first[i] && w <= last[i]) flagged = 1'b1;
      expected_flags.push_back(flagged);
    end
  endtask

  // monitors
  int  cycle = 0;
  int  done_pulses = 0;
  int  restart_pulses = 0;
  int  aborted_pulses = 0;
  int  overflow_pulses = 0;
  int  written_pulses = 0;
  int  start_cycle = 0;
  int  written_cycle = 0;
  int  last_llr_cycle = 0;
  int  first_sample_cycle = -1;
  int  previous_sample_cycle = -1;
  int  sample_gaps = 0;
  bit  loopback = 1'b0;

  typedef struct {
    logic [7:0] data;
    bit         dropout;
    bit         last;
  } sample_t;

  sample_t samples [$];

  typedef struct {
    logic [127:0] data;
    bit           last;
  } stream_word_t;

  stream_word_t expected_stream [$];
  int  stream_words = 0;
  int  stream_first_cycle = -1;
  int  stream_last_cycle = -1;
  bit  held_valid = 1'b0;
  bit  discarding = 1'b0;
  bit  fe_reset_held = 1'b0;
  logic [127:0] held_data;
  bit  held_last;

  always @(posedge clk_dsp) begin
    if (capture_done) done_pulses++;
    if (capture_restart) restart_pulses++;
    if (capture_aborted) aborted_pulses++;
    if (output_overflow) overflow_pulses++;
    if (replay_written) begin
      written_pulses++;
      written_cycle = cycle;
    end
    if (replay_start) start_cycle = cycle;
    if (llr_valid_in && llr_last_in) last_llr_cycle = cycle;

    // read no word while the write side is in reset
    if (fe_reset_held && fe_reset_dsp) check(!word_valid, "FIFO word read while the fe side is in reset");
    fe_reset_held = fe_reset_dsp;

    // collect samples and gaps
    if (sample_valid) begin
      sample_t s;
      s.data = sample_data;
      s.dropout = sample_dropout;
      s.last = sample_last;
      samples.push_back(s);
      if (first_sample_cycle < 0) first_sample_cycle = cycle;
      if (previous_sample_cycle >= 0 && cycle != previous_sample_cycle + 1) sample_gaps++;
      previous_sample_cycle = cycle;
    end

    // check the stream, except just after a discard
    if (held_valid && !discarding) begin
      check(llr_valid === 1'b1, "llr_valid fell before the word moved");
      check(llr_data === held_data && llr_last === held_last, "llr_data or llr_last changed while held");
    end
    if (llr_valid === 1'b1 && llr_ready) begin
      if (expected_stream.size() == 0) begin
        check(1'b0, $sformatf("unexpected stream word %032h", llr_data));
      end else begin
        stream_word_t word;
        word = expected_stream.pop_front();
        check(llr_data === word.data, $sformatf("stream word %0d is %032h, expected %032h",
                                                stream_words, llr_data, word.data));
        check(llr_last === word.last, $sformatf("stream word %0d last flag %b", stream_words, llr_last));
      end
      if (stream_first_cycle < 0) stream_first_cycle = cycle;
      stream_last_cycle = cycle;
      stream_words++;
    end
    held_valid = llr_valid === 1'b1 && !llr_ready;
    discarding = output_clear || replay_abort || replay_start || rst_dsp;
    held_data = llr_data;
    held_last = llr_last;
    cycle++;
  end

  // Stand in for the DSP path: each sample gives one LLR (its low four bits) a fixed time later.
  logic [5:0] loop_line [LOOP_DELAY];

  always @(posedge clk_dsp) begin
    loop_line[0] <= {sample_valid, sample_data[3:0], sample_last};
    for (int i = 1; i < LOOP_DELAY; i++) loop_line[i] <= loop_line[i - 1];
  end

  assign llr_valid_in = loopback ? loop_line[LOOP_DELAY - 1][5] === 1'b1 : source_valid;
  assign llr_value_in = loopback ? loop_line[LOOP_DELAY - 1][4:1] : source_value;
  assign llr_last_in = loopback ? loop_line[LOOP_DELAY - 1][0] === 1'b1 : source_last;

  // random ready
  int ready_percent = 100;

  always @(posedge clk_dsp) begin
    #1;
    llr_ready = ($urandom % 100) < ready_percent;
  end

  // controller stand-in
  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
    #1;
  endtask

  task automatic arm(input int sector_words);
    @(posedge clk_dsp);
    #1;
    gate_request = 1'b1;
    dsp_cycles(1);
    cfg_sector_words = 12'(sector_words);
    capture_arm = 1'b1;
    dsp_cycles(1);
    capture_arm = 1'b0;
    gate_request = 1'b0;
  endtask

  task automatic start_replay();
    samples.delete();
    first_sample_cycle = -1;
    previous_sample_cycle = -1;
    sample_gaps = 0;
    @(posedge clk_dsp);
    #1;
    gate_request = 1'b1;
    dsp_cycles(1);
    replay_start = 1'b1;
    dsp_cycles(1);
    replay_start = 1'b0;
    gate_request = 1'b0;
  endtask

  task automatic pulse_abort_replay();
    @(posedge clk_dsp);
    #1;
    replay_abort = 1'b1;
    dsp_cycles(1);
    replay_abort = 1'b0;
  endtask

  task automatic pulse_clear();
    @(posedge clk_dsp);
    #1;
    output_clear = 1'b1;
    dsp_cycles(1);
    output_clear = 1'b0;
  endtask

  task automatic reset_all();
    rst_dsp_n = 1'b0;
    rst_fe_n = 1'b0;
    fe_queue.delete();
    offered.delete();
    expected_stream.delete();
    loopback = 1'b0;
    ready_percent = 100;
    gate_request = 1'b0;
    gate_block = 1'b0;
    source_valid = 1'b0;
    source_last = 1'b0;
    repeat (4) @(posedge clk_fe);
    rst_dsp_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (4) @(posedge clk_fe);
    dsp_cycles(1);
    done_pulses = 0;
    restart_pulses = 0;
    aborted_pulses = 0;
    overflow_pulses = 0;
    written_pulses = 0;
    stream_words = 0;
    stream_first_cycle = -1;
  endtask

  // replay the captured sector and compare every sample
  task automatic replay_and_check();
    int words;
    words = expected_words.size();
    start_replay();
    while (reader_busy) dsp_cycles(1);
    dsp_cycles(2);
    check(samples.size() == 16 * words, $sformatf("%0d samples replayed, expected %0d",
                                                  samples.size(), 16 * words));
    check(sample_gaps == 0, $sformatf("%0d gaps between samples", sample_gaps));
    check(first_sample_cycle - start_cycle == 4, $sformatf("first sample %0d cycles after START",
                                                           first_sample_cycle - start_cycle));
    foreach (samples[n]) begin
      int w;
      logic [7:0] expected;
      if (n >= 16 * words) break;
      w = n / 16;
      expected = expected_words[w][8 * (n % 16) +: 8];
      if (samples[n].data !== expected || samples[n].dropout != expected_flags[w]
          || samples[n].last != (n == 16 * words - 1)) begin
        check(1'b0, $sformatf("sample %0d is %02h dropout %b last %b, expected %02h %b %b", n,
                              samples[n].data, samples[n].dropout, samples[n].last, expected,
                              expected_flags[w], n == 16 * words - 1));
        break;
      end
    end
  endtask

  task automatic check_capture(input int sector_words, input int restarts);
    predict_capture(sector_words);
    check(expected_words.size() == sector_words, "bench sent too few words for the sector");
    check(captured && !armed && !capturing, $sformatf("captured %b armed %b capturing %b",
                                                      captured, armed, capturing));
    check(done_pulses == 1, $sformatf("%0d capture_done pulses", done_pulses));
    check(restart_pulses == restarts && expected_restarts == restarts,
          $sformatf("%0d capture_restart pulses, model %0d", restart_pulses, expected_restarts));
    check(capture_words == 12'(sector_words), $sformatf("capture_words %0d", capture_words));
    check(dropout_count == 5'(expected_intervals) && dropout_overflow == expected_overflow,
          $sformatf("dropout map %0d intervals overflow %b, expected %0d %b", dropout_count,
                    dropout_overflow, expected_intervals, expected_overflow));
  endtask

  // Send a whole sector: a start word, then words with the given dropout intervals.
  task automatic send_sector(input int words, input int flag_every, input int flag_length);
    send_word(1'b1, 1'b0, 1'b1);
    for (int w = 1; w < words; w++) begin
      bit flag;
      flag = flag_every > 0 && (w % flag_every) < flag_length;
      send_word(1'b0, flag, 1'b1);
    end
  endtask

  // stream expectations
  task automatic expect_llr_words(input logic [3:0] values [$], input bit overflow);
    int count;
    count = values.size();
    if (overflow) count = 32 * OUTPUT_WORDS_MAX;
    for (int w = 0; w * 32 < count; w++) begin
      stream_word_t word;
      word.data = '0;
      for (int j = 0; j < 32 && 32 * w + j < count; j++) word.data[4 * j +: 4] = values[32 * w + j];
      word.last = (w + 1) * 32 >= count;
      expected_stream.push_back(word);
    end
  endtask

  task automatic send_llrs(input logic [3:0] values [$], input int valid_percent);
    int n;
    n = 0;
    while (n < values.size()) begin
      @(posedge clk_dsp);
      #1;
      source_valid = ($urandom % 100) < valid_percent;
      source_value = values[n];
      source_last = n == values.size() - 1;
      if (source_valid) n++;
    end
    dsp_cycles(1);
    source_valid = 1'b0;
    source_last = 1'b0;
  endtask

  task automatic wait_stream_empty(input int limit);
    int waited;
    waited = 0;
    dsp_cycles(4);
    while ((expected_stream.size() > 0 || output_pending) && waited < limit) begin
      dsp_cycles(1);
      waited++;
    end
    check(expected_stream.size() == 0, $sformatf("%0d stream words missing", expected_stream.size()));
    check(!output_pending && llr_valid !== 1'b1, "output_pending or llr_valid left high");
  endtask

  // tests
  task automatic test_short_capture();
    reset_all();
    arm(40);
    repeat (10) @(posedge clk_fe);
    check(armed && !capturing, "not armed after ARM");
    for (int w = 0; w < 3; w++) send_word(1'b0, 1'b1, 1'b1);
    send_word(1'b1, 1'b0, 1'b1);
    for (int w = 1; w < 10; w++) send_word(1'b0, w == 4 || w == 5, 1'b1);
    send_gap(3);
    send_word(1'b1, 1'b1, 1'b1);
    for (int w = 1; w < 45; w++) begin
      send_word(1'b0, (w >= 3 && w <= 5) || w == 10 || (w >= 20 && w <= 22) || w == 39, 1'b1);
      if (w == 30) send_gap(2);
    end
    wait_fe_idle();
    check_capture(40, 1);
    check(expected_intervals == 5, "bench pattern has the wrong interval count");
    replay_and_check();
  endtask

  task automatic test_map_overflow();
    reset_all();
    arm(80);
    repeat (10) @(posedge clk_fe);
    send_word(1'b1, 1'b0, 1'b1);
    for (int w = 1; w < 80; w++) send_word(1'b0, w <= 41 && w % 2 == 0, 1'b1);
    wait_fe_idle();
    check_capture(80, 0);
    check(expected_overflow && expected_intervals == 16, "bench pattern does not overflow the map");
    replay_and_check();

    // sixteen intervals, the last one long, do not overflow
    arm(80);
    repeat (10) @(posedge clk_fe);
    offered.delete();
    done_pulses = 0;
    send_word(1'b1, 1'b0, 1'b1);
    for (int w = 1; w < 80; w++) send_word(1'b0, (w <= 29 && w % 2 == 1) || (w >= 40 && w <= 50), 1'b1);
    wait_fe_idle();
    check_capture(80, 0);
    check(!expected_overflow && expected_intervals == 16, "bench pattern has the wrong intervals");
    replay_and_check();
  endtask

  task automatic test_full_sector();
    int replay_cycles;
    reset_all();
    arm(0);
    repeat (10) @(posedge clk_fe);
    send_sector(CAPTURE_WORDS_MAX, 97, 3);
    wait_fe_idle();
    check_capture(CAPTURE_WORDS_MAX, 0);

    // replay with every sample looped back as an LLR, stream held off
    ready_percent = 0;
    loopback = 1'b1;
    replay_and_check();
    while (written_pulses == 0) dsp_cycles(1);
    replay_cycles = written_cycle - start_cycle;
    $display("  reader start latency %0d cycles", first_sample_cycle - start_cycle);
    $display("  last LLR to last word written %0d cycles", written_cycle - last_llr_cycle);
    $display("  replay_cycles %0d with a %0d-cycle stand-in for the DSP path", replay_cycles,
             LOOP_DELAY);
    check(written_cycle - last_llr_cycle == 2, "write latency is not 2 cycles");
    check(replay_cycles <= REPLAY_CYCLE_LIMIT, "replay took too long");
    check(llr_words == 11'(OUTPUT_WORDS_MAX) && symbol_count == 16'(16 * CAPTURE_WORDS_MAX),
          $sformatf("llr_words %0d symbol_count %0d", llr_words, symbol_count));
    check(overflow_pulses == 0, "overflow on a full buffer");
    loopback = 1'b0;

    // drain the buffer at full rate
    begin
      logic [3:0] values [$];
      foreach (samples[n]) values.push_back(samples[n].data[3:0]);
      expect_llr_words(values, 1'b0);
    end
    dsp_cycles(5);
    ready_percent = 100;
    wait_stream_empty(2000);
    $display("  %0d words streamed in %0d cycles", stream_words, stream_last_cycle - stream_first_cycle + 1);
    check(stream_last_cycle - stream_first_cycle + 1 == OUTPUT_WORDS_MAX, "stream not at full rate");
  endtask

  task automatic test_backpressure(input int count);
    logic [3:0] values [$];
    reset_all();
    for (int n = 0; n < count; n++) values.push_back(4'($urandom));
    expect_llr_words(values, 1'b0);
    ready_percent = 40;
    start_replay();
    send_llrs(values, 70);
    wait_stream_empty(20000);
    check(written_pulses == 1, $sformatf("%0d replay_written pulses", written_pulses));
    check(symbol_count == 16'(count) && llr_words == 11'((count + 31) / 32),
          $sformatf("symbol_count %0d llr_words %0d", symbol_count, llr_words));

    // CLEAR drops unread words
    start_replay();
    values.delete();
    for (int n = 0; n < 320; n++) values.push_back(4'($urandom));
    ready_percent = 0;
    send_llrs(values, 100);
    dsp_cycles(5);
    check(output_pending && llr_valid === 1'b1, "no words pending before CLEAR");
    pulse_clear();
    check(!output_pending && llr_valid === 1'b0, "CLEAR left words pending");
    ready_percent = 100;
    dsp_cycles(20);
    check(stream_words == (count + 31) / 32, "words streamed after CLEAR");
  endtask

  task automatic test_output_overflow();
    logic [3:0] values [$];
    reset_all();
    for (int n = 0; n < 41000; n++) values.push_back(4'($urandom));
    expect_llr_words(values, 1'b1);
    ready_percent = 100;
    start_replay();
    send_llrs(values, 100);
    wait_stream_empty(2000);
    check(overflow_pulses == 1, $sformatf("%0d output_overflow pulses", overflow_pulses));
    check(written_pulses == 1, $sformatf("%0d replay_written pulses", written_pulses));
    check(symbol_count == 16'd41000 && llr_words == 11'(OUTPUT_WORDS_MAX),
          $sformatf("symbol_count %0d llr_words %0d", symbol_count, llr_words));
  endtask

  task automatic test_fe_reset();
    reset_all();

    // in mid-capture
    arm(64);
    repeat (10) @(posedge clk_fe);
    send_sector(30, 7, 2);
    repeat (15) @(posedge clk_fe);
    rst_fe_n = 1'b0;
    repeat (3) @(posedge clk_fe);
    check(aborted_pulses == 1, $sformatf("%0d capture_aborted pulses", aborted_pulses));
    check(fifo_wr_gray == 4'd0 && fifo_rd_gray == 4'd0, "FIFO pointers not cleared by the fe reset");
    check(!armed && !captured, "capture still armed after the fe reset");

    // arm again during the reset, then offer a sector start in the first cycle after it
    fe_queue.delete();
    offered.delete();
    arm(64);
    #1;
    @(negedge clk_fe);
    rst_fe_n = 1'b1;
    send_word(1'b1, 1'b0, 1'b0);
    send_word(1'b0, 1'b0, 1'b0);
    send_gap(12);
    send_sector(64, 5, 2);
    wait_fe_idle();
    check_capture(64, 0);
    replay_and_check();

    // during a replay, which goes on
    aborted_pulses = 0;
    start_replay();
    dsp_cycles(200);
    rst_fe_n = 1'b0;
    repeat (3) @(posedge clk_fe);
    rst_fe_n = 1'b1;
    while (reader_busy) dsp_cycles(1);
    dsp_cycles(2);
    check(samples.size() == 16 * 64 && sample_gaps == 0, "replay disturbed by the fe reset");
    check(aborted_pulses == 0 && captured, "fe reset while idle changed the capture state");
  endtask

  task automatic test_dsp_reset();
    reset_all();

    // in mid-capture
    arm(64);
    repeat (10) @(posedge clk_fe);
    send_sector(40, 0, 0);
    repeat (20) @(posedge clk_fe);
    rst_dsp_n = 1'b0;
    @(posedge clk_dsp);
    #1;
    check(!armed && !captured && capture_words == 0, "capture state kept through the dsp reset");
    repeat (5) @(posedge clk_fe);
    check(fifo_wr_gray == 4'd0 && fifo_rd_gray == 4'd0, "FIFO pointers not cleared by the dsp reset");

    // arm in the first cycle after the reset, with the gate requested ahead
    gate_request = 1'b1;
    rst_dsp_n = 1'b1;
    @(negedge rst_dsp);
    #1;
    cfg_sector_words = 12'd64;
    capture_arm = 1'b1;
    dsp_cycles(1);
    capture_arm = 1'b0;
    gate_request = 1'b0;
    wait_fe_idle();
    check(!captured && !capturing, "words of the old sector captured after the dsp reset");
    offered.delete();
    done_pulses = 0;
    send_sector(64, 9, 3);
    wait_fe_idle();
    check_capture(64, 0);

    // in mid-replay and mid-stream
    ready_percent = 60;
    loopback = 1'b1;
    begin
      logic [3:0] values [$];
      foreach (expected_words[w]) for (int i = 0; i < 16; i++) values.push_back(expected_words[w][8 * i +: 4]);
      expect_llr_words(values, 1'b0);
    end
    start_replay();
    while (stream_words < 5) dsp_cycles(1);
    rst_dsp_n = 1'b0;
    @(posedge clk_dsp);
    #1;
    check(llr_valid === 1'b0, "llr_valid high at the first edge of the dsp reset");
    expected_stream.delete();
    dsp_cycles(4);
    check(!reader_busy && !sample_valid && !output_pending && !captured, "replay state kept through the dsp reset");
    rst_dsp_n = 1'b1;
    @(negedge rst_dsp);
    #1;
    loopback = 1'b0;
    dsp_cycles(LOOP_DELAY + 10);
    check(llr_valid === 1'b0 && !output_pending, "stream resumed after the dsp reset");

    // a full capture and stream afterwards
    arm(64);
    repeat (10) @(posedge clk_fe);
    offered.delete();
    done_pulses = 0;
    send_sector(64, 11, 1);
    wait_fe_idle();
    check_capture(64, 0);
    replay_and_check();
  endtask

  task automatic test_replay_abort();
    logic [3:0] values [$];
    reset_all();
    arm(32);
    repeat (10) @(posedge clk_fe);
    send_sector(32, 4, 1);
    wait_fe_idle();
    check_capture(32, 0);
    start_replay();
    dsp_cycles(100);
    pulse_abort_replay();
    dsp_cycles(2);
    check(!reader_busy && !sample_valid, "replay not stopped by ABORT");

    // a fresh replay of the same sector is complete
    replay_and_check();
    for (int n = 0; n < 100; n++) values.push_back(4'(n));
    expect_llr_words(values, 1'b0);
    send_llrs(values, 100);
    wait_stream_empty(1000);
  endtask

  task automatic test_stale_words();
    reset_all();

    // the next sector follows at once and is left in the FIFO when the gate closes
    arm(20);
    repeat (10) @(posedge clk_fe);
    send_sector(20, 6, 1);
    send_sector(6, 0, 0);
    wait_fe_idle();
    check_capture(20, 0);
    dsp_cycles(50);
    check(capture_gate == 1'b0, "capture clock gate left open");
    check(fifo_wr_gray != fifo_rd_gray, "no words left in the FIFO");

    // the next capture takes only words after its ARM
    arm(24);
    offered.delete();
    done_pulses = 0;
    repeat (10) @(posedge clk_fe);
    send_sector(24, 5, 2);
    wait_fe_idle();
    check_capture(24, 0);
    replay_and_check();
  endtask

  task automatic test_fifo_overflow();
    reset_all();
    arm(64);
    repeat (10) @(posedge clk_fe);
    send_sector(40, 0, 0);
    repeat (6) @(posedge clk_fe);

    // hold the read side still so that the FIFO fills
    gate_block = 1'b1;
    repeat (14) @(posedge clk_fe);
    check(fifo_overflow_fe, "FIFO did not overflow");
    gate_block = 1'b0;
    dsp_cycles(20);
    check(aborted_pulses == 1, $sformatf("%0d capture_aborted pulses", aborted_pulses));
    check(!armed && !captured, "capture still armed after the overflow");

    // arm again at once, while the overflow is still being cleared
    arm(64);
    wait_fe_idle();
    repeat (10) @(posedge clk_fe);
    check(armed && !fifo_overflow_fe, "ARM after the overflow did not take");
    offered.delete();
    done_pulses = 0;
    aborted_pulses = 0;
    send_sector(64, 8, 3);
    wait_fe_idle();
    check_capture(64, 0);
    check(aborted_pulses == 0, "second capture aborted");
    replay_and_check();
  endtask

  // run
  string selected;

  task automatic run(input string name);
    if (selected != "" && selected != name) return;
    $display("test %s", name);
    test_errors = 0;
    case (name)
      "short_capture": test_short_capture();
      "map_overflow": test_map_overflow();
      "full_sector": test_full_sector();
      "backpressure": test_backpressure(3000 + 17);
      "output_overflow": test_output_overflow();
      "fe_reset": test_fe_reset();
      "dsp_reset": test_dsp_reset();
      "replay_abort": test_replay_abort();
      "stale_words": test_stale_words();
      "fifo_overflow": test_fifo_overflow();
      default: check(1'b0, "unknown test");
    endcase
    $display("tb_capture: %s %s", name, test_errors == 0 ? "PASS" : "FAIL");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", selected)) selected = "";
    run("short_capture");
    run("map_overflow");
    run("replay_abort");
    run("stale_words");
    run("fifo_overflow");
    run("backpressure");
    run("output_overflow");
    run("fe_reset");
    run("dsp_reset");
    run("full_sector");
    if (errors == 0) begin
      $display("tb_capture: all PASS");
      $finish;
    end
    $fatal(1, "tb_capture: %0d errors", errors);
  end

  initial begin
    #(400_000_000);
    $fatal(1, "tb_capture: time limit");
  end

endmodule
