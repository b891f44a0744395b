// Blesbok-ITR top-level testbench

`timescale 1ns/1ps

module blesbok_itr_tb;

  import blesbok_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_SECTOR_WORDS = 12'h014;
  localparam logic [11:0] REG_CAPTURE_WORDS = 12'h018;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h01C;
  localparam logic [11:0] REG_LLR_WORDS = 12'h020;
  localparam logic [11:0] REG_DROPOUT_MAP = 12'h024;
  localparam logic [11:0] REG_FREQ_STATUS = 12'h028;
  localparam logic [11:0] REG_EQ_COEF0 = 12'h040;
  localparam logic [11:0] REG_LMS_CTRL = 12'h068;
  localparam logic [11:0] REG_TARGET = 12'h06C;
  localparam logic [11:0] REG_NCO_PERIOD = 12'h070;
  localparam logic [11:0] REG_NCO_PHASE = 12'h074;
  localparam logic [11:0] REG_FREQ_PRELOAD = 12'h078;
  localparam logic [11:0] REG_LOOP_ACQ = 12'h07C;
  localparam logic [11:0] REG_LOOP_TRK = 12'h080;
  localparam logic [11:0] REG_ACQ_LEN = 12'h084;
  localparam logic [11:0] REG_GAIN_INIT = 12'h088;
  localparam logic [11:0] REG_DROPOUT_CTRL = 12'h08C;
  localparam logic [11:0] REG_DETECTOR = 12'h090;
  localparam logic [11:0] REG_COEF_BASE = 12'h400;

  // COMMAND values
  localparam logic [31:0] CMD_ARM = 32'h1;
  localparam logic [31:0] CMD_START = 32'h2;
  localparam logic [31:0] CMD_ABORT = 32'h4;
  localparam logic [31:0] CMD_CLEAR = 32'h8;

  // STATUS bits
  localparam int ST_ARMED = 0;
  localparam int ST_CAPTURING = 1;
  localparam int ST_CAPTURED = 2;
  localparam int ST_REPLAYING = 3;
  localparam int ST_OUTPUT_PENDING = 4;
  localparam int ST_ENGINE_RESET = 5;
  localparam int ST_BUSY = 6;

  // IRQ_STATUS bits
  localparam int IRQ_CAPTURE_DONE = 0;
  localparam int IRQ_REPLAY_DONE = 1;
  localparam int IRQ_CAPTURE_ABORTED = 2;
  localparam int IRQ_CAPTURE_RESTART = 3;
  localparam int IRQ_DROPOUT_OVERFLOW = 4;
  localparam int IRQ_REFUSED = 5;
  localparam int IRQ_PHASE_ERROR = 6;
  localparam int IRQ_OUTPUT_OVERFLOW = 7;
  localparam int IRQ_REPLAY_ABORTED = 8;
  localparam int IRQ_ENGINE_RESET = 9;
  localparam logic [31:0] IRQ_ALL = 32'h3FF;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Allow a COMMAND write 12 cycles for the engine, 8 for the previous
  // handshake and 20 for a status report in flight, which has no stated bound.
  localparam int COMMAND_WAIT_MAX = 40;
  localparam int SETTING_WAIT_MAX = 8;
  localparam int ENGINE_RESET_SEEN_MAX = 8;

  localparam longint REPLAY_CYCLES_MAX = 41128;

  // clocks and resets

  real dsp_period = 0.888;
  real dsp_period_nominal = 0.888;
  real fe_period = 4.0;
  real fab_period = 3.333;

  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // Start the three clocks at unrelated phases, because they are
  // asynchronous in the SoC.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      dsp_period = period;
      dsp_period_nominal = period;
    end
    #0.13;
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    #0.71;
    forever #(fe_period / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    #1.29;
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  longint dsp_cycle = 0;
  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // design and agents

  logic         fe_valid;
  logic         fe_sector_start;
  logic         fe_dropout;
  logic [127:0] fe_data;
  logic         llr_valid;
  logic         llr_ready;
  logic         llr_last;
  logic [127:0] llr_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  blesbok_itr dut (
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .fe_valid(fe_valid),
    .fe_sector_start(fe_sector_start),
    .fe_dropout(fe_dropout),
    .fe_data(fe_data),
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  ahb_lite_master u_ahb (
    .clk(clk_fab),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  sample_bus_driver u_samples (
    .clk(clk_fe),
    .valid(fe_valid),
    .sector_start(fe_sector_start),
    .dropout(fe_dropout),
    .data(fe_data)
  );

  llr_stream_sink u_sink (
    .clk(clk_dsp),
    .valid(llr_valid),
    .last(llr_last),
    .data(llr_data),
    .ready(llr_ready),
    .cycle(dsp_cycle)
  );

  // Note the clk_dsp cycle in which a COMMAND write's address phase is
  // taken. The replay cycle figure counts from there.
  longint command_cycle = 0;
  always @(posedge clk_fab) begin
    if (ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hwrite && ahb_hready && ahb_haddr == REG_COMMAND) begin
      command_cycle <= dsp_cycle;
    end
  end

  // reporting

  int    errors = 0;
  string test_name = "workload";
  real   watchdog_ns = 100000.0;

  function automatic void note(input string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("%10.1f ns  CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endfunction

  task automatic finish_test();
    int total;
    total = errors + u_ahb.protocol_errors + u_sink.protocol_errors;
    note($sformatf("%s: %0d check failures (%0d bus, %0d stream)", test_name, total,
                   u_ahb.protocol_errors, u_sink.protocol_errors));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop a run that hangs
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns, bus at 0x%03h with ahb_hreadyout %0b",
                       test_name, watchdog_ns, ahb_haddr, ahb_hreadyout));
        finish_test();
      end
    end
  end

  // register access

  task automatic do_reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    u_ahb.write(address, data, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
    end
  endtask

  task automatic do_reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    u_ahb.read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
    if (u_ahb.op_waits[0] != 0) begin
      fail($sformatf("read of 0x%03h took %0d wait states", address, u_ahb.op_waits[0]));
    end
  endtask

  task automatic do_expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    do_reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic do_expect_error_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic error;
    u_ahb.write(address, data, error);
    if (!error) begin
      fail($sformatf("%s: write to 0x%03h ended OKAY, expected ERROR", what, address));
    end
  endtask

  task automatic do_setting_write(input logic [11:0] address, input logic [31:0] data);
    do_reg_write(address, data);
    if (u_ahb.op_waits[0] > SETTING_WAIT_MAX) begin
      fail($sformatf("setting write to 0x%03h waited %0d cycles", address, u_ahb.op_waits[0]));
    end
  endtask

  int command_longest_wait = 0;
  int command_wait_limit = COMMAND_WAIT_MAX;

  // write COMMAND and check the engine's answer
  task automatic do_command(input logic [31:0] value, input logic accept, input string what);
    logic error;
    u_ahb.write(REG_COMMAND, value, error);
    if (u_ahb.op_waits[0] > command_longest_wait) begin
      command_longest_wait = u_ahb.op_waits[0];
    end
    if (u_ahb.op_waits[0] > command_wait_limit) begin
      fail($sformatf("%s: COMMAND write waited %0d cycles", what, u_ahb.op_waits[0]));
    end
    if (accept && error) begin
      fail($sformatf("%s: COMMAND 0x%0h refused, expected accepted", what, value));
    end
    if (!accept && !error) begin
      fail($sformatf("%s: COMMAND 0x%0h accepted, expected refused", what, value));
    end
  endtask

  task automatic do_read_status(output logic [31:0] status);
    do_reg_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the masked bits match, reading every few cycles.
  task automatic do_wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_ns;
    do_read_status(status);
    while ((status & mask) !== value && $realtime < deadline) begin
      repeat (4) @(posedge clk_fab);
      do_read_status(status);
    end
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, status, value, mask));
    end
  endtask

  // Poll IRQ_STATUS until every given bit is set, then clear those bits.
  task automatic do_wait_irq(input logic [31:0] bits, input real limit_ns, input string what);
    logic [31:0] pending;
    real deadline;
    deadline = $realtime + limit_ns;
    do_reg_read(REG_IRQ_STATUS, pending);
    while ((pending & bits) !== bits && $realtime < deadline) begin
      repeat (16) @(posedge clk_fab);
      do_reg_read(REG_IRQ_STATUS, pending);
    end
    if ((pending & bits) !== bits) begin
      fail($sformatf("%s: IRQ_STATUS 0x%03h after %0.0f ns, expected bits 0x%03h", what, pending, limit_ns, bits));
    end
    do_reg_write(REG_IRQ_STATUS, bits);
  endtask

  task automatic do_expect_irq_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] pending;
    do_reg_read(REG_IRQ_STATUS, pending);
    if ((pending & mask) !== (expected & mask)) begin
      fail($sformatf("%s: IRQ_STATUS 0x%03h, expected 0x%03h under mask 0x%03h", what, pending, expected, mask));
    end
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic fe_cycles(input int count);
    repeat (count) @(posedge clk_fe);
  endtask

  // Slow clk_dsp for part of a run, so that the engine falls behind the sample
  // bus. The engine then answers a COMMAND write over 20 times later.
  localparam real DSP_PERIOD_SLOW = 20.0;
  localparam int COMMAND_WAIT_SLOW = 400;

  task automatic set_dsp_slow(input logic slow);
    dsp_period = slow ? DSP_PERIOD_SLOW : dsp_period_nominal;
    command_wait_limit = slow ? COMMAND_WAIT_SLOW : COMMAND_WAIT_MAX;
    dsp_cycles(2);
    note($sformatf("clk_dsp period now %0.3f ns", dsp_period));
  endtask

  // test cases

  localparam int SETTINGS_MAX = 64;
  localparam int TABLES = 2;
  localparam int BUS_WORDS_MAX = CAPTURE_WORDS_MAX + 64;
  string case_dir = "tests/cases";

  // The known_bits case settles in its first 16 symbols, so its signs are
  // checked from symbol 16 on.
  localparam int KNOWN_BITS_SETTLED = 16;

  logic [127:0] case_words [BUS_WORDS_MAX];
  logic [3:0]   case_flags [BUS_WORDS_MAX];
  int           case_word_count = 0;
  logic [31:0]  case_registers [2 * SETTINGS_MAX];
  int           case_setting_count = 0;
  logic [63:0]  case_coef [TABLES * 64];
  logic [127:0] case_llr [TABLES * OUTPUT_WORDS_MAX];
  logic [31:0]  case_expected [TABLES * 8];
  logic [31:0]  case_bits [OUTPUT_WORDS_MAX];

  // expected.hex lines
  localparam int EXPECT_SYMBOLS = 0;
  localparam int EXPECT_LLR_WORDS = 1;
  localparam int EXPECT_FREQ = 2;
  localparam int EXPECT_IRQ = 3;
  localparam int EXPECT_DROPOUT_MAP = 4;
  localparam int EXPECT_CAPTURE_WORDS = 5;

  function automatic logic [31:0] case_result(input int table_index, input int item);
    return case_expected[8 * table_index + item];
  endfunction

  function automatic int expected_llr_words(input int table_index);
    return int'(case_expected[8 * table_index + EXPECT_LLR_WORDS]);
  endfunction

  function automatic logic [127:0] expected_llr(input int table_index, input int word);
    return case_llr[OUTPUT_WORDS_MAX * table_index + word];
  endfunction

  // Fail the run on a missing case file: a run without its expected
  // results must never pass.
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_test();
    end
    $fclose(handle);
  endtask

  // Load the expected results and coefficient table of one case folder as
  // table 0 or 1.
  task automatic load_table(input string name, input int table_index);
    string folder;
    folder = {case_dir, "/", name};
    require_file({folder, "/coef.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/expected_llr.hex"});
    for (int i = 0; i < 8; i++) begin
      case_expected[8 * table_index + i] = '0;
    end
    $readmemh({folder, "/coef.hex"}, case_coef, 64 * table_index, 64 * table_index + 63);
    $readmemh({folder, "/expected.hex"}, case_expected, 8 * table_index, 8 * table_index + 5);
    $readmemh({folder, "/expected_llr.hex"}, case_llr, OUTPUT_WORDS_MAX * table_index,
              OUTPUT_WORDS_MAX * table_index + expected_llr_words(table_index) - 1);
    note($sformatf("case %s: %0d symbols in %0d LLR words, FREQ_STATUS 0x%06h", name,
                   case_result(table_index, EXPECT_SYMBOLS), expected_llr_words(table_index),
                   case_result(table_index, EXPECT_FREQ)));
  endtask

  // Load the bus words, flags and register writes of a case, and its
  // results as table 0. The flags are filled with a value that the file
  // never holds, to count its lines.
  task automatic load_case(input string name);
    string folder;
    folder = {case_dir, "/", name};
    require_file({folder, "/words.hex"});
    require_file({folder, "/flags.hex"});
    require_file({folder, "/registers.hex"});
    for (int i = 0; i < BUS_WORDS_MAX; i++) begin
      case_flags[i] = 4'hF;
    end
    for (int i = 0; i < 2 * SETTINGS_MAX; i++) begin
      case_registers[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/flags.hex"}, case_flags);
    $readmemh({folder, "/registers.hex"}, case_registers);
    case_word_count = 0;
    while (case_word_count < BUS_WORDS_MAX && case_flags[case_word_count] != 4'hF) begin
      case_word_count++;
    end
    case_setting_count = 0;
    while (case_setting_count < SETTINGS_MAX && case_registers[2 * case_setting_count] != 32'hFFFF_FFFF) begin
      case_setting_count++;
    end
    $readmemh({folder, "/words.hex"}, case_words, 0, case_word_count - 1);
    check(case_word_count > 0 && case_setting_count > 0, $sformatf("case %s: no words or registers", name));
    note($sformatf("case %s: %0d bus words, %0d register writes", name, case_word_count, case_setting_count));
    load_table(name, 0);
    if (name == "known_bits") begin
      require_file({folder, "/expected_bits.hex"});
      $readmemh({folder, "/expected_bits.hex"}, case_bits, 0, (case_result(0, EXPECT_SYMBOLS) + 31) / 32 - 1);
    end
  endtask

  task automatic write_settings();
    for (int i = 0; i < case_setting_count; i++) begin
      setting_write(case_registers[2 * i][11:0], case_registers[2 * i + 1]);
    end
  endtask

  task automatic write_coef_table(input int table_index);
    for (int p = 0; p < 64; p++) begin
      reg_write(REG_COEF_BASE + 12'(8 * p), case_coef[64 * table_index + p][31:0]);
      reg_write(REG_COEF_BASE + 12'(8 * p + 4), case_coef[64 * table_index + p][63:32]);
    end
  endtask

  // capture

  int gap_percent = 10;

  task automatic send_junk(input int count, input logic with_start);
    for (int i = 0; i < count; i++) begin
      u_samples.send({$urandom(), $urandom(), $urandom(), $urandom()}, with_start && i == 0, 1'(i & 1));
    end
  endtask

  // drive case words with their flags
  task automatic send_words(input int first, input int last);
    for (int w = first; w <= last; w++) begin
      u_samples.send(case_words[w], case_flags[w][0], case_flags[w][1]);
    end
  endtask

  // Wait for STATUS.ARMED and then a few clk_fe cycles, so that the armed
  // level has crossed to the sample port before the sector start arrives.
  task automatic arm_capture();
    command(CMD_ARM, 1'b1, "ARM");
    wait_status(32'h1 << ST_ARMED, 32'h1 << ST_ARMED, 200.0, "ARM");
    fe_cycles(4);
  endtask

  task automatic do_check_capture_results(input string what);
    do_wait_irq(32'h1 << IRQ_CAPTURE_DONE, 3000.0, what);
    do_wait_status((32'h1 << ST_ARMED) | (32'h1 << ST_CAPTURING) | (32'h1 << ST_CAPTURED),
                32'h1 << ST_CAPTURED, 200.0, what);
    do_expect_read(REG_CAPTURE_WORDS, case_result(0, EXPECT_CAPTURE_WORDS), what);
    do_expect_read(REG_DROPOUT_MAP, case_result(0, EXPECT_DROPOUT_MAP), what);
    do_expect_irq_status(case_result(0, EXPECT_IRQ), 32'h1 << IRQ_DROPOUT_OVERFLOW, what);
  endtask

  task automatic capture_case(input string what);
    note($sformatf("%s: capture %0d bus words", what, case_word_count));
    u_samples.gap_percent = gap_percent;
    arm_capture();
    send_words(0, case_word_count - 1);
    u_samples.finish();
    check_capture_results(what);
  endtask

  // replay checks

  task automatic wait_words(input int count, input real limit_ns, input string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (u_sink.count < count && $realtime < deadline) begin
      dsp_cycles(64);
    end
    if (u_sink.count < count) begin
      fail($sformatf("%s: %0d LLR words received, expected %0d", what, u_sink.count, count));
    end
  endtask

  function automatic int llr_at(input logic [127:0] word, input int j);
    return int'($signed(word[4*j +: 4]));
  endfunction

  // Check what holds for any replay: one llr_last on the final word, no
  // code -8, zero padding, and count registers that agree with the stream.
  task automatic check_stream_shape(input string what);
    logic [31:0] symbols;
    logic [31:0] words;
    logic [31:0] pending;
    int expected_words;
    do_reg_read(REG_SYMBOL_COUNT, symbols);
    do_reg_read(REG_LLR_WORDS, words);
    do_reg_read(REG_IRQ_STATUS, pending);
    expected_words = (int'(symbols[15:0]) + 31) / 32;
    if (pending[IRQ_OUTPUT_OVERFLOW]) begin
      expected_words = OUTPUT_WORDS_MAX;
    end
    check(int'(words) == expected_words, $sformatf("%s: LLR_WORDS %0d for %0d symbols", what, words, symbols));
    check(u_sink.count == int'(words), $sformatf("%s: %0d words streamed, LLR_WORDS %0d", what, u_sink.count, words));
    check(u_sink.last_count == 1, $sformatf("%s: llr_last seen %0d times", what, u_sink.last_count));
    for (int w = 0; w < u_sink.count && w < OUTPUT_WORDS_MAX; w++) begin
      check(u_sink.last_flags[w] == (w == u_sink.count - 1),
            $sformatf("%s: llr_last is %0b on word %0d of %0d", what, u_sink.last_flags[w], w, u_sink.count));
      for (int j = 0; j < 32; j++) begin
        check(u_sink.words[w][4*j +: 4] != 4'b1000, $sformatf("%s: LLR -8 in word %0d", what, w));
        if (!pending[IRQ_OUTPUT_OVERFLOW] && 32 * w + j >= int'(symbols[15:0])) begin
          check(u_sink.words[w][4*j +: 4] == 4'b0000, $sformatf("%s: padding LLR %0d of word %0d is not 0", what, j, w));
        end
      end
    end
  endtask

  task automatic check_stream_against_model(input int table_index, input string what);
    int shown;
    int mismatches;
    int words;
    logic [127:0] model_word;
    shown = 0;
    mismatches = 0;
    words = expected_llr_words(table_index);
    check(u_sink.count == words, $sformatf("%s: %0d words streamed, model %0d", what, u_sink.count, words));
    for (int w = 0; w < words && w < u_sink.count; w++) begin
      model_word = expected_llr(table_index, w);
      if (u_sink.words[w] !== model_word) begin
        mismatches++;
        for (int j = 0; j < 32 && shown < 4; j++) begin
          if (u_sink.words[w][4*j +: 4] !== model_word[4*j +: 4]) begin
            shown++;
            fail($sformatf("%s: word %0d symbol %0d LLR %0d, model %0d", what, w, 32 * w + j,
                           llr_at(u_sink.words[w], j), llr_at(model_word, j)));
            break;
          end
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d words differ from the model", what, mismatches, words));
    end else begin
      note($sformatf("%s: %0d LLR words match the model", what, u_sink.count));
    end
  endtask

  task automatic check_result_registers(input int table_index, input string what);
    logic [31:0] pending;
    logic [31:0] flags;
    do_expect_read(REG_SYMBOL_COUNT, case_result(table_index, EXPECT_SYMBOLS), what);
    do_expect_read(REG_LLR_WORDS, case_result(table_index, EXPECT_LLR_WORDS), what);
    do_expect_read(REG_FREQ_STATUS, case_result(table_index, EXPECT_FREQ), what);
    do_reg_read(REG_IRQ_STATUS, pending);
    flags = (32'h1 << IRQ_PHASE_ERROR) | (32'h1 << IRQ_OUTPUT_OVERFLOW);
    check((pending & flags) == (case_result(table_index, EXPECT_IRQ) & flags),
          $sformatf("%s: IRQ_STATUS 0x%03h, model sets 0x%03h", what, pending, case_result(table_index, EXPECT_IRQ)));
  endtask

  task automatic start_replay(input string what);
    note($sformatf("%s: START", what));
    u_sink.restart();
    u_sink.valid_forbidden = 1'b0;
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    command(CMD_START, 1'b1, what);
  endtask

  task automatic do_finish_replay(input int table_index, input string what);
    do_wait_irq(32'h1 << IRQ_REPLAY_DONE, 80000.0, what);
    wait_words(expected_llr_words(table_index), 80000.0, what);
    do_wait_status((32'h1 << ST_REPLAYING) | (32'h1 << ST_OUTPUT_PENDING), 32'h0, 2000.0, what);
    check_stream_shape(what);
    check_stream_against_model(table_index, what);
    check_result_registers(table_index, what);
  endtask

  // Run every register access and result check in one service process.
  // The compiler copies a task body into each call site, so the callers
  // below only post a request, which keeps the bench quick to build.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_EXPECT_READ = 2;
  localparam int OP_ERROR_WRITE = 3;
  localparam int OP_SETTING_WRITE = 4;
  localparam int OP_COMMAND = 5;
  localparam int OP_WAIT_STATUS = 6;
  localparam int OP_WAIT_IRQ = 7;
  localparam int OP_EXPECT_IRQ = 8;
  localparam int OP_CHECK_CAPTURE = 9;
  localparam int OP_FINISH_REPLAY = 10;

  int          service_op = 0;
  logic [11:0] service_address = '0;
  logic [31:0] service_data = '0;
  logic [31:0] service_mask = '0;
  real         service_limit = 0.0;
  string       service_what = "";
  logic [31:0] service_result = '0;
  int          service_requests = 0;
  int          service_done = 0;

  task automatic service(input int op, input logic [11:0] address, input logic [31:0] data,
                         input logic [31:0] mask, input real limit_ns, input string what);
    service_op = op;
    service_address = address;
    service_data = data;
    service_mask = mask;
    service_limit = limit_ns;
    service_what = what;
    service_requests++;
    wait (service_done == service_requests);
  endtask

  initial begin
    forever begin
      wait (service_requests > service_done);
      case (service_op)
        OP_WRITE: do_reg_write(service_address, service_data);
        OP_READ: do_reg_read(service_address, service_result);
        OP_EXPECT_READ: do_expect_read(service_address, service_data, service_what);
        OP_ERROR_WRITE: do_expect_error_write(service_address, service_data, service_what);
        OP_SETTING_WRITE: do_setting_write(service_address, service_data);
        OP_COMMAND: do_command(service_data, service_mask[0], service_what);
        OP_WAIT_STATUS: do_wait_status(service_mask, service_data, service_limit, service_what);
        OP_WAIT_IRQ: do_wait_irq(service_data, service_limit, service_what);
        OP_EXPECT_IRQ: do_expect_irq_status(service_data, service_mask, service_what);
        OP_CHECK_CAPTURE: do_check_capture_results(service_what);
        OP_FINISH_REPLAY: do_finish_replay(int'(service_data), service_what);
        default: fail($sformatf("unknown service request %0d", service_op));
      endcase
      service_done++;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    service(OP_WRITE, address, data, '0, 0.0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    service(OP_READ, address, '0, '0, 0.0, "");
    data = service_result;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    service(OP_EXPECT_READ, address, expected, '0, 0.0, what);
  endtask

  task automatic expect_error_write(input logic [11:0] address, input logic [31:0] data, input string what);
    service(OP_ERROR_WRITE, address, data, '0, 0.0, what);
  endtask

  task automatic setting_write(input logic [11:0] address, input logic [31:0] data);
    service(OP_SETTING_WRITE, address, data, '0, 0.0, "");
  endtask

  task automatic command(input logic [31:0] value, input logic accept, input string what);
    service(OP_COMMAND, REG_COMMAND, value, {31'h0, accept}, 0.0, what);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string what);
    service(OP_WAIT_STATUS, REG_STATUS, value, mask, limit_ns, what);
  endtask

  task automatic wait_irq(input logic [31:0] bits, input real limit_ns, input string what);
    service(OP_WAIT_IRQ, REG_IRQ_STATUS, bits, '0, limit_ns, what);
  endtask

  task automatic expect_irq_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    service(OP_EXPECT_IRQ, REG_IRQ_STATUS, expected, mask, 0.0, what);
  endtask

  task automatic check_capture_results(input string what);
    service(OP_CHECK_CAPTURE, '0, '0, '0, 0.0, what);
  endtask

  task automatic finish_replay(input int table_index, input string what);
    service(OP_FINISH_REPLAY, '0, table_index, '0, 0.0, what);
  endtask

  task automatic replay_case(input int table_index, input string what);
    start_replay(what);
    finish_replay(table_index, what);
  endtask

  // registers

  function automatic logic [31:0] register_reset_value(input logic [11:0] offset);
    case (offset)
      REG_SECTOR_WORDS: return 32'(SECTOR_WORDS_RESET);
      REG_TARGET: return TARGET_RESET;
      REG_NCO_PERIOD: return 32'(NCO_PERIOD_RESET);
      REG_NCO_PHASE: return 32'(NCO_PHASE_RESET);
      REG_LOOP_ACQ: return 32'(LOOP_ACQ_RESET);
      REG_LOOP_TRK: return 32'(LOOP_TRK_RESET);
      REG_ACQ_LEN: return ACQ_LEN_RESET;
      REG_GAIN_INIT: return 32'(GAIN_INIT_RESET);
      REG_DETECTOR: return 32'(LLR_SHIFT_RESET);
      default: begin
        if (offset >= REG_EQ_COEF0 && offset < REG_EQ_COEF0 + 12'd40) begin
          return 32'(EQ_COEF_RESET[10 * ((offset - REG_EQ_COEF0) / 4) +: 10]);
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] offset);
    case (offset)
      REG_IRQ_ENABLE: return 32'h0000_03FF;
      REG_SECTOR_WORDS: return 32'h0000_0FFF;
      REG_LMS_CTRL: return 32'h0000_01FF;
      REG_TARGET, REG_ACQ_LEN: return 32'hFFFF_FFFF;
      REG_NCO_PERIOD, REG_NCO_PHASE, REG_FREQ_PRELOAD, REG_LOOP_ACQ, REG_LOOP_TRK: return 32'h00FF_FFFF;
      REG_GAIN_INIT: return 32'h0000_0FFF;
      REG_DROPOUT_CTRL: return 32'h0001_03FF;
      REG_DETECTOR: return 32'h0000_0007;
      default: begin
        if (offset >= REG_EQ_COEF0 && offset < REG_EQ_COEF0 + 12'd40) begin
          return 32'h0000_03FF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  localparam int RW_REGISTERS = 23;

  // IRQ_ENABLE first, then the setting registers
  function automatic logic [11:0] rw_register(input int index);
    logic [11:0] list [RW_REGISTERS];
    list = '{REG_IRQ_ENABLE, REG_SECTOR_WORDS, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
             12'h05C, 12'h060, 12'h064, REG_LMS_CTRL, REG_TARGET, REG_NCO_PERIOD, REG_NCO_PHASE, REG_FREQ_PRELOAD,
             REG_LOOP_ACQ, REG_LOOP_TRK, REG_ACQ_LEN, REG_GAIN_INIT, REG_DROPOUT_CTRL, REG_DETECTOR};
    return list[index];
  endfunction

  task automatic check_reset_values(input int first, input string what);
    for (int i = first; i < RW_REGISTERS; i++) begin
      expect_read(rw_register(i), register_reset_value(rw_register(i)), what);
    end
  endtask

  function automatic logic [31:0] case_setting(input logic [11:0] offset);
    for (int i = 0; i < case_setting_count; i++) begin
      if (case_registers[2 * i][11:0] == offset) begin
        return case_registers[2 * i + 1];
      end
    end
    return register_reset_value(offset);
  endfunction

  // resets

  // Assert all three resets from time 0 and release the engine and front
  // end before the fabric, so that the fabric never sees the engine in reset.
  task automatic power_up();
    u_sink.check_enable = 1'b0;
    rst_fe_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_cycles(6);
    rst_fe_n = 1'b1;
    rst_dsp_n = 1'b1;
    fab_cycles(10);
    @(posedge clk_fab);
    #0.4;
    rst_fab_n = 1'b1;
    fab_cycles(4);
    u_sink.check_enable = 1'b1;
    u_sink.valid_forbidden = 1'b1;
    note("resets released");
    expect_read(REG_ID, ID_VALUE, "ID after reset");
    expect_read(REG_STATUS, 32'h0, "STATUS after reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    check(irq === 1'b0, "irq high after reset");
  endtask

  // Release rst_fab_n in the cycle in which the master drives an address
  // phase, so that the transfer is the first one after the reset.
  task automatic release_fab_with_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    @(negedge clk_fab);
    fork
      begin
        @(posedge clk_fab);
        #(u_ahb.drive_skew);
        rst_fab_n = 1'b1;
      end
      u_ahb.write(address, data, error);
    join
  endtask

  task automatic release_dsp_with_command(input logic [31:0] value, output logic error);
    @(negedge clk_fab);
    fork
      begin
        @(posedge clk_fab);
        #(u_ahb.drive_skew);
        rst_dsp_n = 1'b1;
      end
      u_ahb.write(REG_COMMAND, value, error);
    join
  endtask

  task automatic release_fe_with_word(input logic [127:0] word, input logic start);
    @(negedge clk_fe);
    fork
      begin
        @(posedge clk_fe);
        #(u_samples.drive_skew);
        rst_fe_n = 1'b1;
      end
      u_samples.send(word, start, 1'b0);
    join
  endtask

  // runs

  task automatic run_model_case(input string name);
    load_case(name);
    write_settings();
    write_coef_table(0);
    capture_case(name);
    replay_case(0, name);
    wait_status(32'h7F, 32'h1 << ST_CAPTURED, 500.0, $sformatf("%s: idle after the replay", name));
  endtask

  task automatic run_workload();
    longint cycles;
    watchdog_ns = 150000.0;
    u_sink.set_ready_high();
    run_model_case("workload");
    cycles = u_sink.last_cycle - command_cycle;
    $display("FIGURE replay_cycles %0d", cycles);
    check(cycles <= REPLAY_CYCLES_MAX, $sformatf("replay took %0d cycles, limit %0d", cycles, REPLAY_CYCLES_MAX));
  endtask

  // A positive LLR stands for a written 0 and a negative one for a 1.
  task automatic run_known_bits();
    int wrong;
    int symbols;
    int value;
    logic bit_value;
    wrong = 0;
    u_sink.set_ready_random(50, 0, 1);
    run_model_case("known_bits");
    symbols = int'(case_result(0, EXPECT_SYMBOLS));
    for (int s = KNOWN_BITS_SETTLED; s < symbols && s < 32 * u_sink.count; s++) begin
      value = llr_at(u_sink.words[s / 32], s % 32);
      bit_value = case_bits[s / 32][s % 32];
      if (value == 0 || (value > 0) == bit_value) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("known_bits: symbol %0d written bit %0b has LLR %0d", s, bit_value, value));
        end
      end
    end
    check(wrong == 0, $sformatf("known_bits: %0d LLR signs disagree with the written bits", wrong));
    note($sformatf("known_bits: signs of symbols %0d to %0d checked", KNOWN_BITS_SETTLED, symbols - 1));

    // replay the cases with unsaturated reliabilities and another target
    run_model_case("low_snr");
    run_model_case("alternating");
    run_model_case("target_g3");
  endtask

  // With clk_dsp at 20 ns the four-cycle ARM flush lasts 80 ns. A sector
  // start sent as soon as the ARM write ends is written into the FIFO well
  // inside it, so the flush must drop it. The case's words then arrive five
  // times faster than the engine reads them, and the FIFO overflows.
  task automatic run_fifo_overflow();
    note("backpressure: sector start inside the ARM flush, clk_dsp slow");
    set_dsp_slow(1'b1);
    u_samples.gap_percent = 0;
    command(CMD_ARM, 1'b1, "ARM with clk_dsp slow");
    send_junk(4, 1'b1);
    u_samples.finish();
    dsp_cycles(20);
    wait_status(32'h7F, 32'h1 << ST_ARMED, 2000.0, "sector start sent during the ARM flush");
    expect_irq_status(32'h0, IRQ_ALL, "sector start sent during the ARM flush");

    note("backpressure: sample FIFO overflow");
    send_words(0, case_word_count - 1);
    u_samples.finish();
    wait_irq(32'h1 << IRQ_CAPTURE_ABORTED, 3000.0, "capture ended by a FIFO overflow");
    wait_status(32'h7F, 32'h0, 2000.0, "no sector after a FIFO overflow");
    expect_irq_status(32'h0, (32'h1 << IRQ_CAPTURE_DONE) | (32'h1 << IRQ_CAPTURE_RESTART), "FIFO overflow");
    command(CMD_START, 1'b0, "START after a FIFO overflow");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    set_dsp_slow(1'b0);
  endtask

  task automatic run_backpressure();
    load_case("short64");
    write_settings();
    write_coef_table(0);
    run_fifo_overflow();

    // restart the capture with a second sector start
    note("backpressure: capture after a false sector start");
    u_samples.gap_percent = gap_percent;
    arm_capture();
    send_junk(5, 1'b1);
    send_words(0, case_word_count - 1);
    u_samples.finish();
    check_capture_results("capture after a false start");
    expect_irq_status(32'h1 << IRQ_CAPTURE_RESTART, 32'h1 << IRQ_CAPTURE_RESTART, "capture after a false start");

    // hold llr_ready low through the replay, then release it at random
    u_sink.set_ready_low();
    start_replay("llr_ready low through the replay");
    wait_status(32'h7F, (32'h1 << ST_CAPTURED) | (32'h1 << ST_OUTPUT_PENDING), 20000.0, "stalled output");
    check(u_sink.count == 0, "a word moved with llr_ready low");
    dsp_cycles(500);
    command(CMD_START, 1'b0, "START with unread words");
    u_sink.set_ready_random(30, 50, 400);
    finish_replay(0, "stalled replay");

    u_sink.set_ready_random(60, 20, 200);
    replay_case(0, "random llr_ready during the replay");
    note($sformatf("backpressure: longest stall %0d cycles", u_sink.longest_stall));
  endtask

  task automatic run_coef_reload();
    load_case("reload_a");
    load_table("reload_b", 1);
    write_settings();
    write_coef_table(0);
    capture_case("coef_reload");
    u_sink.set_ready_random(70, 0, 1);
    replay_case(0, "first table");
    write_coef_table(1);
    replay_case(1, "second table");

    // Every SRAM is disabled in scan mode, so the first table must not land.
    note("coef_reload: first table written in scan mode");
    @(posedge clk_fab);
    #0.1;
    scan_mode = 1'b1;
    write_coef_table(0);
    @(posedge clk_fab);
    #0.1;
    scan_mode = 1'b0;
    replay_case(1, "second table kept through scan mode");

    write_coef_table(0);
    replay_case(0, "first table again");
  endtask

  // Reset the front end alone during a capture, while idle and during a
  // replay, each time with a word in the first cycle after the reset.
  task automatic run_reset_fe();
    int third;
    load_case("short64");
    write_settings();
    write_coef_table(0);
    third = case_word_count / 3;

    note("reset_fe: reset during the capture");
    u_samples.gap_percent = gap_percent;
    arm_capture();
    send_words(0, third);
    fork
      send_words(third + 1, 2 * third);
      begin
        fe_cycles(third / 2);
        #1.3;
        rst_fe_n = 1'b0;
      end
    join
    u_samples.gap_percent = 0;
    release_fe_with_word(case_words[0], 1'b1);
    send_words(0, case_word_count - 1);
    u_samples.finish();
    wait_irq(32'h1 << IRQ_CAPTURE_ABORTED, 2000.0, "capture ended by rst_fe_n");
    wait_status((32'h1 << ST_ARMED) | (32'h1 << ST_CAPTURING) | (32'h1 << ST_CAPTURED), 32'h0, 300.0,
                "no sector after rst_fe_n");
    expect_irq_status(32'h0, (32'h1 << IRQ_CAPTURE_DONE) | (32'h1 << IRQ_CAPTURE_RESTART), "aborted capture");
    command(CMD_START, 1'b0, "START without a sector");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);

    note("reset_fe: reset while idle");
    rst_fe_n = 1'b0;
    fe_cycles(3);
    release_fe_with_word(case_words[0], 1'b1);
    send_words(0, 7);
    u_samples.finish();
    fab_cycles(20);
    expect_read(REG_STATUS, 32'h0, "idle after rst_fe_n");
    expect_irq_status(32'h0, IRQ_ALL, "idle after rst_fe_n");

    capture_case("capture after rst_fe_n");

    note("reset_fe: reset during the replay");
    u_sink.set_ready_random(80, 0, 1);
    start_replay("replay across rst_fe_n");
    fab_cycles(30);
    rst_fe_n = 1'b0;
    fe_cycles(4);
    release_fe_with_word(case_words[0], 1'b1);
    send_junk(4, 1'b1);
    u_samples.finish();
    finish_replay(0, "replay across rst_fe_n");
    expect_irq_status(32'h0, 32'h1 << IRQ_CAPTURE_ABORTED, "rst_fe_n while not armed");
    wait_status(32'h7F, 32'h1 << ST_CAPTURED, 500.0, "idle after the replay");
  endtask

  // Reset the engine alone during a capture, during a command handshake,
  // while idle and during a replay.
  task automatic run_reset_dsp();
    int third;
    logic error;
    logic [31:0] symbols;
    logic [31:0] words;
    logic [31:0] frequency;
    load_case("short64");
    write_settings();
    write_coef_table(0);
    third = case_word_count / 3;

    note("reset_dsp: reset during the capture");
    u_samples.gap_percent = gap_percent;
    arm_capture();
    send_words(0, third);
    #0.37;
    rst_dsp_n = 1'b0;
    u_sink.discard_allowed = 1'b1;
    fork
      send_words(third + 1, case_word_count - 1);
      begin
        wait_irq(32'h1 << IRQ_ENGINE_RESET, 300.0, "engine reset seen");
        wait_status(32'h1 << ST_ENGINE_RESET, 32'h1 << ST_ENGINE_RESET, 300.0, "engine reset shown");
        command(CMD_CLEAR, 1'b0, "CLEAR during the engine reset");
        setting_write(REG_DETECTOR, case_setting(REG_DETECTOR));
        expect_irq_status(32'h0, 32'h1 << IRQ_REFUSED, "COMMAND during the engine reset");
      end
    join
    u_samples.finish();

    // the first COMMAND after the reset still meets the engine in reset
    release_dsp_with_command(CMD_ARM, error);
    check(error === 1'b1, "ARM in the first cycle after rst_dsp_n rose was not refused");
    fab_cycles(ENGINE_RESET_SEEN_MAX);
    wait_status(32'h7F, 32'h0, 300.0, "idle after rst_dsp_n");
    expect_read(REG_CAPTURE_WORDS, 32'h0, "sector lost by rst_dsp_n");
    command(CMD_START, 1'b0, "START after the sector was lost");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);

    note("reset_dsp: reset during an ARM handshake");
    fork
      begin
        u_ahb.write(REG_COMMAND, CMD_ARM, error);
        note($sformatf("reset_dsp: ARM across the reset ended %s", error ? "ERROR" : "OKAY"));
      end
      begin
        fab_cycles(2);
        #0.9;
        rst_dsp_n = 1'b0;
        dsp_cycles(20);
        rst_dsp_n = 1'b1;
      end
    join
    fab_cycles(ENGINE_RESET_SEEN_MAX + 4);
    wait_status(32'h7F, 32'h0, 300.0, "no command ran after rst_dsp_n");
    fab_cycles(200);
    expect_read(REG_STATUS, 32'h0, "still idle after rst_dsp_n");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);

    note("reset_dsp: reset while idle");
    #0.21;
    rst_dsp_n = 1'b0;
    dsp_cycles(10);
    rst_dsp_n = 1'b1;
    fab_cycles(ENGINE_RESET_SEEN_MAX + 4);
    wait_status(32'h7F, 32'h0, 300.0, "idle after rst_dsp_n");
    expect_irq_status(32'h1 << IRQ_ENGINE_RESET, IRQ_ALL, "reset while idle");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    u_sink.discard_allowed = 1'b0;

    note("reset_dsp: reset during the replay");
    capture_case("capture for the replay");
    reg_read(REG_SYMBOL_COUNT, symbols);
    reg_read(REG_LLR_WORDS, words);
    reg_read(REG_FREQ_STATUS, frequency);
    u_sink.set_ready_random(40, 0, 1);
    start_replay("replay cut by rst_dsp_n");
    wait_words(2, 20000.0, "words before the reset");
    u_sink.discard_allowed = 1'b1;
    #0.29;
    rst_dsp_n = 1'b0;
    @(posedge clk_dsp);
    u_sink.valid_forbidden = 1'b1;
    dsp_cycles(30);
    rst_dsp_n = 1'b1;
    fab_cycles(ENGINE_RESET_SEEN_MAX + 4);
    wait_status(32'h7F, 32'h0, 300.0, "idle after rst_dsp_n in the replay");
    check(u_sink.last_count == 0, "llr_last from a replay cut by rst_dsp_n");
    fab_cycles(400);
    expect_irq_status(32'h1 << IRQ_ENGINE_RESET, (32'h1 << IRQ_REPLAY_DONE) | (32'h1 << IRQ_ENGINE_RESET),
                      "replay cut by rst_dsp_n");
    expect_read(REG_STATUS, 32'h0, "the replay did not run again");
    expect_read(REG_SYMBOL_COUNT, symbols, "SYMBOL_COUNT kept across rst_dsp_n");
    expect_read(REG_LLR_WORDS, words, "LLR_WORDS kept across rst_dsp_n");
    expect_read(REG_FREQ_STATUS, frequency, "FREQ_STATUS kept across rst_dsp_n");
    command(CMD_START, 1'b0, "START after the sector was lost");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    u_sink.discard_allowed = 1'b0;

    note("reset_dsp: full capture after the resets");
    capture_case("capture after rst_dsp_n");
    replay_case(0, "replay after rst_dsp_n");
  endtask

  // Reset the fabric alone during a capture, during a replay and during a
  // START handshake. The first transfer after each reset must land.
  task automatic run_reset_fab();
    int third;
    logic error;
    load_case("short64");
    write_settings();
    write_coef_table(0);
    third = case_word_count / 3;

    note("reset_fab: reset during the capture");
    u_samples.gap_percent = gap_percent;
    arm_capture();
    fork
      begin
        send_words(0, case_word_count - 1);
        u_samples.finish();
      end
      begin
        fe_cycles(third);
        #0.77;
        rst_fab_n = 1'b0;
        fab_cycles(5);
        release_fab_with_write(REG_IRQ_ENABLE, 32'h0000_02A5, error);
        check(error === 1'b0, "first write after rst_fab_n got ERROR");
      end
    join
    expect_read(REG_IRQ_ENABLE, 32'h0000_02A5, "first write after rst_fab_n");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_reset_values(1, "registers after rst_fab_n");
    check_capture_results("capture across rst_fab_n");

    note("reset_fab: reset during the replay");
    write_settings();
    u_sink.set_ready_random(60, 0, 1);
    start_replay("replay across rst_fab_n");
    fab_cycles(20);
    #0.41;
    rst_fab_n = 1'b0;
    fab_cycles(4);
    release_fab_with_write(REG_DETECTOR, 32'h0000_0002, error);
    check(error === 1'b0, "setting write after rst_fab_n got ERROR");
    expect_read(REG_DETECTOR, 32'h0000_0002, "first write after rst_fab_n");
    setting_write(REG_DETECTOR, register_reset_value(REG_DETECTOR));
    check_reset_values(0, "registers after rst_fab_n in the replay");
    finish_replay(0, "replay across rst_fab_n");

    // A transfer in its data phase when rst_fab_n falls ends with ERROR
    // after the reset, and the engine drops the command.
    note("reset_fab: reset during a START handshake");
    write_settings();
    u_sink.restart();
    fork
      u_ahb.write(REG_COMMAND, CMD_START, error);
      begin
        @(posedge clk_fab iff (ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_hready));
        #0.05;
        rst_fab_n = 1'b0;
        fab_cycles(4);
        @(posedge clk_fab);
        #0.4;
        rst_fab_n = 1'b1;
      end
    join
    check(error === 1'b1, "START cut by rst_fab_n did not end with ERROR");
    fab_cycles(40);
    check(u_sink.count == 0 && llr_valid === 1'b0, "START cut by rst_fab_n ran a replay");
    wait_status(32'h7F, 32'h1 << ST_CAPTURED, 500.0, "START cut by rst_fab_n");
    dsp_cycles(2000);
    check(u_sink.count == 0, "a replay ran by itself after rst_fab_n");
    expect_irq_status(32'h0, 32'h1 << IRQ_REPLAY_DONE, "START cut by rst_fab_n");

    note("reset_fab: full capture after the resets");
    write_settings();
    capture_case("capture after rst_fab_n");
    replay_case(0, "replay after rst_fab_n");
  endtask

  // Register map, refused commands, ERROR responses and the interrupt.
  task automatic run_refused();
    logic [11:0] unmapped [8] = '{12'h02C, 12'h03C, 12'h094, 12'h100, 12'h3FC, 12'h600, 12'hA00, 12'hFFC};
    logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_CAPTURE_WORDS, REG_SYMBOL_COUNT, REG_LLR_WORDS,
                                   REG_DROPOUT_MAP, REG_FREQ_STATUS};
    logic [31:0] data;
    logic [31:0] pattern;
    logic error;
    load_case("short64");

    note("refused: register reset values and access");
    check_reset_values(0, "reset value");
    expect_read(REG_COMMAND, 32'h0, "COMMAND reads 0");
    expect_read(REG_COEF_BASE, 32'h0, "COEF_LO reads 0");
    expect_read(REG_COEF_BASE + 12'h1FC, 32'h0, "COEF_HI reads 0");
    foreach (read_only[i]) begin
      reg_read(read_only[i], data);
      reg_write(read_only[i], 32'hFFFF_FFFF);
      expect_read(read_only[i], data, "write to a read-only register");
    end
    for (int i = 0; i < RW_REGISTERS; i++) begin
      pattern = $urandom();
      if (rw_register(i) == REG_SECTOR_WORDS) begin
        pattern = 1 + $urandom_range(2558);
      end
      setting_write(rw_register(i), pattern);
      expect_read(rw_register(i), pattern & register_mask(rw_register(i)), "written value");
      if (rw_register(i) != REG_SECTOR_WORDS) begin
        setting_write(rw_register(i), ~pattern);
        expect_read(rw_register(i), ~pattern & register_mask(rw_register(i)), "written value");
      end
      setting_write(rw_register(i), register_reset_value(rw_register(i)));
    end

    note("refused: ERROR responses");
    foreach (unmapped[i]) begin
      u_ahb.read(unmapped[i], data, error);
      check(error === 1'b1, $sformatf("read of unmapped 0x%03h not ERROR", unmapped[i]));
      expect_error_write(unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end
    u_ahb.transfer(1'b1, 1'b0, REG_ID, 3'd0, HTRANS_NONSEQ, 32'h0, data, error);
    check(error === 1'b1, "byte read not ERROR");
    u_ahb.transfer(1'b1, 1'b0, REG_ID, 3'd1, HTRANS_NONSEQ, 32'h0, data, error);
    check(error === 1'b1, "halfword read not ERROR");
    u_ahb.transfer(1'b1, 1'b1, REG_IRQ_ENABLE, 3'd0, HTRANS_NONSEQ, 32'hFF, data, error);
    check(error === 1'b1, "byte write not ERROR");
    u_ahb.transfer(1'b1, 1'b1, REG_IRQ_ENABLE, 3'd1, HTRANS_NONSEQ, 32'hFFFF, data, error);
    check(error === 1'b1, "halfword write not ERROR");
    u_ahb.transfer(1'b1, 1'b1, REG_COMMAND, 3'd0, HTRANS_NONSEQ, CMD_ARM, data, error);
    check(error === 1'b1, "byte COMMAND write not ERROR");
    u_ahb.transfer(1'b1, 1'b1, REG_IRQ_ENABLE + 12'd2, 3'd2, HTRANS_NONSEQ, 32'hFFFF_FFFF, data, error);
    check(error === 1'b1, "unaligned write not ERROR");
    u_ahb.transfer(1'b1, 1'b0, REG_ID + 12'd1, 3'd2, HTRANS_NONSEQ, 32'h0, data, error);
    check(error === 1'b1, "unaligned read not ERROR");
    u_ahb.transfer(1'b1, 1'b1, REG_COEF_BASE + 12'd3, 3'd2, HTRANS_NONSEQ, 32'hFFFF_FFFF, data, error);
    check(error === 1'b1, "unaligned COEF write not ERROR");
    expect_read(REG_IRQ_ENABLE, 32'h0, "ERROR writes change nothing");

    // IDLE, BUSY and deselected transfers must not act
    u_ahb.transfer(1'b1, 1'b1, REG_COMMAND, 3'd2, HTRANS_IDLE, CMD_ARM, data, error);
    u_ahb.transfer(1'b1, 1'b1, REG_IRQ_ENABLE, 3'd2, HTRANS_BUSY, 32'h3FF, data, error);
    u_ahb.transfer(1'b0, 1'b1, REG_COMMAND, 3'd2, HTRANS_NONSEQ, CMD_ARM, data, error);
    u_ahb.transfer(1'b0, 1'b1, REG_IRQ_ENABLE, 3'd2, HTRANS_NONSEQ, 32'h3FF, data, error);
    fab_cycles(30);
    expect_read(REG_IRQ_ENABLE, 32'h0, "IDLE, BUSY and deselected writes");
    expect_read(REG_STATUS, 32'h0, "IDLE, BUSY and deselected COMMAND writes");
    expect_read(REG_IRQ_STATUS, 32'h0, "IDLE, BUSY and deselected COMMAND writes");

    // back-to-back transfers, one of them ERROR
    u_ahb.clear_queue();
    u_ahb.push(1'b1, 1'b1, REG_GAIN_INIT, 3'd2, HTRANS_NONSEQ, 32'h0000_0123);
    u_ahb.push(1'b1, 1'b0, REG_GAIN_INIT, 3'd2, HTRANS_NONSEQ, 32'h0);
    u_ahb.push(1'b1, 1'b0, 12'h0FC, 3'd2, HTRANS_NONSEQ, 32'h0);
    u_ahb.push(1'b1, 1'b0, REG_ID, 3'd2, HTRANS_NONSEQ, 32'h0);
    u_ahb.run();
    check(u_ahb.op_error[0] === 1'b0 && u_ahb.op_error[1] === 1'b0, "back-to-back write and read got ERROR");
    check(u_ahb.op_rdata[1] === 32'h0000_0123, $sformatf("read right after a write gave 0x%08h", u_ahb.op_rdata[1]));
    check(u_ahb.op_error[2] === 1'b1, "back-to-back unmapped read not ERROR");
    check(u_ahb.op_error[3] === 1'b0 && u_ahb.op_rdata[3] === ID_VALUE, "read after an ERROR response");
    setting_write(REG_GAIN_INIT, register_reset_value(REG_GAIN_INIT));

    note("refused: commands with no sector");
    command(CMD_START, 1'b0, "START without a sector");
    expect_irq_status(32'h1 << IRQ_REFUSED, IRQ_ALL, "START without a sector");
    check(irq === 1'b0, "irq high with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_REFUSED);
    fab_cycles(2);
    check(irq === 1'b1, "irq low with REFUSED pending and enabled");
    reg_write(REG_IRQ_STATUS, ~(32'h1 << IRQ_REFUSED));
    fab_cycles(2);
    check(irq === 1'b1, "writing 0 to REFUSED cleared it");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED);
    fab_cycles(2);
    check(irq === 1'b0, "irq high after REFUSED was cleared");
    expect_read(REG_IRQ_STATUS, 32'h0, "REFUSED cleared by writing 1");
    command(32'h0, 1'b0, "COMMAND 0");
    command(32'h3, 1'b0, "COMMAND with ARM and START");
    command(32'hC, 1'b0, "COMMAND with ABORT and CLEAR");
    command(32'hF, 1'b0, "COMMAND with four bits");
    fab_cycles(30);
    expect_read(REG_STATUS, 32'h0, "malformed COMMAND values change nothing");
    expect_read(REG_IRQ_STATUS, 32'h0, "malformed COMMAND values do not set REFUSED");
    command(CMD_CLEAR, 1'b1, "CLEAR while idle");
    command(CMD_ABORT, 1'b1, "ABORT while idle");
    fab_cycles(30);
    expect_read(REG_IRQ_STATUS, 32'h0, "ABORT and CLEAR while idle");
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);

    note("refused: commands during capture");
    write_settings();
    write_coef_table(0);
    command(CMD_ARM, 1'b1, "ARM");
    command(CMD_START, 1'b0, "START while armed");
    wait_status(32'h1 << ST_ARMED, 32'h1 << ST_ARMED, 200.0, "ARM");
    fe_cycles(4);
    u_samples.gap_percent = gap_percent;
    fork
      send_words(0, case_word_count - 1);
      begin
        wait_status(32'h1 << ST_CAPTURING, 32'h1 << ST_CAPTURING, 400.0, "capturing");
        command(CMD_START, 1'b0, "START during capture");
      end
    join
    u_samples.finish();
    check_capture_results("capture with refusals");

    note("refused: requests during a replay");
    u_sink.set_ready_low();
    start_replay("replay with refusals");
    expect_error_write(REG_COEF_BASE + 12'h010, case_coef[2][31:0], "COEF_LO during a replay");
    expect_error_write(REG_COEF_BASE + 12'h014, case_coef[2][63:32], "COEF_HI during a replay");
    setting_write(REG_DETECTOR, case_setting(REG_DETECTOR));
    command(CMD_ARM, 1'b0, "ARM during a replay");
    command(CMD_CLEAR, 1'b0, "CLEAR during a replay");
    command(CMD_START, 1'b0, "START during a replay");
    expect_irq_status(32'h1 << IRQ_REFUSED, 32'h1 << IRQ_REFUSED, "refusals during a replay");
    check(irq === 1'b1, "irq low with REFUSED pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED);
    wait_status((32'h1 << ST_REPLAYING) | (32'h1 << ST_OUTPUT_PENDING), 32'h1 << ST_OUTPUT_PENDING, 20000.0,
                "words unread");
    reg_write(REG_COEF_BASE + 12'h010, case_coef[2][31:0]);
    reg_write(REG_COEF_BASE + 12'h014, case_coef[2][63:32]);
    command(CMD_START, 1'b0, "START with unread words");
    u_sink.set_ready_high();
    finish_replay(0, "replay with refusals");

    // settings written right after START must not reach the running replay
    start_replay("replay with setting writes");
    for (int i = 1; i < RW_REGISTERS; i++) begin
      setting_write(rw_register(i), $urandom());
    end
    finish_replay(0, "replay with setting writes");
    write_settings();

    note("refused: CLEAR of unread words");
    u_sink.set_ready_low();
    start_replay("replay to clear");
    wait_irq(32'h1 << IRQ_REPLAY_DONE, 20000.0, "replay to clear");
    u_sink.discard_allowed = 1'b1;
    command(CMD_CLEAR, 1'b1, "CLEAR after a replay");
    dsp_cycles(8);
    u_sink.valid_forbidden = 1'b1;
    wait_status(32'h7F, 32'h1 << ST_CAPTURED, 300.0, "CLEAR");
    u_sink.discard_allowed = 1'b0;
    u_sink.set_ready_high();

    note("refused: ABORT of a replay");
    start_replay("replay to abort");
    wait_words(2, 10000.0, "words before ABORT");
    u_sink.discard_allowed = 1'b1;
    command(CMD_ABORT, 1'b1, "ABORT during a replay");
    dsp_cycles(8);
    u_sink.valid_forbidden = 1'b1;
    wait_irq(32'h1 << IRQ_REPLAY_ABORTED, 500.0, "ABORT");
    wait_status(32'h7F, 32'h1 << ST_CAPTURED, 300.0, "ABORT");
    dsp_cycles(2000);
    check(u_sink.last_count == 0, "llr_last from an aborted replay");
    expect_irq_status(32'h0, 32'h1 << IRQ_REPLAY_DONE, "aborted replay");
    u_sink.discard_allowed = 1'b0;

    note("refused: ABORT of an armed capture");
    command(CMD_ARM, 1'b1, "ARM");
    wait_status(32'h7F, 32'h1 << ST_ARMED, 300.0, "ARM drops the sector");
    command(CMD_ABORT, 1'b1, "ABORT while armed");
    wait_irq(32'h1 << IRQ_CAPTURE_ABORTED, 500.0, "ABORT while armed");
    wait_status(32'h7F, 32'h0, 300.0, "ABORT while armed");
    command(CMD_START, 1'b0, "START after ARM dropped the sector");
    check(irq === 1'b1, "irq low with REFUSED pending and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    fab_cycles(2);
    check(irq === 1'b0, "irq high with IRQ_ENABLE 0");
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
      note($sformatf("cases from %s", case_dir));
    end
    watchdog_ns = 60000.0;
    note($sformatf("test %s, clk_dsp %0.3f ns, clk_fe %0.3f ns, clk_fab %0.3f ns", test_name,
                   dsp_period, fe_period, fab_period));
    power_up();
    case (test_name)
      "workload": run_workload();
      "offset45": run_model_case("offset45");
      "lock3": run_model_case("lock3");
      "dropout": run_model_case("dropout");
      "dropout_overflow": run_model_case("dropout_overflow");
      "known_bits": run_known_bits();
      "reset_fe": run_reset_fe();
      "reset_dsp": run_reset_dsp();
      "reset_fab": run_reset_fab();
      "backpressure": run_backpressure();
      "refused": run_refused();
      "coef_reload": run_coef_reload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("longest COMMAND wait %0d clk_fab cycles", command_longest_wait));
    finish_test();
  end

endmodule
