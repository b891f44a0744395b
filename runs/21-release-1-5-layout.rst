Release 1.5 layout
==================

Release 1.5 mends seven faults that releases 1.0 to 1.4 have at resets and at command races, in the RTL, and is laid out once as a new layout run, R15-A. This record gives each fault's cause and mend, the test that shows it, the layout run and its sign-off, and what went wrong on the way.

Faults, mends and tests
-----------------------

Each test below is in ``r15/tb.patch``. ``make r15-before`` runs the bench tests and the power-up run on release 1.4's RTL (release 1.3's patched sources) with release 1.5's bench, where each must fail; on release 1.5's RTL they pass in the bench runs of sign-off run 23 and in ``make r15-powerup`` (96 of 96).

.. list-table::
   :header-rows: 1
   :widths: 4 32 36 28

   * - 
     - Cause in release 1.4
     - Mend in release 1.5
     - Test, release 1.4 against release 1.5
   * - 1
     - ``ahb_hreadyout`` is decoded from the bus state alone, so a data phase in its last cycle (BUS_OKAY) completes OKAY while the fabric reset is already on, and ``write_strobe`` drops the write
     - ``ahb_hreadyout`` is low from the synchronized reset's asynchronous assertion, except in the second cycle of an ERROR; every data phase of the slave's own that the reset meets is held and faulted, whatever its state
     - ``fab_reset_data_phase``: 18 failed checks, then 0
   * - 2
     - The slave's state and held-transfer flags have no reset; a power-up BUS_WAIT survives the reset and commits the bus's HWDATA or launches a command, or answers with ERROR, and does not sample the transfer presented meanwhile
     - The slave takes an address phase on every edge with ``ahb_hready`` high, which a waiting state of its own never sees, so the bus's HREADY during the power-up reset clears a power-up state; BUS_RESET and ``reset_seen`` are gone
     - ``powerup_bus`` read in reset and read after reset: 7 and 5 of 16 seeds failed, then 0; the four-state reset run on the routed netlist: failed on release 1.4, 2 of 2 on release 1.5
   * - 3
     - ``region_clock_gate`` passes only its registered enable to the gate, so a region whose enable powered up low misses the first edge of its reset
     - The gate's enable is the registered enable or the reset
     - ``powerup_llr``: 5 of 16 seeds failed, then 0
   * - 4
     - ``command_handshake_dsp`` clears the acknowledge and the accept bit, and ``status_handshake_dsp`` zeroes the held status word, in the first edge of an engine reset, while the fab side still reads them
     - The accept bit changes only with a new decision and the held word only with a new report; neither is reset; ``command_accepted`` is not read while the engine is seen in reset
     - ``engine_reset_accept``: 64 failed checks, then 0
   * - 5
     - After a reset shorter than the fab side's view of it, an acknowledge meant for the old report ends the first report after the reset
     - After its reset the engine raises no report until its echo of the fab side's view of the engine reset has risen and fallen, with the fab side's acknowledge low (state REPORT_RESET)
     - ``engine_reset_short``: 20 failed checks, then 0
   * - 6
     - While the fab side sees the engine in reset, ``command_busy`` still includes the synchronized acknowledge and ``report_take`` has no engine-reset term, so power-up values of the engine's flops act before ``clk_dsp`` runs
     - ``command_busy`` and the COMMAND decision ignore the acknowledge while the engine is seen in reset, and the register file neither takes nor acknowledges a report then
     - ``powerup_engine_reset`` release and command: 8 and 8 of 16 seeds failed, then 0
   * - 7
     - ``abort_replay`` and ``replay_done`` fire in one cycle; CAPTURE_ABORTED comes from the act cycle while the writer stops a cycle later, after ``finish``
     - ``abort_replay`` excludes ``replay_done``, and ``output_clear`` follows it; the capture abort is judged in the writer's cycle from the registered abort and the writer's own state
     - ``abort_race``: 3 failed checks, then 0

The idle-bus power-up case (``powerup_bus`` idle) passed on both RTLs: in 16 seeds the phantom write that release 1.4 makes in about 1 of 400 to 800 power-up states did not occur, so that part of fault 2 is shown only by the routed-netlist reset run and by reasoning on the RTL.

The four bench tests joined three of release 1.3's bench runs (``reset_dsp``, ``reset_fab`` and ``backpressure``), because the locked limits allow at most twelve runs. A first version listed them as runs of their own, fifteen in all.

Layout run R15-A
----------------

``make r15`` applied ``r15/rtl.patch`` after release 1.3's patches and ran release 1.4's flow on the result, with release 1.4's cell list, spare map and stage order (spares placed at ``5_spares``, before global placement). The change reaches the bus slave, both handshakes, the register file, the replay controller and the enables of the regional gates, so it was laid out anew rather than as an ECO on release 1.4's routed database; the frozen table of ``signoff/blesbok_itr_r15.toml`` holds the ports, pin order, pins, outline and straps to release 1.4's final layout.

Synthesis gave 48,312 cells (48,022 in release 1.4) and the scan netlist with its spares 6,828 um2, 52.6% of the core. Global routing began with 9,769 edges short of tracks and ended with none after three rounds, and the detailed router's first call ended with no violation. The flow's own slacks at the end were +20.7 ps for setup and +16.6 ps for hold. The tree stage found the register mean 36.8 ps late, took 176 of 440 buffers to SLVT and left it 2.9 ps off the plan.

Sign-off run 23 (``--record``, on the working build) passed: setup +24.0 ps at ``llr_ready`` into the output buffer, the worst register-to-register path +34.0 ps in the detector (``runs/paths_signoff_23.rst``), hold +10.8 ps in both modes, 7,533.6 um2 of cells, 97.4 mW on the workload and 15.5 mW outside the macros. ``make r15-checks`` on the same database passed every project check; its power split ran before the sign-off had written its report and failed for that reason, and passed when run again after it (0.544 mW on the fifteen SRAM clock pins).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (R14-A, run 20)
     - Release 1.5 (R15-A, run 23)
   * - Synthesized cells
     - 48,022
     - 48,312
   * - Placed cells, cell area (sign-off)
     - 57,553, 7,502.1 um2
     - 57,967, 7,533.6 um2
   * - Setup, hold (sign-off)
     - +21.0 ps, +13.5 ps
     - +24.0 ps, +10.8 ps
   * - Power, outside the macros
     - 97.1 mW, 15.3 mW
     - 97.4 mW, 15.5 mW
   * - Insertion with derate, skew
     - 319.4 ps, 28.5 ps
     - 322.1 ps, 30.5 ps
   * - SLVT share of cells
     - 11.6%
     - 12.4%
   * - Lines, branches (coverage)
     - 98.1%, 97.1%
     - 97.9%, 96.6%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 17 of 20

What went wrong on the way
--------------------------

- The four-state reset run on the routed netlist kept failing on release 1.5 while its bench tied ``ahb_hready`` to ``ahb_hreadyout``: with that connection the slave cannot see a bus edge during the power-up reset, and a power-up waiting state survives. The bench now drives ``ahb_hready`` from a model of the bus's slave multiplexor, as the integration notes require of the SoC, and the run passes. With the tie the fault can still occur; the release notes list it as a known limit.
- A first sign-off of the working build, before the bench patch was final, passed every technical check but stopped on the procedural ones (the rebuilt views and the record). A second, recorded run was cut off by a restart of the machine and left no result. Run 23 is the recorded run.

Surviving mutants of run 23
---------------------------

The mutant draw of run 23 caught 27 of 30 (one set aside) and 17 of 20 in the control logic. Two survivors lie in code that release 1.5 changed:

- ``status_handshake_dsp``, the held word's DROPOUT_MAP overflow bit loading the live value whenever its clock runs (control draw): during an engine reset the report's gate is open, so the bit follows the live map, and the fab side can take a word that the engine never sent. No test read the map while a pulse met a report. ``engine_reset_word`` now does (Verification, Release 1.5); with the mutant written into the RTL it read 0x010 against 0x110, and on release 1.5 it passes. Sign-off run 24, from a clean checkout with the test in the bench, drew the same mutants and caught this one: 27 of 30 and 18 of 20.
- ``status_handshake_dsp``, the fab side's acknowledge ignored as the engine leaves REPORT_RESET (all draw): the state then moves to idle while the acknowledge is still seen, but the idle state's send condition also waits for the acknowledge to be low, so the report starts one cycle earlier at most, and only when the acknowledge synchronizer resolves later than the echo synchronizer of a signal that fell two ``clk_fab`` edges later. A zero-delay simulation never orders them so, and no test was added; the survivor is listed as a weakness.

The other four survivors lie in code that release 1.5 did not change: the estimator's multiplier selection (``preamble_estimator``), the coefficient SRAM's read data with ``scan_mode`` forced low, which the functional bench holds low anyway, the register file's coefficient write data loading the bus in every cycle, and the command handshake's report hold outside the idle state. No test was added for them in this release; they are listed as weaknesses.

