// Output buffer and LLR stream

module output_buffer
  import blesbok_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         replay_start,
  input  logic         replay_abort,
  input  logic         output_clear,
  input  logic         pack_valid,
  input  logic [127:0] pack_data,
  input  logic         pack_end,
  input  logic         output_overflow,
  output logic         output_pending,
  output logic         replay_written,
  output logic [10:0]  llr_words,
  output logic         llr_valid_o,
  input  logic         llr_ready,
  output logic         llr_last,
  output logic [127:0] llr_data
);

  localparam logic [10:0] LAST_SLOT = 11'(OUTPUT_WORDS_MAX - 1);

  logic         write;
  logic [10:0]  written_next;
  logic         final_known;
  logic [10:0]  final_word;
  logic [10:0]  read_word;
  logic [10:0]  sent_words;
  logic [10:0]  sent_next;
  logic         readable;
  logic         issue;
  logic         transfer;
  logic         discard;
  logic [1:0]   reserved;
  logic [OUTPUT_BANKS-1:0] write_bank;
  logic [OUTPUT_BANKS-1:0] read_bank;
  logic [OUTPUT_BANKS-1:0] bank_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic         read_1;
  logic         read_2;
  logic [OUTPUT_BANKS-1:0] bank_1;
  logic [OUTPUT_BANKS-1:0] bank_2;
  logic         last_1;
  logic         last_2;
  logic [127:0] bank_data [OUTPUT_BANKS];
  logic [127:0] landed_data;
  logic         land;
  logic         output_free;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic         push;
  logic         pop;
  logic [127:0] skid_data [2];
  logic         skid_last [2];

  // Drop everything unread on CLEAR, ABORT and a new replay. ABORT also drops a word on its way in.
  assign discard = output_clear | replay_abort | replay_start;
  assign write = pack_valid & ~replay_abort;
  assign written_next = llr_words + 11'(write);
  assign transfer = llr_valid_o & llr_ready;
  assign sent_next = sent_words + 11'(transfer);

  // track words written and the last word
  always_ff @(posedge clk) begin
    if (rst | replay_start) begin
      llr_words <= 11'd0;
      final_known <= 1'b0;
      final_word <= LAST_SLOT;
    end else begin
      llr_words <= written_next;
      if (write & pack_end) begin
        final_known <= 1'b1;
        final_word <= llr_words;
      end
      if (output_overflow) begin
        final_known <= 1'b1;
        final_word <= LAST_SLOT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_written <= 1'b0;
    end else begin
      replay_written <= pack_end & ~replay_abort;
    end
  end

  // The last slot is held back until the replay ends or overflows, because only then is it
  // known whether it carries the last flag.
  assign readable = read_word != llr_words & ~(read_word == LAST_SLOT & ~final_known);

  // A read is issued only while the output register and skid buffer have room for it, counting
  // reads in flight. The stream transfer of this cycle frees a place, so back-to-back words need
  // only two skid entries.
  assign issue = readable & ~write & ~discard & (reserved != 2'd3 | transfer);

  always_ff @(posedge clk) begin
    if (rst | discard) begin
      reserved <= 2'd0;
    end else begin
      reserved <= reserved + 2'(issue) - 2'(transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | replay_start) begin
      read_word <= 11'd0;
      sent_words <= 11'd0;
    end else if (discard) begin
      read_word <= written_next;
      sent_words <= written_next;
    end else begin
      if (issue) begin
        read_word <= read_word + 11'd1;
      end
      sent_words <= sent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_pending <= 1'b0;
    end else if (discard) begin
      output_pending <= 1'b0;
    end else begin
      output_pending <= sent_next != written_next;
    end
  end

  // register the macro inputs, writes first
  always_comb begin
    for (int i = 0; i < OUTPUT_BANKS; i++) begin
      write_bank[i] = llr_words[10:8] == 3'(i);
      read_bank[i] = read_word[10:8] == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      write_enable <= 1'b0;
    end else begin
      bank_enable <= write ? write_bank : issue ? read_bank : '0;
      write_enable <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      address <= llr_words[7:0];
      write_data <= pack_data;
    end else if (issue) begin
      address <= read_word[7:0];
    end
  end

  // follow each read to its data
  always_ff @(posedge clk) begin
    if (rst | discard) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= issue;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= read_bank;
    bank_2 <= bank_1;
    last_1 <= final_known & read_word == final_word;
    last_2 <= last_1;
  end

  // select the bank that was read
  always_comb begin
    landed_data = '0;
    for (int i = 0; i < OUTPUT_BANKS; i++) begin
      landed_data = landed_data | (bank_data[i] & {128{bank_2[i]}});
    end
  end

  assign land = read_2;

  // Load the output register from the skid buffer first, then from the macro. llr_data and
  // llr_last change only when the register is empty or its word moves.
  assign output_free = ~llr_valid_o | llr_ready;
  assign pop = output_free & skid_count != 2'd0;
  assign push = land & ~(output_free & skid_count == 2'd0);
  assign skid_tail = skid_head ^ skid_count[0];

  always_ff @(posedge clk) begin
    if (rst | discard) begin
      llr_valid_o <= 1'b0;
    end else if (output_free) begin
      llr_valid_o <= pop | land;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      llr_data <= skid_data[skid_head];
    end else if (output_free & land) begin
      llr_data <= landed_data;
    end
  end

  // clear the last flag from reset, since it is a control output
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_last <= 1'b0;
    end else if (pop) begin
      llr_last <= skid_last[skid_head];
    end else if (output_free & land) begin
      llr_last <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | discard) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(pop);
      if (pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_tail] <= landed_data;
      skid_last[skid_tail] <= last_2;
    end
  end

  // banks
  sram_256x128 u_bank_0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[0]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank_data[0])
  );

  sram_256x128 u_bank_1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[1]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank_data[1])
  );

  sram_256x128 u_bank_2 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[2]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank_data[2])
  );

  sram_256x128 u_bank_3 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[3]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank_data[3])
  );

  sram_256x128 u_bank_4 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[4]),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (bank_data[4])
  );

endmodule
