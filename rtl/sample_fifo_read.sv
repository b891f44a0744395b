// Sample FIFO read side

module sample_fifo_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         fe_reset_dsp,
  input  logic [3:0]   fifo_wr_gray,
  input  logic [129:0] fifo_word,
  input  logic         fifo_overflow_fe,
  input  logic         fifo_flush,
  output logic [3:0]   fifo_rd_gray,
  output logic [2:0]   fifo_rd_addr,
  output logic         fifo_overflow,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_start,
  output logic         word_dropout
);

  logic       clear;
  logic [3:0] wr_gray_dsp;
  logic [3:0] wr_bin_dsp;
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic       pop;

  // Either side's reset clears the read pointer. The fe reset reaches this side later than the
  // write side, so the read side is released last.
  assign clear = rst | fe_reset_dsp;

  // write pointer and overflow into clk_dsp
  sync_2ff #(.WIDTH(4)) u_wr_sync (
    .clk (clk),
    .rst (clear),
    .d   (fifo_wr_gray),
    .q   (wr_gray_dsp)
  );

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clk (clk),
    .rst (clear),
    .d   (fifo_overflow_fe),
    .q   (fifo_overflow)
  );

  // convert the write pointer for a flush
  assign wr_bin_dsp[3] = wr_gray_dsp[3];
  assign wr_bin_dsp[2] = wr_bin_dsp[3] ^ wr_gray_dsp[2];
  assign wr_bin_dsp[1] = wr_bin_dsp[2] ^ wr_gray_dsp[1];
  assign wr_bin_dsp[0] = wr_bin_dsp[1] ^ wr_gray_dsp[0];

  // pop while the FIFO holds a word
  assign pop = (fifo_rd_gray != wr_gray_dsp) & ~fifo_flush;
  assign rd_bin_next = rd_bin + 4'd1;
  assign fifo_rd_addr = rd_bin[2:0];

  // A flush drops every word written so far by moving the read pointer to the write pointer.
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_bin <= 4'd0;
      fifo_rd_gray <= 4'd0;
    end else if (fifo_flush) begin
      rd_bin <= wr_bin_dsp;
      fifo_rd_gray <= wr_gray_dsp;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      fifo_rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // register the word
  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word_data <= fifo_word[127:0];
      word_start <= fifo_word[128];
      word_dropout <= fifo_word[129];
    end
  end

endmodule
