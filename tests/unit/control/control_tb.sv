// Control unit testbench

module control_tb
  import blesbok_pkg::*;
;

  // clocks and reset pins
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  int   dsp_period;
  int   fe_period;
  int   fab_period;
  int   seed;
  bit   nominal;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // pick the clock periods from the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    nominal = seed == 0;
    void'($urandom(seed));
    dsp_period = nominal ? 888 : 700 + 2 * int'($urandom_range(150));
    fab_period = nominal ? 3334 : 2400 + 2 * int'($urandom_range(1000));
    fe_period = nominal ? 4000 : 3000 + 2 * int'($urandom_range(1500));
    $display("seed %0d: clk_dsp %0d ps, clk_fab %0d ps, clk_fe %0d ps", seed, dsp_period,
             fab_period, fe_period);
    fork
      begin
        #(int'($urandom_range(dsp_period)));
        forever #(dsp_period / 2) clk_dsp = ~clk_dsp;
      end
      begin
        #(int'($urandom_range(fab_period)));
        forever #(fab_period / 2) clk_fab = ~clk_fab;
      end
      begin
        #(int'($urandom_range(fe_period)));
        forever #(fe_period / 2) clk_fe = ~clk_fe;
      end
    join_none
  end

  // resets and clock gates as the top wires them
  logic rst_dsp;
  logic rst_fe;
  logic rst_fab;
  logic rst_fe_at_dsp;
  logic rst_fab_at_dsp;
  logic rst_dsp_at_fab;
  logic clk_free;
  logic clk_capture;
  logic clk_filters;
  logic clk_detector;
  logic clk_output;
  logic clk_control;
  logic enable_capture;
  logic enable_filters;
  logic enable_detector;
  logic enable_output;
  logic enable_control;

  free_clock_gate u_cg_free (.clk(clk_dsp), .gclk(clk_free));

  reset_sync u_reset_dsp (.clk(clk_free), .rst_n(rst_dsp_n), .scan_mode(scan_mode), .rst(rst_dsp));
  reset_sync u_reset_fe (.clk(clk_fe), .rst_n(rst_fe_n), .scan_mode(scan_mode), .rst(rst_fe));
  reset_sync u_reset_fab (.clk(clk_fab), .rst_n(rst_fab_n), .scan_mode(scan_mode), .rst(rst_fab));
  reset_catch_sync u_fe_at_dsp (.clk(clk_free), .source_rst(rst_fe), .scan_mode(scan_mode),
                                .rst(rst_fe_at_dsp));
  reset_catch_sync u_fab_at_dsp (.clk(clk_free), .source_rst(rst_fab), .scan_mode(scan_mode),
                                 .rst(rst_fab_at_dsp));
  reset_catch_sync u_dsp_at_fab (.clk(clk_fab), .source_rst(rst_dsp), .scan_mode(scan_mode),
                                 .rst(rst_dsp_at_fab));

  region_clock_gate u_cg_capture (.clk(clk_dsp), .clk_free(clk_free), .rst(rst_dsp | rst_fe_at_dsp),
                                  .enable(enable_capture), .scan_en(scan_en), .gclk(clk_capture));
  region_clock_gate u_cg_filters (.clk(clk_dsp), .clk_free(clk_free), .rst(rst_dsp),
                                  .enable(enable_filters), .scan_en(scan_en), .gclk(clk_filters));
  region_clock_gate u_cg_detector (.clk(clk_dsp), .clk_free(clk_free), .rst(rst_dsp),
                                   .enable(enable_detector), .scan_en(scan_en), .gclk(clk_detector));
  region_clock_gate u_cg_output (.clk(clk_dsp), .clk_free(clk_free), .rst(rst_dsp),
                                 .enable(enable_output), .scan_en(scan_en), .gclk(clk_output));
  region_clock_gate u_cg_control (.clk(clk_dsp), .clk_free(clk_free),
                                  .rst(rst_dsp | rst_fab_at_dsp), .enable(enable_control),
                                  .scan_en(scan_en), .gclk(clk_control));

  // bus
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        owned = 1'b0;

  // A default slave answers every other data phase at once, so that address phases reach the
  // block while it is in reset.
  assign ahb_hready = owned ? ahb_hreadyout : 1'b1;

  always @(posedge clk_fab) begin
    if (ahb_hready) begin
      owned <= ahb_hsel & ahb_htrans[1];
    end
  end

  // fabric side
  logic [9:0]  lookup_index;
  logic        lookup_mapped;
  logic        lookup_command;
  logic        lookup_setting;
  logic        lookup_coef;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic        coef_locked;
  logic        status_known;
  logic        command_busy;
  logic        command_refused;
  logic        start_accepted;
  logic        command_request;
  logic [3:0]  command_bits;
  logic        command_acknowledge;
  logic        command_accepted;
  logic        coef_write_enable;
  logic [5:0]  coef_write_address;
  logic [31:0] coef_write_data;
  logic        coef_write_upper;
  logic        report_request;
  logic [4:0]  report_flags;
  logic [11:0] report_capture_words;
  logic [4:0]  report_dropout_count;
  logic        report_dropout_overflow;
  logic [15:0] report_symbol_count;
  logic [10:0] report_llr_words;
  logic [23:0] report_frequency;
  logic [7:0]  report_events;
  logic        report_acknowledge;

  logic [11:0] setting_sector_words;
  logic [99:0] setting_eq_coef;
  logic [7:0]  setting_lms_step;
  logic        setting_lms_enable;
  logic [31:0] setting_target;
  logic [23:0] setting_nco_period;
  logic [23:0] setting_nco_phase;
  logic [23:0] setting_freq_preload;
  logic [23:0] setting_loop_acq;
  logic [23:0] setting_loop_trk;
  logic [31:0] setting_acq_len;
  logic [11:0] setting_gain_init;
  logic [9:0]  setting_dropout_threshold;
  logic        setting_dropout_enable;
  logic [2:0]  setting_llr_shift;

  logic [11:0] cfg_sector_words;
  logic [99:0] cfg_eq_coef;
  logic [7:0]  cfg_lms_step;
  logic        cfg_lms_enable;
  logic [31:0] cfg_target;
  logic [23:0] cfg_nco_period;
  logic [23:0] cfg_nco_phase;
  logic [23:0] cfg_freq_preload;
  logic [23:0] cfg_loop_acq;
  logic [23:0] cfg_loop_trk;
  logic [31:0] cfg_acq_len;
  logic [11:0] cfg_gain_init;
  logic [9:0]  cfg_dropout_threshold;
  logic        cfg_dropout_enable;
  logic [2:0]  cfg_llr_shift;

  ahb_slave u_ahb_slave (
    .clk (clk_fab), .rst (rst_fab), .engine_reset (rst_dsp_at_fab),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst (3'd0),
    .ahb_hprot (4'd3), .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .lookup_index, .lookup_mapped, .lookup_command, .lookup_setting, .lookup_coef, .read_index,
    .read_data, .write_strobe, .write_index, .write_data, .coef_locked, .status_known,
    .command_busy, .command_refused, .start_accepted, .command_request, .command_bits,
    .command_acknowledge, .command_accepted
  );

  register_file u_register_file (
    .clk (clk_fab), .rst (rst_fab), .engine_reset (rst_dsp_at_fab),
    .lookup_index, .lookup_mapped, .lookup_command, .lookup_setting, .lookup_coef, .read_index,
    .read_data, .write_strobe, .write_index, .write_data, .command_busy, .command_refused,
    .start_accepted, .coef_locked, .status_known,
    .setting_sector_words, .setting_eq_coef, .setting_lms_step, .setting_lms_enable,
    .setting_target, .setting_nco_period, .setting_nco_phase, .setting_freq_preload,
    .setting_loop_acq, .setting_loop_trk, .setting_acq_len, .setting_gain_init,
    .setting_dropout_threshold, .setting_dropout_enable, .setting_llr_shift,
    .coef_write_enable, .coef_write_address, .coef_write_data, .coef_write_upper,
    .report_request, .report_flags, .report_capture_words, .report_dropout_count,
    .report_dropout_overflow, .report_symbol_count, .report_llr_words, .report_frequency,
    .report_events, .report_acknowledge, .irq
  );

  logic        coef_read_enable = 1'b0;
  logic [5:0]  coef_read_address = 6'd0;
  logic [63:0] coef_read_data;

  coef_ram_64x64 u_coef_ram (
    .clk_write (clk_fab), .coef_write_enable, .coef_write_address, .coef_write_data,
    .coef_write_upper, .clk_read (clk_filters), .coef_read_enable, .coef_read_address,
    .coef_read_data, .scan_mode
  );

  // engine side
  logic       command_new;
  logic [3:0] command_code;
  logic       command_accept;
  logic       command_pending;
  logic       command_act;
  logic       command_active;
  logic       report_in_flight;
  logic       report_hold;
  logic       report_active;
  logic [4:0] status_flags;
  logic [15:0] result_symbol_count;
  logic [10:0] result_llr_words;
  logic [23:0] result_frequency;
  logic [7:0] event_pulses;

  command_handshake_dsp u_command_dsp (
    .clk (clk_control), .clk_free (clk_free), .rst (rst_dsp), .fab_reset (rst_fab_at_dsp),
    .command_request, .command_bits, .command_acknowledge, .command_accepted,
    .setting_sector_words, .setting_eq_coef, .setting_lms_step, .setting_lms_enable,
    .setting_target, .setting_nco_period, .setting_nco_phase, .setting_freq_preload,
    .setting_loop_acq, .setting_loop_trk, .setting_acq_len, .setting_gain_init,
    .setting_dropout_threshold, .setting_dropout_enable, .setting_llr_shift,
    .cfg_sector_words, .cfg_eq_coef, .cfg_lms_step, .cfg_lms_enable, .cfg_target,
    .cfg_nco_period, .cfg_nco_phase, .cfg_freq_preload, .cfg_loop_acq, .cfg_loop_trk,
    .cfg_acq_len, .cfg_gain_init, .cfg_dropout_threshold, .cfg_dropout_enable, .cfg_llr_shift,
    .command_new, .command_code, .command_accept, .command_pending, .command_act,
    .command_active, .report_in_flight, .report_hold
  );

  // stand-ins for the other regions
  logic        capture_arm;
  logic        capture_abort;
  logic        replay_start;
  logic        replay_abort;
  logic        output_clear;
  logic        armed = 1'b0;
  logic        capturing = 1'b0;
  logic        captured = 1'b0;
  logic        capture_done = 1'b0;
  logic        capture_restart = 1'b0;
  logic        capture_aborted = 1'b0;
  logic [11:0] capture_words = 12'd0;
  logic [4:0]  dropout_count = 5'd0;
  logic        dropout_overflow = 1'b0;
  logic        reader_busy = 1'b0;
  logic        phase_error = 1'b0;
  logic        symbol_end = 1'b0;
  logic        llr_valid = 1'b0;
  logic        llr_last = 1'b0;
  logic        replay_written = 1'b0;
  logic        output_pending = 1'b0;
  logic        output_overflow = 1'b0;
  logic [15:0] symbol_count = 16'd0;
  logic [10:0] llr_words = 11'd0;
  logic [23:0] frequency = 24'h00_0000;

  replay_controller u_replay_controller (
    .clk (clk_control), .rst (rst_dsp), .fe_reset (rst_fe_at_dsp),
    .command_new, .command_code, .command_accept, .command_pending, .command_act,
    .command_active, .report_active,
    .capture_arm, .capture_abort, .armed, .capturing, .captured, .capture_done,
    .capture_restart, .capture_aborted, .dropout_overflow,
    .replay_start, .replay_abort, .output_clear, .reader_busy, .phase_error, .symbol_end,
    .llr_valid, .llr_last, .replay_written, .output_pending, .output_overflow, .symbol_count,
    .llr_words, .frequency,
    .status_flags, .result_symbol_count, .result_llr_words, .result_frequency, .event_pulses,
    .enable_capture, .enable_filters, .enable_detector, .enable_output, .enable_control
  );

  status_handshake_dsp u_status_dsp (
    .clk (clk_control), .rst (rst_dsp), .fab_reset (rst_fab_at_dsp), .hold (report_hold),
    .live_flags (status_flags), .live_capture_words (capture_words),
    .live_dropout_count (dropout_count), .live_dropout_overflow (dropout_overflow),
    .result_symbol_count, .result_llr_words, .result_frequency, .event_pulses,
    .report_request, .report_flags, .report_capture_words, .report_dropout_count,
    .report_dropout_overflow, .report_symbol_count, .report_llr_words, .report_frequency,
    .report_events, .report_acknowledge, .report_in_flight, .report_active
  );

  // Capture region stand-in. Words arrive every fourth cycle while feed is set.
  bit          feed = 1'b0;
  int          arms_seen = 0;
  int          capture_aborts_seen = 0;
  int          starts_seen = 0;
  int          replay_aborts_seen = 0;
  int          clears_seen = 0;
  int          setting_mismatches = 0;
  int          sector_mismatches = 0;
  int          replay_length = 300;
  int          detector_delay = 40;
  logic [11:0] sector_target = 12'd0;
  logic [1:0]  word_phase = 2'd0;
  int          read_count = 0;
  logic        fe_reset_q = 1'b0;

  // expected settings at the next START
  logic [99:0] expect_eq_coef;
  logic [31:0] expect_target;
  logic [23:0] expect_nco_period;
  logic [31:0] expect_acq_len;
  logic [2:0]  expect_llr_shift;
  logic [11:0] expect_sector_words;

  always @(posedge clk_capture) begin
    capture_done <= 1'b0;
    capture_aborted <= 1'b0;
    fe_reset_q <= rst_fe_at_dsp;
    word_phase <= word_phase + 2'd1;
    if (rst_dsp) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      captured <= 1'b0;
      capture_words <= 12'd0;
      reader_busy <= 1'b0;
    end else begin
      if (capture_arm) begin
        arms_seen <= arms_seen + 1;
        if (cfg_sector_words != expect_sector_words) begin
          sector_mismatches <= sector_mismatches + 1;
        end
        armed <= 1'b1;
        capturing <= 1'b0;
        captured <= 1'b0;
        capture_words <= 12'd0;
        sector_target <= cfg_sector_words;
      end else if (capture_abort) begin
        capture_aborts_seen <= capture_aborts_seen + 1;
        armed <= 1'b0;
        capturing <= 1'b0;
      end else if (rst_fe_at_dsp && !fe_reset_q && armed) begin
        capture_aborted <= 1'b1;
        armed <= 1'b0;
        capturing <= 1'b0;
      end else if (armed && feed && word_phase == 2'd0) begin
        capturing <= 1'b1;
        capture_words <= capture_words + 12'd1;
        if (capture_words + 12'd1 == sector_target) begin
          armed <= 1'b0;
          capturing <= 1'b0;
          captured <= 1'b1;
          capture_done <= 1'b1;
        end
      end
      if (replay_start) begin
        starts_seen <= starts_seen + 1;
        if (cfg_eq_coef != expect_eq_coef || cfg_target != expect_target
            || cfg_nco_period != expect_nco_period || cfg_acq_len != expect_acq_len
            || cfg_llr_shift != expect_llr_shift) begin
          setting_mismatches <= setting_mismatches + 1;
        end
        reader_busy <= 1'b1;
        read_count <= replay_length;
      end else if (replay_abort) begin
        reader_busy <= 1'b0;
      end else if (reader_busy) begin
        read_count <= read_count - 1;
        if (read_count == 1) begin
          reader_busy <= 1'b0;
        end
      end
    end
  end

  // filters region stand-in
  int filter_count = 0;

  always @(posedge clk_filters) begin
    symbol_end <= 1'b0;
    phase_error <= 1'b0;
    if (rst_dsp || replay_abort) begin
      filter_count <= 0;
    end else if (replay_start) begin
      filter_count <= replay_length + 20;
    end else if (filter_count > 0) begin
      filter_count <= filter_count - 1;
      symbol_end <= filter_count == 1;
      phase_error <= filter_count == 100;
    end
  end

  // detector region stand-in
  int detector_count = 0;

  always @(posedge clk_detector) begin
    llr_valid <= 1'b0;
    llr_last <= 1'b0;
    if (rst_dsp || replay_abort || replay_start) begin
      detector_count <= 0;
    end else if (symbol_end) begin
      detector_count <= detector_delay;
    end else if (detector_count > 0) begin
      detector_count <= detector_count - 1;
      llr_valid <= detector_count == 1;
      llr_last <= detector_count == 1;
    end
  end

  // output region stand-in, drained when the bench sets drain
  bit drain = 1'b0;
  int drain_count = 0;

  always @(posedge clk_output) begin
    replay_written <= 1'b0;
    if (rst_dsp) begin
      output_pending <= 1'b0;
    end else if (output_clear) begin
      clears_seen <= clears_seen + 1;
      output_pending <= 1'b0;
    end else if (replay_start) begin
      output_pending <= 1'b0;
    end else if (llr_valid && llr_last) begin
      replay_written <= 1'b1;
      output_pending <= 1'b1;
      symbol_count <= 16'(replay_length * 2 + 1);
      llr_words <= 11'(replay_length / 16 + 1);
      drain_count <= 20;
    end else if (output_pending && drain) begin
      drain_count <= drain_count - 1;
      if (drain_count == 1) begin
        output_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk_detector) begin
    if (replay_abort) begin
      replay_aborts_seen <= replay_aborts_seen + 1;
    end
  end

  // Count the controller pulses on the ungated branch. A pulse left high by a stopped control
  // clock is counted more than once, and so is caught. A pulse that meets the engine reset is
  // dropped by both ends.
  int arms_sent = 0;
  int capture_aborts_sent = 0;
  int starts_sent = 0;
  int replay_aborts_sent = 0;
  int clears_sent = 0;

  always @(posedge clk_free) begin
    if (!rst_dsp) begin
      arms_sent <= arms_sent + int'(capture_arm);
      capture_aborts_sent <= capture_aborts_sent + int'(capture_abort);
      starts_sent <= starts_sent + int'(replay_start);
      replay_aborts_sent <= replay_aborts_sent + int'(replay_abort);
      clears_sent <= clears_sent + int'(output_clear);
    end
  end

  // AHB-Lite response rules
  logic error_first = 1'b0;
  int   protocol_errors = 0;

  always @(negedge clk_fab) begin
    if (owned) begin
      if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        protocol_errors <= protocol_errors + 1;
        $display("FAIL at %0t ps: ERROR response not completed in its second cycle", $time);
      end
      if (!error_first && ahb_hresp && ahb_hreadyout) begin
        protocol_errors <= protocol_errors + 1;
        $display("FAIL at %0t ps: one-cycle ERROR response", $time);
      end
      error_first <= ahb_hresp && !ahb_hreadyout;
    end else begin
      error_first <= 1'b0;
    end
  end

  // bus transfers
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;
  int worst_command_wait = 0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic response, output logic [31:0] read,
                          output int waits);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge clk_fab);
    while (!ahb_hready) begin
      @(negedge clk_fab);
    end
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    waits = 0;
    @(negedge clk_fab);
    while (!ahb_hready) begin
      waits++;
      @(negedge clk_fab);
    end
    response = ahb_hresp;
    read = ahb_hrdata;
    @(posedge clk_fab);
    #1;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data,
                            input logic expect_response, input string what);
    logic        response;
    logic [31:0] read;
    int          waits;
    transfer(1'b1, address, data, 3'd2, response, read, waits);
    check(response == expect_response,
          $sformatf("%s: write 0x%03h got %s", what, address, response ? "ERROR" : "OKAY"));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    logic response;
    int   waits;
    transfer(1'b0, address, 32'd0, 3'd2, response, data, waits);
    check(response == OKAY && waits == 0,
          $sformatf("read 0x%03h: response %0d after %0d waits", address, response, waits));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read_word(address, data);
    check(data == value, $sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, address,
                                   data, value));
  endtask

  task automatic command(input logic [3:0] bits, input logic expect_response, input string what);
    logic        response;
    logic [31:0] read;
    int          waits;
    transfer(1'b1, 12'h004, {28'd0, bits}, 3'd2, response, read, waits);
    if (waits > worst_command_wait) begin
      worst_command_wait = waits;
    end
    check(response == expect_response,
          $sformatf("%s: command %04b got %s after %0d waits", what, bits,
                    response ? "ERROR" : "OKAY", waits));
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
    #1;
  endtask

  // wait until STATUS shows a value under a mask
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int          tries;
    tries = 0;
    read_word(12'h008, data);
    while ((data & mask) != value && tries < 400) begin
      fab_cycles(4);
      read_word(12'h008, data);
      tries++;
    end
    check((data & mask) == value,
          $sformatf("%s: STATUS 0x%02h, expected 0x%02h under 0x%02h", what, data, value, mask));
  endtask

  task automatic expect_irq(input logic [31:0] bits, input string what);
    logic [31:0] data;
    int          tries;
    tries = 0;
    read_word(12'h00C, data);
    while ((data & bits) != bits && tries < 100) begin
      fab_cycles(4);
      read_word(12'h00C, data);
      tries++;
    end
    check((data & bits) == bits, $sformatf("%s: IRQ_STATUS 0x%03h lacks 0x%03h", what, data, bits));
    write_word(12'h00C, bits, OKAY, "clear IRQ_STATUS");
  endtask

  task automatic clear_irq();
    write_word(12'h00C, 32'h3FF, OKAY, "clear IRQ_STATUS");
  endtask

  // registers: offset, reset value and writable bits
  typedef struct {
    logic [11:0] offset;
    logic [31:0] reset;
    logic [31:0] writable;
  } register_t;

  register_t registers[$];

  initial begin
    registers.push_back('{12'h000, 32'h4254_0001, 32'h0});
    registers.push_back('{12'h004, 32'h0, 32'h0});
    registers.push_back('{12'h008, 32'h0, 32'h0});
    registers.push_back('{12'h00C, 32'h0, 32'h0});
    registers.push_back('{12'h010, 32'h0, 32'h3FF});
    registers.push_back('{12'h014, 32'd2560, 32'hFFF});
    registers.push_back('{12'h018, 32'h0, 32'h0});
    registers.push_back('{12'h01C, 32'h0, 32'h0});
    registers.push_back('{12'h020, 32'h0, 32'h0});
    registers.push_back('{12'h024, 32'h0, 32'h0});
    registers.push_back('{12'h028, 32'h0, 32'h0});
    for (int k = 0; k < 10; k++) begin
      registers.push_back('{12'h040 + 12'(4 * k), {22'd0, EQ_COEF_RESET[10*k +: 10]}, 32'h3FF});
    end
    registers.push_back('{12'h068, 32'h0, 32'h1FF});
    registers.push_back('{12'h06C, TARGET_RESET, 32'hFFFF_FFFF});
    registers.push_back('{12'h070, 32'h0010_CCCD, 32'hFF_FFFF});
    registers.push_back('{12'h074, 32'h0008_0000, 32'hFF_FFFF});
    registers.push_back('{12'h078, 32'h0, 32'hFF_FFFF});
    registers.push_back('{12'h07C, {8'd0, LOOP_ACQ_RESET}, 32'hFF_FFFF});
    registers.push_back('{12'h080, {8'd0, LOOP_TRK_RESET}, 32'hFF_FFFF});
    registers.push_back('{12'h084, ACQ_LEN_RESET, 32'hFFFF_FFFF});
    registers.push_back('{12'h088, {20'd0, GAIN_INIT_RESET}, 32'hFFF});
    registers.push_back('{12'h08C, 32'h0, 32'h1_03FF});
    registers.push_back('{12'h090, {29'd0, LLR_SHIFT_RESET}, 32'h7});
    registers.push_back('{12'h400, 32'h0, 32'h0});
    registers.push_back('{12'h5FC, 32'h0, 32'h0});
  end

  task automatic check_reset_values(input string what);
    foreach (registers[i]) begin
      expect_read(registers[i].offset, registers[i].reset, what);
    end
  endtask

  // program distinct settings and remember what START must copy
  task automatic program_settings(input int variant);
    for (int k = 0; k < 10; k++) begin
      logic [9:0] tap;
      tap = 10'(37 * k + 11 * variant + 5);
      write_word(12'h040 + 12'(4 * k), {22'd0, tap}, OKAY, "write EQ_COEF");
      expect_eq_coef[10*k +: 10] = tap;
    end
    expect_target = 32'h0120_4040 + 32'(variant);
    expect_nco_period = 24'h10_CCCD + 24'(variant);
    expect_acq_len = 32'h0100_0200 + 32'(variant);
    expect_llr_shift = 3'(variant + 1);
    write_word(12'h06C, expect_target, OKAY, "write TARGET");
    write_word(12'h070, {8'd0, expect_nco_period}, OKAY, "write NCO_PERIOD");
    write_word(12'h084, expect_acq_len, OKAY, "write ACQ_LEN");
    write_word(12'h090, {29'd0, expect_llr_shift}, OKAY, "write DETECTOR");
  endtask

  task automatic set_sector(input int words);
    expect_sector_words = 12'(words);
    write_word(12'h014, words, OKAY, "write SECTOR_WORDS");
  endtask

  // capture one sector and leave it held
  task automatic capture_sector();
    feed = 1'b1;
    command(4'b0001, OKAY, "ARM for a sector");
    expect_irq(32'h001, "CAPTURE_DONE");
    wait_status(32'h7, 32'h4, "sector held");
    feed = 1'b0;
  endtask

  // run one replay to its end and drain it
  task automatic replay_sector(input string what);
    command(4'b0010, OKAY, what);
    expect_irq(32'h002, {what, " REPLAY_DONE"});
    wait_status(32'h18, 32'h10, {what, " ends with words unread"});
    drain = 1'b1;
    wait_status(32'h10, 32'h00, {what, " drained"});
    drain = 1'b0;
  endtask

  // compare the pulse counts at both ends
  task automatic check_pulses(input string what);
    fab_cycles(2);
    check(arms_sent == arms_seen && capture_aborts_sent == capture_aborts_seen
          && starts_sent == starts_seen && replay_aborts_sent == replay_aborts_seen
          && clears_sent == clears_seen,
          $sformatf("%s: pulses sent/seen arm %0d/%0d abort %0d/%0d start %0d/%0d stop %0d/%0d clear %0d/%0d",
                    what, arms_sent, arms_seen, capture_aborts_sent, capture_aborts_seen,
                    starts_sent, starts_seen, replay_aborts_sent, replay_aborts_seen, clears_sent,
                    clears_seen));
    check(setting_mismatches == 0 && sector_mismatches == 0,
          $sformatf("%s: %0d setting and %0d sector length mismatches at the units", what,
                    setting_mismatches, sector_mismatches));
    check(protocol_errors == 0, $sformatf("%s: %0d AHB response errors", what, protocol_errors));
  endtask

  // bring the engine back to idle with nothing held
  task automatic settle(input string what);
    feed = 1'b0;
    fab_cycles(30);
    command(4'b0100, OKAY, {what, ": ABORT to settle"});
    command(4'b1000, OKAY, {what, ": CLEAR to settle"});
    wait_status(32'h7F, captured ? 32'h04 : 32'h00, {what, ": settled"});
    clear_irq();
  endtask

  // pulse one reset pin low for a number of its clock cycles
  task automatic pulse_fab_reset(input int cycles);
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b0;
    repeat (cycles) @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b1;
  endtask

  task automatic pulse_dsp_reset(input int cycles);
    @(posedge clk_dsp);
    #1;
    rst_dsp_n = 1'b0;
    repeat (cycles) @(posedge clk_dsp);
    #1;
    rst_dsp_n = 1'b1;
  endtask

  // run a command and cut it off with a reset after a random delay
  task automatic command_under_reset(input logic [3:0] bits, input bit fab, output logic response);
    logic [31:0] read;
    int          waits;
    int          delay;
    bit          done;
    done = 1'b0;
    delay = int'($urandom_range(14 * fab_period));
    fork
      begin
        transfer(1'b1, 12'h004, {28'd0, bits}, 3'd2, response, read, waits);
        done = 1'b1;
      end
      begin
        #(delay);
        if (fab) begin
          pulse_fab_reset(1 + int'($urandom_range(3)));
        end else begin
          pulse_dsp_reset(1 + int'($urandom_range(12)));
        end
      end
    join
    check(done, "transfer under reset completed");
  endtask

  initial begin
    logic [31:0] data;
    logic        response;
    logic [31:0] read;
    int          waits;
    int          arms_before;
    int          cycles;
    int          okay_count;

    // power up with every reset low
    #20000;
    rst_fab_n = 1'b1;
    #3000;
    rst_dsp_n = 1'b1;
    #2000;
    rst_fe_n = 1'b1;
    fab_cycles(30);

    $display("test: reset values");
    check_reset_values("after power-up");

    $display("test: register access");
    foreach (registers[i]) begin
      if (registers[i].offset != 12'h004) begin
        write_word(registers[i].offset, 32'hFFFF_FFFF, OKAY, "write ones");
        expect_read(registers[i].offset,
                    registers[i].writable != 0 || registers[i].offset == 12'h00C
                      ? registers[i].writable : registers[i].reset, "ones read back");
        write_word(registers[i].offset, 32'h0, OKAY, "write zeros");
        expect_read(registers[i].offset,
                    registers[i].writable != 0 || registers[i].offset == 12'h00C
                      ? 32'h0 : registers[i].reset, "zeros read back");
        write_word(registers[i].offset, 32'h5A5A_A5A5, OKAY, "write pattern");
        expect_read(registers[i].offset,
                    registers[i].writable != 0 || registers[i].offset == 12'h00C
                      ? 32'h5A5A_A5A5 & registers[i].writable : registers[i].reset,
                    "pattern read back");
        if (registers[i].writable != 0) begin
          write_word(registers[i].offset, registers[i].reset, OKAY, "restore");
        end
      end
    end
    check_reset_values("after restore");

    $display("test: bus errors");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] unmapped;
      unmapped = i == 0 ? 12'h02C : i == 1 ? 12'h03C : i == 2 ? 12'h094
               : i == 3 ? 12'h3FC : i == 4 ? 12'h600 : 12'hFFC;
      transfer(1'b0, unmapped, 32'd0, 3'd2, response, read, waits);
      check(response == ERROR && waits == 1, $sformatf("unmapped read 0x%03h", unmapped));
      transfer(1'b1, unmapped, 32'd1, 3'd2, response, read, waits);
      check(response == ERROR && waits == 1, $sformatf("unmapped write 0x%03h", unmapped));
    end
    transfer(1'b0, 12'h000, 32'd0, 3'd0, response, read, waits);
    check(response == ERROR, "byte read");
    transfer(1'b1, 12'h014, 32'd7, 3'd1, response, read, waits);
    check(response == ERROR, "halfword write");
    transfer(1'b0, 12'h016, 32'd0, 3'd2, response, read, waits);
    check(response == ERROR, "unaligned read");
    transfer(1'b1, 12'h402, 32'd0, 3'd2, response, read, waits);
    check(response == ERROR, "unaligned coefficient write");
    expect_read(12'h014, 32'd2560, "SECTOR_WORDS untouched by errors");
    command(4'b0000, ERROR, "no command bit");
    command(4'b0011, ERROR, "two command bits");
    command(4'b1111, ERROR, "every command bit");
    expect_read(12'h00C, 32'h0, "malformed commands are not refusals");

    $display("test: commands while idle");
    command(4'b0010, ERROR, "START with nothing captured");
    write_word(12'h010, 32'h020, OKAY, "enable REFUSED");
    fab_cycles(2);
    check(irq == 1'b1, "irq follows REFUSED");
    expect_irq(32'h020, "REFUSED");
    fab_cycles(2);
    check(irq == 1'b0, "irq falls when cleared");
    write_word(12'h010, 32'h000, OKAY, "disable interrupts");
    command(4'b1000, OKAY, "CLEAR while idle");
    command(4'b0100, OKAY, "ABORT while idle");
    expect_read(12'h00C, 32'h0, "no events from idle commands");

    $display("test: capture");
    set_sector(20);
    command(4'b0001, OKAY, "ARM");
    wait_status(32'h7, 32'h1, "ARMED");
    command(4'b0010, ERROR, "START while armed");
    command(4'b0100, OKAY, "ABORT while armed");
    expect_irq(32'h024, "CAPTURE_ABORTED and REFUSED");
    wait_status(32'h7F, 32'h0, "abort disarms");
    capture_sector();
    expect_read(12'h018, 32'd20, "CAPTURE_WORDS");

    $display("test: replay");
    program_settings(1);
    write_word(12'h408, 32'h1122_3344, OKAY, "coefficient write while idle");
    command(4'b0010, OKAY, "START");
    write_word(12'h40C, 32'h5566_7788, ERROR, "coefficient write in the START cycle window");
    command(4'b0001, ERROR, "ARM during replay");
    command(4'b0010, ERROR, "START during replay");
    command(4'b1000, ERROR, "CLEAR during replay");
    wait_status(32'h0C, 32'h0C, "REPLAYING");
    write_word(12'h40C, 32'h5566_7788, ERROR, "coefficient write during replay");
    write_word(12'h06C, 32'h0000_1234, OKAY, "setting write during replay");
    expect_irq(32'h002, "REPLAY_DONE");
    expect_irq(32'h040, "PHASE_ERROR");
    expect_read(12'h01C, 32'(replay_length * 2 + 1), "SYMBOL_COUNT");
    expect_read(12'h020, 32'(replay_length / 16 + 1), "LLR_WORDS");
    wait_status(32'h1C, 32'h14, "replay ends with words unread");
    command(4'b0010, ERROR, "START with words unread");
    write_word(12'h40C, 32'h5566_7788, OKAY, "coefficient write after the replay");
    fab_cycles(3);
    check(u_coef_ram.u_macro.memory[1] == 64'h5566_7788_1122_3344, "coefficient halves written");
    command(4'b1000, OKAY, "CLEAR with words unread");
    wait_status(32'h1C, 32'h04, "CLEAR discards the words");
    program_settings(2);
    command(4'b0010, OKAY, "START again");
    fab_cycles(20);
    command(4'b0100, OKAY, "ABORT during replay");
    expect_irq(32'h100, "REPLAY_ABORTED");
    wait_status(32'h1C, 32'h04, "abort ends the replay and keeps the sector");
    program_settings(3);
    replay_sector("third replay");
    check_pulses("after the replays");
    if (nominal) begin
      check(worst_command_wait <= 12,
            $sformatf("COMMAND wait of %0d clk_fab cycles at nominal clocks", worst_command_wait));
    end
    $display("worst COMMAND wait %0d clk_fab cycles", worst_command_wait);
    settle("replay");

    $display("test: fabric reset in mid-command");
    set_sector(2560);
    okay_count = 0;
    for (int trial = 0; trial < 12; trial++) begin
      expect_sector_words = 12'd2560;
      arms_before = arms_seen;
      command_under_reset(4'b0001, 1'b1, response);
      fab_cycles(40);
      check(arms_seen - arms_before <= 1, $sformatf("fabric reset trial %0d: ARM ran %0d times",
                                               trial, arms_seen - arms_before));
      if (response == OKAY) begin
        okay_count++;
        check(arms_seen - arms_before == 1, $sformatf("fabric reset trial %0d: OKAY but no ARM", trial));
      end
      wait_status(32'h7F, {29'd0, captured, capturing, armed},
                  $sformatf("fabric reset trial %0d: status", trial));
      settle($sformatf("fabric reset trial %0d", trial));
    end
    $display("%0d of 12 cut-off commands completed OKAY", okay_count);
    check_reset_values("after the fabric resets");
    check_pulses("after the fabric resets");

    $display("test: engine reset in mid-command");
    for (int trial = 0; trial < 12; trial++) begin
      arms_before = arms_seen;
      command_under_reset(4'b0001, 1'b0, response);
      fab_cycles(40);
      check(arms_seen - arms_before <= 1, $sformatf("engine reset trial %0d: ARM ran %0d times",
                                               trial, arms_seen - arms_before));
      wait_status(32'h7F, {29'd0, captured, capturing, armed},
                  $sformatf("engine reset trial %0d: status", trial));
      settle($sformatf("engine reset trial %0d", trial));
    end
    check_pulses("after the engine resets");

    $display("test: front-end reset during capture");
    set_sector(200);
    feed = 1'b1;
    command(4'b0001, OKAY, "ARM");
    wait_status(32'h3, 32'h3, "capturing");
    @(posedge clk_fe);
    #1;
    rst_fe_n = 1'b0;
    repeat (3) @(posedge clk_fe);
    #1;
    rst_fe_n = 1'b1;
    expect_irq(32'h004, "CAPTURE_ABORTED on rst_fe_n");
    wait_status(32'h7, 32'h0, "front-end reset disarms");
    settle("front-end reset");

    $display("test: resets during status reports");
    for (int trial = 0; trial < 8; trial++) begin
      feed = 1'b1;
      command(4'b0001, OKAY, "ARM for a long capture");
      fab_cycles(5 + int'($urandom_range(60)));
      if (trial % 2 == 0) begin
        pulse_fab_reset(1 + int'($urandom_range(3)));
        fab_cycles(4);
        set_sector(200);
      end else begin
        pulse_dsp_reset(1 + int'($urandom_range(12)));
      end
      expect_sector_words = 12'd200;
      fab_cycles(100 + int'($urandom_range(200)));
      feed = 1'b0;
      fab_cycles(40);
      wait_status(32'h7F, {29'd0, captured, capturing, armed},
                  $sformatf("status report trial %0d", trial));
      expect_read(12'h018, {20'd0, capture_words}, $sformatf("status report trial %0d: words",
                                                             trial));
      settle($sformatf("status report trial %0d", trial));
    end
    check_pulses("after the status resets");

    $display("test: first access after each reset");
    set_sector(20);
    expect_sector_words = 12'd2560;
    arms_before = arms_seen;
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b0;
    fab_cycles(4);
    rst_fab_n = 1'b1;
    transfer(1'b1, 12'h004, 32'h1, 3'd2, response, read, waits);
    check(response == OKAY && waits >= 2, $sformatf("COMMAND in the first cycle after rst_fab_n: %0d after %0d waits",
                                                    response, waits));
    fab_cycles(10);
    check(arms_seen - arms_before == 1, "ARM after rst_fab_n ran once");
    settle("first access after rst_fab_n");
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b0;
    fab_cycles(3);
    rst_fab_n = 1'b1;
    transfer(1'b0, 12'h000, 32'h0, 3'd2, response, read, waits);
    check(response == OKAY && read == 32'h4254_0001 && waits >= 2,
          "ID read in the first cycle after rst_fab_n");
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b0;
    fork
      transfer(1'b1, 12'h014, 32'd77, 3'd2, response, read, waits);
      begin
        fab_cycles(3);
        rst_fab_n = 1'b1;
      end
    join
    check(response == OKAY, "setting write while rst_fab_n is low completes after the reset");
    expect_read(12'h014, 32'd77, "setting write while rst_fab_n is low takes effect after the reset");
    transfer(1'b1, 12'h014, 32'd2560, 3'd2, response, read, waits);

    arms_before = arms_seen;
    @(posedge clk_fab);
    #1;
    rst_dsp_n = 1'b0;
    fab_cycles(3);
    rst_dsp_n = 1'b1;
    fork
      command(4'b0001, ERROR, "COMMAND in the first cycle after rst_dsp_n");
      begin
        cycles = 0;
        while (rst_dsp_at_fab) begin
          @(posedge clk_fab);
          cycles++;
        end
      end
    join
    check(cycles <= 8, $sformatf("engine reset seen for %0d clk_fab cycles after rst_dsp_n rose",
                                 cycles));
    expect_irq(32'h200, "ENGINE_RESET");
    fab_cycles(10);
    check(arms_seen == arms_before, "no ARM from the refused COMMAND");
    command(4'b0001, OKAY, "ARM once the engine is out of reset");
    settle("first access after rst_dsp_n");

    arms_before = arms_seen;
    @(posedge clk_fab);
    #1;
    rst_fe_n = 1'b0;
    fab_cycles(3);
    rst_fe_n = 1'b1;
    command(4'b0001, OKAY, "COMMAND in the first cycle after rst_fe_n");
    fab_cycles(10);
    check(arms_seen - arms_before == 1, "ARM after rst_fe_n ran once");
    settle("first access after rst_fe_n");
    check_pulses("at the end");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control unit tests failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
