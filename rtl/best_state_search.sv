// Best-state search

module best_state_search #(
  parameter int PAYLOAD_BITS = 10
) (
  input  logic [15:0][11:0]              path_metric,
  input  logic [15:0][PAYLOAD_BITS-1:0]  payload,
  output logic [PAYLOAD_BITS-1:0]        best_payload
);

  // Modulo compare: a is below b when a - b is negative in 12 bits
  function automatic logic is_below(input logic [11:0] a, input logic [11:0] b);
    return 12'(a - b) >= 12'h800;
  endfunction

  // Pick the least of four in one-hot form. All six pairs are compared at
  // once, and a tie goes to the lower index.
  function automatic logic [3:0] pick_least(input logic [3:0][11:0] metric);
    logic below_10;
    logic below_20;
    logic below_30;
    logic below_21;
    logic below_31;
    logic below_32;
    below_10 = is_below(metric[1], metric[0]);
    below_20 = is_below(metric[2], metric[0]);
    below_30 = is_below(metric[3], metric[0]);
    below_21 = is_below(metric[2], metric[1]);
    below_31 = is_below(metric[3], metric[1]);
    below_32 = is_below(metric[3], metric[2]);
    pick_least[0] = !below_10 && !below_20 && !below_30;
    pick_least[1] = below_10 && !below_21 && !below_31;
    pick_least[2] = below_20 && below_21 && !below_32;
    pick_least[3] = below_30 && below_31 && below_32;
  endfunction

  logic [3:0][11:0] group_metric;
  logic [3:0][PAYLOAD_BITS-1:0] group_payload;
  logic [3:0] group_pick;

  // Search each group of four states
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0] pick;

    assign pick = pick_least(path_metric[4 * group +: 4]);

    always_comb begin
      group_metric[group] = '0;
      group_payload[group] = '0;
      for (int member = 0; member < 4; member++) begin
        group_metric[group] = group_metric[group] | ({12{pick[member]}} & path_metric[4 * group + member]);
        group_payload[group] = group_payload[group] | ({PAYLOAD_BITS{pick[member]}} & payload[4 * group + member]);
      end
    end
  end

  // Search across the group winners
  assign group_pick = pick_least(group_metric);

  always_comb begin
    best_payload = '0;
    for (int group = 0; group < 4; group++) begin
      best_payload = best_payload | ({PAYLOAD_BITS{group_pick[group]}} & group_payload[group]);
    end
  end

endmodule
