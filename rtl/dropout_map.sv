// Dropout map

module dropout_map
  import blesbok_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        mark,
  input  logic [11:0] mark_word,
  input  logic        mark_flagged,
  input  logic [3:0]  read_index,
  output logic [11:0] read_first,
  output logic [11:0] read_last,
  output logic [4:0]  interval_count,
  output logic        overflow
);

  logic [11:0] first [DROPOUT_INTERVALS];
  logic [11:0] last [DROPOUT_INTERVALS];
  logic [4:0]  base_count;
  logic        previous_flagged;
  logic        extend;
  logic        open;
  logic        spill;
  logic [3:0]  last_index;

  // A clear in the same cycle as a mark starts the new capture with that word.
  assign base_count = clear ? 5'd0 : interval_count;

  // choose extend, open or spill
  assign extend = mark & mark_flagged & previous_flagged & ~clear;
  assign open = mark & mark_flagged & ~extend & (base_count < 5'(DROPOUT_INTERVALS));
  assign spill = mark & mark_flagged & ~extend & ~open;
  assign last_index = extend ? 4'(interval_count - 5'd1) : 4'(DROPOUT_INTERVALS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_count <= 5'd0;
      overflow <= 1'b0;
      previous_flagged <= 1'b0;
    end else begin
      if (clear) begin
        interval_count <= 5'd0;
        overflow <= 1'b0;
        previous_flagged <= 1'b0;
      end
      if (mark) begin
        previous_flagged <= mark_flagged;
      end
      if (open) begin
        interval_count <= base_count + 5'd1;
      end
      if (spill) begin
        overflow <= 1'b1;
      end
    end
  end

  // write the interval bounds
  always_ff @(posedge clk) begin
    if (open) begin
      first[base_count[3:0]] <= mark_word;
      last[base_count[3:0]] <= mark_word;
    end
    if (extend | spill) begin
      last[last_index] <= mark_word;
    end
  end

  assign read_first = first[read_index];
  assign read_last = last[read_index];

endmodule
