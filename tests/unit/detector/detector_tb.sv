// Trellis detector unit testbench

module detector_tb;

  import blesbok_pkg::*;
  import detector_reference_pkg::*;

  parameter int DEPTH_FIRST = 16;
  parameter int DEPTH_LAST = 32;
  parameter int DEPTH_STEP = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic replay_start = 1'b0;
  logic replay_abort = 1'b0;
  logic symbol_valid = 1'b0;
  logic [10:0] symbol_sample = '0;
  logic symbol_dropout = 1'b0;
  logic symbol_end = 1'b0;
  logic [31:0] cfg_target = TARGET_RESET;
  logic [2:0] cfg_llr_shift = LLR_SHIFT_RESET;

  logic early_valid [DEPTH_FIRST:DEPTH_LAST];
  logic [5:0] early_bits [DEPTH_FIRST:DEPTH_LAST];
  logic [10:0] early_sample [DEPTH_FIRST:DEPTH_LAST];
  logic [10:0] early_sample_prev [DEPTH_FIRST:DEPTH_LAST];
  logic early_hold [DEPTH_FIRST:DEPTH_LAST];
  logic llr_valid [DEPTH_FIRST:DEPTH_LAST];
  logic [3:0] llr_value [DEPTH_FIRST:DEPTH_LAST];
  logic llr_last [DEPTH_FIRST:DEPTH_LAST];
  logic detector_busy [DEPTH_FIRST:DEPTH_LAST];

  always #5 clk = ~clk;

  // One detector for every accepted depth
  for (genvar depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin : g_depth
    trellis_detector #(
      .DEPTH (depth)
    ) u_detector (
      .clk               (clk),
      .rst               (rst),
      .replay_start      (replay_start),
      .replay_abort      (replay_abort),
      .symbol_valid      (symbol_valid),
      .symbol_sample     (symbol_sample),
      .symbol_dropout    (symbol_dropout),
      .symbol_end        (symbol_end),
      .cfg_target        (cfg_target),
      .cfg_llr_shift     (cfg_llr_shift),
      .early_valid       (early_valid[depth]),
      .early_bits        (early_bits[depth]),
      .early_sample      (early_sample[depth]),
      .early_sample_prev (early_sample_prev[depth]),
      .early_hold        (early_hold[depth]),
      .llr_valid         (llr_valid[depth]),
      .llr_value         (llr_value[depth]),
      .llr_last          (llr_last[depth]),
      .detector_busy     (detector_busy[depth])
    );
  end

  detector_reference reference [DEPTH_FIRST:DEPTH_LAST];

  int cycle;
  bit model_mode;
  int errors;
  int checks;
  int tests_passed;
  int tests_failed;
  int errors_at_test_start;

  // Observed outputs of the current test, for the directed checks
  typedef struct {
    int depth;
    int cycle;
    bit [5:0] bits;
    int sample;
  } early_seen_t;
  typedef struct {
    int depth;
    int cycle;
    int value;
    bit last;
  } llr_seen_t;
  early_seen_t early_seen [$];
  llr_seen_t llr_seen [$];

  function automatic void early_of_depth(int depth, ref early_seen_t found [$]);
    found.delete();
    foreach (early_seen[i]) if (early_seen[i].depth == depth) found.push_back(early_seen[i]);
  endfunction

  function automatic void llr_of_depth(int depth, ref llr_seen_t found [$]);
    found.delete();
    foreach (llr_seen[i]) if (llr_seen[i].depth == depth) found.push_back(llr_seen[i]);
  endfunction

  function automatic int sample_value(logic [10:0] sample);
    return int'(signed'(sample));
  endfunction

  function automatic int llr_number(logic [3:0] value);
    return int'(signed'(value));
  endfunction

  function automatic void fail(int depth, string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d depth %0d: %s", cycle, depth, message);
    end
  endfunction

  // Compare every detector with its reference in the current cycle
  function automatic void check_outputs();
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      bit early_due;
      bit llr_due;
      bit busy_due;
      bit last_due;
      early_due = reference[depth].early_expected.exists(cycle);
      llr_due = reference[depth].llr_expected.exists(cycle);
      busy_due = reference[depth].busy_expected.exists(cycle);
      last_due = llr_due && reference[depth].llr_expected[cycle].last;
      checks++;
      if (early_valid[depth] !== early_due) begin
        fail(depth, $sformatf("early_valid %b, expected %b", early_valid[depth], early_due));
      end else if (early_due) begin
        early_record expected;
        expected = reference[depth].early_expected[cycle];
        if (early_bits[depth] !== expected.bits) fail(depth, $sformatf("early_bits %b, expected %b", early_bits[depth], expected.bits));
        if (sample_value(early_sample[depth]) != expected.sample) fail(depth, "early_sample differs");
        if (sample_value(early_sample_prev[depth]) != expected.sample_prev) fail(depth, "early_sample_prev differs");
        if (early_hold[depth] !== expected.hold) fail(depth, "early_hold differs");
        early_seen.push_back('{depth, cycle, early_bits[depth], sample_value(early_sample[depth])});
      end
      if (llr_valid[depth] !== llr_due) begin
        fail(depth, $sformatf("llr_valid %b, expected %b", llr_valid[depth], llr_due));
      end else if (llr_due) begin
        llr_record expected;
        expected = reference[depth].llr_expected[cycle];
        if (llr_number(llr_value[depth]) != expected.value) fail(depth, $sformatf("llr_value %0d, expected %0d", llr_number(llr_value[depth]), expected.value));
        llr_seen.push_back('{depth, cycle, llr_number(llr_value[depth]), llr_last[depth]});
      end
      if (llr_last[depth] !== last_due) begin
        fail(depth, $sformatf("llr_last %b", llr_last[depth]));
      end
      if (!model_mode && detector_busy[depth] !== busy_due) begin
        fail(depth, $sformatf("detector_busy %b, expected %b", detector_busy[depth], busy_due));
      end
    end
  endfunction

  // Present the current inputs for one cycle and check the next
  task automatic tick();
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      if (!rst && !model_mode) begin
        reference[depth].clock(cycle, replay_start, replay_abort, symbol_valid, sample_value(symbol_sample),
                               symbol_dropout, symbol_end, cfg_target, int'(cfg_llr_shift));
      end
    end
    @(negedge clk);
    cycle++;
    replay_start = 1'b0;
    replay_abort = 1'b0;
    symbol_valid = 1'b0;
    symbol_dropout = 1'b0;
    symbol_end = 1'b0;
    if (!rst) check_outputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic begin_test(string name);
    $display("test %s", name);
    errors_at_test_start = errors;
  endtask

  task automatic end_test(string name);
    // Let the pipeline drain
    idle(DEPTH_LAST + 8);
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      if (reference[depth].pending_after(cycle) != 0) begin
        fail(depth, "expected outputs never seen");
      end
    end
    if (errors == errors_at_test_start) begin
      tests_passed++;
      $display("  pass %s", name);
    end else begin
      tests_failed++;
      $display("  fail %s (%0d mismatches)", name, errors - errors_at_test_start);
    end
  endtask

  task automatic start_replay(int settle = 3);
    early_seen.delete();
    llr_seen.delete();
    replay_start = 1'b1;
    tick();
    idle(settle);
  endtask

  // Bits of a replay and their noiseless samples
  bit replay_bits [$];
  int replay_cycle [$];
  int end_cycle;

  function automatic int ideal_of_symbol(int symbol);
    bit [4:0] index;
    for (int back = 0; back < 5; back++) begin
      index[4 - back] = (symbol - back >= 0) ? replay_bits[symbol - back] : 1'b0;
    end
    return ideal_value(index, cfg_target);
  endfunction

  function automatic logic [10:0] clamp_sample(int value);
    if (value > 1023) return 11'd1023;
    if (value < -1024) return 11'h400;
    return 11'(value);
  endfunction

  // Send a replay: noise amplitude, skip and dropout chances in percent
  task automatic send_replay(int symbols, int noise, int skip_percent, int dropout_percent, int wild_percent);
    bit dropout_run;
    replay_bits.delete();
    replay_cycle.delete();
    dropout_run = 1'b0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      int value;
      replay_bits.push_back(1'($urandom_range(1)));
      while ($urandom_range(99) < skip_percent) tick();
      value = ideal_of_symbol(symbol);
      if (noise > 0) value += $urandom_range(2 * noise) - noise;
      if ($urandom_range(99) < wild_percent) value = $urandom_range(2047) - 1024;
      if ($urandom_range(99) < dropout_percent) dropout_run = !dropout_run;
      symbol_valid = 1'b1;
      symbol_sample = clamp_sample(value);
      symbol_dropout = dropout_run;
      replay_cycle.push_back(cycle);
      tick();
    end
    while ($urandom_range(99) < skip_percent) tick();
    symbol_end = 1'b1;
    end_cycle = cycle;
    tick();
  endtask

  // Check a noiseless replay without the reference
  function automatic void check_noiseless(bit no_skips);
    int symbols;
    symbols = replay_bits.size();
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      early_seen_t early [$];
      llr_seen_t llr [$];
      early_of_depth(depth, early);
      llr_of_depth(depth, llr);
      if (early.size() != symbols - 5) begin
        fail(depth, $sformatf("%0d early decisions for %0d symbols", early.size(), symbols));
        continue;
      end
      foreach (early[i]) begin
        int symbol;
        int due;
        bit [5:0] bits;
        symbol = i + 5;
        for (int back = 0; back < 6; back++) bits[5 - back] = replay_bits[symbol - back];
        if (early[i].bits != bits) fail(depth, $sformatf("symbol %0d decided %b, sent %b", symbol, early[i].bits, bits));
        if (early[i].sample != ideal_of_symbol(symbol)) fail(depth, $sformatf("symbol %0d early sample", symbol));
        due = (symbol + 4 < symbols) ? replay_cycle[symbol + 4] + 3 : end_cycle + (symbol + 4 - symbols) + 3;
        if (early[i].cycle != due) fail(depth, $sformatf("symbol %0d decision in cycle %0d, due %0d", symbol, early[i].cycle, due));
        if (no_skips && early[i].cycle != replay_cycle[symbol] + 7) fail(depth, $sformatf("symbol %0d decision not 7 cycles after its input", symbol));
      end
      if (llr.size() != symbols) begin
        fail(depth, $sformatf("%0d LLRs for %0d symbols", llr.size(), symbols));
        continue;
      end
      foreach (llr[i]) begin
        int due;
        if (replay_bits[i] == 1'b0 && llr[i].value <= 0) fail(depth, $sformatf("symbol %0d bit 0 with LLR %0d", i, llr[i].value));
        if (replay_bits[i] == 1'b1 && llr[i].value >= 0) fail(depth, $sformatf("symbol %0d bit 1 with LLR %0d", i, llr[i].value));
        if (llr[i].last != (i == symbols - 1)) fail(depth, $sformatf("symbol %0d llr_last %b", i, llr[i].last));
        due = (i + depth - 1 < symbols) ? replay_cycle[i + depth - 1] + 3 : end_cycle + (i + depth - 1 - symbols) + 3;
        if (llr[i].cycle != due) fail(depth, $sformatf("symbol %0d LLR in cycle %0d, due %0d", i, llr[i].cycle, due));
      end
    end
  endfunction

  // Check that every real symbol gets one LLR and the last is marked
  function automatic void check_llr_count();
    int symbols;
    symbols = replay_bits.size();
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      llr_seen_t llr [$];
      int marked;
      llr_of_depth(depth, llr);
      marked = 0;
      foreach (llr[i]) if (llr[i].last) marked++;
      if (llr.size() != symbols) fail(depth, $sformatf("%0d LLRs for %0d symbols", llr.size(), symbols));
      if (symbols > 0 && (marked != 1 || !llr[llr.size() - 1].last)) fail(depth, "llr_last not on the last LLR alone");
    end
  endfunction

  // Replay one model case from the files of model_stimulus.py
  logic [15:0] stimulus_memory [0:65535];
  logic [63:0] output_memory [0:65535];
  logic [31:0] settings_memory [0:2];

  task automatic run_model_case(string folder);
    int cycles;
    int base;
    settings_memory[2] = '0;
    $readmemh({folder, "/settings.hex"}, settings_memory);
    cycles = int'(settings_memory[2]);
    if (cycles == 0 || cycles > 65536) $fatal(1, "no usable settings.hex in %s", folder);
    $readmemh({folder, "/stimulus.hex"}, stimulus_memory, 0, cycles - 1);
    cfg_target = settings_memory[0];
    cfg_llr_shift = 3'(settings_memory[1]);
    idle(2);
    start_replay(0);
    base = cycle;

    // Load the expected outputs of every depth
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      int count;
      foreach (output_memory[i]) output_memory[i] = '1;
      $readmemh({folder, "/early.hex"}, output_memory);
      count = 0;
      foreach (output_memory[i]) begin
        early_record record;
        if (output_memory[i] === '1) break;
        record.bits = output_memory[i][29:24];
        record.sample = sample_value(output_memory[i][10:0]);
        record.sample_prev = sample_value(output_memory[i][21:11]);
        record.hold = output_memory[i][31];
        reference[depth].early_expected[base + int'(output_memory[i][63:32])] = record;
        count++;
      end
      if (count == 0) fail(depth, "no early decisions in the case");
      foreach (output_memory[i]) output_memory[i] = '1;
      $readmemh($sformatf("%s/llr_%0d.hex", folder, depth), output_memory);
      count = 0;
      foreach (output_memory[i]) begin
        llr_record record;
        if (output_memory[i] === '1) break;
        record.value = llr_number(output_memory[i][3:0]);
        record.last = output_memory[i][4];
        reference[depth].llr_expected[base + int'(output_memory[i][63:32])] = record;
        count++;
      end
      if (count == 0) fail(depth, "no LLRs in the case");
    end

    // Drive the symbols cycle by cycle
    for (int index = 0; index < cycles; index++) begin
      symbol_valid = stimulus_memory[index][15];
      symbol_end = stimulus_memory[index][14];
      symbol_dropout = stimulus_memory[index][13];
      symbol_sample = stimulus_memory[index][10:0];
      tick();
    end
  endtask

  initial begin
    int seed;
    int replays;
    string case_dir;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("replays=%d", replays)) replays = 12;
    void'($urandom(seed));
    $display("detector unit test, seed %0d, depths %0d to %0d in steps of %0d", seed, DEPTH_FIRST, DEPTH_LAST, DEPTH_STEP);
    for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
      reference[depth] = new(depth);
    end

    @(negedge clk);
    cycle = 0;
    idle(3);
    rst = 1'b0;
    tick();

    if ($value$plusargs("case_dir=%s", case_dir)) begin
      model_mode = 1'b1;
      begin_test(case_dir);
      run_model_case(case_dir);
      end_test(case_dir);
      for (int depth = DEPTH_FIRST; depth <= DEPTH_LAST; depth += DEPTH_STEP) begin
        if (detector_busy[depth] !== 1'b0) fail(depth, "detector_busy still high after the case");
      end
      $display("%0d cycles, %0d output checks", cycle, checks);
      $display("%0d passed, %0d failed", tests_passed, tests_failed);
      if (tests_failed != 0) $fatal(1, "detector model case failed");
      $finish;
    end

    begin_test("reset_idle");
    idle(4);
    end_test("reset_idle");

    begin_test("noiseless_back_to_back");
    start_replay();
    send_replay(300, 0, 0, 0, 0);
    idle(DEPTH_LAST + 8);
    check_noiseless(1'b1);
    end_test("noiseless_back_to_back");

    begin_test("noiseless_with_skips");
    start_replay();
    send_replay(300, 0, 10, 0, 0);
    idle(DEPTH_LAST + 8);
    check_noiseless(1'b0);
    end_test("noiseless_with_skips");

    begin_test("short_replays");
    for (int symbols = 1; symbols <= DEPTH_LAST + 2; symbols++) begin
      start_replay();
      send_replay(symbols, 20, 5, 0, 0);
      idle(DEPTH_LAST + 4);
      check_llr_count();
    end
    end_test("short_replays");

    begin_test("noisy_random_settings");
    for (int replay = 0; replay < replays; replay++) begin
      cfg_target = $urandom();
      cfg_llr_shift = 3'($urandom_range(7));
      if (replay % 3 == 0) cfg_target = TARGET_RESET;
      idle(2);
      start_replay();
      send_replay(400 + $urandom_range(1200), 10 + $urandom_range(120), 5, 2, 1);
      idle(DEPTH_LAST + 4);
      check_llr_count();
    end
    cfg_target = TARGET_RESET;
    cfg_llr_shift = LLR_SHIFT_RESET;
    end_test("noisy_random_settings");

    begin_test("wild_samples");
    cfg_target = 32'h80_7f_80_7f;
    idle(2);
    start_replay();
    send_replay(800, 300, 5, 3, 30);
    idle(DEPTH_LAST + 4);
    check_llr_count();
    cfg_target = TARGET_RESET;
    end_test("wild_samples");

    begin_test("abort_and_restart");
    for (int at = 0; at < 6; at++) begin
      int length;
      start_replay();
      length = 5 + $urandom_range(60);
      for (int symbol = 0; symbol < length; symbol++) begin
        symbol_valid = 1'b1;
        symbol_sample = clamp_sample($urandom_range(400) - 200);
        tick();
      end
      if (at % 2 == 1) begin
        symbol_end = 1'b1;
        tick();
        idle($urandom_range(DEPTH_FIRST));
      end
      replay_abort = 1'b1;
      tick();
      idle(4);
    end
    start_replay();
    send_replay(200, 40, 5, 2, 0);
    idle(DEPTH_LAST + 4);
    check_llr_count();
    end_test("abort_and_restart");

    begin_test("start_right_after_last");
    start_replay();
    send_replay(100, 30, 0, 0, 0);
    idle(DEPTH_LAST + 1);
    start_replay(0);
    send_replay(100, 30, 0, 0, 0);
    idle(DEPTH_LAST + 4);
    check_llr_count();
    end_test("start_right_after_last");

    $display("%0d cycles, %0d output checks", cycle, checks);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "detector unit test failed");
    $finish;
  end

endmodule
