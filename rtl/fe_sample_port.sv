// Sample port and FIFO write side

module fe_sample_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         dsp_reset_fe,
  input  logic         fe_valid,
  input  logic         fe_sector_start,
  input  logic         fe_dropout,
  input  logic [127:0] fe_data,
  input  logic         armed_fe,
  input  logic [3:0]   fifo_rd_gray,
  input  logic [2:0]   fifo_rd_addr,
  output logic [3:0]   fifo_wr_gray,
  output logic [129:0] fifo_word,
  output logic         fifo_overflow_fe
);

  localparam int FIFO_WORDS = 8;

  logic         pin_valid;
  logic         pin_start;
  logic         pin_dropout;
  logic [127:0] pin_data;
  logic         clear;
  logic [3:0]   rd_gray_fe;
  logic [3:0]   wr_bin;
  logic [3:0]   wr_bin_next;
  logic         full;
  logic         empty;
  logic         in_sector;
  logic         wanted;
  logic         write;
  logic [129:0] storage [FIFO_WORDS];

  // register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_start <= fe_sector_start;
    pin_dropout <= fe_dropout;
    pin_data <= fe_data;
  end

  // Either side's reset clears the write pointer, so the two pointers always agree after a reset.
  assign clear = rst | dsp_reset_fe;

  // read pointer into clk_fe
  sync_2ff #(.WIDTH(4)) u_rd_sync (
    .clk (clk),
    .rst (clear),
    .d   (fifo_rd_gray),
    .q   (rd_gray_fe)
  );

  assign full = fifo_wr_gray == {~rd_gray_fe[3:2], rd_gray_fe[1:0]};
  assign empty = fifo_wr_gray == rd_gray_fe;

  // accept words of a started sector while armed
  assign wanted = pin_valid & armed_fe & (pin_start | in_sector) & ~fifo_overflow_fe;
  assign write = wanted & ~full;

  always_ff @(posedge clk) begin
    if (clear | ~armed_fe) begin
      in_sector <= 1'b0;
    end else if (wanted & full) begin
      in_sector <= 1'b0;
    end else if (write & pin_start) begin
      in_sector <= 1'b1;
    end
  end

  // An overflow stops writes until the read side has emptied the FIFO. The flag then lasts at
  // least two clk_fe cycles, which the read side always sees, so it needs no acknowledge.
  always_ff @(posedge clk) begin
    if (clear | ~armed_fe) begin
      fifo_overflow_fe <= 1'b0;
    end else if (wanted & full) begin
      fifo_overflow_fe <= 1'b1;
    end else if (empty) begin
      fifo_overflow_fe <= 1'b0;
    end
  end

  // advance the write pointer
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_bin <= 4'd0;
      fifo_wr_gray <= 4'd0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      fifo_wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // store the word
  always_ff @(posedge clk) begin
    if (write) begin
      storage[wr_bin[2:0]] <= {pin_dropout, pin_start, pin_data};
    end
  end

  // The dsp side reads a word only after the synchronized write pointer shows it written, so the
  // word has been stable for at least two clk_dsp cycles.
  assign fifo_word = storage[fifo_rd_addr];

endmodule
