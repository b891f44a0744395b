// Resets of the command sequence flops, on the routed netlist

  int sequence_flops = 0;
  int unknown_sequence_flops = 0;
  int sequence_faults = 0;

  `include "sequence_flop_probes.svh"

  // Deposit an unknown value on each sequence flop of a domain, or count those still unknown
  task automatic sequence_registers(input string domain, input bit deposit);
    sequence_flops = 0;
    unknown_sequence_flops = 0;
    netlist_sequence_registers(domain, deposit, sequence_flops, unknown_sequence_flops);
  endtask

  // Reset one domain alone with its own sequence flops unknown, then write COMMAND at once
  task automatic reset_sequence_domain(input string domain);
    logic [31:0] value;
    logic error;
    phase = {domain, " with unknown sequence flops"};
    repeat (20) @(posedge clk_fab);
    sequence_registers(domain, 1'b1);
    $display("reset: %0d sequence flops of %s made unknown", sequence_flops, domain);
    pulse_reset(domain, 6);

    // ABORT is always accepted once the fabric side sees the engine out of reset, so it must
    // end OKAY when the first report after the reset has arrived
    if (domain == "rst_dsp_n") begin
      wait_status(5, 1'b0);
    end
    transfer(1'b1, COMMAND, 32'h4, value, error);
    if (error !== 1'b0) begin
      $display("FAIL %s: ABORT after the reset ended with response %b", phase, error);
      sequence_faults++;
    end
    read_register(STATUS, value);
    if ($isunknown(value)) begin
      $display("FAIL %s: STATUS reads %h after the ABORT", phase, value);
      sequence_faults++;
    end
    repeat (20) @(posedge clk_fab);
    sequence_registers("all", 1'b0);
    sequence_faults += unknown_sequence_flops;
    $display("reset: %0d of %0d sequence flops known after %s alone", sequence_flops - unknown_sequence_flops,
             sequence_flops, domain);
  endtask

  task automatic sequence_resets();
    reset_sequence_domain("rst_dsp_n");
    reset_sequence_domain("rst_fe_n");
    reset_sequence_domain("rst_fab_n");
    if (sequence_faults != 0) begin
      $error("reset: %0d faults at the sequence flops", sequence_faults);
    end else begin
      $display("reset: every sequence flop known after each reset alone");
    end
  endtask
