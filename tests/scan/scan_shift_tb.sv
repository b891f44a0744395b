// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         llr_valid;
  logic         llr_last;
  logic [127:0] llr_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  int flops [CHAINS];
  int inversions [CHAINS];
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];

  // Every clock runs at the 100 MHz shift rate, in phase
  always #5 clk = ~clk;

  blesbok_itr dut (
    .clk_fe          (clk),
    .rst_fe_n        (1'b1),
    .fe_valid        (1'b0),
    .fe_sector_start (1'b0),
    .fe_dropout      (1'b0),
    .fe_data         ('0),
    .clk_dsp         (clk),
    .rst_dsp_n       (1'b1),
    .llr_valid       (llr_valid),
    .llr_ready       (1'b0),
    .llr_last        (llr_last),
    .llr_data        (llr_data),
    .clk_fab         (clk),
    .rst_fab_n       (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Keep every bit shifted in, so that scan_out can be compared with the bit one chain length back
  bit pattern [CHAINS][$];

  initial begin
    int longest;
    int seed;
    longest = 0;

    // Seed the pattern
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Read the chain lengths traced in the database
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("flops_%0d=%%d", chain), flops[chain])
          || !$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (flops[chain] > longest) begin
        longest = flops[chain];
      end
    end
    cycles = longest + EXTRA;
    $display("scan shift: %0d cycles", cycles);

    // Shift a random pattern through every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      #1;

      // Compare once the chain is full
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - flops[chain] + 1;
        if (source >= 0) begin
          expected = pattern[chain][source] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 256 == 255) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d flops, %0d bits compared, %0d wrong",
               errors[chain] == 0 && checked[chain] >= EXTRA ? "PASS" : "FAIL",
               chain, flops[chain], checked[chain], errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        $error("scan shift failed");
        $finish;
      end
    end
    $display("scan shift: all chains passed");
    $finish;
  end

endmodule
