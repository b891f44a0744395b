// Front-end unit testbench

`timescale 1ns / 1ps

module front_tb;
  import blesbok_pkg::*;

  localparam longint ONE = 64'd1 << 20;
  localparam int TIMEOUT = 200;

  typedef struct {
    int value;
    bit dropout;
    bit last;
    longint cycle;
  } expect_item_t;

  // DUT signals
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        replay_start = 1'b0;
  logic        replay_abort = 1'b0;
  logic        sample_valid = 1'b0;
  logic [7:0]  sample_data = '0;
  logic        sample_dropout = 1'b0;
  logic        sample_last = 1'b0;
  logic [99:0] cfg_eq_coef = '0;
  logic [7:0]  cfg_lms_step = '0;
  logic        lms_update = 1'b0;
  logic        lms_error_negative = 1'b0;
  logic        eq_valid;
  logic [9:0]  eq_sample;
  logic        eq_dropout;
  logic        eq_last;
  logic [23:0] period = 24'h10_0000;
  logic [23:0] cfg_nco_phase = 24'h08_0000;
  logic        coef_read_enable;
  logic [5:0]  coef_read_address;
  logic [63:0] coef_read_data;
  logic        interp_valid;
  logic [11:0] interp_sample;
  logic        interp_dropout;
  logic        interp_end;
  logic        phase_error;
  logic [11:0] gain = 12'h100;
  logic        envelope_dropout = 1'b0;
  logic        symbol_valid;
  logic [10:0] symbol_sample;
  logic        symbol_dropout;
  logic        symbol_end;

  logic [63:0] coef_table [64];

  lms_equalizer u_equalizer (.*);
  mmse_interpolator u_interpolator (.*);
  gain_stage u_gain (.*);

  // Coefficient memory with one cycle of read latency
  always_ff @(posedge clk) begin
    if (coef_read_enable) begin
      coef_read_data <= coef_table[coef_read_address];
    end
  end

  always #1 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Test settings
  string  test_name;
  int     sample_count;
  int     sample_mode;      // 0 impulse, 1 ramp, 2 random
  bit     random_dropout;
  bit     random_envelope;
  bit     random_gain;
  bit     random_period;
  bit     random_lms;
  int     abort_after;      // samples issued before an abort, or -1

  // Reference state
  int     ref_tap [EQ_TAPS];
  int     ref_x [$];
  bit     ref_x_dropout [$];
  int     ref_z [$];
  bit     ref_z_dropout [$];
  longint base_cycle;
  longint last_active_cycle;
  int     ref_tau;
  bit     replay_running;
  expect_item_t eq_expect [$];
  expect_item_t interp_expect [$];
  expect_item_t symbol_expect [$];
  longint phase_error_expect [$];
  longint interp_end_expect [$];
  longint symbol_end_expect [$];

  // Model stimulus
  localparam int MODEL_LIMIT = 65536;
  bit     model_mode = 1'b0;
  string  model_dir;
  int     model_count;
  int     model_dropped;
  int     model_cycles;
  int     model_symbols;
  int     model_sample [MODEL_LIMIT];
  bit     model_sample_dropout [MODEL_LIMIT];
  int     model_z [MODEL_LIMIT];
  int     model_period [MODEL_LIMIT];
  int     model_gain [MODEL_LIMIT];
  bit     model_envelope [MODEL_LIMIT];
  bit     model_update [MODEL_LIMIT];
  bit     model_negative [MODEL_LIMIT];
  longint read_expect_cycle [$];
  int     read_expect_phase [$];

  // Observations for the directed checks
  int     eq_seen [$];
  longint interp_cycles [$];
  int     backlog_count;
  int     normal_count;
  int     phase_error_count;
  int     interp_end_count;
  int     symbol_end_count;
  bit     gain_pending;
  expect_item_t gain_item;
  int     errors = 0;
  int     checks = 0;

  function automatic int wrap(longint value, int bits);
    longint m = 64'(1) << bits;
    longint r = value & (m - 1);
    if (r >= (m >> 1)) begin
      r = r - m;
    end
    return int'(r);
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high = (64'(1) << (bits - 1)) - 1;
    longint low = -(64'(1) << (bits - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic int signed_field(logic [63:0] word, int lsb, int bits);
    return wrap(longint'((word >> lsb) & ((64'(1) << bits) - 1)), bits);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("  FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endfunction

  // Fill the coefficient table
  task automatic load_table(bit random_taps);
    for (int p = 0; p < 64; p++) begin
      if (random_taps) begin
        coef_table[p] = {$urandom(), $urandom()};
      end else begin
        coef_table[p] = 64'h0000_0040_0000_0000;
      end
    end
  endtask

  // Reset the reference at a replay start
  task automatic reference_start();
    for (int k = 0; k < EQ_TAPS; k++) begin
      ref_tap[k] = wrap(longint'(cfg_eq_coef[10*k +: 10]), 10) * 256;
    end
    ref_x.delete();
    ref_x_dropout.delete();
    ref_z.delete();
    ref_z_dropout.delete();
    ref_tau = wrap(longint'(cfg_nco_phase), 24);
    base_cycle = -1;
    last_active_cycle = -1;
    replay_running = 1'b1;
  endtask

  task automatic reference_abort();
    gain_pending = 1'b0;
    eq_expect.delete();
    interp_expect.delete();
    symbol_expect.delete();
    phase_error_expect.delete();
    interp_end_expect.delete();
    symbol_end_expect.delete();
    replay_running = 1'b0;
  endtask

  // Equalizer reference for the cycle after a sample was taken
  task automatic reference_filter(int value, bit dropout, bit last);
    longint sum = 0;
    int n;
    ref_x.push_back(value);
    ref_x_dropout.push_back(dropout);
    n = ref_x.size() - 1;
    if (n == 0) begin
      base_cycle = cycle;
    end
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (n - k >= 0) begin
        sum += longint'(ref_tap[k] >>> 8) * ref_x[n - k];
      end
    end
    ref_z.push_back(saturate((sum + 32) >>> 6, 10));
    ref_z_dropout.push_back(dropout);
    eq_expect.push_back('{ref_z[n], dropout, last, cycle + 3});
  endtask

  task automatic reference_adapt(bit error_negative);
    int n = ref_x.size() - 1;
    for (int k = 0; k < EQ_TAPS; k++) begin
      int j = n - LMS_DELAY - k;
      bit sample_negative = j >= 0 && ref_x[j] < 0;
      longint step = longint'(cfg_lms_step);
      if (error_negative == sample_negative) begin
        ref_tap[k] = saturate(longint'(ref_tap[k]) - step, 18);
      end else begin
        ref_tap[k] = saturate(longint'(ref_tap[k]) + step, 18);
      end
    end
  endtask

  // NCO and interpolator reference for one cycle
  task automatic reference_nco();
    longint newest = cycle - 4 - base_cycle;
    int whole;
    bit active;
    active = base_cycle >= 0 && newest >= 8 && newest < longint'(ref_z.size()) && sample_count > 0;
    if (active && newest == longint'(sample_count) - 1) begin
      last_active_cycle = cycle;
      interp_end_expect.push_back(cycle + 6);
    end
    if (!active) begin
      check(coef_read_enable == 1'b0, "coefficient read outside an active cycle");
      return;
    end
    whole = ref_tau >>> 20;
    if (whole >= 1) begin
      check(coef_read_enable == 1'b0, "coefficient read in a skip cycle");
      ref_tau = wrap(longint'(ref_tau) - ONE, 24);
      return;
    end
    if (whole >= -1) begin
      int offset = whole == -1 ? 1 : 0;
      int phase = (ref_tau >> 14) & 63;
      int first = int'(newest) - offset;
      longint acc = 0;
      check(coef_read_enable == 1'b1, "missing coefficient read");
      check(int'(coef_read_address) == phase, $sformatf("phase %0d, expected %0d", coef_read_address, phase));
      for (int i = 0; i < 8; i++) begin
        int tap = signed_field(coef_table[phase], 8 * i, 8);
        int sample = ref_z[first - i];
        acc += longint'(tap) * longint'(sample);
      end
      interp_expect.push_back('{saturate((acc + 32) >>> 6, 12), ref_z_dropout[first - 4], 1'b0, cycle + 5});
      if (offset == 1) begin
        backlog_count++;
      end else begin
        normal_count++;
      end
    end else begin
      check(coef_read_enable == 1'b0, "coefficient read for a dropped symbol");
      phase_error_expect.push_back(cycle + 1);
    end
    ref_tau = wrap(longint'(ref_tau) + longint'(wrap(longint'(period), 24)) - ONE, 24);
  endtask

  // Compare outputs of this cycle
  task automatic check_outputs();
    if (eq_valid) begin
      if (eq_expect.size() == 0) begin
        fail("unexpected equalizer output");
      end else begin
        expect_item_t item = eq_expect.pop_front();
        check(item.cycle == cycle, $sformatf("equalizer output in cycle %0d, expected %0d", cycle, item.cycle));
        check(wrap(longint'(eq_sample), 10) == item.value, $sformatf("eq_sample %0d, expected %0d", wrap(longint'(eq_sample), 10), item.value));
        check(eq_dropout == item.dropout && eq_last == item.last, "equalizer flags");
        eq_seen.push_back(wrap(longint'(eq_sample), 10));
      end
    end else if (eq_expect.size() > 0) begin
      check(eq_expect[0].cycle > cycle, "missing equalizer output");
    end

    if (interp_valid) begin
      interp_cycles.push_back(cycle);
      if (interp_expect.size() == 0) begin
        fail("unexpected interpolator output");
      end else begin
        expect_item_t item = interp_expect.pop_front();
        check(item.cycle == cycle, $sformatf("interpolator output in cycle %0d, expected %0d", cycle, item.cycle));
        check(wrap(longint'(interp_sample), 12) == item.value, $sformatf("interp_sample %0d, expected %0d", wrap(longint'(interp_sample), 12), item.value));
        check(interp_dropout == item.dropout, "interpolator dropout flag");
        gain_pending = !model_mode;
        gain_item = item;
      end
    end else if (interp_expect.size() > 0) begin
      check(interp_expect[0].cycle > cycle, "missing interpolator output");
    end

    if (symbol_valid) begin
      if (symbol_expect.size() == 0) begin
        fail("unexpected gain output");
      end else begin
        expect_item_t item = symbol_expect.pop_front();
        check(item.cycle == cycle, $sformatf("gain output in cycle %0d, expected %0d", cycle, item.cycle));
        check(wrap(longint'(symbol_sample), 11) == item.value, $sformatf("symbol_sample %0d, expected %0d", wrap(longint'(symbol_sample), 11), item.value));
        check(symbol_dropout == item.dropout, "symbol dropout flag");
      end
    end else if (symbol_expect.size() > 0) begin
      check(symbol_expect[0].cycle > cycle, "missing gain output");
    end

    if (model_mode) begin
      if (coef_read_enable) begin
        check(read_expect_cycle.size() > 0 && read_expect_cycle[0] == cycle, "unexpected coefficient read");
        check(read_expect_phase.size() > 0 && read_expect_phase[0] == int'(coef_read_address),
              $sformatf("phase %0d against the model", coef_read_address));
        void'(read_expect_cycle.pop_front());
        void'(read_expect_phase.pop_front());
      end else begin
        check(read_expect_cycle.size() == 0 || read_expect_cycle[0] > cycle, "missing coefficient read");
      end
      if (phase_error) begin
        phase_error_count++;
      end
    end else if (phase_error) begin
      phase_error_count++;
      check(phase_error_expect.size() > 0 && phase_error_expect[0] == cycle, "unexpected phase_error");
    end
    if (phase_error_expect.size() > 0 && phase_error_expect[0] <= cycle) begin
      check(phase_error == 1'b1, "missing phase_error");
      void'(phase_error_expect.pop_front());
    end

    if (interp_end) begin
      interp_end_count++;
      check(!interp_valid, "interp_end with interp_valid");
      check(interp_end_expect.size() > 0 && interp_end_expect[0] == cycle, "unexpected interp_end");
      symbol_end_expect.push_back(cycle + 1);
    end
    if (interp_end_expect.size() > 0 && interp_end_expect[0] <= cycle) begin
      check(interp_end == 1'b1, "missing interp_end");
      void'(interp_end_expect.pop_front());
    end

    if (symbol_end) begin
      symbol_end_count++;
      check(!symbol_valid, "symbol_end with symbol_valid");
      check(symbol_end_expect.size() > 0 && symbol_end_expect[0] == cycle, "unexpected symbol_end");
    end
    if (symbol_end_expect.size() > 0 && symbol_end_expect[0] <= cycle) begin
      check(symbol_end == 1'b1, "missing symbol_end");
      void'(symbol_end_expect.pop_front());
    end
  endtask

  // Gain reference, with the gain and envelope driven in this cycle
  task automatic reference_gain();
    if (gain_pending) begin
      int y = saturate((longint'(gain_item.value) * longint'(gain) + 128) >>> 8, 11);
      symbol_expect.push_back('{y, gain_item.dropout || envelope_dropout, 1'b0, cycle + 1});
    end
    gain_pending = 1'b0;
  endtask

  function automatic int next_sample(int n);
    case (sample_mode)
      0: return n == 0 ? 64 : 0;
      1: return (n % 120) - 60;
      default: return int'($urandom_range(255)) - 128;
    endcase
  endfunction

  // Drive one replay and follow it with the reference
  task automatic run_replay(int count, int stop_after);
    int issued = 0;
    bit dropout_state = 1'b0;
    bit taken = 1'b0;
    int taken_value = 0;
    bit taken_dropout = 1'b0;
    bit taken_last = 1'b0;
    int idle = 0;
    int spent = 0;

    sample_count = count;
    @(negedge clk);
    check_outputs();
    replay_start = 1'b1;
    reference_start();
    @(negedge clk);
    check_outputs();
    replay_start = 1'b0;
    repeat (4) begin
      @(negedge clk);
      check_outputs();
    end

    while (idle < TIMEOUT) begin
      @(negedge clk);
      check_outputs();
      spent++;
      if (spent > 2 * count + 10 * TIMEOUT) begin
        fail("replay did not finish");
        break;
      end

      // Issue the next sample
      sample_valid = 1'b0;
      replay_abort = 1'b0;
      if (stop_after >= 0 && issued == stop_after && replay_running) begin
        replay_abort = 1'b1;
      end else if (issued < count && replay_running) begin
        if (random_dropout && $urandom_range(15) == 0) begin
          dropout_state = !dropout_state;
        end
        sample_valid = 1'b1;
        sample_data = 8'(next_sample(issued));
        sample_dropout = dropout_state;
        sample_last = issued == count - 1;
        issued++;
      end

      // Drive the loop-side inputs
      lms_update = random_lms && replay_running && $urandom_range(2) == 0;
      lms_error_negative = 1'($urandom_range(1));
      if (random_gain && $urandom_range(3) == 0) begin
        gain = 12'($urandom());
      end
      if (random_envelope) begin
        envelope_dropout = $urandom_range(7) == 0;
      end
      if (random_period && $urandom_range(15) == 0) begin
        period = 24'(ONE * 97 / 100 + longint'($urandom_range(int'(ONE / 10))));
      end

      // Step the reference through this cycle
      reference_gain();
      if (replay_running) begin
        if (taken) begin
          reference_filter(taken_value, taken_dropout, taken_last);
        end
        if (lms_update) begin
          reference_adapt(lms_error_negative);
        end
        reference_nco();
      end
      if (replay_abort) begin
        reference_abort();
      end
      taken = sample_valid;
      taken_value = wrap(longint'(sample_data), 8);
      taken_dropout = sample_dropout;
      taken_last = sample_last;

      // Count idle cycles once nothing is left in flight
      if (!replay_running || (issued == count && eq_expect.size() == 0 && interp_expect.size() == 0
          && symbol_expect.size() == 0 && symbol_end_expect.size() == 0 && interp_end_expect.size() == 0
          && last_active_cycle >= 0)) begin
        idle++;
      end
    end
    replay_abort = 1'b0;
    lms_update = 1'b0;
    replay_running = 1'b0;
    check(eq_expect.size() == 0 && interp_expect.size() == 0 && symbol_expect.size() == 0, "outputs left over");
  endtask

  task automatic clear_observations();
    eq_seen.delete();
    interp_cycles.delete();
    backlog_count = 0;
    normal_count = 0;
    phase_error_count = 0;
    interp_end_count = 0;
    symbol_end_count = 0;
  endtask

  // Open a stimulus file and skip its header line
  function automatic int open_model_file(string name);
    string header;
    int handle = $fopen({model_dir, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", model_dir, name));
      return 0;
    end
    void'($fgets(header, handle));
    return handle;
  endfunction

  // Read the model stimulus and queue its expected outputs from a base cycle
  task automatic load_model(longint base);
    int handle;
    int values [6];
    int coef_low;
    int coef_high;
    int lms_step;
    int phase;
    int coef [EQ_TAPS];

    handle = open_model_file("settings.txt");
    if (handle == 0) begin
      return;
    end
    void'($fscanf(handle, "%d %d %d %d", model_count, model_dropped, lms_step, phase));
    for (int k = 0; k < EQ_TAPS; k++) begin
      void'($fscanf(handle, "%d", coef[k]));
      cfg_eq_coef[10*k +: 10] = 10'(coef[k]);
    end
    $fclose(handle);
    cfg_lms_step = 8'(lms_step);
    cfg_nco_phase = 24'(phase);
    check(model_count > 0 && model_count < MODEL_LIMIT - 32, $sformatf("model sample count %0d", model_count));

    handle = open_model_file("coef.txt");
    for (int p = 0; p < 64 && handle != 0; p++) begin
      check($fscanf(handle, "%d %d", coef_low, coef_high) == 2, "coefficient table line");
      coef_table[p] = {32'(coef_high), 32'(coef_low)};
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    handle = open_model_file("samples.txt");
    for (int n = 0; n < model_count && handle != 0; n++) begin
      check($fscanf(handle, "%d %d %d", values[0], values[1], values[2]) == 3, "sample line");
      model_sample[n] = wrap(longint'(values[0]), 8);
      model_sample_dropout[n] = values[1] != 0;
      model_z[n] = wrap(longint'(values[2]), 10);
      eq_expect.push_back('{model_z[n], model_sample_dropout[n], n == model_count - 1, base + n + 3});
    end
    if (handle != 0) begin
      $fclose(handle);
    end

    model_cycles = 0;
    handle = open_model_file("drive.txt");
    while (handle != 0 && $fscanf(handle, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]) == 5) begin
      model_period[model_cycles] = values[0];
      model_gain[model_cycles] = values[1];
      model_envelope[model_cycles] = values[2] != 0;
      model_update[model_cycles] = values[3] != 0;
      model_negative[model_cycles] = values[4] != 0;
      model_cycles++;
    end
    if (handle != 0) begin
      $fclose(handle);
    end
    check(model_cycles == model_count + 20, $sformatf("%0d drive cycles for %0d samples", model_cycles, model_count));

    model_symbols = 0;
    handle = open_model_file("symbols.txt");
    while (handle != 0 && $fscanf(handle, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4], values[5]) == 6) begin
      read_expect_cycle.push_back(base + values[0]);
      read_expect_phase.push_back(values[1]);
      interp_expect.push_back('{wrap(longint'(values[2]), 12), values[3] != 0, 1'b0, base + values[0] + 5});
      symbol_expect.push_back('{wrap(longint'(values[4]), 11), values[5] != 0, 1'b0, base + values[0] + 6});
      model_symbols++;
    end
    if (handle != 0) begin
      $fclose(handle);
    end
    check(model_symbols > 0, "model symbols read");
    interp_end_expect.push_back(base + model_count + 4 + 5);
  endtask

  // Replay the model stimulus, with the loop inputs of each model cycle
  task automatic run_model();
    longint base;
    int issued = 0;

    model_mode = 1'b1;
    @(negedge clk);
    check_outputs();
    base = cycle + 8;
    load_model(base);
    if (errors != 0) begin
      return;
    end
    period = 24'(model_period[0]);
    gain = 12'(model_gain[0]);
    @(negedge clk);
    replay_start = 1'b1;
    @(negedge clk);
    replay_start = 1'b0;
    repeat (4) begin
      @(negedge clk);
      check_outputs();
    end

    while (cycle < base + model_cycles) begin
      longint m;
      @(negedge clk);
      check_outputs();
      m = cycle - base;
      sample_valid = issued < model_count;
      if (sample_valid) begin
        sample_data = 8'(model_sample[issued]);
        sample_dropout = model_sample_dropout[issued];
        sample_last = issued == model_count - 1;
        issued++;
      end
      if (m >= 0) begin
        period = 24'(model_period[int'(m)]);
        gain = 12'(model_gain[int'(m)]);
        envelope_dropout = model_envelope[int'(m)];
        lms_update = model_update[int'(m)];
        lms_error_negative = model_negative[int'(m)];
      end
    end
    sample_valid = 1'b0;
    lms_update = 1'b0;
    repeat (4) begin
      @(negedge clk);
      check_outputs();
    end
    check(eq_expect.size() == 0 && interp_expect.size() == 0 && symbol_expect.size() == 0, "model outputs left over");
    check(read_expect_cycle.size() == 0 && interp_end_expect.size() == 0 && symbol_end_expect.size() == 0, "model reads or end markers left over");
    check(interp_end_count == 1 && symbol_end_count == 1, "one end marker");
    check(phase_error_count == model_dropped, $sformatf("%0d phase errors, model %0d", phase_error_count, model_dropped));
    $display("  model %s: %0d samples, %0d symbols, %0d phase errors", model_dir, model_count, model_symbols, phase_error_count);
  endtask

  // Directed and random tests
  task automatic test_impulse();
    for (int k = 0; k < EQ_TAPS; k++) begin
      cfg_eq_coef[10*k +: 10] = 10'($urandom());
    end
    period = 24'(ONE);
    load_table(0);
    sample_mode = 0;
    run_replay(64, -1);
    for (int k = 0; k < EQ_TAPS; k++) begin
      check(eq_seen.size() > k && eq_seen[k] == wrap(longint'(cfg_eq_coef[10*k +: 10]), 10),
            $sformatf("impulse response tap %0d", k));
    end
    for (int k = EQ_TAPS; k < eq_seen.size(); k++) begin
      check(eq_seen[k] == 0, $sformatf("impulse response after tap %0d", k));
    end
    $display("  impulse: %0d equalizer outputs, taps read back", eq_seen.size());
  endtask

  task automatic test_period_one();
    period = 24'(ONE);
    load_table(0);
    sample_mode = 1;
    run_replay(256, -1);
    check(interp_cycles.size() == 256 - 8, $sformatf("%0d symbols, expected 248", interp_cycles.size()));
    for (int i = 1; i < interp_cycles.size(); i++) begin
      check(interp_cycles[i] == interp_cycles[i-1] + 1, "gap in the symbol stream");
    end
    check(interp_end_count == 1 && symbol_end_count == 1, "one end marker");
    $display("  period 1.0: %0d symbols in %0d active cycles", interp_cycles.size(), 256 - 8);
  endtask

  task automatic test_period_skip();
    int skips = 0;
    period = 24'h10_CCCD;
    load_table(0);
    sample_mode = 1;
    run_replay(512, -1);
    for (int i = 1; i < interp_cycles.size(); i++) begin
      if (interp_cycles[i] != interp_cycles[i-1] + 1) begin
        skips++;
        check(interp_cycles[i] == interp_cycles[i-1] + 2, "more than one skip in a row");
      end
    end
    for (int i = 21; i < interp_cycles.size(); i++) begin
      check(interp_cycles[i] - interp_cycles[i-20] == 21, "skip spacing other than 21 cycles");
    end
    check(skips == (512 - 8) / 21, $sformatf("%0d skips, expected %0d", skips, (512 - 8) / 21));
    $display("  period 1.05: %0d symbols, %0d skips", interp_cycles.size(), skips);
  endtask

  task automatic test_backlog();
    period = 24'h0F_0000;
    load_table(0);
    sample_mode = 1;
    run_replay(128, -1);
    check(normal_count == 9 && backlog_count == 16, $sformatf("%0d normal and %0d backlog symbols, expected 9 and 16", normal_count, backlog_count));
    check(interp_cycles.size() == 25, "25 symbols before the window is left");
    check(phase_error_count == 128 - 8 - 25, $sformatf("%0d phase errors, expected %0d", phase_error_count, 128 - 8 - 25));
    $display("  period 0.9375: %0d symbols, %0d of them backlog, %0d phase errors", interp_cycles.size(), backlog_count, phase_error_count);
  endtask

  task automatic test_random(int count);
    for (int k = 0; k < EQ_TAPS; k++) begin
      cfg_eq_coef[10*k +: 10] = 10'($urandom());
    end
    cfg_lms_step = 8'($urandom());
    cfg_nco_phase = 24'($urandom_range(int'(2 * ONE - 1)));
    period = 24'h10_CCCD;
    load_table(1);
    sample_mode = 2;
    random_dropout = 1;
    random_envelope = 1;
    random_gain = 1;
    random_period = 1;
    random_lms = 1;
    run_replay(count, abort_after);
    if (abort_after >= 0) begin
      check(!eq_valid && !interp_valid && !symbol_valid && !interp_end && !symbol_end, "outputs after the abort");
      run_replay(count, -1);
    end
    $display("  random: %0d normal and %0d backlog symbols, %0d phase errors", normal_count, backlog_count, phase_error_count);
  endtask

  initial begin
    int seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "impulse";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    abort_after = -1;
    void'($value$plusargs("abort=%d", abort_after));
    $display("front_tb: test %s, seed %0d", test_name, seed);

    cfg_eq_coef[29:20] = 10'h100;
    load_table(0);
    clear_observations();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    case (test_name)
      "impulse": test_impulse();
      "period_one": test_period_one();
      "period_skip": test_period_skip();
      "backlog": test_backlog();
      "random": test_random(3000);
      "model": begin
        if (!$value$plusargs("model=%s", model_dir)) begin
          fail("model test needs +model=DIR");
        end else begin
          run_model();
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("front_tb: %s %s, %0d checks, %0d errors", test_name, errors == 0 ? "PASS" : "FAIL", checks, errors);
    if (errors != 0) begin
      $fatal(1, "front_tb: %s failed", test_name);
    end
    $finish;
  end

endmodule
