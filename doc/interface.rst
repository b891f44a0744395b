Blesbok-ITR interface
=====================

Blesbok-ITR has three groups of ports on three asynchronous clocks and a test group. This page gives what you see at each port and register, so that you can write a testbench or driver from it alone. The datapath arithmetic that produces the LLRs is in the specification (:doc:`specification`), and the reference model implements it bit for bit.

The page covers releases 1.0 to 1.5, which have the same ports. Release 1.1 adds four registers and the preamble estimator, and text that names no release holds for all six. Release 1.2 changes nothing that this page describes: its ports, registers (ID included), reset values, timing at the ports and replay cycle count are those of release 1.1. It only adds clock gates inside the block, which cut its power (:doc:`specification`, Power recovery). Release 1.3 keeps release 1.2's registers and adds no port. It changes when a COMMAND write ends, so that STATUS is current at that point, and what the block does around resets (:doc:`specification`, Command completion). Release 1.4 has release 1.3's RTL, so everything on this page holds for it as for release 1.3, except the port timing, which its new layout moves (:doc:`integration`, Release 1.4's timing models). Release 1.5 keeps release 1.4's registers and ports and mends what the block does when a reset or an ABORT meets work in progress. Text that names release 1.3 holds for releases 1.4 and 1.5 as well. The faults that releases 1.0 to 1.4 keep are listed in :doc:`release_notes`.

Ports
-----

All ports are on the west edge, north to south in the order of this table, and each bus in ascending bit order from north.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_fe``
     - in
     - 
     - Sample clock, forwarded with the sample bus, at most 250 MHz
   * - ``rst_fe_n``
     - in
     - async
     - Front-end reset, active low
   * - ``fe_valid``
     - in
     - clk_fe
     - ``fe_data`` holds a sample word in this cycle
   * - ``fe_sector_start``
     - in
     - clk_fe
     - This word is the first word of a sector
   * - ``fe_dropout``
     - in
     - clk_fe
     - The front end flags this word as a media dropout
   * - ``fe_data[127:0]``
     - in
     - clk_fe
     - 16 samples, sample i in bits 8i+7..8i, two's complement, sample 0 earliest
   * - ``rst_dsp_n``
     - in
     - async
     - Engine reset, active low
   * - ``llr_valid``
     - out
     - clk_dsp
     - ``llr_data`` and ``llr_last`` hold a word
   * - ``llr_ready``
     - in
     - clk_dsp
     - The decoder takes the word in this cycle if ``llr_valid`` is high
   * - ``llr_last``
     - out
     - clk_dsp
     - This word is the last word of the sector
   * - ``llr_data[63:0]``
     - out
     - clk_dsp
     - LLRs 0 to 15 of the word
   * - ``clk_dsp``
     - in
     - 
     - Core clock, 1.125 GHz, at the middle of the LLR group so that the trunk runs straight east
   * - ``llr_data[127:64]``
     - out
     - clk_dsp
     - LLRs 16 to 31 of the word. LLR j is in bits 4j+3..4j, two's complement
   * - ``clk_fab``
     - in
     - 
     - Fabric clock, 300 MHz
   * - ``rst_fab_n``
     - in
     - async
     - Fabric reset, active low
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - clk_fab
     - AHB-Lite slave inputs (``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``)
   * - ``ahb_hreadyout``
     - out
     - clk_fab
     - AHB-Lite ready
   * - ``ahb_hresp``
     - out
     - clk_fab
     - AHB-Lite response, 1 for ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - clk_fab
     - AHB-Lite read data
   * - ``irq``
     - out
     - clk_fab
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - test
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - test
     - Scan mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - test
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - test
     - Scan chain outputs, low in the RTL and until the chains are stitched

The bench and the SoC hold ``scan_en`` and ``scan_mode`` low in functional mode.

LLR format
----------

An LLR is a 4-bit two's complement number from -7 to +7. A positive LLR favours a written bit 0, a negative one a written bit 1, and 0 carries no information. The written bit b maps to the channel symbol a = 2b - 1, so bit 1 is the positive symbol. LLR j of word w belongs to the detected symbol 32w + j, counting from the first symbol of the replay. The last word of a sector is padded with LLRs of 0 above the last symbol. An LLR is 0 for every symbol that falls in a dropout.

Sample bus
----------

A word is taken on a rising edge of ``clk_fe`` when ``fe_valid`` is high and the engine is armed for capture (see Capture). The bus has no back-pressure. The first word of a capture is the first armed word with ``fe_sector_start`` high. Words with ``fe_valid`` low are ignored and do not count. ``fe_sector_start`` and ``fe_dropout`` are read only with ``fe_valid``. In release 1.1 the preamble estimator expects ``fe_sector_start`` on the word whose sample 0 lies 16 bits into the sector's 128-bit preamble (:doc:`specification`, Preamble estimator).

LLR stream
----------

A word moves when ``llr_valid`` and ``llr_ready`` are both high on a rising edge of ``clk_dsp``. Once ``llr_valid`` is high, the word and ``llr_last`` stay unchanged until it moves, or until CLEAR, ABORT of the replay or ``rst_dsp_n`` discards it. Words leave in order, word 0 first, and each word leaves exactly once. The stream can start while the replay is still writing later words. ``llr_ready`` may be held low for any time, and the replay is never stalled by it.

AHB-Lite slave
--------------

The slave decodes 12 address bits. It takes word transfers only (``ahb_hsize`` = 2, address aligned). A transfer with another size, an unaligned address or an unmapped address gets an ERROR response. IDLE and BUSY transfers get an OKAY response with no wait state. ``ahb_hburst`` and ``ahb_hprot`` are ignored. A read has no wait state. An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.

Writes wait in some cases, always with ``ahb_hreadyout`` low and ``ahb_hresp`` low:

- A write to COMMAND waits until the engine has accepted or refused the command, then ends OKAY (accepted) or ERROR (refused). With the clocks at their nominal frequencies the wait is at most 24 ``clk_fab`` cycles, including a status report that is still in flight, and about 8 cycles without one. In release 1.3 an accepted command ends OKAY only once the status report that carries its effect has arrived. The wait is then at most 19 ``clk_fab`` cycles at nominal clocks, 22 right after a refused command, and about 14 without a report in flight. With ``clk_dsp`` at 20 ns the bounds are 116 and 142 cycles.
- A write to COMMAND or to a setting register waits while the previous command's handshake is still returning to idle, at most 8 ``clk_fab`` cycles at the nominal clocks, and at most 3 Tf + 4 Td after an accepted command or 2 Tf + 4 Td after a refused one, with ``Tf`` and ``Td`` the ``clk_fab`` and ``clk_dsp`` periods. Settings therefore never change while the engine copies them. In release 1.3 this happens only after a refused command, because an accepted one ends with the handshake idle.
- In release 1.3 a write to COMMAND after a reset of either side waits until the engine's first status report after that reset has arrived.
- Any transfer that the slave saw while the fabric logic was in reset waits until the logic is out of reset, and then completes as if it had been seen then.

Register map
------------

Offsets are byte addresses. Registers marked 1.1 exist in release 1.1 only, and in release 1.0 their offsets are unmapped. Reserved bits read 0 and ignore writes. Setting registers hold values for the next command. The engine copies them, once, when it accepts a command (see Commands), so a write during a replay changes only the next replay.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4254_0001 in release 1.0, 0x4254_0002 in releases 1.1 to 1.5
     - Block identifier and version
   * - 0x004
     - COMMAND
     - WO
     - 
     - [0] ARM, [1] START, [2] ABORT, [3] CLEAR. Exactly one of bits [3:0] set, else ERROR. Bits [31:4] are ignored. Reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - Engine state as last reported (see Status)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - Sticky events (see Interrupts)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - One enable per IRQ_STATUS bit
   * - 0x014
     - SECTOR_WORDS
     - RW
     - 2560
     - [11:0] words per sector, 1 to 2560. A read returns the value written, and ARM takes 0 or a value above 2560 as 2560
   * - 0x018
     - CAPTURE_WORDS
     - RO
     - 0
     - [11:0] words in the captured sector. Counts the capture as it goes, and keeps the count of a capture ended by ABORT, ``rst_fe_n`` or a FIFO overflow until the next ARM or engine reset, which clear it
   * - 0x01C
     - SYMBOL_COUNT
     - RO
     - 0
     - [15:0] symbols detected in the last replay
   * - 0x020
     - LLR_WORDS
     - RO
     - 0
     - [10:0] LLR words written by the last replay
   * - 0x024
     - DROPOUT_MAP
     - RO
     - 0
     - [4:0] intervals in the dropout map, [8] map overflow. Follows the capture as it goes, and keeps the map of a capture ended by ABORT, ``rst_fe_n`` or a FIFO overflow until the next ARM or engine reset, which clear it
   * - 0x028
     - FREQ_STATUS
     - RO
     - 0
     - [23:0] frequency integrator at the end of the last replay, two's complement
   * - 0x02C
     - ACQ_FREQ (1.1)
     - RO
     - 0
     - [23:0] PERIOD, the measured samples per symbol, 20 fraction bits. [31] VALID, the estimate is valid. PERIOD is 0 while VALID is 0
   * - 0x030
     - ACQ_PHASE (1.1)
     - RO
     - 0
     - [23:0] PHASE, the estimated start value of tau (position of the first symbol after ``W[4]`` in the first NCO cycle), samples, 20 fraction bits, from 0 to below PERIOD, and 0 while VALID is 0. [31] FALLBACK, the last START selected an estimate and found none valid
   * - 0x040 + 4k
     - EQ_COEF0..9
     - RW
     - see below
     - [9:0] equalizer tap k, two's complement, 8 fraction bits
   * - 0x068
     - LMS_CTRL
     - RW
     - 0
     - [7:0] step, [8] enable
   * - 0x06C
     - TARGET
     - RW
     - 0x0005_162B
     - Target taps g1 [7:0], g2 [15:8], g3 [23:16], g4 [31:24], two's complement, 5 fraction bits (g0 is 1)
   * - 0x070
     - NCO_PERIOD
     - RW
     - 0x10_CCCD
     - [23:0] nominal samples per symbol, 20 fraction bits (1.05)
   * - 0x074
     - NCO_PHASE
     - RW
     - 0x08_0000
     - [23:0] position of the first symbol, samples, 20 fraction bits, two's complement (0.5)
   * - 0x078
     - FREQ_PRELOAD
     - RW
     - 0
     - [23:0] start value of the frequency integrator, two's complement. Write it from the primary read channel's frequency estimate (see below)
   * - 0x07C
     - LOOP_ACQ
     - RW
     - 0x20_97B1
     - Acquisition gains, unsigned: Kp [7:0], Ki [15:8], Kg [23:16]
   * - 0x080
     - LOOP_TRK
     - RW
     - 0x04_0C23
     - Tracking gains, unsigned: Kp [7:0], Ki [15:8], Kg [23:16]
   * - 0x084
     - ACQ_LEN
     - RW
     - 0x0080_0200
     - [15:0] acquisition symbols after START, [31:16] symbols after a dropout
   * - 0x088
     - GAIN_INIT
     - RW
     - 0x080
     - [11:0] start gain, 8 fraction bits
   * - 0x08C
     - DROPOUT_CTRL
     - RW
     - 0
     - [9:0] envelope threshold, [16] envelope detection enable
   * - 0x090
     - DETECTOR
     - RW
     - 0x5
     - [2:0] LLR shift
   * - 0x094
     - ACQ_CTRL (1.1)
     - RW
     - 0
     - [0] FREQ, start the frequency integrator from the estimate. [1] PHASE, start tau from the estimate
   * - 0x098
     - PREAMBLE (1.1)
     - RW
     - 0x0000_1806
     - [3:0] WORDS, preamble window in words. [15:8] FLOOR, least correlation magnitude per word, in units of 16. A read returns the value written, and ARM takes WORDS below 2 as 2 and above 8 as 8. Copied at ARM, not at START
   * - 0x400 + 8p
     - COEF_LO(p)
     - WO
     - 
     - Interpolator taps 0..3 of phase p (byte i = tap i), p = 0..63. Reads 0
   * - 0x404 + 8p
     - COEF_HI(p)
     - WO
     - 
     - Interpolator taps 4..7 of phase p. Reads 0

Offsets not in the table are unmapped. In release 1.0, and in release 1.1 with ACQ_CTRL = 0, the replay starts from FREQ_PRELOAD and NCO_PHASE, and the timing loop locks from a zero FREQ_PRELOAD only up to about 1% of frequency offset. For larger offsets, write ``FREQ_PRELOAD = round((1.05 / (1 + offset) - 1.05) * 2^26)`` from the frequency offset that the primary read channel measured on the failed sector. An estimate within 0.5% of the true offset locks within 80 symbols. In release 1.1 you can set ACQ_CTRL instead, and the replay starts from the block's own estimate (see Acquisition from the preamble). Writes to read-only registers end OKAY and change nothing. The reset values of EQ_COEF0 to EQ_COEF9 are 0x001, 0x3FE, 0x004, 0x3FC, 0x3FD, 0x015, 0x3CC, 0x03A, 0x05C and 0x017. These, the target and the loop settings are the defaults that the reference model derives for a density of ND = 2 and the implemented loop latency.

Commands
--------

A write to COMMAND hands one command to the engine over a four-phase handshake. The engine decides at once, so the write ends with OKAY when the command is taken and ERROR when it is refused. A refused command changes nothing and also sets IRQ_STATUS.REFUSED.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Command
     - Accepted when
     - Effect
   * - ARM
     - No replay is running
     - Copies SECTOR_WORDS (and PREAMBLE in release 1.1), drops any captured sector and its estimate, and arms capture. A capture in progress restarts from its next sector start
   * - START
     - A sector is captured, no capture is armed, no replay is running, and no LLR word is unread
     - Copies every setting register but PREAMBLE and replays the captured sector
   * - ABORT
     - Always
     - Ends an armed capture (CAPTURE_ABORTED), in release 1.1 any capture until CAPTURED rises, or a running replay (REPLAY_ABORTED), and discards unread LLR words of that replay. In release 1.5 an ABORT that meets the end of the capture or replay either ends it or finds it ended, and never both
   * - CLEAR
     - No replay is running
     - Discards unread LLR words, so that ``llr_valid`` falls

A COMMAND write while the engine is in reset gets ERROR (see Resets). A malformed COMMAND value and a COMMAND during an engine reset do not set REFUSED. The answer to a COMMAND write also waits for a status report that is still in flight, so that STATUS is current when the write ends. STATUS.REPLAYING is set in the cycle in which the engine accepts START. In releases 1.0 to 1.2, STATUS can still show the state from before an accepted command for a few cycles after the write ends. In release 1.3 the write ends OKAY only once a status report sent after the engine acted on the command has arrived, so STATUS, CAPTURE_WORDS, DROPOUT_MAP, ACQ_FREQ, ACQ_PHASE and the events in IRQ_STATUS show the command's effect in the first ``clk_fab`` cycle after the write, and BUSY reads 0. :doc:`specification` (STATUS when a command ends) lists the STATUS bits for each command.

Capture
-------

Once armed, the engine takes the first valid word with ``fe_sector_start`` high as word 0, and then every valid word, until it holds SECTOR_WORDS words. It then disarms, sets STATUS.CAPTURED and IRQ_STATUS.CAPTURE_DONE. CAPTURE_DONE can arrive one status report (about four ``clk_fab`` cycles) after CAPTURED, while the end of a replay always brings REPLAYING, REPLAY_DONE and the results together. In release 1.1 the engine disarms at the last word as before, but sets CAPTURED and CAPTURE_DONE only once the preamble estimate is final, and STATUS.CAPTURING stays high until then. Words that reach the engine after that are dropped. The captured samples stay until the next ARM or an engine reset, so a sector can be replayed again.

Requests that meet during capture:

- A valid word with ``fe_sector_start`` high while a capture is in progress restarts the capture at that word. The earlier words and the dropout map are discarded, and IRQ_STATUS.CAPTURE_RESTART is set. In release 1.1 the estimator restarts on that word too, whether it comes inside the preamble window or after it, so the new sector gets its own estimate.
- ARM during a capture discards the words taken so far and the dropout map, and waits for the next sector start. It does not set CAPTURE_RESTART.
- ARM from idle first drops any words left in the sample FIFO, over 4 ``clk_dsp`` cycles.
- START during capture or while armed is refused. In release 1.1 this includes the time after the last word while the estimator is still busy, so START is never accepted before the estimate is final.
- In release 1.1 a capture that completes with fewer than PREAMBLE.WORDS words has no valid estimate, and CAPTURED rises at its last word.
- In release 1.1 a PREAMBLE write during a capture is used from the next ARM.
- In release 1.1 a capture lasts until CAPTURED rises. ABORT or ``rst_fe_n`` after the last word, while the estimator is still busy, therefore ends the capture with CAPTURE_ABORTED, and no sector is held.

Dropout map
~~~~~~~~~~~

The engine records up to 16 intervals of consecutive captured words with ``fe_dropout`` high, each as its first and last word. When a flagged word would open a seventeenth interval, the sixteenth interval is extended to that word instead, and DROPOUT_MAP.OVERFLOW is set. The map therefore always covers every flagged word, and may also cover unflagged words between the sixteenth interval and a later flagged word. Every sample of a word in the map is a flagged sample.

Acquisition from the preamble (release 1.1)
-------------------------------------------

In release 1.1 the engine estimates the symbol period and the symbol phase from the first PREAMBLE.WORDS words of each captured sector. The method and its timing are in :doc:`specification` (Preamble estimator). ACQ_FREQ and ACQ_PHASE show the estimate from the status report that carries CAPTURED, and keep it until the next ARM or engine reset.

To replay from the estimate, write ACQ_CTRL = 3 before START. The replay then starts with the timing loop's period P equal to ACQ_FREQ.PERIOD and with tau equal to ACQ_PHASE.PHASE. ACQ_CTRL = 1 takes the period alone and ACQ_CTRL = 2 the phase alone. The engine forms the frequency integrator's start value against NCO_PERIOD as copied at that START, so the start period equals the measured one for any NCO_PERIOD within 0.125 sample of it. The start values are given exactly in :doc:`specification` (Start values at START), and the model's acquisition sweep over offsets from -4.5% to +4.5% is in :doc:`model`.

If ACQ_CTRL selects an estimate and the estimate is not valid, the replay starts from FREQ_PRELOAD and NCO_PHASE, as with ACQ_CTRL = 0, and ACQ_PHASE.FALLBACK is set. Every other START clears the bit. If you keep FREQ_PRELOAD written from the primary read channel's estimate, a replay that falls back still starts from it.

The estimate is not valid in these cases:

- The capture completed with fewer than PREAMBLE.WORDS words.
- A word in the window had ``fe_dropout`` high. A flagged word after the window has no effect on the estimate.
- The correlation magnitude of a word in the window was below PREAMBLE.FLOOR.
- No capture has completed since ARM or since an engine reset, or the capture ended without a sector.

Replay
------

START replays all CAPTURE_WORDS words at one sample per ``clk_dsp`` cycle. The detector produces one symbol for each interpolated sample, writes the symbols' LLRs 32 to a word into the output buffer, and after the last sample flushes the soft-output path so that the last word is written with ``llr_last``. It then sets IRQ_STATUS.REPLAY_DONE, and updates SYMBOL_COUNT, LLR_WORDS and FREQ_STATUS. The full sector of 2,560 words is replayed in at most 41,128 cycles from the cycle in which the replay starts to the cycle in which the last LLR word is written.

A replay whose symbols exceed the buffer of 1,280 words keeps the first 40,960 LLRs, marks word 1,279 as last and sets IRQ_STATUS.OUTPUT_OVERFLOW. A replay in which two symbols fall behind the interpolator's window drops the later one and sets IRQ_STATUS.PHASE_ERROR.

Requests that meet during a replay:

- A coefficient write (COEF_LO or COEF_HI) gets ERROR from the cycle in which START is accepted until the clk_fab side learns that the replay has ended or been aborted. At other times it is written at once.
- ARM, START and CLEAR are refused, and ABORT is accepted.
- Setting writes are taken and apply to the next START.
- START while LLR words of the previous replay are unread is refused. Read the words or send CLEAR first.
- In release 1.1 a second START of the same sector uses the same estimate, and with the same settings gives the same LLRs.

Status
------

The engine sends its state to the clk_fab side over a second four-phase handshake, so STATUS and the read-only count registers follow the engine within about 16 ``clk_fab`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ARMED
     - Capture is armed
   * - 1
     - CAPTURING
     - At least one word of the current capture has been taken, and in release 1.1 CAPTURED has not yet risen
   * - 2
     - CAPTURED
     - A sector is held and can be replayed
   * - 3
     - REPLAYING
     - A replay is running
   * - 4
     - OUTPUT_PENDING
     - LLR words are unread
   * - 5
     - ENGINE_RESET
     - The clk_fab side sees the engine in reset
   * - 6
     - BUSY
     - A command handshake is in progress

Interrupts
----------

IRQ_STATUS bits are set by events and cleared by writing 1. An event in the same cycle as the write that clears its bit leaves the bit set. SYMBOL_COUNT, LLR_WORDS and FREQ_STATUS change only with REPLAY_DONE and are kept across an engine reset, while CAPTURE_WORDS, DROPOUT_MAP, ACQ_FREQ and ACQ_PHASE follow the engine. ``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Name
     - Set when
   * - 0
     - CAPTURE_DONE
     - A capture has taken SECTOR_WORDS words, and in release 1.1 its preamble estimate is final
   * - 1
     - REPLAY_DONE
     - The last LLR word of a replay is written
   * - 2
     - CAPTURE_ABORTED
     - An armed capture ends by ABORT, ``rst_fe_n`` or a sample FIFO overflow
   * - 3
     - CAPTURE_RESTART
     - A sector start arrives during a capture
   * - 4
     - DROPOUT_OVERFLOW
     - The dropout map needed a seventeenth interval
   * - 5
     - REFUSED
     - A command was refused
   * - 6
     - PHASE_ERROR
     - The interpolator dropped a symbol
   * - 7
     - OUTPUT_OVERFLOW
     - A replay had more LLRs than the output buffer holds
   * - 8
     - REPLAY_ABORTED
     - A replay ends by ABORT
   * - 9
     - ENGINE_RESET
     - The clk_fab side saw the engine enter reset

Resets
------

Each reset port is active low and asynchronous at the pin. It is synchronized in its own domain, and the logic sees it two clock edges after the pin rises. A domain's port takes no transfer while the logic behind it is in reset. In release 1.3, hold ``rst_fab_n`` low for at least 3 ``clk_fab`` cycles and 6 ``clk_dsp`` cycles, so that no status report from before the reset is taken after it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - What you see
   * - ``rst_fe_n``
     - Words presented while it is low, and at the first three rising edges of ``clk_fe`` after it rises, are dropped, because the ARMED synchronizer restarts with the fe logic. An armed capture ends with IRQ_STATUS.CAPTURE_ABORTED and disarms, and no sector is held. In release 1.1 this holds until CAPTURED rises, and the estimate of that capture is not valid. An ARM written while it is low is accepted and the engine stays armed, and the capture starts at the first sector start after that window. A replay goes on unaffected, and so does the estimate that it started from.
   * - ``rst_dsp_n``
     - Capture and replay stop, the captured sector and every unread LLR word are lost, and ``llr_valid`` is low from the first ``clk_dsp`` edge of the reset. Registers keep their values. IRQ_STATUS.ENGINE_RESET is set, and a COMMAND write gets ERROR from then until the clk_fab side sees the engine out of reset, at most 3 Td + 4 Tf after ``rst_dsp_n`` rises, 8 ``clk_fab`` cycles at the nominal clocks. A COMMAND write in the first ``clk_fab`` cycle after ``rst_dsp_n`` rises therefore gets ERROR. STATUS.ENGINE_RESET shows that window. In release 1.3 an accepted COMMAND write that is still waiting for its report when the reset comes also ends with ERROR, and the first COMMAND once ENGINE_RESET reads 0 waits for the engine's first report after its reset, at most 4 ``clk_fab`` cycles more in releases 1.3 and 1.4 at the nominal clocks, and at most 4 Tf + 5 Td more in release 1.5 (6 ``clk_fab`` cycles at the nominal clocks). CAPTURE_WORDS and DROPOUT_MAP read 0 from the first status report after the reset. In release 1.1 the estimate and the fallback flag are cleared, during an estimate and during a replay alike, and ACQ_FREQ and ACQ_PHASE read 0 from the first status report after the reset.
   * - ``rst_fab_n``
     - All registers return to their reset values and a command that has not been accepted is dropped. A capture or replay in progress finishes with the settings that it copied. Its LLRs stream out as usual, and once the fabric logic is out of reset the status registers show its results. ``ahb_hreadyout`` is low while the fabric logic is in reset. A transfer in its data phase when ``rst_fab_n`` falls ends with ERROR after the reset and has no effect, except that an ERROR response already in its first cycle completes its second cycle. In releases 1.0 to 1.4 a transfer in the last cycle of its data phase ends OKAY instead and is lost. In release 1.5 the slave takes an address phase on every edge with ``ahb_hready`` high, and relies on the bus's HREADY to clear its power-up state (:doc:`integration`, Resets). A transfer whose address phase comes while the fabric logic is in reset, including the first cycle after ``rst_fab_n`` rises, waits, and completes normally once the logic is out of reset. Until the first status report after the reset arrives (about 16 ``clk_fab`` cycles), a coefficient write waits, and in release 1.3 so does a COMMAND write. A COMMAND write cut by the reset may still have been acted on by the engine, and STATUS shows its effect once that report has arrived. ENGINE_RESET is not set when the engine is already in reset as the fabric logic leaves its own. In release 1.1 the engine keeps its estimate, which belongs to the captured sector. ACQ_FREQ and ACQ_PHASE read 0 until the first status report after the reset reloads them, and ACQ_CTRL and PREAMBLE return to their reset values. A replay in progress keeps its start values, and the engine's copy of PREAMBLE keeps its value until the next ARM.

In scan mode (``scan_mode`` high) every synchronized reset is held inactive and every SRAM is disabled.
