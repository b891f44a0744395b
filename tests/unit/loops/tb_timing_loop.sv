// Loops unit testbench

module tb_timing_loop;
  import blesbok_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst;
  logic        replay_start;
  logic        replay_abort;
  logic        early_valid;
  logic [5:0]  early_bits;
  logic [10:0] early_sample;
  logic [10:0] early_sample_prev;
  logic        early_hold;
  logic        symbol_valid;
  logic [10:0] symbol_sample;
  logic [31:0] cfg_target;
  logic [23:0] cfg_nco_period;
  logic [23:0] cfg_freq_preload;
  logic [23:0] cfg_loop_acq;
  logic [23:0] cfg_loop_trk;
  logic [31:0] cfg_acq_len;
  logic [11:0] cfg_gain_init;
  logic        cfg_lms_enable;
  logic [9:0]  cfg_dropout_threshold;
  logic        cfg_dropout_enable;
  logic [23:0] period;
  logic        period_update;
  logic [11:0] gain;
  logic        envelope_dropout;
  logic        lms_update;
  logic        lms_error_negative;
  logic [23:0] frequency;

  timing_loop dut (.*);

  // expected outputs, each due in one cycle
  typedef struct {
    int          due;
    logic [23:0] period;
    logic [11:0] gain;
    logic [23:0] frequency;
  } loop_expect_t;

  typedef struct {
    int   due;
    logic update;
    logic negative;
  } lms_expect_t;

  typedef struct {
    int   due;
    logic flag;
  } envelope_expect_t;

  loop_expect_t     loop_queue[$];
  lms_expect_t      lms_queue[$];
  envelope_expect_t envelope_queue[$];

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string trace_directory;

  // reference state, written from the arithmetic of the specification
  longint model_frequency;
  longint model_accumulator;
  longint model_count;
  bit     model_previous_held;
  longint model_envelope;

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint signed8(logic [7:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint ideal(logic [4:0] bits);
    longint sum = bits[4] ? 32 : -32;
    for (int k = 1; k <= 4; k++) begin
      longint tap = signed8(cfg_target[8 * k - 8 +: 8]);
      sum += bits[4 - k] ? tap : -tap;
    end
    return sum;
  endfunction

  // compare the outputs due in this cycle
  function automatic void expect_equal(string name, longint actual, longint expected);
    checks++;
    if (actual != expected) begin
      errors++;
      $display("  cycle %0d: %s is %0d, expected %0d", cycle, name, actual, expected);
    end
  endfunction

  function automatic void check_outputs();
    if (lms_queue.size() > 0 && lms_queue[0].due == cycle) begin
      lms_expect_t item = lms_queue.pop_front();
      expect_equal("lms_update", longint'(lms_update), longint'(item.update));
      if (item.update) begin
        expect_equal("lms_error_negative", longint'(lms_error_negative), longint'(item.negative));
      end
    end else begin
      expect_equal("lms_update", longint'(lms_update), 0);
    end

    if (loop_queue.size() > 0 && loop_queue[0].due == cycle) begin
      loop_expect_t item = loop_queue.pop_front();
      expect_equal("period_update", longint'(period_update), 1);
      expect_equal("period", longint'(period), longint'(item.period));
      expect_equal("gain", longint'(gain), longint'(item.gain));
      expect_equal("frequency", longint'($signed(frequency)), longint'($signed(item.frequency)));
    end else begin
      expect_equal("period_update", longint'(period_update), 0);
    end

    if (envelope_queue.size() > 0 && envelope_queue[0].due == cycle) begin
      envelope_expect_t item = envelope_queue.pop_front();
      expect_equal("envelope_dropout", longint'(envelope_dropout), longint'(item.flag));
    end
  endfunction

  // advance one clock and check
  task automatic tick();
    @(posedge clk);
    cycle++;
    #1;
    early_valid = 1'b0;
    symbol_valid = 1'b0;
    replay_start = 1'b0;
    replay_abort = 1'b0;
    check_outputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // load the start state
  task automatic start_replay();
    replay_start = 1'b1;
    model_frequency = signed'(longint'($signed(cfg_freq_preload)));
    model_accumulator = longint'(cfg_gain_init) <<< 8;
    model_count = longint'(cfg_acq_len[15:0]);
    model_previous_held = 1'b0;
    model_envelope = 1024;
    loop_queue.delete();
    lms_queue.delete();
    envelope_queue.delete();
    tick();
    expect_equal("start period", longint'(period), (longint'(cfg_nco_period) + (model_frequency >>> F_SHIFT)) & 24'hFF_FFFF);
    expect_equal("start gain", longint'(gain), longint'(cfg_gain_init));
    expect_equal("start frequency", longint'($signed(frequency)), model_frequency);
  endtask

  // present one early decision and queue what it must produce
  task automatic send_decision(logic [5:0] bits, int y, int y_previous, logic hold, bit tracked = 1'b1);
    longint r_current = ideal(bits[5:1]);
    longint r_previous = ideal(bits[4:0]);
    longint error = hold ? 0 : saturate((longint'(y) * r_previous - longint'(y_previous) * r_current) >>> MM_SHIFT, 16);
    longint eps = longint'(y) - r_current;
    longint gain_error = hold ? 0 : (r_current >= 0 ? eps : -eps);
    bit acquisition = 1'b0;
    logic [23:0] gains;
    longint kp;
    longint ki;
    longint kg;
    longint next_period;
    lms_expect_t lms_item;
    loop_expect_t loop_item;

    if (!hold) begin
      if (model_previous_held) model_count = longint'(cfg_acq_len[31:16]);
      acquisition = model_count > 0;
      if (acquisition) model_count--;
    end
    model_previous_held = hold;

    lms_item.due = cycle + 1;
    lms_item.update = acquisition && cfg_lms_enable && !hold && eps != 0;
    lms_item.negative = eps < 0;
    lms_queue.push_back(lms_item);

    gains = acquisition ? cfg_loop_acq : cfg_loop_trk;
    kp = longint'(gains[7:0]);
    ki = longint'(gains[15:8]);
    kg = longint'(gains[23:16]);
    if (!hold) begin
      model_frequency = saturate(model_frequency + ((error * ki) >>> KI_SHIFT), 24);
      model_accumulator = model_accumulator - ((gain_error * kg) >>> KG_SHIFT);
      if (model_accumulator < 0) model_accumulator = 0;
      if (model_accumulator > 20'hF_FFFF) model_accumulator = 20'hF_FFFF;
    end
    next_period = longint'(cfg_nco_period) + ((error * kp) >>> KP_SHIFT) + (model_frequency >>> F_SHIFT);

    loop_item.due = cycle + 3;
    loop_item.period = next_period[23:0];
    loop_item.gain = model_accumulator[19:8];
    loop_item.frequency = model_frequency[23:0];
    if (tracked) loop_queue.push_back(loop_item);

    early_valid = 1'b1;
    early_bits = bits;
    early_sample = 11'(y);
    early_sample_prev = 11'(y_previous);
    early_hold = hold;
  endtask

  // present one gain output to the envelope
  task automatic send_symbol(int y);
    envelope_expect_t item;
    longint magnitude = y < 0 ? -longint'(y) : longint'(y);
    model_envelope = model_envelope + ((magnitude - model_envelope) >>> ENV_SHIFT);
    item.due = cycle + 1;
    item.flag = cfg_dropout_enable && model_envelope < longint'(cfg_dropout_threshold);
    envelope_queue.push_back(item);
    symbol_valid = 1'b1;
    symbol_sample = 11'(y);
  endtask

  task automatic default_settings();
    cfg_target = TARGET_RESET;
    cfg_nco_period = NCO_PERIOD_RESET;
    cfg_freq_preload = 24'd0;
    cfg_loop_acq = LOOP_ACQ_RESET;
    cfg_loop_trk = LOOP_TRK_RESET;
    cfg_acq_len = ACQ_LEN_RESET;
    cfg_gain_init = GAIN_INIT_RESET;
    cfg_lms_enable = 1'b1;
    cfg_dropout_threshold = 10'd0;
    cfg_dropout_enable = 1'b0;
  endtask

  // wait for every queued output, then score the test
  task automatic finish_test(string name, int errors_before);
    idle(4);
    if (loop_queue.size() != 0 || lms_queue.size() != 0 || envelope_queue.size() != 0) begin
      errors++;
      $display("  outputs still queued at cycle %0d", cycle);
    end
    if (errors == errors_before) begin
      tests_passed++;
      $display("PASS %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d mismatches)", name, errors - errors_before);
    end
  endtask

  // expect one hand-computed update
  task automatic expect_update(int due, int period_value, int gain_value, int frequency_value);
    if (loop_queue.size() == 0) begin
      errors++;
      $display("  no update queued for cycle %0d", due);
      return;
    end
    expect_equal("queued cycle", longint'(loop_queue[$].due), longint'(due));
    expect_equal("hand period", longint'(loop_queue[$].period), longint'(period_value));
    expect_equal("hand gain", longint'(loop_queue[$].gain), longint'(gain_value));
    expect_equal("hand frequency", longint'($signed(loop_queue[$].frequency)), longint'(frequency_value));
  endtask

  // reset values at the outputs
  task automatic test_reset();
    int errors_at_start = errors;
    $display("test reset");
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    tick();
    expect_equal("reset period", longint'(period), longint'(NCO_PERIOD_RESET));
    expect_equal("reset gain", longint'(gain), longint'(GAIN_INIT_RESET));
    expect_equal("reset frequency", longint'(frequency), 0);
    expect_equal("reset envelope_dropout", longint'(envelope_dropout), 0);
    finish_test("reset", errors_at_start);
  endtask

  // Target 0x0020_4040 (g1 = g2 = 64, g3 = 32, g4 = 0) gives an ideal of
  // 192 for six ones. The period, gain and frequency below were worked by
  // hand from the loop equations with the shifts checked first, starting at
  // f = 0 and g = 0x100 << 8.
  task automatic test_directed();
    int errors_at_start = errors;
    int first;
    $display("test directed: hand-computed e, P and G, hold and reload");
    expect_equal("MM_SHIFT", MM_SHIFT, 2);
    expect_equal("KP_SHIFT", KP_SHIFT, 2);
    expect_equal("KI_SHIFT", KI_SHIFT, 2);
    expect_equal("F_SHIFT", F_SHIFT, 6);
    expect_equal("KG_SHIFT", KG_SHIFT, 2);
    default_settings();
    cfg_target = 32'h0020_4040;
    cfg_nco_period = 24'h10_CCCD;
    cfg_loop_acq = 24'h19_1470;
    cfg_loop_trk = 24'h06_0420;
    cfg_gain_init = 12'h100;
    cfg_acq_len = {16'd2, 16'd3};
    start_replay();
    first = cycle;

    // e = 960, f = 4800, P = 0x10_CCCD + 26880 + 75
    send_decision(6'b111111, 200, 180, 1'b0);
    expect_update(first + 3, 1127960, 255, 4800);
    tick();

    // e = -10880, f = -49600, g = 66911
    send_decision(6'b011111, -100, 190, 1'b0);
    expect_update(first + 4, 795590, 261, -49600);
    tick();

    // held, so f and g stay and only the proportional term drops out
    send_decision(6'b111111, 200, 180, 1'b1);
    expect_update(first + 5, 1100230, 261, -49600);
    tick();

    // reload to 2 after the hold, so two more symbols use LOOP_ACQ
    send_decision(6'b111111, 195, 192, 1'b0);
    expect_update(first + 6, 1104273, 261, -48880);
    tick();
    send_decision(6'b111111, 195, 192, 1'b0);
    expect_update(first + 7, 1104284, 261, -48160);
    tick();

    // counter at 0, LOOP_TRK from here on
    send_decision(6'b111111, 195, 192, 1'b0);
    expect_update(first + 8, 1101406, 261, -48016);
    tick();

    finish_test("directed", errors_at_start);
  endtask

  // gaps between decisions and a lone held symbol between them
  task automatic test_gaps();
    int errors_at_start = errors;
    $display("test gaps: decisions with idle cycles and holds");
    default_settings();
    cfg_acq_len = {16'd4, 16'd5};
    start_replay();
    for (int i = 0; i < 40; i++) begin
      send_decision(6'(i * 13), (i * 37) % 600 - 300, (i * 53) % 600 - 300, (i % 7) == 3);
      idle(1 + i % 3);
    end
    finish_test("gaps", errors_at_start);
  endtask

  // envelope falls below the threshold and recovers
  task automatic test_envelope();
    int errors_at_start = errors;
    int flags[$];
    $display("test envelope: flag after three silent symbols, clear after seven loud ones");
    default_settings();
    cfg_dropout_enable = 1'b1;
    cfg_dropout_threshold = 10'd900;
    start_replay();

    // envelope 960, 900, 843, then 854 up to 899, then 906
    for (int i = 0; i < 3; i++) begin
      send_symbol(0);
      tick();
      flags.push_back(int'(envelope_dropout));
    end
    for (int i = 0; i < 7; i++) begin
      send_symbol(-1024);
      tick();
      flags.push_back(int'(envelope_dropout));
    end
    expect_equal("silent flags", longint'(flags[0] + flags[1]), 0);
    expect_equal("third silent flag", longint'(flags[2]), 1);
    expect_equal("sixth loud flag", longint'(flags[8]), 1);
    expect_equal("seventh loud flag", longint'(flags[9]), 0);

    // disable stops the flag
    cfg_dropout_enable = 1'b0;
    send_symbol(0);
    tick();
    finish_test("envelope", errors_at_start);
  endtask

  // abort drops the decisions still in the loop filter
  task automatic test_abort();
    int errors_at_start = errors;
    logic [23:0] period_before;
    logic [11:0] gain_before;
    logic [23:0] frequency_before;
    $display("test abort: in-flight decisions are dropped");
    default_settings();
    start_replay();
    send_decision(6'b110011, 300, -250, 1'b0);
    tick();
    send_decision(6'b100111, -400, 310, 1'b0, 1'b0);
    tick();
    send_decision(6'b001101, 500, 100, 1'b0, 1'b0);
    tick();
    replay_abort = 1'b1;
    early_valid = 1'b1;
    tick();
    period_before = period;
    gain_before = gain;
    frequency_before = frequency;
    idle(5);
    expect_equal("period after abort", longint'(period), longint'(period_before));
    expect_equal("gain after abort", longint'(gain), longint'(gain_before));
    expect_equal("frequency after abort", longint'(frequency), longint'(frequency_before));
    finish_test("abort", errors_at_start);
  endtask

  // random settings and decisions against the reference state
  task automatic test_random(int replays, int decisions);
    int errors_at_start = errors;
    $display("test random: %0d replays of %0d decisions", replays, decisions);
    for (int replay = 0; replay < replays; replay++) begin
      cfg_target = $urandom();
      cfg_nco_period = 24'($urandom());
      cfg_freq_preload = ($urandom_range(3) == 0) ? 24'h7F_F000 + 24'($urandom_range(4095)) : 24'($urandom());
      cfg_loop_acq = 24'($urandom());
      cfg_loop_trk = 24'($urandom());
      cfg_acq_len = {16'($urandom_range(20)), 16'($urandom_range(40))};
      cfg_gain_init = ($urandom_range(3) == 0) ? 12'($urandom_range(3)) : 12'($urandom());
      cfg_lms_enable = 1'($urandom());
      cfg_dropout_enable = 1'($urandom());
      cfg_dropout_threshold = 10'($urandom());
      start_replay();
      for (int i = 0; i < decisions; i++) begin
        int y = $urandom_range(3) == 0 ? ($urandom_range(1) ? 1023 : -1024) : int'($urandom_range(2047)) - 1024;
        int y_previous = $urandom_range(3) == 0 ? ($urandom_range(1) ? 1023 : -1024) : int'($urandom_range(2047)) - 1024;
        if ($urandom_range(3) != 0) begin
          send_decision(6'($urandom()), y, y_previous, $urandom_range(9) == 0);
        end
        if ($urandom_range(1) == 0) begin
          send_symbol(int'($urandom_range(2047)) - 1024);
        end
        tick();
      end
      idle(4);
    end
    finish_test("random", errors_at_start);
  endtask

  // replay the reference model's trace cycle by cycle
  task automatic test_trace(string directory);
    int errors_at_start = errors;
    int handle;
    int count;
    int base;
    int last;
    int values[5];
    logic [31:0] settings[9];
    logic [5:0] bits_at[int];
    int y_at[int];
    int y_previous_at[int];
    logic hold_at[int];
    int symbol_at[int];
    logic lms_at[int];
    $display("test trace: reference model trace from %s", directory);

    // read the settings
    handle = $fopen({directory, "/settings.txt"}, "r");
    if (handle == 0) begin
      errors++;
      $display("  cannot open %s/settings.txt", directory);
      finish_test("trace", errors_at_start);
      return;
    end
    for (int i = 0; i < 9; i++) begin
      count = $fscanf(handle, "%d", settings[i]);
    end
    $fclose(handle);
    cfg_target = settings[0];
    cfg_nco_period = settings[1][23:0];
    cfg_freq_preload = settings[2][23:0];
    cfg_loop_acq = settings[3][23:0];
    cfg_loop_trk = settings[4][23:0];
    cfg_acq_len = settings[5];
    cfg_gain_init = settings[6][11:0];
    cfg_lms_enable = settings[7][8];
    cfg_dropout_threshold = settings[8][9:0];
    cfg_dropout_enable = settings[8][16];

    // put sample 0 in the equalizer four cycles after the start
    start_replay();
    base = cycle + 3;
    last = 0;

    // read the early decisions, gain outputs and LMS requests
    handle = $fopen({directory, "/early.txt"}, "r");
    while (handle != 0 && $fscanf(handle, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]) == 5) begin
      bits_at[values[0]] = 6'(values[1]);
      y_at[values[0]] = values[2];
      y_previous_at[values[0]] = values[3];
      hold_at[values[0]] = values[4] != 0;
      last = values[0] > last ? values[0] : last;
    end
    if (handle != 0) $fclose(handle);

    handle = $fopen({directory, "/symbols.txt"}, "r");
    while (handle != 0 && $fscanf(handle, "%d %d %d", values[0], values[1], values[2]) == 3) begin
      envelope_expect_t item;
      symbol_at[values[0] + 6] = values[1];
      item.due = base + values[0] + 5;
      item.flag = values[2] != 0;
      envelope_queue.push_back(item);
    end
    if (handle != 0) $fclose(handle);

    handle = $fopen({directory, "/lms.txt"}, "r");
    while (handle != 0 && $fscanf(handle, "%d %d", values[0], values[1]) == 2) begin
      lms_at[values[0]] = values[1] != 0;
    end
    if (handle != 0) $fclose(handle);

    foreach (bits_at[c13]) begin
      lms_expect_t item;
      item.due = base + c13 + 1;
      item.update = lms_at.exists(c13 + 1);
      item.negative = item.update ? lms_at[c13 + 1] : 1'b0;
      lms_queue.push_back(item);
    end

    // read the loop updates, seen the cycle after c15
    handle = $fopen({directory, "/loops.txt"}, "r");
    while (handle != 0 && $fscanf(handle, "%d %d %d %d", values[0], values[1], values[2], values[3]) == 4) begin
      loop_expect_t item;
      item.due = base + values[0] + 1;
      item.frequency = 24'(values[1]);
      item.period = 24'(values[2]);
      item.gain = 12'(values[3]);
      loop_queue.push_back(item);
    end
    if (handle != 0) $fclose(handle);

    if (bits_at.num() == 0 || symbol_at.num() == 0 || loop_queue.size() == 0) begin
      errors++;
      $display("  trace files in %s are missing or empty", directory);
      loop_queue.delete();
      lms_queue.delete();
      envelope_queue.delete();
      finish_test("trace", errors_at_start);
      return;
    end
    $display("  %0d decisions, %0d symbols, %0d loop updates", bits_at.num(), symbol_at.num(), loop_queue.size());

    // drive each model cycle
    while (cycle - base <= last + 4) begin
      int k = cycle - base;
      if (bits_at.exists(k)) begin
        early_valid = 1'b1;
        early_bits = bits_at[k];
        early_sample = 11'(y_at[k]);
        early_sample_prev = 11'(y_previous_at[k]);
        early_hold = hold_at[k];
      end
      if (symbol_at.exists(k)) begin
        symbol_valid = 1'b1;
        symbol_sample = 11'(symbol_at[k]);
      end
      tick();
    end
    finish_test("trace", errors_at_start);
  endtask

  initial begin
    rst = 1'b0;
    replay_start = 1'b0;
    replay_abort = 1'b0;
    early_valid = 1'b0;
    early_bits = '0;
    early_sample = '0;
    early_sample_prev = '0;
    early_hold = 1'b0;
    symbol_valid = 1'b0;
    symbol_sample = '0;
    default_settings();

    test_reset();
    test_directed();
    test_gaps();
    test_envelope();
    test_abort();
    test_random(50, 400);
    if ($value$plusargs("trace=%s", trace_directory)) begin
      test_trace(trace_directory);
    end else begin
      $display("test trace: skipped, no +trace folder given");
    end

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "loops testbench failed");
    end
    $finish;
  end

endmodule
