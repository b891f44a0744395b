// Soft-output register exchange

module soft_output_exchange
  import blesbok_pkg::*;
#(
  parameter int DEPTH = SOVA_DEPTH
) (
  input  logic                clk,
  input  logic                start,
  input  logic                shift,
  input  logic [15:0]         decision,
  input  logic [15:0][2:0]    reliability,
  output logic [15:0][5:0]    early_path,
  output logic [15:0]         final_bit,
  output logic [15:0][2:0]    final_reliability
);

  // Positions 0 to 3 of every path are fixed by the state itself once four
  // steps have passed (bit b_m-j is state bit 3-j and its reliability stays
  // 7), so only positions 4 and up are stored. Position 4 is the decision
  // of the step and its reliability is rho, because the two predecessors
  // always differ in their oldest state bit. The exchange runs one cycle
  // behind the ACS on its registered decisions, which keeps it off the path
  // metric recursion. Position D-1 is only read in the search cycle, so it
  // has no register.
  // Bit j of a hard path holds position j + 4. The range starts at 0 because
  // synthesis names the bits of an unpacked entry by its declared range while
  // the RTL reader of the register comparison numbers them from 0, and a range
  // from 4 paired each register with the wrong bit.
  logic [DEPTH-6:0] hard_path [16];
  logic [DEPTH-2:4][2:0] soft_path [16];
  logic [DEPTH-1:4] hard_next [16];
  logic [DEPTH-1:4][2:0] soft_next [16];

  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int PREDECESSOR_0 = (2 * state) % 16;
    localparam int PREDECESSOR_1 = (2 * state) % 16 + 1;

    // Enter the newest decision
    assign hard_next[state][4] = decision[state];
    assign soft_next[state][4] = reliability[state];

    for (genvar position = 5; position < DEPTH; position++) begin : g_position
      logic paths_differ;
      logic [2:0] survivor_reliability;

      // Follow the survivor
      assign hard_next[state][position] = decision[state] ? hard_path[PREDECESSOR_1][position - 5] : hard_path[PREDECESSOR_0][position - 5];
      assign survivor_reliability = decision[state] ? soft_path[PREDECESSOR_1][position - 1] : soft_path[PREDECESSOR_0][position - 1];

      // Lower the reliability where the loser disagrees
      assign paths_differ = hard_path[PREDECESSOR_0][position - 5] ^ hard_path[PREDECESSOR_1][position - 5];
      assign soft_next[state][position] = (paths_differ && (reliability[state] < survivor_reliability)) ? reliability[state] : survivor_reliability;
    end

    // Expose the paths after this step
    for (genvar position = 4; position < 10; position++) begin : g_early
      assign early_path[state][9 - position] = hard_next[state][position];
    end

    assign final_bit[state] = hard_next[state][DEPTH - 1];
    assign final_reliability[state] = soft_next[state][DEPTH - 1];
  end

  // Register paths
  always_ff @(posedge clk) begin
    for (int state = 0; state < 16; state++) begin
      if (start) begin
        hard_path[state] <= '0;
        soft_path[state] <= '0;
      end else if (shift) begin
        hard_path[state] <= hard_next[state][DEPTH-2:4];
        soft_path[state] <= soft_next[state][DEPTH-2:4];
      end
    end
  end

endmodule
