// Trellis detector

module trellis_detector
  import blesbok_pkg::*;
#(
  parameter int DEPTH = SOVA_DEPTH
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                replay_start,
  input  logic                replay_abort,
  input  logic                symbol_valid,
  input  logic [10:0]         symbol_sample,
  input  logic                symbol_dropout,
  input  logic                symbol_end,
  input  logic [31:0]         cfg_target,
  input  logic [2:0]          cfg_llr_shift,
  output logic                early_valid,
  output logic [5:0]          early_bits,
  output logic [10:0]         early_sample,
  output logic [10:0]         early_sample_prev,
  output logic                early_hold,
  output logic                llr_valid,
  output logic [3:0]          llr_value,
  output logic                llr_last,
  output logic                detector_busy
);

  localparam int FLUSH_BITS = 6;
  localparam int EARLY_STEPS = 9;

  // Metric stage (c6)
  logic [31:0][7:0] branch_metric;
  logic metric_valid;
  logic metric_end;
  logic [10:0] metric_sample;
  logic metric_dropout;

  branch_metric_unit u_branch_metric (
    .clk               (clk),
    .symbol_valid      (symbol_valid),
    .symbol_end        (symbol_end),
    .symbol_sample     (symbol_sample),
    .cfg_target        (cfg_target),
    .branch_metric     (branch_metric)
  );

  always_ff @(posedge clk) begin
    if (rst || replay_start || replay_abort) begin
      metric_valid <= 1'b0;
      metric_end <= 1'b0;
    end else begin
      metric_valid <= symbol_valid;
      metric_end <= symbol_end;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      metric_sample <= symbol_sample;
      metric_dropout <= symbol_dropout;
    end
  end

  // Step control and ACS (c7)
  logic [FLUSH_BITS-1:0] flush_count;
  logic step;
  logic [15:0][11:0] path_metric;
  logic [15:0] decision;
  logic [15:0][2:0] reliability;

  assign step = metric_valid || metric_end || (flush_count != '0);

  // Count the flush steps left after the end marker's own step
  always_ff @(posedge clk) begin
    if (rst || replay_start || replay_abort) begin
      flush_count <= '0;
    end else if (metric_end) begin
      flush_count <= FLUSH_BITS'(DEPTH - 2);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  acs_unit u_acs (
    .clk               (clk),
    .start             (replay_start),
    .step              (step),
    .branch_metric     (branch_metric),
    .cfg_llr_shift     (cfg_llr_shift),
    .path_metric       (path_metric),
    .decision          (decision),
    .reliability       (reliability)
  );

  // Exchange stage (c8, which is c12 of the symbol four steps back)
  logic exchange_valid;
  logic [10:0] exchange_sample;
  logic exchange_dropout;
  logic exchange_real;
  logic exchange_last;

  always_ff @(posedge clk) begin
    if (rst || replay_start || replay_abort) begin
      exchange_valid <= 1'b0;
    end else begin
      exchange_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      exchange_sample <= metric_valid ? metric_sample : 11'd0;
      exchange_dropout <= metric_valid && metric_dropout;
      exchange_real <= metric_valid;
      exchange_last <= !metric_end && (flush_count == FLUSH_BITS'(1));
    end
  end

  logic [15:0][5:0] early_path;
  logic [15:0] final_bit;
  logic [15:0][2:0] final_reliability;

  soft_output_exchange #(
    .DEPTH (DEPTH)
  ) u_exchange (
    .clk               (clk),
    .start             (replay_start),
    .shift             (exchange_valid),
    .decision          (decision),
    .reliability       (reliability),
    .early_path        (early_path),
    .final_bit         (final_bit),
    .final_reliability (final_reliability)
  );

  // Symbol history, entry j holding the step j+1 before the one in exchange
  logic [4:0][10:0] sample_history;
  logic [DEPTH-2:0] dropout_history;
  logic [DEPTH-2:0] real_history;
  logic [3:0] step_count;

  always_ff @(posedge clk) begin
    if (replay_start) begin
      sample_history <= '0;
      dropout_history <= '0;
      real_history <= '0;
      step_count <= '0;
    end else if (exchange_valid) begin
      sample_history <= {sample_history[3:0], exchange_sample};
      dropout_history <= {dropout_history[DEPTH-3:0], exchange_dropout};
      real_history <= {real_history[DEPTH-3:0], exchange_real};
      if (step_count != 4'(EARLY_STEPS)) begin
        step_count <= step_count + 1'b1;
      end
    end
  end

  // Form the LLR of every state
  logic [15:0][9:0] search_payload;
  logic [9:0] best_payload;

  for (genvar state = 0; state < 16; state++) begin : g_payload
    logic [3:0] magnitude;

    assign magnitude = dropout_history[DEPTH-2] ? 4'd0 : {1'b0, final_reliability[state]};
    assign search_payload[state] = {early_path[state], final_bit[state] ? -magnitude : magnitude};
  end

  best_state_search #(
    .PAYLOAD_BITS (10)
  ) u_best_state (
    .path_metric  (path_metric),
    .payload      (search_payload),
    .best_payload (best_payload)
  );

  // Register early decision and LLR
  logic early_found;
  logic llr_found;

  assign early_found = exchange_valid && (step_count == 4'(EARLY_STEPS)) && real_history[3];
  assign llr_found = exchange_valid && real_history[DEPTH-2];

  always_ff @(posedge clk) begin
    if (rst || replay_start || replay_abort) begin
      early_valid <= 1'b0;
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      early_valid <= early_found;
      llr_valid <= llr_found;
      llr_last <= llr_found && exchange_last;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange_valid) begin
      early_bits <= best_payload[9:4];
      early_sample <= sample_history[3];
      early_sample_prev <= sample_history[4];
      early_hold <= dropout_history[3];
      llr_value <= best_payload[3:0];
    end
  end

  assign detector_busy = metric_valid || metric_end || (flush_count != '0) || exchange_valid || early_valid || llr_valid;

  // Check decision timing
  // Each step carries a tag so that the assertion can see that the early
  // decision of symbol m is registered in the cycle after the ACS step of
  // symbol m+4. These registers have no other load and synthesis drops them.
  logic [3:0] step_tag;
  logic [3:0] exchange_tag;
  logic [3:0][3:0] tag_history;

  always_ff @(posedge clk) begin
    if (replay_start) begin
      step_tag <= '0;
    end else if (step) begin
      step_tag <= step_tag + 1'b1;
      exchange_tag <= step_tag;
    end
    if (exchange_valid) begin
      tag_history <= {tag_history[2:0], exchange_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && early_found) begin
      assert (exchange_valid && (4'(exchange_tag - tag_history[3]) == 4'd4));
    end
    if (!rst) begin
      assert (!(symbol_valid && symbol_end));
    end
  end

endmodule
