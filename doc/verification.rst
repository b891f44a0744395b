Verification
============

The top-level testbench ``blesbok_itr_tb`` drives the block only through its ports and checks what the specification (:doc:`interface`, :doc:`specification`) says you see there. It was written from those pages, not from the RTL. Every expected LLR word and result register comes from the reference model's cases in ``tests/cases``, which the bench reads with ``$readmemh``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/blesbok_itr_tb.sv``
     - Clocks, resets, the design as ``dut``, case loading, result checks and the twelve runs
   * - ``tb/ahb_lite_master.sv``
     - AHB-Lite master. Issues single or back-to-back transfers, waits on ``ahb_hreadyout``, checks the two-cycle ERROR response and that IDLE and BUSY transfers get OKAY with no wait state
   * - ``tb/sample_bus_driver.sv``
     - Sample bus driver with random idle cycles between words, which carry garbage on the other pins
   * - ``tb/llr_stream_sink.sv``
     - LLR stream sink. Drives ``llr_ready`` high, low or at random with long stalls, records each word that moves and checks that a presented word stays unchanged until it moves

The three clocks run at their nominal periods (``clk_dsp`` 0.888 ns, ``clk_fe`` 4.0 ns, ``clk_fab`` 3.333 ns) at unrelated phases. The backpressure run alone slows ``clk_dsp`` to 20 ns for its first part and then restores it. While it is slow, a COMMAND write may wait up to 400 ``clk_fab`` cycles instead of 40. ``+period_ns`` sets the ``clk_dsp`` period, so ``clk_dsp`` must stay the first clock in ``design.json``. Inputs change 0.1 ns after a rising edge and outputs are sampled at the falling edge. All three resets are asserted from time 0, and ``rst_fab_n`` is released last, so that the fabric never sees the engine in reset at power-up. No output is judged before that.

Every register access and result check runs in one service process, and the AHB master drives the bus from one process. The simulator copies a task body into each call site, and without this the generated C++ took about 26 minutes to compile.

Running
-------

Build once from the project's root with Verilator and run each test by name::

    verilator --binary --timing --timescale 1ns/1ps --top-module blesbok_itr_tb \
        <files of design.json> tb/models/*.sv tb/*.sv -Mdir build/bench/obj -o tb_sim
    build/bench/obj/tb_sim +test=workload +period_ns=0.888

The run prints its progress, each failed check as ``CHECK FAILED``, and ends with ``BENCH PASS`` or ``BENCH FAIL``. ``+cases=DIR`` reads the cases from another folder, which is how you can see a check fail on a corrupted expected file. The same sources run in the four-state simulator (see the tool notes in ``tools/``). A run stops with ``BENCH FAIL`` when its watchdog expires (60 us of simulated time, 150 us for workload), and a missing case file also fails the run.

Runs
----

Every run ends with the engine idle. A replay is checked against the model word for word, together with ``llr_last`` on the last word only, SYMBOL_COUNT, LLR_WORDS, FREQ_STATUS and the PHASE_ERROR and OUTPUT_OVERFLOW bits. A capture is checked for CAPTURE_DONE, STATUS, CAPTURE_WORDS, DROPOUT_MAP and DROPOUT_OVERFLOW. Independently of the model, every replay must give one ``llr_last``, no LLR code -8, zero padding above the last symbol and LLR_WORDS equal to the words streamed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - Run
     - Case
     - What it checks
     - Covers
   * - workload
     - workload
     - A full 2,560-word sector with ``llr_ready`` high, and the replay cycle figure (below) against 41,128. Gives the activity for power
     - Throughput, R10
   * - offset45
     - offset45
     - 4.5% frequency offset, every LLR and the symbol count
     - R7
   * - lock3
     - lock3
     - 3% offset and 0.3 T initial phase with the frequency preload, every LLR
     - R2
   * - dropout
     - dropout
     - Flagged dropouts at the start, middle and end, and an envelope dropout
     - Dropout map and detector
   * - dropout_overflow
     - dropout_overflow
     - Twenty flagged intervals, DROPOUT_MAP.OVERFLOW and the extended sixteenth interval
     - S4
   * - known_bits
     - known_bits, low_snr, alternating, target_g3
     - Literal LLR signs from symbol 16 on: positive for a written 0, negative for a 1, never 0. Then three more sectors against the model: unsaturated reliabilities and close path metrics at 11 dB with LMS disabled but a non-zero step, long unmerged survivors on a near-null pattern, and a target with g3 = -6
     - S5, soft output, target, LMS enable
   * - reset_fe
     - short64
     - ``rst_fe_n`` during a capture (CAPTURE_ABORTED, no sector, START refused), while idle, and during a replay (replay unaffected, no CAPTURE_ABORTED). Each time a word with ``fe_sector_start`` comes in the first cycle after the reset, and must be dropped. A later full capture is checked word for word
     - R5
   * - reset_dsp
     - short64
     - ``rst_dsp_n`` during a capture, during an ARM handshake, while idle and during a replay. ENGINE_RESET in STATUS and IRQ_STATUS, COMMAND refused without REFUSED while the engine is in reset, an ARM in the first cycle after the reset refused, ``llr_valid`` low from the first edge of the reset, the sector and unread words lost, the result registers kept, no command run again. A later full capture is checked word for word
     - R4, R5, S2
   * - reset_fab
     - short64
     - ``rst_fab_n`` during a capture and during a replay, each followed by a write in the first cycle after the reset that must land. Registers return to reset values while the capture and replay finish with their copied settings and match the model. A START cut by ``rst_fab_n`` in its data phase ends with ERROR and no replay runs. A later full capture is checked word for word
     - R4, R6, S1
   * - backpressure
     - short64
     - With ``clk_dsp`` at 20 ns, a sector start sent as soon as the ARM write ends must be dropped by the four-cycle ARM flush (STATUS stays ARMED, no CAPTURING), and the case's words at full rate must then overflow the sample FIFO and end the capture with CAPTURE_ABORTED and no sector. Then at the nominal clock, a capture restarted by a second sector start, ``llr_ready`` low through a whole replay (START refused with unread words), then random ``llr_ready`` with stalls of up to 400 cycles, and random ``llr_ready`` while the replay writes
     - Stream rules
   * - refused
     - short64
     - Reset values and writable bits of every RW register, read-only and write-only registers, ERROR for unmapped, byte, halfword and unaligned transfers, IDLE, BUSY and deselected transfers, back-to-back transfers, every refusal in the Commands table, malformed COMMAND values, coefficient writes during a replay, settings written right after START, CLEAR and ABORT, and ``irq`` against IRQ_STATUS and IRQ_ENABLE
     - Commands, S1
   * - coef_reload
     - reload_a, reload_b
     - One capture replayed with the first table, the second table and the first again, each against the model. Between the last two, the first table is written while ``scan_mode`` is high and must not land, because every SRAM is disabled in scan mode
     - Coefficient reload, scan mode

Replay cycle figure
-------------------

The workload run prints ``FIGURE replay_cycles N``. N counts ``clk_dsp`` rising edges from the ``clk_fab`` edge that takes the address phase of the START write to the edge after which the last LLR word, with ``llr_last``, is presented on the stream. ``llr_ready`` is held high, so the word moves at the next edge. The true figure counts from the cycle in which the engine starts the replay to the cycle in which the last word is written. N is larger than the true figure by the START request's crossing into ``clk_dsp`` and the engine's four cycles of decision, and by the stream's read of the last word, about 15 cycles in all. A pass of N against 41,128 therefore implies a pass of the true figure. The workload run gives N = 41,025 in Verilator and 41,024 in the four-state simulator.

Limits
------

The bench cannot see inside the design, so the timing loop latency of 16 or 17 cycles (R1) is covered only through the cycle-exact model comparison. The reset outcomes that the specification leaves to timing, such as an ARM that meets ``rst_dsp_n`` in its handshake, are checked only for a consistent end state. SECTOR_WORDS values outside 1 to 2,560 are not exercised. ``scan_out`` is not checked, because it carries the chains once they are stitched.

The ARM flush check rests on timing. With ``clk_dsp`` at 20 ns, the sector start reaches the FIFO about 20 to 40 ns into the 80 ns flush. At the nominal clock the flush ends before ARMED reaches the sample port, so no word sent after ARM can fall inside it. Scan mode is checked only through the coefficient SRAM, with ``scan_en`` low and no reset during it.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. In its default draw the bench catches 27 of the first and 17 of the second, against bars of 26 and 14. The ``low_snr``, ``alternating`` and ``target_g3`` replays, the ARM flush and FIFO overflow checks and the scan-mode write each fail on at least one mutant. The six survivors leave every port unchanged under any traffic that the specification allows, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port shows it
   * - 0
     - ``cfg_lms_enable`` loses its reset
     - START copies LMS_CTRL into the shadow register before the equalizer reads it, and nothing else reads it.
   * - 7
     - The capture region stops during its 63-cycle tail and runs while idle
     - The only work in the tail is reading words that reach the FIFO after ARMED falls, and these are dropped either way. The next ARM opens the region four cycles before it acts, so any word left over is read and dropped, or flushed, before a word can be taken.
   * - 23
     - The capture gate's test enable is stuck at 1
     - The capture region then never stops. Every register in it holds its value while the region is idle, so only the power changes.
   * - 91
     - The coefficient write data register loads on every ``clk_fab`` cycle
     - The SRAM takes the data in the cycle after the write, before a later transfer can load the register again.
   * - 95
     - ``report_hold`` loses its handshake-state term
     - A status report can start one ``clk_dsp`` cycle earlier, in the cycle in which the command handshake returns to idle. The COMMAND write has already ended then, and STATUS follows the engine within about 16 ``clk_fab`` cycles either way.
   * - 109
     - ``end_seen`` toggles until the end marker arrives
     - REPLAY_DONE and the result registers can come one ``clk_dsp`` cycle later, and the filter region keeps its clock until the replay ends. The specification gives no cycle count for REPLAY_DONE, and the replay cycle figure ends at the last LLR word.

Release 1.1
-----------

Release 1.1 is verified with the same bench, patched by ``eco/tb.patch``. ``make eco-src`` applies the patch to a copy in ``build/eco/src``, and ``eco/design.json`` names the patched sources for the sign-off configuration ``signoff/blesbok_itr_eco.toml``. The release 1.0 tests run there unchanged but for the ID (0x4254_0002) and the refused run's list of unmapped offsets, which now uses 0x034 and 0x09C, since 0x02C and 0x094 are registers. Sign-off allows twelve runs, so one run may take several tests separated by commas, each from a fresh reset of all three domains.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - acq_sweep
     - Replays ``acq_m45``, ``acq_m30``, ``acq_p30`` and ``acq_p45`` (a late first sample at every offset) from a zero FREQ_PRELOAD with ACQ_CTRL = 3. The LLRs are checked against the model word for word and their signs against the written bits: the alignment over the first and over the last 1,000 symbols must be the same, with at most 50 wrong signs in each, and SYMBOL_COUNT must equal the model's count of written bits in the interpolator's active window. It prints ``FIGURE acq_sweep_failures N``, the cases that failed to lock or slipped, which the sign-off holds to 0 as a goal
   * - acq_capture
     - A sector start inside the window, during the computation and after a valid estimate (E6); a dropout inside and after the window; a 4-word capture; START written 0 to 11 cycles after the last word of a 6-word sector, which must be refused until the estimate is final and then accepted once (E7); ABORT and ``rst_fe_n`` while the estimator is busy; a capture left 2,000 cycles before START with ACQ_CTRL set, which must lock at 3% (E1); and CAPTURE_DONE raised once for a short sector
   * - acq_registers
     - Reset values and access of the four new registers; ACQ_FREQ and ACQ_PHASE against the model after every capture and replay (E4), and read all through a capture, where they show either no estimate or the final one; ACQ_CTRL 3, 1, 2 and 0 and repeated replays of one sector; PREAMBLE written before ARM and during the capture (E5); windows of 2 to 8 words; the floor; a non-default NCO_PERIOD (E8)
   * - acq_resets
     - ``rst_dsp_n``, ``rst_fab_n`` and ``rst_fe_n`` each alone, during the estimation and during the replay, each with an access in the first cycle after it ends, and the estimate kept or dropped as the interface says

The twelve runs take 7.9 s in Verilator. The model's sweep over 513 sectors is the full acquisition test (:doc:`model`); the bench replays four of its corners.

In the sign-off's mutant draw on release 1.1, the bench first left eight survivors. Three are now caught: the estimator's mean table for a three-word window (the ``acq_p30_w3`` replay), the capture region stopping during its tail (CAPTURE_DONE raised again after a short sector, which release 1.0 could not show), and the reported period latched in every cycle (ACQ_FREQ read with a period but without VALID). Five are argued unobservable, as in release 1.0: ``cfg_lms_enable`` without its reset (START copies it before any use), the capture gate's test enable stuck at 1 (power only), the coefficient write data loaded in every cycle, ``report_hold`` without its state term (a report one cycle earlier), and the FIFO read word loaded in every cycle, which is used only in cycles with a valid word, after a pop that loads the same word either way. These five verdicts come from reading the RTL and were not simulated.

The bench found that STATUS can still show the state before an accepted START right after the COMMAND write ends OKAY, for a few cycles, where the interface says that STATUS is current when the write ends. It happens in release 1.0 too. The bench of releases 1.1 and 1.2 therefore requires STATUS to show the change only within the 16 cycles in which it follows the engine. The item stood in ``signoff/pending`` until release 1.3's bench passed on its RTL and, in sign-off's gate simulation, on its synthesized and final netlists (sign-off run 17); it remains a known limit of releases 1.0 to 1.2 (:doc:`release_notes`). The cause is that the answer waits for a report already in flight but not for the report of the command's own effect. Release 1.3 removes the cause, and its bench reads STATUS in the first ``clk_fab`` cycle after every COMMAND write that ends OKAY, with no tolerance.

Release 1.2
-----------

Release 1.2 changes no function, so its testbench is release 1.1's, unchanged: ``lp/design.json`` names release 1.2's sources in ``build/lp/src`` (``make lp-src`` applies ``eco/rtl.patch``, ``eco/tb.patch`` and ``lp/rtl.patch`` to a copy) with the bench and runs of release 1.1, for the sign-off configuration ``signoff/blesbok_itr_lp.toml``. The gating carries its own checks, because the bench cannot be extended.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it shows
   * - Gate assertions in the RTL
     - Each of the 26 new gates has an immediate assertion, outside synthesis: a bank gate is open in every cycle in which its macro's chip enable is high, the coefficient write gate whenever the write enable is high, and a group gate in every cycle in which any register of its group would take a new value (its next value differs from its current one). A failed assertion ends the bench run with an error in Verilator and in the project's simulator. Every bench run holds them
   * - RTL-to-RTL proof (``make lp-equiv-rtl``)
     - Release 1.2's RTL with ``BLESBOK_GATES_OPEN`` defined, which ties every new enable high, is equal to release 1.1's RTL, through one synthesis of the former, at 2,460 compared points. The 15 ``bank_enable_q`` flops, which feed only gate enables, drop out under the define and are listed
   * - Four-state reset run with gates closed (``make lp-reset-sim``)
     - After the usual resets from an unknown start, every new gate is brought closed and checked closed, the reset registers behind the gates are made unknown, and each domain is reset alone for four cycles (``rst_dsp_n``, ``rst_fe_n``, ``rst_fab_n``). During the reset that domain's gates must be open, and after it the registers must be known, the estimator's valid flag clear (finding P1) and no control output unknown

Each check was seen to fail on a bad copy. A bank enable flop fed with the chip enable of the same cycle fails ``bank_gate_open`` in the workload run, a shadow gate without its reset term fails ``shadows_gate_open`` in the reset_dsp run and the reset run (the gate stays closed in the reset, 31 of 50 registers known after it), a write-word gate without its issue term fails in the backpressure run, and a write gate held closed fails in the workload run. The RTL-to-RTL proof of a copy with one LLR bit inverted, or with ID 0x4254_0003, ended without an answer after about 15 minutes and so failed. The checker gives no counter-example there, which makes a real difference slow to find.

The first group gate of the estimator did not cover the FIFO reads during an ``rst_fe_n``, so the reset run failed its assertion 75 times on one seed. The estimator's correlation half sums and window counter (42 flops) were moved back to the capture clock.

In the sign-off's mutant draw on release 1.2 the bench catches 27 of 30 and 17 of 20 control mutants. Two survivors lie in the restructured logic: the estimator's multiplier decode (mutant 0) and ``copy_settings`` stuck at 1 in the LMS step shadow (mutant 104), which reloads the shadow at every command instead of only at START. The mutants are drawn on a netlist that carries no assertion, so a better assertion cannot catch them, and they stay listed as survivors.

Release 1.3
-----------

Release 1.3 changes the bench through ``r13/tb.patch``, applied after release 1.1's patch, and ``r13/design.json`` names the patched sources in ``build/r13/src`` (``make r13-src``) for ``signoff/blesbok_itr_r13.toml``. Every COMMAND write of every test now goes out with reads of STATUS, IRQ_STATUS, ACQ_FREQ, ACQ_PHASE and LLR_WORDS in the transfers right behind it, with no idle cycle, and an accepted write is judged by the STATUS of the first of them against what the specification says the command fixes (Command completion). The same holds with ``clk_dsp`` at 20 ns. Each wait is held to the interface's bounds of 19 ``clk_fab`` cycles at nominal clocks and 22 right after a refused command, or 116 and 142 at 20 ns, with the engine's first report after a reset added for the first COMMAND after it. Three tests are new.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it shows
   * - ``command_status``
     - Back-to-back commands with no idle cycle, refused ones among them (ARM then ABORT, ARM, ARM, CLEAR, a refused START then ARM, a malformed value). START 6 to 8 cycles after a sector's last word, retried until accepted, with CAPTURE_DONE in the IRQ_STATUS read right behind it. CLEAR and ARM retried from the START of a replay on, so that an accepted one meets the report of the replay's end in flight (finding C1): REPLAY_DONE and LLR_WORDS must come with the command's own STATUS. A new LMS step written during a replay and three refused commands, which must not copy it. The same commands with ``clk_dsp`` at 20 ns
   * - ``command_resets``
     - ``rst_dsp_n`` alone while idle, with ARMs and STATUS reads queued into the first cycles after it: an ARM is refused while STATUS shows ENGINE_RESET and accepted in the first cycle in which it does not. ``rst_dsp_n`` at every cycle of a waiting ARM, which must end ERROR unless it had already ended. ``rst_fab_n`` alone while idle and while armed, with ARM or CLEAR in the first cycle after it. ``rst_fab_n`` at every cycle of a waiting ARM, with a CLEAR behind it whose STATUS must show whether the cut ARM acted (finding C2)
   * - ``arm_flush``
     - With ``clk_dsp`` at 20 ns, re-ARMs, which do not flush, each with a sector start sent K cycles after the write begins, find the first K that the engine keeps. An ARM from idle must then drop a start at K + 3, inside the four-cycle flush, and keep one at K + 6
   * - Changed checks
     - The ARM write across ``rst_dsp_n`` in ``reset_dsp`` must end ERROR. The sector start inside the ARM flush of ``backpressure`` is sent during the ARM write, since the write now ends after the flush. START's FALLBACK bit read right behind it must match ACQ_PHASE after the replay

The RTL assertion ``report_word_held`` checks in every run that the held status word does not change while the report request is high. The four-state reset run (``make r13-reset-sim``) also makes the five sequence flops unknown, resets each domain alone and writes ABORT at once, which must end OKAY with every sequence flop known.

On the release 1.3 RTL the bench passed all twelve runs. In sign-off run 17 the longest COMMAND waits that it measured were 12 ``clk_fab`` cycles at nominal clocks and 12 right after a refused command, against bounds of 19 and 22, and 76 and 89 with ``clk_dsp`` at 20 ns, against 116 and 142. The first COMMAND after a reset waited at most 20 cycles at nominal clocks (``command_resets``) and 80 with ``clk_dsp`` at 20 ns. The specification's figure of about 14 cycles without a report in flight is an estimate from the synchronizers' worst cases, and the bench's common case is 10 to 11.

Each new check was seen to fail on a bad input. The patched bench on release 1.2's RTL failed every run at the STATUS check after the first ARM (STATUS 0x40 right after COMMAND 0x1, expected ARMED). A copy of the status handshake whose held sequence bit follows the live bit while the report request is high, behind a gate held open for it, failed ``report_word_held`` in the ``acq_capture`` run, and with the gate left as it is, the gate assertion ``report_gate_open`` failed first. The reset run with the sequence bit's reset removed failed both seeds, because the first replay hung before its sequence phase was reached. The flush test fails on mutant 102 (below).

The bench does not show finding C1's failing design. A copy in which the sequence bit flips inside the held word as the engine acts passed all twelve runs. In this design the report that carries a command's effect starts in the ``clk_dsp`` cycle in which the command handshake returns to idle, so in simulation it reached the fab side in time for the STATUS read behind every write, since the write also waits for the fall of the acknowledge, which leaves the engine in the same cycle. That order rests on the two synchronizers resolving alike, which silicon does not promise, so the fix is held by ``report_word_held`` and not by the bench.

In the sign-off's mutant draw on release 1.3 the bench catches 26 of 30 and 18 of 20 control mutants. Release 1.2's survivor ``copy_settings`` stuck at 1 in the LMS step shadow is caught by ``command_status``, and the ARM flush cut to two cycles (mutant 102), which release 1.2's bench caught by the write's end and the longer write no longer does, by ``arm_flush``. That test catches it with no cycle to spare: the mutant keeps the start at exactly K + 3. Two survivors are argued unobservable at the ports from the RTL, without a proof. The estimator's multiplier decode (mutant 0) lets the idle state load the multiplier, which every multiply reloads at its step 0 before any use. ``start_accepted`` stuck at 0 (mutant 13) never locks the coefficient window from START to the next report, but the write of an accepted START now ends only after a report that shows REPLAYING, which locks it by itself, and the bus is stalled until then. Mutants 91 and 98 are release 1.0's survivors 91 and 95 in this draw's numbering, argued above. Mutants 19 and 29 are analysed below.

Mutant 19: coefficient reads in scan mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops the ``~scan_mode`` term from the macro's read enable in ``coef_ram_64x64``, so the macro is read whenever the interpolator asks for a phase (``coef_read_enable`` is the NCO's ``symbol_emit``), also in scan mode. Writes keep their mask. With ``scan_mode`` low the logic is the same, so no traffic, reset or clock ratio in functional mode can show it. With ``scan_mode`` high and ``scan_en`` low the interpolator reads only during a replay. Every chip enable is held low in scan mode, and a macro holds its read data while it is not enabled (:doc:`specification`, Memories and Bank gates). The unmutated macro therefore returns the word of its last read in functional mode at every phase, while the mutant returns the table. The taps drive the gain and timing loops, so SYMBOL_COUNT and FREQ_STATUS of a replay in scan mode depend on the table. The taps register loads only in the cycle after a read, so nothing of a scan-mode read is left once ``scan_mode`` falls (argued), and resets are held inactive in scan mode. With ``scan_en`` high as well, the RTL behaves the same with every gate open. On the stitched netlist the NCO flops then hold shift data and the macro is read at random addresses, which costs power, but no chain passes through the macro, so the shift itself is unchanged (argued).

The specification gives no results for a replay in scan mode, and the model has no scan mode, so the bench cannot compare one with the model. A case does follow from the two rules above: two replays of one capture with ``scan_mode`` high must report the same results even when a different table is written between them with ``scan_mode`` low, because every coefficient read returns the same held word. This was shown with a scratch run of ``coef_reload`` on the sign-off's mutant netlist, with ``scan_mode`` raised from outside the bench at the third and fourth START and lowered for the table write between them (``scan_en`` low, nominal clocks). Without the mutant both replays reported SYMBOL_COUNT 0x2D4, LLR_WORDS 23 and FREQ_STATUS 0x00FE_F204. With mutant 19 they reported 0x2D4 and 0x2D6, and FREQ_STATUS 0x00FF_A656 and 0x00FC_3518. Such a bench case would catch the mutant. No other check can (argued). An assertion in the wrapper fires only in a run that reads in scan mode, and the mutants are simulated on a netlist that carries no assertion. Functional timing holds ``scan_mode`` at 0 by case analysis, where both designs are the same, and in shift mode the extra read enable path is easily met at 100 MHz. The gate-level runs repeat the bench, and equivalence compares the netlist with RTL that carries the same change.

Mutant 29: capture gate on the falling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts ``clk_dsp`` at the CLK pin of ``u_cg_capture.u_icg``. The gate's latch is then open while ``clk_dsp`` is high, and the gated clock rises on the falling edge. The enable flop beside the gate still runs on the rising edge of the ungated branch, so the capture region (FIFO read side, capture writer and dropout map, preamble estimator, the ten capture SRAMs behind their bank gates, and the replay reader) gets exactly the edges that it would get, each half a cycle early. The same holds in shift mode, where ``scan_en`` opens the latch.

In a simulation without delays the region samples its inputs half a cycle after they change, which gives the values that the next rising edge would see, so it runs through the same states. The other ``clk_dsp`` regions see its outputs one cycle earlier. This was shown by running all twelve bench runs outside sign-off on the sign-off's mutant netlist, with and without the mutant, with a trace of every port. Both pass. Every LLR word is the same in value and order in every run, and in the workload each word moves one ``clk_dsp`` cycle earlier (replay cycle figure 41,024 against 41,025). The register reads differ only where the interface lets a value depend on timing, such as an IRQ_STATUS poll that ends one read sooner, an estimate seen one read earlier during a capture, or a retried command accepted one attempt sooner. The runs cover nominal clocks, ``clk_dsp`` at 20 ns, and a reset of each domain alone. The specification fixes none of these cycle counts, because START and every status report cross clock domains and the replay cycle count is a bound, so no bench case that it allows can tell the two designs apart, at any clock ratio (argued).

Two checks do catch the mutant. Both were run on a scratch copy of release 1.3's final netlist with the capture gate's clock pin inverted:

- Sign-off timing. Every path between the capture region and the rest of ``clk_dsp`` gets half a period. Static timing at SS, with the final SS parasitics and the functional constraints, reports 1,198 failing setup endpoints with the inversion and none without it (worst slack +32 ps). The worst path misses by 409 ps, from ``u_preamble_estimator.period_estimate`` to ``u_command_handshake.cfg_freq_preload``. The replay reader's ``sample_valid`` into the equalizer misses by 133 ps, and the capture gate's own enable check by 7 ps, because the gate sees the trunk early and now closes at the falling edge. Hold is met. The inserted inverter had no parasitics and the tree was not rebuilt, but the worst failing paths are adder chains that fill most of a cycle today, so a layout built from the mutated RTL would fail sign-off's setup check too (argued).
- The scan shift simulation (``tests/scan/run.sh``, without delays). The ``clk_dsp`` chains mix capture-region flops with flops of other regions, and each run of capture-region flops in a chain lets a bit through one cycle sooner than the traced length expects. Chains 2, 3, 4 and 6, which hold capture-region flops, failed with 136 to 143 of about 280 compared bits wrong. Chains 0, 1, 5 and 7 passed.

The clock figures would not show it, because they measure latency and skew and not the edge (argued). The gate-level runs behave as the RTL, and equivalence compares the netlist with RTL that carries the same change.

Both mutants stay listed as survivors until a release whose testbench may change.


Release 1.4
-----------

Release 1.4 is a new layout of release 1.3's RTL, so its testbench, its file list (``r13/design.json``) and its sources are release 1.3's, unchanged, and ``signoff/blesbok_itr_r14.toml`` names them. In sign-off run 20 the bench passed all twelve runs on the RTL, the gate simulation ran them on the synthesized and the final netlist, lines and branches were covered at 98.1% and 97.1%, and the mutant draw caught 26 of 30 and 18 of 20, the figures of release 1.3. The survivors are release 1.3's and are analysed above.

What a new layout can break is checked on the layout: the two-step proof of the final netlist against the RTL, the scan shift through all eight chains, the spare check after stitching and on the final layout, the floorplan and scan check on the scan netlist with its spares, and the timing models against the routed block (``make r14-checks``). The reset run on the RTL is release 1.3's.

The four-state reset run can now also run on a routed netlist (``RESET_NETLIST``, :doc:`verification_checks`). On release 1.4's final netlist, and on release 1.3's alike, it fails both seeds: the AHB outputs stay unknown from an unknown start, because the AHB slave's state register reaches its reset state only through its next-state logic. With that register started in its reset state both netlists pass every check of the run, and a copy with the ``clk_dsp`` reset synchronizer's output cut fails. The miss stays listed, since release 1.4 keeps release 1.3's RTL.

Release 1.5
-----------

Release 1.5 adds its tests through ``r15/tb.patch``, applied after release 1.3's patch, and ``r15/design.json`` names the patched sources in ``build/r15/src`` (``make r15-src``) for ``signoff/blesbok_itr_r15.toml``. Five tests join four of release 1.3's runs, which stay at twelve. Each fails on release 1.4's RTL and passes on release 1.5's; the fifth also holds release 1.5's held status word to what the engine sent:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it does
   * - ``fab_reset_data_phase``
     - Drops ``rst_fab_n`` inside the last cycle of the data phase of a coefficient write, an ID read and a COMMAND, at several points of the cycle, and expects ``ahb_hreadyout`` low at the next edge, ERROR after the reset and no effect (18 failed checks on release 1.4)
   * - ``engine_reset_accept``
     - Sweeps the fall of ``rst_dsp_n`` over the cycles in which an accepted START's acknowledge crosses, and expects the write to end with ERROR and IRQ_STATUS 0x200 without REFUSED, then checks the results after a 1 ns engine reset while reports flow (64 failed checks)
   * - ``engine_reset_short``
     - Pulses ``rst_dsp_n`` for 0.07 to 3 ns during captures with restarts and during replays to a decoder that takes words at random, then writes CLEAR, which must end within its bound (20 failed checks)
   * - ``abort_race``
     - Sweeps ABORT across the cycle in which a replay completes and the cycle in which a capture's estimate becomes final, and expects exactly one of the two orders, with every word of a completed replay still leaving (3 failed checks)
   * - ``engine_reset_word``
     - Pulses ``rst_dsp_n`` for 3 ns at 40 points spread over 31 ns of the report cycle during captures whose dropout map has overflowed, while the capture's reports flow, and reads DROPOUT_MAP back to back around each pulse: every read must give the full map or, after the reset, 0. It fails on release 1.4's RTL, where the ARM after a pulse hangs the bus as fault 5 does (1,166 failed checks), and it fails when the held word's overflow bit follows the live map during the reset, the mutant of ``status_handshake_dsp`` that survived the draw of sign-off run 23

The power-up faults need a random start state, which the sign-off's bench does not give, so the power-up bench of the same patch runs through ``make r15-powerup`` (:doc:`verification_checks`, Power-up run). The four-state reset run on the routed netlist passes with the bus multiplexor model.

``make r15-before`` runs the five tests and the power-up run on release 1.4's RTL with release 1.5's bench, and passes only when each test fails there and the power-up run fails: the tests fail with the counts above, and the power-up run fails in 33 of its 96 runs, in every case but the idle bus (:doc:`verification_checks`, Power-up run). CI runs it.

``make r15-bounds`` (``tests/bounds``) measures, at clk_dsp periods from 0.889 to 20 ns, the waits that the interface bounds in ``clk_fab`` and ``clk_dsp`` periods: a write right behind an accepted and a refused command, the ENGINE_RESET window after ``rst_dsp_n`` rises, and the first CLEAR after an engine reset against the longest plain CLEAR. It also captures a 2,560-word sector of back-to-back words at ``clk_fe`` 250 MHz with ``clk_dsp`` from 3.0 to 20 ns, and expects the capture to complete at a ratio of 1 or more and to end with CAPTURE_ABORTED below it. Each run checks its figures against the documented bound and fails above it; with the bounds halved and a least ratio of 0.95 claimed, 8 of the 15 runs fail. It runs on release 1.5's RTL, and its wait runs on release 1.0's as well. CI runs it.

