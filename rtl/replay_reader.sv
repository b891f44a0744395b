// Replay reader

module replay_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         replay_start,
  input  logic         replay_abort,
  input  logic [11:0]  capture_words,
  input  logic [4:0]   dropout_count,
  output logic [3:0]   map_index,
  input  logic [11:0]  map_first,
  input  logic [11:0]  map_last,
  output logic         capture_read,
  output logic [11:0]  capture_read_word,
  input  logic [127:0] capture_read_data,
  output logic         sample_valid,
  output logic [7:0]   sample_data,
  output logic         sample_dropout,
  output logic         sample_last,
  output logic         reader_busy
);

  logic         fetch;
  logic         data_ready;
  logic [11:0]  load_word;
  logic         load;
  logic         more_words;
  logic         final_word;
  logic         word_is_last;
  logic [3:0]   position;
  logic [127:0] shift;
  logic [4:0]   interval;
  logic [11:0]  interval_first;
  logic [11:0]  interval_last;
  logic         hit;

  // load the next word after the last sample of the current one
  assign load = data_ready & (~sample_valid | position == 4'd15);
  assign final_word = load_word == capture_words - 12'd1;
  assign more_words = ~final_word;

  // Read data is registered by the capture buffer, so it is ready two cycles after the request.
  always_ff @(posedge clk) begin
    if (rst | replay_abort) begin
      capture_read <= 1'b0;
      fetch <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      capture_read <= replay_start | (load & more_words);
      fetch <= capture_read;
      if (fetch) begin
        data_ready <= 1'b1;
      end else if (load) begin
        data_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      capture_read_word <= 12'd0;
    end else if (load) begin
      capture_read_word <= load_word + 12'd1;
    end
  end

  // issue one sample a cycle
  assign sample_data = shift[7:0];

  always_ff @(posedge clk) begin
    if (rst | replay_abort) begin
      reader_busy <= 1'b0;
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      if (replay_start) begin
        reader_busy <= 1'b1;
      end else if (sample_last) begin
        reader_busy <= 1'b0;
      end
      if (load) begin
        sample_valid <= 1'b1;
        sample_last <= 1'b0;
      end else if (sample_valid & position == 4'd15) begin
        sample_valid <= 1'b0;
        sample_last <= 1'b0;
      end else begin
        sample_last <= sample_valid & word_is_last & position == 4'd14;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      load_word <= 12'd0;
    end else if (load) begin
      load_word <= load_word + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift <= capture_read_data;
      position <= 4'd0;
      word_is_last <= final_word;
      sample_dropout <= hit;
    end else if (sample_valid) begin
      shift <= shift >> 8;
      position <= position + 4'd1;
    end
  end

  // The map intervals are disjoint and in word order, so the reader walks them with the words.
  assign hit = interval < dropout_count && load_word >= interval_first && load_word <= interval_last;
  assign map_index = interval[3:0];

  always_ff @(posedge clk) begin
    if (rst | replay_start) begin
      interval <= 5'd0;
    end else if (load & hit & load_word == interval_last) begin
      interval <= interval + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    interval_first <= map_first;
    interval_last <= map_last;
  end

endmodule
