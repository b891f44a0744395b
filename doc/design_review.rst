Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives a case that failed on the plan as it stood, its severity, what was changed, and the test or run that covers it. Rows R1 to R11 come from the first review of the plan, and rows S1 to S5 from a second one. Each later release had its plan reviewed in the same way and has a table of its own: rows E1 to E8 for release 1.1, P1 to P3 for release 1.2, C1 to C5 for release 1.3 and A1 to A6 for release 1.4.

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
     - Partly fixed in release 1.0. Software writes FREQ_PRELOAD from the primary channel's estimate, which locks within 80 symbols with the estimate 0.5% off. Release 1.0 has no preamble estimator, so there the block alone locks only up to about 1% offset. Release 1.1 adds the estimator (E1 to E8)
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

Release 1.1
-----------

The review of release 1.1 covered the acquisition from the preamble and the functional ECO that brings it into the release 1.0 layout. It also checked three budgets and found that they hold: the replay cycle count and the loop latency do not change, the SLVT share stays under 20% with an estimator of 3,000 cells, and the starting utilization check has about 560 um2 of headroom.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Every new flop was placed on the capture gate. ACQ_CTRL and the fabric copies of the estimate are ``clk_fab`` registers, so they would sit on the wrong clock and in a ``clk_dsp`` chain. The ACQ_CTRL shadow is copied at START, but the capture gate has been closed since the 63-cycle capture tail, so the copy is lost and a replay at 3% offset starts from a zero preload and does not lock
     - Serious
     - The plan gives each group of new flops its clock, gate, region and scan chains. The ``clk_fab`` registers go on the ``clk_fab`` tree and chain 1, and the start-value logic stays on the control gate
     - The acq_capture run (START long after the capture at 3% offset); the scan-shift, floorplan and clock-figures checks on the release 1.1 layout
   * - E2
     - The default window of eight words reached into the data. About 112 preamble bits are captured, only 111.7 samples at +4.5% with a late first sample, so word 7 holds 15 or 16 data samples. Their random phase moves the slope by about 0.35% per radian, which breaks the 0.2% target in most +4.5% cases and in about a quarter of them starts the replay with P at or below 1.0, so every later symbol is dropped
     - Serious
     - The specification states the sector-start contract, the window defaults to six words, the phase estimate is defined modulo one symbol from ``W[4]`` in the first NCO cycle, and the sweep includes +4.5% with the first sample near one symbol
     - The model's acquisition sweep; the acq_sweep run at -4.5% and +4.5% with a late first sample
   * - E3
     - The no-slip target asked for one LLR per written bit. In the offset45 case 11,008 bits are written, but the 10,240 samples span 10,191 bits and the NCO's active window 10,183 symbols, so the count fails without any slip
     - Serious
     - No slip means the same alignment of LLRs to written bits over the first and the last 1,000 symbols, and an LLR count equal to the written bits inside the interpolator's active window
     - The acq_sweep run, which aligns the LLR signs with the written bits at the start and at the end
   * - E4
     - One read-only register cannot hold the estimate. The period needs 23 bits over offsets from -4.5% to +4.5%, the phase at least 21, and the valid flag one more
     - Minor
     - Two registers, ACQ_FREQ and ACQ_PHASE, loaded from one status report
     - The acq_registers run, which reads both registers and compares them with the model
   * - E5
     - The estimator's settings were copied at START, after the capture that uses them. A PREAMBLE.WORDS written before ARM was ignored, and reading the register directly would take a write during capture across the clock boundary, against the rule that settings are quasi-static
     - Minor
     - PREAMBLE is copied at ARM, with SECTOR_WORDS
     - The acq_registers run (PREAMBLE written before ARM and during the capture)
   * - E6
     - With SECTOR_WORDS at 2,560 and a shorter sector, the next sector start restarts the capture. Marking the estimate not valid on a restart makes a replay at 3% fall back to a zero preload
     - Minor
     - Every word 0 restarts the estimator, so only the abandoned sector's estimate is lost
     - The acq_capture run (sector starts inside the window, during the computation and after a valid estimate)
   * - E7
     - Completion was tied to the status report, while START is accepted on ``captured`` one cycle after the last word. In a 16-word sector the last word comes about 36 cycles after the estimator's last word, so START could take an estimate that is not final, and once the 63-cycle capture tail has run out the capture gate stops the computation
     - Minor
     - The estimator's busy flag holds ``captured``, and with it START and CAPTURE_DONE, and holds the capture region's clock enable
     - The acq_capture run (START right after the last word of a six-word sector, and a check that no START is accepted before CAPTURE_DONE)
   * - E8
     - The frequency start value assumed the default NCO_PERIOD. With NCO_PERIOD at 1.10 and a true period of 1.10, a start formed against 1.05 puts the replay 4.5% off
     - Minor
     - The estimator measures the period, and the engine subtracts the NCO_PERIOD copied at START
     - The acq_registers run (NCO_PERIOD 1.10)

Release 1.2
-----------

Release 1.2 recovers power with the function of release 1.1, by bank gates on the fifteen 256x128 SRAMs, a gate on the coefficient SRAM's write clock and group gates on idle registers inside the regions. Its plan was reviewed before the RTL, from the Liberty views of both SRAMs, the clock gate, the flops and the buffers, and from the way sign-off measures power. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A group gate inside a region blocked the synchronous reset. After a clean preamble the estimator finishes over words 0 to 5 and goes idle, so its gate closes. A ``rst_dsp_n`` of four cycles at word 1,000 forces the capture gate open, but the estimator's own enable (busy or in the window) stays low, so its valid flag sees no edge and ACQ_FREQ still reads valid after the reset. In gate-level simulation from a random start its result registers keep random values through reset. The RTL-to-netlist proof holds the gate on both sides and cannot see it
     - Serious
     - Every gate below a regional gate is forced open by its domain's synchronized reset, and the coefficient write gate by the ``clk_fab`` reset. Each gate carries an RTL assertion, and the RTL with every new enable tied high is proved equal to release 1.1's RTL
     - The four-state reset run with a reset of each domain alone while every new gate is closed; the assertions in every testbench run; the RTL-to-RTL proof
   * - P2
     - The SRAM power split was wrong, so the margin under 105 mW was overstated. 122 mW of macro power less the 77 mW allowance leaves 45 mW, but that also holds the macros' leakage (2.1 mW), the coefficient SRAM's write clock (0.8 mW) and its read clock (about 2.4 mW), so bank gating alone gives about 104 mW, less than one stuck bank gate (3.0 mW) under the target
     - Serious
     - The budget was recomputed from sign-off's per-instance power before the goals were fixed, the coefficient write clock is gated, and the fifteen SRAM clock pins are held to 1 mW together, so that one gate left open fails directly. The target stays at 105 mW
     - The power split of releases 1.0 and 1.1 (run record 16) and of release 1.2; the sign-off power goals on the release 1.2 layout
   * - P3
     - Threshold recovery could not help the logic target. At the typical corner and 25 C, where sign-off measures power, a NAND2xp5 leaks 5 to 7 nW as SLVT, so even 12,500 SLVT cells leak about 0.25 mW, about 1% of the logic's 21 mW
     - Minor
     - Threshold choice is not a power measure. The group list was sized from release 1.1's per-instance clock power to an estimated 3.7 mW, recorded in the specification ahead of the RTL
     - The estimate in the specification against the measured split of release 1.2

Release 1.3
-----------

Release 1.3 makes STATUS current at the end of an accepted COMMAND write and places spare cells for later metal fixes, both as a functional ECO on release 1.2's routed layout. Its plan was reviewed before the RTL, with cases worked at resets, back-to-back commands and the ECO's rules. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The sequence bit sat in the held status word. With a report of an earlier change in flight (the end of a replay) when ARM acts, the bit inside the held word flips while ARM's effect stays out of it. The fab side then sees the expected bit, ends the write OKAY, and the next STATUS read shows no ARM. The held word also changes while the fab side samples it
     - Serious
     - The bit lives with the live status and enters the held word only when a report starts, with the rest of the status. The held word does not change while the report request is high, and an RTL assertion checks this in every testbench run
     - The ``report_word_held`` assertion in every testbench run, and ``command_status`` (CLEAR and ARM accepted while the report of a replay's end is in flight, STATUS read in the first cycle after the write). A copy with the failing design passed the bench, because in simulation the report with the command's effect arrives with the acknowledge's fall (:doc:`verification`, Release 1.3)
   * - C2
     - No report after a reset. With the engine idle, a pulse on ``rst_fab_n`` and then ARM, the fab side waits for its first report after the reset, nothing changes on the dsp side, no report comes, and the bus hangs. The same follows ``rst_dsp_n`` alone, and a fab reset that drops the report carrying a command's bit
     - Serious
     - The dsp side sends one report when its own reset ends and one when its view of the fab reset ends, whatever the status, and keeps the control region's clock open until it completes. The fab side neither acknowledges nor counts a report while it sees the engine in reset, and ``rst_fab_n`` has a minimum pulse so that no report from before the fab reset is taken after it
     - Release 1.3 testbench, ``command_resets`` (each reset alone while idle and at every cycle of a waiting ARM, then a COMMAND in the first cycle after it), and the four-state reset run with the sequence flops unknown (``make r13-reset-sim``)
   * - C3
     - Raised as serious: the new and spare cells can only stand where release 1.2's fill cells are. Release 1.1's ECO already removed and refilled fill around kept placement, and the sign-off placement comparison leaves fill out (its base-layer comparison counts it), so no exception is needed
     - Minor
     - Fill is removed only where new and spare cells go and placed again afterwards, and tap cells stay
     - The [frozen] placement keep of release 1.3's sign-off
   * - C4
     - The [frozen] table was weaker than release 1.2's. Ports and the M8 and M9 layers were left out, so a changed strap or port list would pass
     - Minor
     - The table also keeps ports and the M8 and M9 layers
     - Release 1.3's sign-off
   * - C5
     - ASAP7's scan flops have no reset pin to tie, one tie cell per group would drive about 32 inputs, and the spare flops have no counterpart in synthesis and no clock, so equivalence and timing could report them as unmatched or unclocked, and CI's check for unconstrained endpoints could fail
     - Minor
     - No reset pins in the plan, two tie cells per group with at most 16 inputs each (the locked limits set no fanout bar, so the project chose that one), and the treatment of the spare flops by each check is shown with that check's own settings and a written reason before the spares go in (:doc:`physical`, Spare cells)
     - The spare check and its test on damaged DEFs (``tests/spares/run.sh``), the spare trial on a copy of release 1.2 (``runs/19-release-1-3-layout.rst``), and release 1.3's equivalence and sign-off runs

Release 1.4
-----------

Release 1.4 recovers standard-cell area, so that the scan netlist with its spares starts at 52.0% to 53.0% of the fixed core. It is a new layout of release 1.3's RTL on the same outline, with the spare groups placed and fixed before global placement. Its plan was reviewed before the work, by recomputing the area budget from the kit's cell widths and working cases through the build and check rules. The area arithmetic was found sound: release 1.3 starts at about 54.2%, the cells may take at most 7,056 um2 at 53.0%, and about 650 um2 must come out, about 15% of the area that is not scan flops. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - An RTL patch for area adds mutation sites and branches. A survivor or an uncovered branch in a patched line cannot get a test while release 1.3's testbench is locked, as release 1.2's two survivors showed
     - Serious
     - Release 1.4 keeps release 1.3's RTL and testbench exactly. RTL measures that the area report points to are named for a later release
     - Release 1.4's sign-off (run 20): bench 17 of 17, coverage 98.1/97.1% and mutants 26 of 30 and 18 of 20, the same figures as release 1.3's, on the same patched sources (``r13/design.json``); the RTL and bench patches are unchanged
   * - A2
     - Measures after the scan netlist cannot move the target, because the floorplan check reads the scan netlist with its spares. If 150 um2 of the 650 um2 came from sizing and buffering after placement, the start would read (7,708 - 500 + 21,301) / 53,504 = 53.28%. The layout's repair, still on the stock cell list, could also only size an xp cell up to x1
     - Serious
     - Only measures that act on the scan netlist count toward the target (the cell classes that synthesis may use, and area recovery in synthesis). The layout's repair uses the same cell list as synthesis, and measures after placement count toward the placed-area goal only
     - The floorplan check on release 1.4's scan netlist with its spares (52.55%, run R14-A); the area record per measure in ``runs/20-release-1-4-layout.rst``; the repair reads the synthesis cell list from ``r14/settings.tcl``
   * - A3
     - With the 52 groups fixed before global placement, stitching sees 104 more scan flops with CLK, SI and SE tied. Taken into a chain, a spare flop never shifts and the scan shift fails. If stitching cuts its ties, the spare check fails, and a chain with no scan port can also appear
     - Serious
     - Scan replacement, stitching and the chain counts leave out every ``spare_`` cell, and the spare check runs after stitching and on the final layout
     - Stitching skips ``spare_`` flops (``flow/scan_stitch.tcl``); the spare check after stitching and on the final layout, the scan coverage (8,775 of 8,775 on a chain, 104 spares off), and the scan shift through all eight chains (run R14-A, ``make r14-checks``)
   * - A4
     - The plan's cell facts were wrong. The small inverters are as wide as INVx1, AOI211 exists at x1, and the stock list also bars the x1p5 sizes, which are wider than x1
     - Minor
     - The plan names the classes that exist only in the barred sizes, and the saving of each class is estimated from the kit's widths
     - The area record's estimate per class from the kit's LEF widths (``scripts/area_record.py``, ``make r14-area``)
   * - A5
     - The utilization target had no lower bound. A recovery of more than about 1,190 um2 falls below the floorplan check's one-point band, and only padding would bring it back
     - Minor
     - The target is a window of 52.0% to 53.0%, and no further measure is taken once the start is inside it
     - The floorplan check (52.55%); no measure after the first was taken (run R14-A)
   * - A6
     - The same abstract held only for the physical view. In a new layout the output region's latency may move inside its band, for example from 272 to 308 ps, so the LLR output arcs move by about 36 ps against the decoder's timing
     - Minor
     - Release 1.4 issues new timing models. The integration notes give each port arc's change against release 1.3's models, and the SoC top times the block again
     - ``make r14-model-changes`` (``scripts/compare_models.py``) and :doc:`integration` (Release 1.4's timing models); the abstract check on release 1.4's views and the locked port budgets in sign-off run 20
