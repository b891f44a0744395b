// Resets with the local clock gates closed, on the routed netlist

  localparam logic [11:0] ACQ_FREQ = 12'h02C;

  event sample_gates;
  logic gate_latched [string];
  int gate_faults = 0;

  // Sample the latch of each clock gate cell, and list the registers behind the gates
  `include "local_gate_probes.svh"

  // Find a part of a name
  function automatic bit has_part(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Name a gate by its instance below the block
  function automatic string gate_name(input string probe);
    string prefix = "reset_x_tb.dut.";
    string suffix = ".u_reset_probe";
    return probe.substr(prefix.len(), probe.len() - suffix.len() - 1);
  endfunction

  // The coefficient write gate runs on clk_fab, and every other local gate on clk_dsp
  function automatic string gate_domain(input string probe);
    return has_part(probe, ".u_coef_ram.") ? "rst_fab_n" : "rst_dsp_n";
  endfunction

  // Sample every latched enable just after a rising edge of the domain's clock
  task automatic sample_local_gates(input string domain);
    case (domain)
      "rst_fe_n": @(posedge clk_fe);
      "rst_fab_n": @(posedge clk_fab);
      default: @(posedge clk_dsp);
    endcase
    #0.1;
    -> sample_gates;
    #0.01;
  endtask

  // Check that every local gate is closed
  task automatic expect_gates_closed(input string when);
    int open_gates = 0;
    sample_local_gates("rst_dsp_n");
    if (gate_latched.num() == 0) begin
      $display("FAIL %s: no local clock gate found", phase);
      gate_faults++;
    end
    foreach (gate_latched[probe]) begin
      if (gate_latched[probe] !== 1'b0) begin
        $display("FAIL %s: %s is open %s (latched enable %b)", phase, gate_name(probe), when, gate_latched[probe]);
        open_gates++;
      end
    end
    gate_faults += open_gates;
    $display("reset: %0d of %0d local gates closed %s", gate_latched.num() - open_gates, gate_latched.num(), when);
  endtask

  // Check that the gates of one domain are held open by its reset
  task automatic expect_gates_open(input string domain);
    int domain_gates = 0;
    int closed_gates = 0;
    sample_local_gates(domain);
    sample_local_gates(domain);
    foreach (gate_latched[probe]) begin
      if (gate_domain(probe) == domain) begin
        domain_gates++;
        if (gate_latched[probe] !== 1'b1) begin
          $display("FAIL %s: %s stays closed in the reset (latched enable %b)", phase, gate_name(probe),
                   gate_latched[probe]);
          closed_gates++;
        end
      end
    end
    gate_faults += closed_gates;
    $display("reset: %0d of %0d local gates of %s open in the reset", domain_gates - closed_gates, domain_gates,
             domain);
  endtask

  int gated_registers = 0;
  int unknown_registers = 0;

  // Deposit an unknown value on each register behind the gates, or count those still unknown
  task automatic domain_registers(input string domain, input bit deposit);
    gated_registers = 0;
    unknown_registers = 0;
    netlist_gated_registers(domain, deposit, gated_registers, unknown_registers);
  endtask

  // Reset one domain alone while every local gate is closed and its registers are unknown
  task automatic reset_with_gates_closed(input string domain);
    logic [31:0] value;
    phase = {domain, " with gates closed"};
    repeat (100) @(posedge clk_fab);
    expect_gates_closed("before the reset");
    domain_registers(domain, 1'b1);
    $display("reset: %0d registers behind the gates of %s made unknown", gated_registers, domain);
    fork
      pulse_reset(domain, 4);
      expect_gates_open(domain);
    join

    // access the block in the first cycle after the reset, then let it settle
    read_register(STATUS, value);
    read_register(ACQ_FREQ, value);
    repeat (20) @(posedge clk_fab);
    domain_registers(domain, 1'b0);
    gate_faults += unknown_registers;
    $display("reset: %0d of %0d registers behind the gates of %s known after the reset",
             gated_registers - unknown_registers, gated_registers, domain);
    // The flag reads z where the netlist lacks the register
    if (domain == "rst_dsp_n" && netlist_flag("u_preamble_estimator.valid") !== 1'bz
        && netlist_flag("u_preamble_estimator.valid") !== 1'b0) begin
      $display("FAIL %s: the preamble estimate is still valid (%b)", phase, netlist_flag("u_preamble_estimator.valid"));
      gate_faults++;
    end
    expect_gates_closed("after the reset");
  endtask

  // Close every gate, then reset each domain alone
  task automatic gated_resets();
    reset_with_gates_closed("rst_dsp_n");
    reset_with_gates_closed("rst_fe_n");
    reset_with_gates_closed("rst_fab_n");
    if (gate_faults != 0) begin
      $error("reset: %0d faults at the local gates", gate_faults);
    end else begin
      $display("reset: every local gate closed, opened by its reset and cleared behind");
    end
  endtask
