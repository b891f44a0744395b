// Sample bus driver

`timescale 1ns/1ps

module sample_bus_driver (
  input  logic         clk,
  output logic         valid,
  output logic         sector_start,
  output logic         dropout,
  output logic [127:0] data
);

  // chance in percent of an idle cycle before each word, and its longest run
  int  gap_percent = 0;
  int  gap_max = 3;
  real drive_skew = 0.1;

  initial begin
    valid = 1'b0;
    sector_start = 1'b0;
    dropout = 1'b0;
    data = '0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_skew);
      valid = 1'b0;
      sector_start = 1'b0;
      dropout = 1'b0;
      data = {4{32'hdead_beef}};
    end
  endtask

  // Present one word for one cycle, after a random run of idle cycles. The
  // idle cycles carry garbage on the other pins, which must be ignored.
  task automatic send(input logic [127:0] word, input logic start, input logic flagged);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      idle(1 + $urandom_range(gap_max - 1));
    end
    @(posedge clk);
    #(drive_skew);
    valid = 1'b1;
    sector_start = start;
    dropout = flagged;
    data = word;
  endtask

  // end the last word
  task automatic finish();
    idle(1);
  endtask

endmodule
