// Capture buffer

module capture_buffer
  import blesbok_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         capture_write,
  input  logic [11:0]  capture_write_word,
  input  logic [127:0] capture_write_data,
  input  logic         capture_read,
  input  logic [11:0]  capture_read_word,
  output logic [127:0] capture_read_data
);

  logic [3:0]   bank;
  logic [7:0]   address;
  logic [CAPTURE_BANKS-1:0] bank_enable;
  logic [CAPTURE_BANKS-1:0] read_bank;
  logic         read_pending;
  logic [127:0] bank_data [CAPTURE_BANKS];
  logic [127:0] selected;

  // The writer and the reader never run together. A write still wins, so that the order is fixed.
  assign bank = capture_write ? capture_write_word[11:8] : capture_read_word[11:8];
  assign address = capture_write ? capture_write_word[7:0] : capture_read_word[7:0];

  always_comb begin
    for (int i = 0; i < CAPTURE_BANKS; i++) begin
      bank_enable[i] = (capture_write | capture_read) & bank == 4'(i);
    end
  end

  // remember the bank being read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= capture_read & ~capture_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_read) begin
      read_bank <= bank_enable;
    end
  end

  // register the read data
  always_comb begin
    selected = '0;
    for (int i = 0; i < CAPTURE_BANKS; i++) begin
      selected = selected | (bank_data[i] & {128{read_bank[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_read_data <= selected;
    end
  end

  // banks
  sram_256x128 u_bank_0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[0]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[0])
  );

  sram_256x128 u_bank_1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[1]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[1])
  );

  sram_256x128 u_bank_2 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[2]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[2])
  );

  sram_256x128 u_bank_3 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[3]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[3])
  );

  sram_256x128 u_bank_4 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[4]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[4])
  );

  sram_256x128 u_bank_5 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[5]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[5])
  );

  sram_256x128 u_bank_6 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[6]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[6])
  );

  sram_256x128 u_bank_7 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[7]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[7])
  );

  sram_256x128 u_bank_8 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[8]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[8])
  );

  sram_256x128 u_bank_9 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[9]),
    .write_enable (capture_write),
    .address      (address),
    .write_data   (capture_write_data),
    .read_data    (bank_data[9])
  );

endmodule
