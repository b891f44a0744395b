// Resets with the local clock gates closed

  localparam logic [11:0] ACQ_FREQ = 12'h02C;

  // Every local gate carries a probe on the latch of its clock gate cell
  bind local_clock_gate local_gate_probe u_reset_probe (.latched(u_icg.open));

  event sample_gates;
  logic gate_latched [string];
  int gate_faults = 0;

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

  // Deposit an unknown value on a register, or check that it has left it
  int gated_registers = 0;
  int unknown_registers = 0;

`define RESET_GATED(path) \
    if (deposit) begin \
      force dut.path = 'x; \
      release dut.path; \
    end else if ($isunknown(dut.path)) begin \
      $display("FAIL %s: %s is still unknown", phase, `"path`"); \
      unknown_registers++; \
    end \
    gated_registers++;

  // List the registers that each reset clears behind the local gates
  task automatic domain_registers(input string domain, input bit deposit);
    gated_registers = 0;
    unknown_registers = 0;
    if (domain == "rst_dsp_n") begin
      // bank gate enables
      `RESET_GATED(u_capture_buffer.u_bank_0.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_1.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_2.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_3.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_4.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_5.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_6.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_7.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_8.bank_enable_q)
      `RESET_GATED(u_capture_buffer.u_bank_9.bank_enable_q)
      `RESET_GATED(u_output_buffer.u_bank_0.bank_enable_q)
      `RESET_GATED(u_output_buffer.u_bank_1.bank_enable_q)
      `RESET_GATED(u_output_buffer.u_bank_2.bank_enable_q)
      `RESET_GATED(u_output_buffer.u_bank_3.bank_enable_q)
      `RESET_GATED(u_output_buffer.u_bank_4.bank_enable_q)

      // shadows
      `RESET_GATED(u_command_handshake.cfg_sector_words)
      `RESET_GATED(u_command_handshake.cfg_preamble_words)
      `RESET_GATED(u_command_handshake.cfg_preamble_floor)
      `RESET_GATED(u_command_handshake.cfg_eq_coef)
      `RESET_GATED(u_command_handshake.cfg_lms_step)
      `RESET_GATED(u_command_handshake.cfg_lms_enable)
      `RESET_GATED(u_command_handshake.cfg_target)
      `RESET_GATED(u_command_handshake.cfg_nco_period)
      `RESET_GATED(u_command_handshake.cfg_nco_phase)
      `RESET_GATED(u_command_handshake.cfg_freq_preload)
      `RESET_GATED(u_command_handshake.cfg_loop_acq)
      `RESET_GATED(u_command_handshake.cfg_loop_trk)
      `RESET_GATED(u_command_handshake.cfg_acq_len)
      `RESET_GATED(u_command_handshake.cfg_gain_init)
      `RESET_GATED(u_command_handshake.cfg_dropout_threshold)
      `RESET_GATED(u_command_handshake.cfg_dropout_enable)
      `RESET_GATED(u_command_handshake.cfg_llr_shift)
      `RESET_GATED(u_command_handshake.acq_fallback)

      // replay results
      `RESET_GATED(u_replay_controller.result_symbol_count)
      `RESET_GATED(u_replay_controller.result_llr_words)
      `RESET_GATED(u_replay_controller.result_frequency)

      // held status report
      `RESET_GATED(u_status_handshake.report_flags)
      `RESET_GATED(u_status_handshake.report_capture_words)
      `RESET_GATED(u_status_handshake.report_dropout_count)
      `RESET_GATED(u_status_handshake.report_dropout_overflow)
      `RESET_GATED(u_status_handshake.report_acq_valid)
      `RESET_GATED(u_status_handshake.report_acq_period)
      `RESET_GATED(u_status_handshake.report_acq_phase)
      `RESET_GATED(u_status_handshake.report_acq_fallback)
      `RESET_GATED(u_status_handshake.report_symbol_count)
      `RESET_GATED(u_status_handshake.report_llr_words)
      `RESET_GATED(u_status_handshake.report_frequency)
      `RESET_GATED(u_status_handshake.report_events)

      // estimate flags, which must not outlive a clk_dsp reset
      `RESET_GATED(u_preamble_estimator.busy)
      `RESET_GATED(u_preamble_estimator.valid)
    end
  endtask

`undef RESET_GATED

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
    if (domain == "rst_dsp_n" && dut.u_preamble_estimator.valid !== 1'b0) begin
      $display("FAIL %s: the preamble estimate is still valid (%b)", phase, dut.u_preamble_estimator.valid);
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
