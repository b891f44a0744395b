// Captures a 2,560-word sector of back-to-back words at clk_fe 250 MHz and checks the sample
// FIFO against the documented least ratio of clk_dsp to clk_fe: at or above it the capture
// completes with every word, below it the FIFO fills and the capture ends with CAPTURE_ABORTED.
// Plusargs: +period=<clk_dsp ns>, +phase=<clk_dsp start ns>, +least_ratio=<ratio claimed>.

`timescale 1ns/1ps

module fifo_ratio_tb;
  localparam real TFE = 4.0;
  localparam real TF = 3.333;
  localparam int WORDS = 2560;

`include "bounds_dut.svh"

  real td = 4.0;
  real phase = 0.37;
  real least_ratio = 1.0;

  initial begin
    real value;
    if ($value$plusargs("period=%f", value)) td = value;
    if ($value$plusargs("phase=%f", value)) phase = value;
    if ($value$plusargs("least_ratio=%f", value)) least_ratio = value;
  end

  initial begin
    #0.01;
    forever #(TFE / 2.0) clk_fe = ~clk_fe;
  end
  initial forever #(TF / 2.0) clk_fab = ~clk_fab;
  initial begin
    #(phase);
    forever #(td / 2.0) clk_dsp = ~clk_dsp;
  end

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(posedge clk_fab); #0.1;
    ahb_hsel = 1; ahb_haddr = address; ahb_htrans = 2'b10; ahb_hwrite = write;
    @(posedge clk_fab); #0.1;
    ahb_hwdata = wdata; ahb_htrans = 2'b00; ahb_hsel = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout) break;
    end
    rdata = ahb_hrdata;
    @(posedge clk_fab); #0.1;
  endtask

  logic [31:0] irq_status, capture_words;
  logic expect_complete, complete;

  initial begin
    logic [31:0] unused;
    #80;
    rst_fe_n = 1; rst_dsp_n = 1; rst_fab_n = 1;
    repeat (300) @(posedge clk_fab);
    transfer(1'b1, 12'h014, WORDS, unused);
    transfer(1'b1, 12'h004, 32'h1, unused);
    repeat (100) @(posedge clk_fab);
    @(posedge clk_fe);
    for (int i = 0; i < WORDS + 40; i++) begin
      #0.3;
      fe_valid = 1;
      fe_sector_start = i == 0;
      fe_data = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk_fe);
    end
    #0.3;
    fe_valid = 0;
    repeat (20000) @(posedge clk_fab);
    transfer(1'b0, 12'h00C, 0, irq_status);
    transfer(1'b0, 12'h018, 0, capture_words);
    expect_complete = TFE / td >= least_ratio;
    complete = irq_status[0] && !irq_status[2] && capture_words == WORDS;
    $display("clk_dsp %0.3f ns, ratio %0.3f: IRQ_STATUS 0x%03h, CAPTURE_WORDS %0d", td, TFE / td,
             irq_status[9:0], capture_words);
    if (complete == expect_complete && (complete || irq_status[2]))
      $display("PASS fifo_ratio %0.3f", td);
    else
      $display("FAIL fifo_ratio %0.3f: expected the capture to %s", td, expect_complete ? "complete" : "abort");
    $finish;
  end
endmodule
