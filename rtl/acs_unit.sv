// Add-compare-select array

module acs_unit (
  input  logic                clk,
  input  logic                start,
  input  logic                step,
  input  logic [31:0][7:0]    branch_metric,
  input  logic [2:0]          cfg_llr_shift,
  output logic [15:0][11:0]   path_metric,
  output logic [15:0]         decision,
  output logic [15:0][2:0]    reliability
);

  logic [15:0][11:0] path_metric_next;
  logic [15:0] decision_next;
  logic [15:0][2:0] reliability_next;

  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int PREDECESSOR_0 = (2 * state) % 16;
    localparam int PREDECESSOR_1 = (2 * state) % 16 + 1;

    logic [11:0] candidate_0;
    logic [11:0] candidate_1;
    logic [11:0] candidate_gap;
    logic [11:0] metric_gap;
    logic [11:0] shifted_gap;

    // Add both branches
    assign candidate_0 = path_metric[PREDECESSOR_0] + 12'(branch_metric[2 * state]);
    assign candidate_1 = path_metric[PREDECESSOR_1] + 12'(branch_metric[2 * state + 1]);

    // Compare as candidate_1 - candidate_0, formed from all four terms in one
    // carry-save sum beside the two adders, so the select waits for one
    // carry chain instead of two.
    assign candidate_gap = path_metric[PREDECESSOR_1] - path_metric[PREDECESSOR_0] + 12'(branch_metric[2 * state + 1]) - 12'(branch_metric[2 * state]);

    // Take predecessor 1 only when it is strictly smaller. A gap of exactly
    // 2048 reads as negative both ways and keeps predecessor 0.
    assign decision_next[state] = candidate_gap[11] && (candidate_gap[10:0] != 11'd0);

    // Select survivor
    assign path_metric_next[state] = decision_next[state] ? candidate_1 : candidate_0;

    // Scale the survivor margin to a reliability
    assign metric_gap = decision_next[state] ? -candidate_gap : candidate_gap;
    assign shifted_gap = metric_gap >> cfg_llr_shift;
    assign reliability_next[state] = (shifted_gap[11:3] != 9'd0) ? 3'd7 : shifted_gap[2:0];
  end

  // Register step results
  always_ff @(posedge clk) begin
    if (start) begin
      path_metric <= '0;
    end else if (step) begin
      path_metric <= path_metric_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      decision <= decision_next;
      reliability <= reliability_next;
    end
  end

endmodule
