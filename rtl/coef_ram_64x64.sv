// Coefficient SRAM wrapper

module coef_ram_64x64 (
  input  logic        clk_write,
  input  logic        coef_write_enable,
  input  logic [5:0]  coef_write_address,
  input  logic [31:0] coef_write_data,
  input  logic        coef_write_upper,
  input  logic        clk_read,
  input  logic        coef_read_enable,
  input  logic [5:0]  coef_read_address,
  output logic [63:0] coef_read_data,
  input  logic        scan_mode
);

  logic [63:0] write_mask;

  // write one half of the word
  assign write_mask = coef_write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fakeregfile_64x64 u_macro (
    .wclk      (clk_write),
    .wen_in    (coef_write_enable & ~scan_mode),
    .waddr_in  (coef_write_address),
    .wdata_in  ({coef_write_data, coef_write_data}),
    .wmask_in  (write_mask),
    .rclk      (clk_read),
    .ren_in    (coef_read_enable & ~scan_mode),
    .raddr_in  (coef_read_address),
    .rdata_out (coef_read_data)
  );

endmodule
