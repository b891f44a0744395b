// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] SECTOR_WORDS = 12'h014;
  localparam logic [11:0] COEF_BASE = 12'h400;
  localparam int SECTOR = 8;

  // clocks at their nominal periods
  logic clk_fe = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_fab = 1'b0;
  always #2.0 clk_fe = ~clk_fe;
  always #0.444 clk_dsp = ~clk_dsp;
  always #1.6665 clk_fab = ~clk_fab;

  logic         rst_fe_n = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         fe_valid = 1'b0;
  logic         fe_sector_start = 1'b0;
  logic         fe_dropout = 1'b0;
  logic [127:0] fe_data = '0;
  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic         llr_last;
  logic [127:0] llr_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hready;
  logic         bus_selected = 1'b0;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  blesbok_itr dut (
    .clk_fe          (clk_fe),
    .rst_fe_n        (rst_fe_n),
    .fe_valid        (fe_valid),
    .fe_sector_start (fe_sector_start),
    .fe_dropout      (fe_dropout),
    .fe_data         (fe_data),
    .clk_dsp         (clk_dsp),
    .rst_dsp_n       (rst_dsp_n),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_last        (llr_last),
    .llr_data        (llr_data),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'b0011),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // Model the bus multiplexor: HREADY is the slave's own only while its data phase is open
  assign ahb_hready = bus_selected ? ahb_hreadyout : 1'b1;
  always @(posedge clk_fab) begin
    if (ahb_hready === 1'b1) bus_selected <= ahb_hsel && ahb_htrans[1];
  end

  // Count the clock edges with each reset pin low
  // An output is judged once its domain's reset has been low for eight edges of its clock, which
  // covers the synchronizer, the forced-open gate and the register itself.
  int dsp_edges = 0;
  int fab_edges = 0;
  bit dsp_acted = 1'b0;
  bit fab_acted = 1'b0;
  int unknowns = 0;
  int unknown_count [string];
  bit unknown_seen [string];
  string phase = "power-up";

  always @(posedge clk_dsp) begin
    dsp_edges = rst_dsp_n ? dsp_edges : dsp_edges + 1;
    if (dsp_edges >= 8) dsp_acted = 1'b1;
  end
  always @(posedge clk_fab) begin
    fab_edges = rst_fab_n ? fab_edges : fab_edges + 1;
    if (fab_edges >= 8) fab_acted = 1'b1;
  end

  // Report an unknown output once for each phase
  task automatic unknown(input string name, input logic [127:0] value);
    if (!unknown_seen.exists({name, " in ", phase})) begin
      $display("FAIL %s: %s is %h at %.3f ns", phase, name, value, $realtime);
      unknown_seen[{name, " in ", phase}] = 1'b1;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    unknowns++;
  endtask

  // Check the LLR stream in the middle of each clk_dsp cycle
  always @(negedge clk_dsp) begin
    if ($isunknown(scan_out)) unknown("scan_out", 128'(scan_out));
    if (dsp_acted) begin
      if ($isunknown(llr_valid)) unknown("llr_valid", 128'(llr_valid));
      if ($isunknown(llr_last)) unknown("llr_last", 128'(llr_last));
      if (llr_valid === 1'b1 && $isunknown(llr_data)) unknown("llr_data", llr_data);
    end
  end

  // Check the bus outputs in the middle of each clk_fab cycle
  always @(negedge clk_fab) begin
    if (fab_acted) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", 128'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", 128'(ahb_hresp));
      if ($isunknown(irq)) unknown("irq", 128'(irq));
    end
  end

  // Take LLR words at random
  int words_taken = 0;
  always @(posedge clk_dsp) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) words_taken++;
    #0.05;
    llr_ready = 1'($urandom_range(0, 3) != 0);
  end

  // One AHB-Lite transfer, address phase then data phase
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge clk_fab);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(negedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 400);
    @(posedge clk_fab);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(negedge clk_fab);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 400);
    if (waits >= 400) begin
      $error("%s: transfer at 0x%03h never completed", phase, address);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write && !error && $isunknown(rdata)) unknown("ahb_hrdata", 128'(rdata));
    @(posedge clk_fab);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    transfer(1'b1, address, value, rdata, error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    transfer(1'b0, address, '0, value, error);
  endtask

  // Send one sector on the sample bus, one word every other clk_fe cycle
  task automatic send_sector(input int words);
    for (int word = 0; word < words; word++) begin
      @(posedge clk_fe);
      #0.1;
      fe_valid = 1'b1;
      fe_sector_start = word == 0;
      fe_data = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk_fe);
      #0.1;
      fe_valid = 1'b0;
      fe_sector_start = 1'b0;
    end
  endtask

  // Wait for a STATUS bit, polling over the bus
  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(STATUS, status);
      if (status[bit_index] === value) return;
    end
    $display("note: %s: STATUS bit %0d did not reach %b", phase, bit_index, value);
  endtask

  // Capture a short sector and start its replay
  task automatic capture_and_start();
    write_register(SECTOR_WORDS, SECTOR);
    write_register(COMMAND, 32'h1);
    repeat (12) @(posedge clk_fe);
    send_sector(SECTOR);
    wait_status(2, 1'b1);
    write_register(COMMAND, 32'h2);
  endtask

  // Hold one reset pin low for some cycles of its own clock
  task automatic pulse_reset(input string domain, input int cycles);
    $display("reset: %s alone, %0d cycles", domain, cycles);
    case (domain)
      "rst_fe_n": begin
        rst_fe_n = 1'b0;
        repeat (cycles) @(posedge clk_fe);
        #0.3 rst_fe_n = 1'b1;
      end
      "rst_dsp_n": begin
        rst_dsp_n = 1'b0;
        repeat (cycles) @(posedge clk_dsp);
        #0.3 rst_dsp_n = 1'b1;
      end
      default: begin
        rst_fab_n = 1'b0;
        repeat (cycles) @(posedge clk_fab);
        #0.3 rst_fab_n = 1'b1;
      end
    endcase
  endtask

`ifdef RESET_LOCAL_GATES
  `include "local_gates.svh"
`endif

`ifdef RESET_SEQUENCE_FLOPS
  `include "sequence_flops.svh"
`endif

  initial begin
    logic [31:0] value;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Release the three resets from the unknown start, at different times
    $display("reset: power-up from an unknown state");
    repeat (10) @(posedge clk_fe);
    #0.3 rst_fe_n = 1'b1;
    repeat (7) @(posedge clk_fab);
    #0.3 rst_dsp_n = 1'b1;
    repeat (5) @(posedge clk_fab);
    #0.3 rst_fab_n = 1'b1;

    // Load a pass-through interpolator (tap 4 at 1.0 in every phase) and open the interrupts
    phase = "setup";
    read_register(12'h000, value);
    $display("reset: ID reads %h", value);
    for (int phase_index = 0; phase_index < 64; phase_index++) begin
      write_register(COEF_BASE + 12'(8 * phase_index), 32'h0000_0000);
      write_register(COEF_BASE + 12'(8 * phase_index + 4), 32'h0000_0040);
    end
    write_register(IRQ_ENABLE, 32'h3FF);

    // Run one whole replay
    phase = "first replay";
    capture_and_start();
    wait_status(3, 1'b0);
    wait_status(4, 1'b0);
    write_register(IRQ_STATUS, 32'h3FF);

    // Reset the front end alone in mid-capture
    phase = "rst_fe_n in capture";
    write_register(SECTOR_WORDS, SECTOR);
    write_register(COMMAND, 32'h1);
    repeat (12) @(posedge clk_fe);
    fork
      send_sector(SECTOR);
      begin
        repeat (5) @(posedge clk_fe);
        pulse_reset("rst_fe_n", 6);
      end
    join
    read_register(IRQ_STATUS, value);

    // Reset the engine alone in mid-replay
    phase = "rst_dsp_n in replay";
    capture_and_start();
    repeat (40) @(posedge clk_dsp);
    pulse_reset("rst_dsp_n", 20);
    read_register(STATUS, value);

    // Reset the fabric alone in mid-replay, with a transfer waiting
    phase = "rst_fab_n in replay";
    write_register(IRQ_ENABLE, 32'h3FF);
    capture_and_start();
    repeat (30) @(posedge clk_dsp);
    fork
      pulse_reset("rst_fab_n", 10);
      read_register(STATUS, value);
    join
    read_register(STATUS, value);
    write_register(IRQ_ENABLE, 32'h3FF);
    wait_status(3, 1'b0);

    // Reset each domain once more while idle, and access the block in the first cycle after
    phase = "idle resets";
    pulse_reset("rst_fe_n", 4);
    pulse_reset("rst_dsp_n", 4);
    read_register(STATUS, value);
    pulse_reset("rst_fab_n", 4);
    read_register(STATUS, value);
    repeat (50) @(posedge clk_fab);

`ifdef RESET_LOCAL_GATES
    gated_resets();
`endif

`ifdef RESET_SEQUENCE_FLOPS
    sequence_resets();
`endif

    $display("reset: %0d LLR words taken", words_taken);
    if (words_taken == 0) begin
      $error("reset: no replay delivered a word");
    end
    if (unknowns != 0) begin
      foreach (unknown_count[name]) begin
        $display("FAIL %s unknown in %0d checks", name, unknown_count[name]);
      end
      $error("reset: %0d unknown output values", unknowns);
    end else begin
      $display("reset: no unknown output after any reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $error("reset: watchdog expired in %s", phase);
    $finish;
  end

endmodule
