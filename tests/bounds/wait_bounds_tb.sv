// Measures the waits at the bus that the documents bound in clk_fab and clk_dsp periods, and
// checks each against its bound: the write behind a returning command handshake, the
// ENGINE_RESET window after rst_dsp_n rises, and the first COMMAND after an engine reset.
// Plusargs: +period=<clk_dsp ns>, +bound_scale=<factor> (below 1 to see the checks fail).

`timescale 1ns/1ps

module wait_bounds_tb;
  localparam real TF = 3.333;

`include "bounds_dut.svh"

  real td = 0.889;
  real scale = 1.0;

  initial begin
    real value;
    if ($value$plusargs("period=%f", value)) td = value;
    if ($value$plusargs("bound_scale=%f", value)) scale = value;
  end

  initial forever #2.0 clk_fe = ~clk_fe;
  initial forever #(TF / 2.0) clk_fab = ~clk_fab;
  initial begin
    #0.37;
    forever #(td / 2.0) clk_dsp = ~clk_dsp;
  end

  // Two transfers back to back: the second's address phase in the first's last data cycle.
  // Counts the wait states of each; the response and read data are sampled mid-cycle.
  task automatic pair(input logic w0, input logic [11:0] a0, input logic [31:0] d0,
                      input logic w1, input logic [11:0] a1, input logic [31:0] d1,
                      output int waits0, output int waits1, output logic err0, output logic [31:0] rd1);
    waits0 = 0;
    waits1 = 0;
    err0 = 0;
    @(posedge clk_fab); #0.1;
    ahb_hsel = 1; ahb_haddr = a0; ahb_htrans = 2'b10; ahb_hwrite = w0;
    @(posedge clk_fab); #0.1;
    ahb_hwdata = d0; ahb_haddr = a1; ahb_hwrite = w1;
    forever begin
      @(negedge clk_fab);
      if (ahb_hresp) err0 = 1;
      if (ahb_hreadyout) break;
      waits0++;
    end
    @(posedge clk_fab); #0.1;
    ahb_hwdata = d1; ahb_htrans = 2'b00; ahb_hsel = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout) break;
      waits1++;
    end
    rd1 = ahb_hrdata;
    @(posedge clk_fab); #0.1;
  endtask

  int failures = 0;

  task automatic check(input string what, input real measured_ns, input real bound_ns);
    if (measured_ns > bound_ns * scale) begin
      $display("CHECK FAILED: %s: %0.2f ns against a bound of %0.2f ns", what, measured_ns, bound_ns * scale);
      failures++;
    end
  endtask

  // time from the rise of rst_dsp_n until the fab side sees the engine out of reset
  realtime rise_time = 0;
  real window_max = 0;
  always @(posedge rst_dsp_n) rise_time = $realtime;
  always @(negedge dut.dsp_reset_fab) begin
    if (rise_time > 0 && $realtime - rise_time > window_max) window_max = $realtime - rise_time;
  end

  int w0, w1, max_refused, max_accepted, max_plain, max_after_reset, polls;
  logic err;
  logic [31:0] rd;

  initial begin
    #50;
    rst_fe_n = 1; rst_dsp_n = 1; rst_fab_n = 1;
    repeat (300) @(posedge clk_fab);
    max_refused = 0; max_accepted = 0; max_plain = 0; max_after_reset = 0;
    for (int i = 0; i < 24; i++) begin
      // START with no sector is refused; a DETECTOR write follows at once
      pair(1'b1, 12'h004, 32'h2, 1'b1, 12'h090, 32'h5, w0, w1, err, rd);
      if (!err) begin $display("CHECK FAILED: START without a sector was not refused"); failures++; end
      if (w1 > max_refused) max_refused = w1;
      repeat (40 + (i * 7) % 13) @(posedge clk_fab);
      // CLEAR is accepted; a DETECTOR write follows at once
      pair(1'b1, 12'h004, 32'h8, 1'b1, 12'h090, 32'h5, w0, w1, err, rd);
      if (err) begin $display("CHECK FAILED: CLEAR was refused"); failures++; end
      if (w0 > max_plain) max_plain = w0;
      if (w1 > max_accepted) max_accepted = w1;
      repeat (40 + (i * 5) % 11) @(posedge clk_fab);
    end
    for (int i = 0; i < 8; i++) begin
      #((i * 0.37) + 0.05);
      rst_dsp_n = 0;
      repeat (8 + i * 3) @(posedge clk_dsp);
      #0.05;
      rst_dsp_n = 1;
      // read STATUS until ENGINE_RESET reads 0, then write CLEAR in the next transfer
      polls = 0;
      do begin
        pair(1'b0, 12'h000, 0, 1'b0, 12'h008, 0, w0, w1, err, rd);
        polls++;
      end while (rd[5] && polls < 2000);
      pair(1'b1, 12'h004, 32'h8, 1'b0, 12'h000, 0, w0, w1, err, rd);
      if (err) begin $display("CHECK FAILED: CLEAR after the engine reset got ERROR"); failures++; end
      if (w0 > max_after_reset) max_after_reset = w0;
      repeat (60) @(posedge clk_fab);
    end
    $display("clk_dsp %0.3f ns: longest plain CLEAR %0d, write after a refused command %0d, after an accepted one %0d, first CLEAR after an engine reset %0d (%0d more), ENGINE_RESET window %0.2f clk_fab cycles",
             td, max_plain, max_refused, max_accepted, max_after_reset, max_after_reset - max_plain, window_max / TF);
    check("write after a refused command (2 Tf + 4 Td)", max_refused * TF, 2 * TF + 4 * td);
    check("write after an accepted command (3 Tf + 4 Td)", max_accepted * TF, 3 * TF + 4 * td);
    check("ENGINE_RESET window (3 Td + 4 Tf)", window_max, 3 * td + 4 * TF);
    check("first CLEAR after an engine reset (14 Tf + 17 Td, and 4 Tf + 5 Td more)", max_after_reset * TF, 18 * TF + 22 * td);
    if (failures == 0) $display("PASS wait_bounds %0.3f", td);
    else $display("FAIL wait_bounds %0.3f: %0d checks failed", td, failures);
    $finish;
  end
endmodule
