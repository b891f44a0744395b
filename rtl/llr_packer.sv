// LLR packer

module llr_packer
  import blesbok_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         replay_start,
  input  logic         replay_abort,
  input  logic         llr_valid,
  input  logic [3:0]   llr_value,
  input  logic         llr_last,
  output logic         pack_valid,
  output logic [127:0] pack_data,
  output logic         pack_end,
  output logic [15:0]  symbol_count,
  output logic         output_overflow
);

  logic        active;
  logic        accept;
  logic        store;
  logic        emit;
  logic        full;
  logic        overflowed;
  logic [4:0]  position;
  logic [10:0] word_count;

  // take LLRs between START and the last one
  assign accept = active & llr_valid;
  assign full = word_count == 11'(OUTPUT_WORDS_MAX);
  assign store = accept & ~full;
  assign emit = store & (position == 5'd31 | llr_last);

  always_ff @(posedge clk) begin
    if (rst | replay_abort) begin
      active <= 1'b0;
    end else if (replay_start) begin
      active <= 1'b1;
    end else if (accept & llr_last) begin
      active <= 1'b0;
    end
  end

  // count symbols and words
  always_ff @(posedge clk) begin
    if (rst | replay_start) begin
      position <= 5'd0;
      word_count <= 11'd0;
      symbol_count <= 16'd0;
      overflowed <= 1'b0;
    end else begin
      if (store) begin
        position <= emit ? 5'd0 : position + 5'd1;
      end
      if (emit) begin
        word_count <= word_count + 11'd1;
      end
      if (accept) begin
        symbol_count <= symbol_count + 16'd1;
      end
      if (accept & full) begin
        overflowed <= 1'b1;
      end
    end
  end

  // Place the LLR, and clear the rest of the word at its first LLR so that a short last word
  // is padded with zeros.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (store & position == 5'(j)) begin
        pack_data[4*j +: 4] <= llr_value;
      end else if (store & position == 5'd0) begin
        pack_data[4*j +: 4] <= 4'd0;
      end
    end
  end

  // report words and events
  always_ff @(posedge clk) begin
    if (rst | replay_abort) begin
      pack_valid <= 1'b0;
      pack_end <= 1'b0;
      output_overflow <= 1'b0;
    end else begin
      pack_valid <= emit;
      pack_end <= accept & llr_last;
      output_overflow <= accept & full & ~overflowed;
    end
  end

endmodule
