// Detector reference for the unit testbench

package detector_reference_pkg;

  import blesbok_pkg::*;

  typedef struct {
    bit [5:0] bits;
    int sample;
    int sample_prev;
    bit hold;
  } early_record;

  typedef struct {
    int value;
    bit last;
  } llr_record;

  // Ideal value of the bits {b_m, b_m-1, b_m-4} held in index[4:0]
  function automatic int ideal_value(bit [4:0] index, bit [31:0] target);
    int taps [5];
    int sum;
    taps[0] = 32;
    taps[1] = int'(signed'(target[7:0]));
    taps[2] = int'(signed'(target[15:8]));
    taps[3] = int'(signed'(target[23:16]));
    taps[4] = int'(signed'(target[31:24]));
    sum = 0;
    for (int tap = 0; tap < 5; tap++) begin
      sum += index[4 - tap] ? taps[tap] : -taps[tap];
    end
    return sum;
  endfunction

  function automatic int signed_12(int value);
    int wrapped;
    wrapped = value & 12'hfff;
    return (wrapped >= 2048) ? wrapped - 4096 : wrapped;
  endfunction

  // The detector written straight from the specification: whole paths of
  // depth D, a linear search for the best state, and outputs keyed by the
  // cycle in which they must be seen.
  class detector_reference;
    int depth;
    int path_metric [16];
    bit hard_path [16][];
    int soft_path [16][];
    int step_index;
    int sample_of_step [int];
    bit dropout_of_step [int];
    bit real_of_step [int];
    int flush_left;
    early_record early_expected [int];
    llr_record llr_expected [int];
    bit busy_expected [int];

    function new(int depth_value);
      depth = depth_value;
      for (int state = 0; state < 16; state++) begin
        hard_path[state] = new[depth];
        soft_path[state] = new[depth];
      end
      start();
    endfunction

    // Clear state on replay start
    function void start();
      for (int state = 0; state < 16; state++) begin
        path_metric[state] = 0;
        for (int position = 0; position < depth; position++) begin
          hard_path[state][position] = 0;
          soft_path[state][position] = 0;
        end
      end
      step_index = 0;
      sample_of_step.delete();
      dropout_of_step.delete();
      real_of_step.delete();
      flush_left = 0;
    endfunction

    // Count the outputs still due after the given cycle
    function int pending_after(int cycle);
      int count;
      count = 0;
      foreach (early_expected[key]) if (key > cycle) count++;
      foreach (llr_expected[key]) if (key > cycle) count++;
      return count;
    endfunction

    // Drop everything due after the given cycle. The arrays are copied
    // rather than trimmed with delete(index), which emptied a whole array in
    // the simulator.
    function void cancel_after(int cycle);
      early_record early_kept [int];
      llr_record llr_kept [int];
      bit busy_kept [int];
      foreach (early_expected[key]) if (key <= cycle) early_kept[key] = early_expected[key];
      foreach (llr_expected[key]) if (key <= cycle) llr_kept[key] = llr_expected[key];
      foreach (busy_expected[key]) if (key <= cycle) busy_kept[key] = busy_expected[key];
      early_expected = early_kept;
      llr_expected = llr_kept;
      busy_expected = busy_kept;
      flush_left = 0;
    endfunction

    // Take the inputs presented in one cycle
    function void clock(int cycle, bit replay_start, bit replay_abort, bit symbol_valid, int symbol_sample,
                        bit symbol_dropout, bit symbol_end, bit [31:0] target, int llr_shift);
      if (replay_start || replay_abort) begin
        cancel_after(cycle);
        if (replay_start) start();
        return;
      end
      if (symbol_valid) begin
        run_step(cycle + 3, symbol_sample, symbol_dropout, 1'b1, 1'b0, 1'b0, target, llr_shift);
      end
      if (symbol_end) begin
        flush_left = depth - 1;
      end
      if (!symbol_valid && flush_left > 0) begin
        flush_left--;
        run_step(cycle + 3, 0, 1'b0, 1'b0, 1'b1, flush_left == 0, target, llr_shift);
      end
    endfunction

    function int branch_metric(int sample, bit [4:0] index, bit [31:0] target);
      int error;
      int magnitude;
      int metric;
      error = sample - ideal_value(index, target);
      magnitude = (error < 0) ? -error : error;
      if (magnitude > 255) magnitude = 255;
      metric = (magnitude * magnitude) >> BM_SHIFT;
      return (metric > 255) ? 255 : metric;
    endfunction

    // One trellis step, with its search result due in the given cycle
    function void run_step(int due, int sample, bit dropout, bit is_real, bit flush, bit last_flush,
                           bit [31:0] target, int llr_shift);
      int metric_next [16];
      bit hard_next [16][];
      int soft_next [16][];
      int best;
      int symbol;

      for (int next = 0; next < 16; next++) begin
        int predecessor [2];
        int candidate [2];
        int choice;
        int gap;
        int rho;
        hard_next[next] = new[depth];
        soft_next[next] = new[depth];
        for (int x = 0; x < 2; x++) begin
          predecessor[x] = ((next << 1) & 15) | x;
          candidate[x] = (path_metric[predecessor[x]] + (flush ? 0 : branch_metric(sample, 5'(2 * next + x), target))) & 12'hfff;
        end
        choice = (signed_12(candidate[0] - candidate[1]) > 0) ? 1 : 0;
        metric_next[next] = candidate[choice];
        gap = (candidate[1 - choice] - candidate[choice]) & 12'hfff;
        rho = gap >> llr_shift;
        if (rho > 7) rho = 7;
        hard_next[next][0] = next[3];
        soft_next[next][0] = 7;
        for (int position = 1; position < depth; position++) begin
          int survivor_reliability;
          hard_next[next][position] = hard_path[predecessor[choice]][position - 1];
          survivor_reliability = soft_path[predecessor[choice]][position - 1];
          if (hard_path[predecessor[0]][position - 1] != hard_path[predecessor[1]][position - 1] && rho < survivor_reliability) begin
            soft_next[next][position] = rho;
          end else begin
            soft_next[next][position] = survivor_reliability;
          end
        end
      end

      for (int state = 0; state < 16; state++) begin
        path_metric[state] = metric_next[state];
        hard_path[state] = hard_next[state];
        soft_path[state] = soft_next[state];
      end

      sample_of_step[step_index] = sample;
      dropout_of_step[step_index] = dropout;
      real_of_step[step_index] = is_real;

      best = 0;
      for (int state = 1; state < 16; state++) begin
        if (signed_12(path_metric[state] - path_metric[best]) < 0) best = state;
      end

      busy_expected[due - 2] = 1'b1;
      busy_expected[due - 1] = 1'b1;

      // Early decision of symbol step - 4
      symbol = step_index - 4;
      if (step_index >= 9 && real_of_step[symbol]) begin
        early_record record;
        for (int position = 4; position < 10; position++) begin
          record.bits[9 - position] = hard_path[best][position];
        end
        record.sample = sample_of_step[symbol];
        record.sample_prev = sample_of_step[symbol - 1];
        record.hold = dropout_of_step[symbol];
        early_expected[due] = record;
        busy_expected[due] = 1'b1;
      end

      // LLR of symbol step - D + 1
      symbol = step_index - depth + 1;
      if (symbol >= 0 && real_of_step[symbol]) begin
        llr_record record;
        int magnitude;
        magnitude = dropout_of_step[symbol] ? 0 : soft_path[best][depth - 1];
        record.value = hard_path[best][depth - 1] ? -magnitude : magnitude;
        record.last = last_flush;
        llr_expected[due] = record;
        busy_expected[due] = 1'b1;
      end

      step_index++;
    endfunction
  endclass

endpackage
