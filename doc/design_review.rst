Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives a case that failed on the plan as it stood, its severity, what was changed, and the test or run that covers it. Rows R1 to R11 come from the first review of the plan, and rows S1 to S5 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The loop latency table left out the four trellis steps of the decision delay, so the loop was 18 cycles, or 19 with a skip, against a limit of 18
     - Serious
     - The table counts the four steps, the best state is searched beside the ACS, and the ideal sample is a select. The loop is 16 cycles, 17 with a skip
     - The model's latency assertion and its count of 17-cycle cases; the testbench compares every LLR with the cycle-exact model
   * - R2
     - The reference paper's gains make the loop unstable at 17 to 19 symbols of delay
     - Serious
     - The model derives acquisition and tracking gains and the re-acquisition length for the implemented latency. The frequency integrator can be preloaded
     - The model's lock-time report; the lock3 run
   * - R3
     - Enable flops on the bare trunk would be clocked about 120 ps early and break the 80 ps skew bound
     - Serious
     - Enable flops and synchronizers hang on an ungated branch through an always-enabled gate, balanced to the regional latency
     - The clock-figure script after clock tree synthesis; gating checks in sign-off timing
   * - R4
     - Toggle handshakes go out of step when one domain alone is reset, so a command runs again or by itself
     - Serious
     - Four-phase level handshakes in both directions, each side taking the other side's reset. The fab side answers ERROR while the engine is in reset
     - The reset_dsp and reset_fab runs
   * - R5
     - A reset of one side alone leaves the FIFO pointers apart, and later captures read phantom words
     - Serious
     - Either reset clears both pointers, the read side is released after the write side, and a synchronized reset forces open the gates of its regions
     - The reset_fe and reset_dsp runs, each followed by a full capture checked word for word
   * - R6
     - An AHB access in the first cycle after ``rst_fab_n`` rises was completed with OKAY and lost
     - Serious
     - The slave holds ``ahb_hreadyout`` low for a transfer that it saw in reset and completes it afterwards
     - The reset_fab run, with an access in the first cycle after the reset
   * - R7
     - A backward phase step near a sample boundary puts two symbols in one sample interval, and one was dropped
     - Serious
     - A 9-sample window and a one-symbol backlog, cleared at the next skip
     - The offset45 run, checking the LLR count and every LLR
   * - R8
     - The size ceiling in the limits is twice the planned size
     - Serious as reported
     - Not adopted. The ceiling guards against a synthesis setting that inflates the netlist, and the target stays about 50,000 cells
     - The cell count of every synthesis in the run table
   * - R9
     - The rule for the soft-output depth was read as adding logic for size
     - Minor
     - Not adopted. The depth is a functional parameter in the accepted range, and the model reports the soft-output quality at each depth
     - The model's quality table and the first synthesis count
   * - R10
     - The detector was never flushed, so the last word and ``llr_last`` were never written
     - Minor
     - The detector runs D - 1 flush steps after the last symbol
     - The workload run, which checks the last word and ``llr_last``
   * - R11
     - The SRAM pin edge was misstated
     - Minor
     - The plan names the 84 um west edge at x = 0
     - The floorplan check in CI
   * - S1
     - Settings written right after START could change while the engine copies them, leaving a mix of old and new bits
     - Serious
     - The fab side holds setting and COMMAND writes with wait states until the handshake is idle. The engine copies once per request and drops a command whose copy meets ``rst_fab_n``
     - The reset_fab run (a reset during the copy) and the refused run (a setting write right after START)
   * - S2
     - A reset taken asynchronously from another domain drives the D inputs of running registers and can corrupt a replay
     - Serious
     - Another domain's reset is caught by an asynchronous-set flop and passed through two ordinary synchronizer flops, and logic uses only their output
     - The reset runs, and the crossing check in sign-off
   * - S3
     - At 3% offset with the frequency integrator at zero, the 16-cycle loop cannot acquire. The model confirms it: no lock in 3 of 3 sectors, and about half the bits wrong
     - Serious
     - Partly fixed. Software writes FREQ_PRELOAD from the primary channel's estimate, which locks within 80 symbols with the estimate 0.5% off. The proposed preamble estimator is not built, so the block alone still locks only up to about 1% offset, and the item stays open
     - The model's lock table; the lock3 and offset45 runs, which use the preload
   * - S4
     - A seventeenth dropout interval had no storage, so a later real dropout went unmarked
     - Serious
     - With the map full, the sixteenth interval is extended through every later flagged word, and DROPOUT_MAP.OVERFLOW is set
     - The dropout_overflow run
   * - S5
     - The sign of an LLR had no stated meaning for the decoder
     - Serious
     - A positive LLR favours written bit 0, and bit 1 is the positive symbol
     - The known_bits run, with literal expected signs
