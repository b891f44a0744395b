Blesbok-ITR specification
=========================

Blesbok-ITR is the sector-retry detector of the read-channel SoC. When a sector fails, the SoC replays its buffered ADC samples through this block, which has its own equalizer, interpolated timing recovery, gain loop and soft-output trellis detector, and rides through media dropouts. The block captures one 4-KB sector of 8-bit samples (up to 40,960 samples at 5% oversampling) and replays it at one sample per ``clk_dsp`` cycle. The 4-bit LLRs go to an output buffer that the LDPC decoder reads over a 128-bit stream. The ports and registers are in :doc:`interface`. The interpolation filter and the timing loop follow "Performance of Interpolated Timing Recovery in Perpendicular Magnetic Recording Channel" (Sections 2 and 3).

This page covers releases 1.0 to 1.5. Release 1.1 adds a preamble estimator, which measures the symbol period and phase from the sector's preamble during capture, so that a replay can start its timing loop from them instead of from software's settings. Release 1.2 adds clock gates that cut the power, release 1.3 ends an accepted COMMAND write only once STATUS shows its effect (Command completion), release 1.4 is a smaller layout of release 1.3's RTL, with the same function, and release 1.5 mends how the block behaves when a reset or an ABORT meets work in progress (Resets and command races). Text that names no release holds for all of them. The ID register tells release 1.0 from the later ones, which share their registers.

Notation
--------

``sat_N(v)`` clamps v to the N-bit two's complement range. ``v >>> s`` is an arithmetic shift right, which rounds toward minus infinity. ``sgn(v)`` is +1 for v >= 0 and -1 otherwise. Qm.f is a two's complement number with f fraction bits. The constants in capitals are in ``rtl/blesbok_pkg.sv`` and ``model/params.py``, which must agree.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Region
     - Function
   * - Sample port and FIFO write side
     - fe
     - Port registers and eight 130-bit FIFO words on ``clk_fe``
   * - Capture writer and dropout map
     - capture
     - FIFO read side, writes to ten 256x128 SRAMs, up to 16 dropout intervals
   * - Preamble estimator (release 1.1)
     - capture
     - Symbol period and phase from the first PREAMBLE.WORDS captured words
   * - Replay reader
     - capture
     - One SRAM word every 16 cycles, one sample a cycle with its dropout flag
   * - LMS equalizer
     - filters
     - 10-tap FIR at the sample rate, sign-sign LMS during acquisition
   * - NCO and MMSE interpolator
     - filters
     - 8 taps at one of 64 phases, one-symbol backlog
   * - Gain
     - filters
     - Multiplies each symbol by the gain loop's gain
   * - Branch metrics, ACS, soft output
     - detector
     - 16-state trellis, register-exchange soft output of depth D
   * - Timing loop, gain loop, dropout detector
     - detector
     - Mueller and Mueller error, second-order loop filter, gain error, envelope
   * - LLR packer, output buffer, stream
     - output
     - 32 LLRs a word into five 256x128 SRAMs, valid/ready stream
   * - Replay controller
     - control
     - Commands, shadow registers, counters, regional clock enables
   * - AHB slave and register file
     - fab
     - Registers, coefficient window, status, interrupt

The soft-output depth D is 32, the top of the accepted range of 16 to 32. The first synthesis gave 43,436 cells at D = 24, and each step of depth adds about 460 cells, so the planned size of about 50,000 cells could not be reached within the range. The planned size is therefore corrected to the synthesized count, about 45,000 cells at D = 32 (see :doc:`physical` for the figure of each run). The reference model finds the soft-output quality nearly the same at every depth from 20 to 32 (:doc:`model`).

Every stage after the replay reader carries a valid bit. Within a replay the reader issues exactly one sample in every cycle, so sample n enters the equalizer in cycle n of the replay and all latencies below are fixed numbers of cycles.

Capture
-------

The fe side registers the sample bus at the pins. It writes a word into the FIFO when the word is valid, the synchronized ARMED level is high, the fe logic is out of reset, and the word either has ``fe_sector_start`` or follows one in the same armed period. The FIFO word holds the 128 data bits, the sector-start bit and the dropout bit. The pointers are 4-bit Gray counts, each passed through a two-stage synchronizer. The dsp side reads a word in every cycle in which the synchronized write pointer differs from its read pointer, so the eight words never fill while ``clk_dsp`` runs at least as fast as ``clk_fe`` (a frequency ratio of 1 or more), whatever the phase. Below that ratio a long sector of back-to-back words fills them. A full FIFO on a write ends the capture with CAPTURE_ABORTED.

The capture writer takes each word in order. A word with the sector-start bit makes it word 0 (and, during a capture, sets CAPTURE_RESTART and clears the dropout map). Word w goes to capture SRAM w >> 8 at address w & 255. When SECTOR_WORDS words are in, the writer drops ARMED and reports CAPTURE_DONE. Words that arrive after that are read and dropped. In release 1.1 the report waits for the preamble estimator (see Preamble estimator).

The dropout map holds up to 16 intervals (first word, last word). A flagged word that follows a flagged word extends the open interval, and one that follows an unflagged word opens a new interval. With 16 intervals in use, a flagged word that follows an unflagged word extends the sixteenth interval to itself and sets the overflow flag.

The replay reader reads word w from its SRAM once every 16 cycles and issues its samples 0 to 15 in order, one a cycle, with no gap between words. Each sample carries the dropout flag of its word (set when the word lies in a map interval) and the last sample of the sector carries the last flag.

Preamble estimator (release 1.1)
--------------------------------

Sector start
~~~~~~~~~~~~

Each sector is written as a 128-bit 2T preamble (bits 0011 repeated) followed by its data. The estimator relies on the front end raising ``fe_sector_start`` on the word whose sample 0 lies 16 bits into the preamble, which leaves about 112 preamble bits in the capture. At +4.5% offset, with the first sample late in its symbol, they fill 111.7 samples, and at -4.5% they fill 123. The estimator uses the first W captured words, where W is PREAMBLE.WORDS as copied at ARM, from 2 to 8. About two samples at the end of the preamble already carry intersymbol interference from the data, so about 109 samples are usable at +4.5%, and the default window is six words (96 samples). A seventh word would reach into the data, whose random phase moves the estimate. If your front end raises ``fe_sector_start`` later in the preamble, shorten the window to match.

The preamble is a tone at a quarter of the symbol rate. With P samples per symbol it advances 1/(4P) turns a sample, close to a quarter turn. The estimator mixes each word down by a quarter turn a sample, so the correlation of one word turns against that of the previous word by 4/P - 4 turns (-0.19 turns at P = 1.05, between -0.36 and -0.02 over offsets from -4.5% to +4.5%). The slope of the unwrapped phases over the window gives P, and their mean gives the phase of the symbol grid.

Method
~~~~~~

The estimator is bit-exact to the reference model. Every quantity is an integer, the main widths and constants are in the table at the end of this section, ``>>`` is a logical and ``>>>`` an arithmetic shift right, and ``wrap_16(v)`` takes the low 16 bits of v as a signed number.

Correlation. For word k of the window (k = 0 to W - 1) with samples x_0 to x_15 (x_0 in bits 7:0)::

    I_k = x_0 + 2 * (x_4 + x_8 + x_12) - 2 * (x_2 + x_6 + x_10 + x_14)
    Q_k = 2 * (x_3 + x_7 + x_11) + x_15 - 2 * (x_1 + x_5 + x_9 + x_13)

This is the sum over i = 1..15 of ``z_i + z_(i-1)``, where ``z_i = x_i (-j)^i`` is the sample mixed down by a quarter turn a sample, so ``I_k + jQ_k`` weights the mixed samples 1, 2, 2, ..., 2, 1. Summing adjacent mixed samples places a zero at half the sample rate, where the tone's image lies after the mixing. A sum of the window's samples without that zero would leave the image at about 7% of the wanted term. Each word is taken alone, and its phase refers to its sample 7.5. The estimator accepts one word every ``clk_dsp`` cycle.

Angle and magnitude. After word W - 1 each pair (I_k, Q_k) is converted by a CORDIC in vectoring mode with N iterations::

    X = I_k << G,   Y = Q_k << G,   Z = 0
    if X < 0:   X = -X,   Y = -Y,   Z = 0x8000
    for i = 0 .. N-1:
        if Y >= 0:   X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A_i
        else:        X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A_i
    a_k = Z mod 2^16
    m_k = X >>> G

Both updates of an iteration use X and Y from before it. ``A_i = round(2^16 atan(2^-i) / (2 pi))``, so a_k is the phase in units of 2^-16 turn and m_k the magnitude times the CORDIC gain of about 1.647.

Floor. The estimate can be valid only if ``m_k >= 16 * FLOOR`` for every word of the window, where FLOOR is PREAMBLE.FLOOR as copied at ARM.

Unwrap and sums::

    u_0 = wrap_16(a_0)
    u_k = u_(k-1) + wrap_16(a_k - a_(k-1))               k = 1..W-1
    S0  = sum_k u_k
    S1  = sum_k (2k - W + 1) * u_k

Slope and mean. Two tables indexed by W scale the sums, with F extra fraction bits::

    sF = (S1 * SLOPE_SCALE[W]) >>> SLOPE_SHIFT
    mF = (S0 * MEAN_SCALE[W]) >>> MEAN_SHIFT

sF is the least-squares slope, ``S1 * 6 / (W (W^2 - 1))``, in units of 2^-(16+F) turn a word, and mF the mean phase ``S0 / W`` in units of 2^-(16+F) turn.

Period. In NCO_PERIOD's units (2^-20 sample)::

    P_est = floor(2^(38+F) / (2^(18+F) + sF))

This is 4 / (4 + s) samples for a slope of s turns a word.

Phase::

    Phi = 4 * mF - ((sF * (16W - 1)) >>> 3)
    v   = (2^(15+F) - Phi) mod 2^(16+F)
    v16 = v >> F
    tau = ((P_est * v16) >> 16) + K

Phi is four times the tone's phase at sample 0 of word 0, which is the phase of the symbol grid there. v16 gives that phase as a fraction of a symbol, and the product with P_est turns it into samples. K is a constant in NCO units that accounts for the equalizer's delay and the position of ``W[4]``. It includes four whole symbols, because part of that delay is counted in symbols and would otherwise make the error move with the offset. tau is then brought into the range [0, P_est) by adding or subtracting P_est as often as needed, which takes three or four subtractions with this K. The estimate is PERIOD = P_est and PHASE = tau, and it is valid when the floor test passed and none of the cases under Validity applies.

The constants and word widths are these.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Quantity
     - Value or width
   * - I_k, Q_k
     - 12 bits signed, magnitude at most 1,920
   * - N, G
     - 14 iterations, 4 guard bits
   * - X, Y
     - 18 bits signed
   * - Z, a_k, v16
     - 16 bits, Z and a_k wrapping
   * - A_0 to A_13
     - 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
   * - u_k
     - 19 bits signed
   * - S0, S1
     - 25 bits signed
   * - F
     - 4
   * - SLOPE_SCALE[2..8], SLOPE_SHIFT
     - 262144, 65536, 26214, 13107, 7490, 4681, 3121, which is ``round(6 * 2^18 / (W (W^2 - 1)))``, and 14
   * - MEAN_SCALE[2..8], MEAN_SHIFT
     - 131072, 87381, 65536, 52429, 43691, 37449, 32768, which is ``round(2^18 / W)``, and 14
   * - P_est
     - 21 bits unsigned, in the 24-bit PERIOD field
   * - K
     - 4322869 (0x41_F635, 4.1226 samples), 24 bits signed, found with the reference model (:doc:`model`)
   * - FLOOR at reset
     - 24, so every m_k must be at least 384

With F = 4 the magnitude of sF stays below 2^21 because the unwrapped steps are each less than half a turn, so the divisor ``2^22 + sF`` lies between 2^21 and 3 * 2^21 and P_est is below 2^21.

Validity
~~~~~~~~

The estimate is not valid, and PERIOD and PHASE read 0, in these cases:

- after a ``clk_dsp`` reset, and after ARM
- from a sector-start word until the estimate of the new sector is final
- after a capture that ends without a sector (ABORT, ``rst_fe_n`` or a sample FIFO overflow)
- after a capture that completes with fewer than W words
- when a word of the window carries the dropout flag
- when the magnitude of a word of the window is below the floor

A dropout-flagged word after the window has no effect on the estimate.

Busy and completion
~~~~~~~~~~~~~~~~~~~

The estimator is busy from the write of word 0 until its estimate is final, valid or not. A new word 0 while it is busy restarts the computation from that word, so a restarted capture always gets the estimate of its own sector. ARM, ABORT, a lost capture and a ``clk_dsp`` reset end the busy state.

While the estimator is busy, the capture region's clock enable stays on and ``captured`` stays low. On the last word of the sector the writer drops ARMED as in release 1.0, so no further word is taken, but CAPTURING stays high, and ``captured`` (with STATUS.CAPTURED, CAPTURE_DONE and the START condition) rises only once the estimator is no longer busy. START while the estimator is busy is therefore refused like START during a capture. A capture shorter than the window ends the estimate at its last word, and ``captured`` rises as in release 1.0. The estimate is final about 200 cycles after word W - 1 at W = 6, and 14 cycles later for each further word, with a few cycles' variation from the data. At the fastest zone a word arrives every 4.5 cycles, so only a sector shorter than about W + 45 words sees its CAPTURE_DONE delayed.

Start values at START
~~~~~~~~~~~~~~~~~~~~~

At START the engine copies ACQ_CTRL with the other settings and takes the estimate that it holds at that moment. The frequency integrator f and the NCO register tau start as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Value
     - Taken from the estimate when
     - Start value from the estimate
     - Start value otherwise
   * - f
     - ACQ_CTRL.FREQ is set and the estimate is valid
     - ``sat_24((PERIOD - NCO_PERIOD) << F_SHIFT)``
     - FREQ_PRELOAD
   * - tau
     - ACQ_CTRL.PHASE is set and the estimate is valid
     - PHASE
     - NCO_PHASE

NCO_PERIOD here is the value copied at the same START. In release 1.0, f and tau always start at FREQ_PRELOAD and NCO_PHASE.

Because P starts at ``NCO_PERIOD + (f >>> F_SHIFT)``, a replay that takes f from the estimate starts with P equal to the measured period, whatever NCO_PERIOD holds, as long as the two differ by less than 0.125 sample. START also sets the fallback flag (ACQ_PHASE.FALLBACK) when ACQ_CTRL selects either estimate and the estimate is not valid, and clears it otherwise. The flag is 0 after a ``clk_dsp`` reset. A second replay of the same sector uses the same estimate, so it gives the same LLRs.

Equalizer
---------

Sample x[n] is Q8.0. The taps are held as 18-bit accumulators ``w_k``, k = 0..9, and the FIR uses ``c_k = w_k >>> 8``, which is Q2.8 in 10 bits. START loads ``w_k = EQ_COEFk << 8``.

In the cycle in which x[n] is in the equalizer's input register, the products ``c_k * x[n-k]`` are formed with the tap values of that cycle. The output, three cycles later, is::

    z[n] = sat_10((sum_k c_k * x[n-k] + 32) >>> 6)

z is Q8.2 in 10 bits, four steps per ADC step.

The LMS update keeps the sign bits of the input samples in a delay line, ``s[j] = sgn(x[n-j])`` in the cycle in which x[n] is in the input register. When the loops request an update with error sign ``sgn(eps)`` (see Loops), in that same cycle every tap is changed::

    w_k = sat_18(w_k - LMS_STEP * sgn(eps) * s[LMS_DELAY + k])

and the new taps are used from the next cycle. LMS_STEP is LMS_CTRL.step. START clears the sample and sign delay lines (a cleared sign is +1), and the delay lines shift only with a valid sample.

NCO and interpolator
--------------------

The interpolator keeps a window of the nine latest equalizer outputs, ``W[0]`` the newest and ``W[8]`` the oldest. ``W[0]`` holds z[n] in cycle n + 4. The NCO is active in every cycle in which the window holds nine samples of the replay, from the cycle in which ``W[8]`` holds z[0] to the cycle in which ``W[0]`` holds the last sample.

The NCO register ``tau`` (Q4.20, 24 bits) is the position of the next symbol in samples after ``W[4]``. START loads ``tau = NCO_PHASE``, or in release 1.1 the phase estimate (see Start values at START). In each active cycle:

- If ``tau >= 1.0``, no symbol is due (a skip), and ``tau = tau - 1.0``.
- If ``0 <= tau < 1.0``, a symbol is emitted between ``W[4]`` and ``W[3]`` with offset ``o = 0`` and ``mu = tau``.
- If ``-1.0 <= tau < 0``, the symbol is a backlog symbol, emitted between ``W[5]`` and ``W[4]`` with ``o = 1`` and ``mu = tau + 1.0``.
- If ``tau < -1.0``, the symbol has fallen out of the window. It is dropped, and PHASE_ERROR is set.
- After an emitted or dropped symbol, ``tau = tau + P - 1.0``.

P is the period register of the loop filter. tau is 24 bits and wraps like P, and a tau of exactly -1.0 gives a backlog symbol with mu = 0. P must stay above 1.0, because once the phase falls out of the window with P below 1.0 every later symbol is dropped, and dropped symbols make no decisions. The phase index is ``p = mu[19:14]``, the six top fraction bits. The symbol's dropout flag is the flag of the sample in ``W[4 + o]``. In the cycle after the last active cycle the NCO sends an end marker down the pipeline, with no symbol.

The coefficient SRAM holds, for each phase p, taps ``h_0(p)`` to ``h_7(p)`` as Q2.6 bytes (tap i in bits 8i+7..8i of the 64-bit word). The NCO presents p to the SRAM's read port in the cycle of the emission (c0), the taps are registered at the end of c1, and the sum is formed over c2 to c4::

    acc = sum_i h_i(p) * W[o + i]        (W as it stood in c0)
    y_int = sat_12((acc + 32) >>> 6)

``W[o + 4]`` is the sample at time 0 and ``W[o + i]`` is at time 4 - i samples, so the table approximates the signal at time ``(p + 0.5) / 64``. The reference model computes the MMSE table.

Gain
----

In c5 the symbol is scaled by the gain ``G`` (Q4.8, 12 bits unsigned)::

    y = sat_11((y_int * G + 128) >>> 8)

At this stage the symbol's dropout flag is ORed with the envelope flag as it stands in that cycle.

Detector
--------

The target is monic with five taps, g0 = 32 and g1 to g4 from TARGET, all in units of 1/32. The bit b maps to the symbol a = 2b - 1. The ideal value of the five bits (b_m, b_m-1, ..., b_m-4) is::

    ideal = 32 * a_m + g1 * a_m-1 + g2 * a_m-2 + g3 * a_m-3 + g4 * a_m-4

The 16 states are ``s = {b_m-1, b_m-2, b_m-3, b_m-4}`` (b_m-1 in bit 3). A step on bit b goes from s to ``s' = {b, s[3:1]}``, so the predecessors of s' are ``s_x = {s'[2:0], x}`` for x = 0, 1, and the branch from s_x has the ideal of ``{b, s_x}``.

Branch metrics (c6), for each of the 32 branches::

    d  = y - ideal
    bm = min((min(|d|, 255))^2 >> BM_SHIFT, 255)

ACS (c7, one step a cycle). Path metrics are 12-bit and wrap modulo 4096. A comparison of two metrics takes their difference modulo 4096 as a 12-bit signed number. For each state s'::

    cand_x = PM[s_x] + bm(s_x -> s')      (mod 4096)
    x*     = 1 if cand_0 - cand_1 > 0 else 0   (a tie keeps x = 0)
    PM[s'] = cand_x*
    delta  = (cand_(1-x*) - cand_x*) mod 4096
    rho    = min(delta >> LLR_SHIFT, 7)

Soft output (register exchange). Each state has a hard path ``H[s][0..D-1]`` and a reliability path ``R[s][0..D-1]`` of 3-bit values, position j holding bit b_m-j. On each step, with winner ``w = s_x*`` and loser ``l = s_(1-x*)``::

    H'[s'][0] = s'[3],   R'[s'][0] = 7
    H'[s'][j] = H[w][j-1]
    R'[s'][j] = min(R[w][j-1], rho)   if H[w][j-1] != H[l][j-1]
                R[w][j-1]             otherwise,            j = 1..D-1

START clears every PM, H and R. Beside the paths, the detector keeps for each step the symbol's y, dropout flag and a flag that marks a real symbol, in shift registers that move with the steps.

Best state (c12, in the cycle after each step). The search finds the state with the least path metric (modulo comparison, a tie to the lower index) from the registers as they stand after the step. It registers:

- the early decision for symbol m = (step - 4): bits ``H[best][4..9]`` (b_m to b_m-5), y_m and y_m-1, and the flag of symbol m. It is valid when the step index is at least 9 and symbol m is real.
- the LLR of symbol (step - D + 1): ``b = H[best][D-1]``, ``r = R[best][D-1]``, LLR = 0 for a dropout symbol, else +r for b = 0 and -r for b = 1. It is valid when that symbol is real.

Flush. On the end marker the detector runs D - 1 flush steps, one a cycle, with every branch metric 0, y = 0, and no real flag. The LLR of the last real symbol leaves after the last flush step and is marked last. A sector of one word (16 samples) already gives seven symbols, so a replay always has real symbols unless the NCO drops them all (PHASE_ERROR). Such a replay writes no last word, and you end it with ABORT.

Loops
-----

In c13 the loops take the early decision of symbol m. With ``r_m`` the ideal of (b_m .. b_m-4) and ``r_m-1`` the ideal of (b_m-1 .. b_m-5), and ``hold`` the symbol's dropout flag::

    e   = hold ? 0 : sat_16((y_m * r_m-1 - y_m-1 * r_m) >>> MM_SHIFT)
    eps = y_m - r_m
    ge  = hold ? 0 : sgn(r_m) * eps

Acquisition. START loads the counter with ACQ_LEN[15:0]. For each valid early decision that is not held, the counter is first reloaded with ACQ_LEN[31:16] if the previous valid early decision was held. The symbol is in acquisition if the counter is then above 0, and the counter then counts down by one, stopping at 0. A held symbol leaves the counter alone. The gains (Kp, Ki, Kg) are LOOP_ACQ for a symbol in acquisition and LOOP_TRK otherwise. An LMS update with the sign of eps is requested for a symbol in acquisition when LMS_CTRL.enable is set, the symbol is not held and eps is not 0. The equalizer applies it in c14.

Loop filter (c14 and c15). In c14 the products ``mp = e * Kp``, ``mi = e * Ki`` and ``mg = ge * Kg`` are registered. In c15::

    f = hold ? f : sat_24(f + (mi >>> KI_SHIFT))
    P = P0 + (mp >>> KP_SHIFT) + (f >>> F_SHIFT)
    g = hold ? g : clamp(g - (mg >>> KG_SHIFT), 0, 2^20 - 1)
    G = g[19:8]

P and G are formed from the values of f and g written in the same cycle, and c14 and c15 act on every valid early decision, held ones included. P0 is NCO_PERIOD, and P wraps modulo 2^24. The gains Kp, Ki and Kg are unsigned. f starts at FREQ_PRELOAD (in release 1.1 possibly from the estimate, see Start values at START) and g at ``GAIN_INIT << 8``, and P at ``P0 + (f >>> F_SHIFT)``. A positive timing error means that the symbols are taken early, so the period grows. The new P and G are used from c16, so the loop from an emitted symbol to the NCO cycle that uses its correction is 16 cycles, or 17 with a skip among the four later steps.

Dropout detector. In c6 the envelope of each symbol is updated from its gain output, ``env = env + ((|y| - env) >>> ENV_SHIFT)`` (11 bits, START loads 1024), and the envelope flag is registered as DROPOUT_CTRL.enable and ``env < DROPOUT_CTRL.threshold``, from the envelope after the symbol's own update. A symbol that is flagged by the map or the envelope has an LLR of 0, and holds the loop filter, the gain loop and the LMS update while it passes c13. The first unheld symbol after held ones restarts acquisition for ACQ_LEN[31:16] symbols.

Timing loop latency
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Cycle
     - Stage
     - Cycles
   * - c0
     - NCO phase, skip and coefficient address
     - 1
   * - c1
     - Coefficient read
     - 1
   * - c2-c4
     - Interpolator multiply and sum
     - 3
   * - c5
     - Gain multiply
     - 1
   * - c6
     - Branch metrics
     - 1
   * - c7
     - ACS step of the symbol
     - 1
   * - c8-c11
     - Four more ACS steps (decision depth 4)
     - 4, or 5 with a skip
   * - c12
     - Best state and depth-4 decision
     - 1
   * - c13
     - Ideal sample and Mueller and Mueller error
     - 1
   * - c14-c15
     - Loop filter
     - 2
   * - 
     - Total, to the NCO cycle that uses the new period
     - 16, or 17 with a skip

The requirement is at most 18 cycles.

Output buffer and stream
------------------------

The packer places LLR j of each group of 32 in bits 4j+3..4j and writes the word when it holds 32 LLRs or the last one. Word w goes to output SRAM w >> 8 at address w & 255. A write has priority over a stream read of the same SRAM. The stream reads words in order while the read pointer is behind the write pointer, through a two-word skid buffer, so ``llr_valid`` stays high at full rate when ``llr_ready`` is high.

Clocks, resets and crossings
----------------------------

The three clocks are asynchronous to each other. Each reset port is synchronized in its own domain by a two-stage synchronizer with asynchronous assertion, built from the kit's flop with asynchronous set and reset. The logic uses the synchronized reset synchronously. In scan mode every synchronized reset is held inactive.

Each domain also takes the other domains' resets. The other domain's reset is caught by a flop with asynchronous set, and that flop's output passes through two ordinary synchronizer flops in the receiving domain. Synchronous logic uses only the synchronizer's output, for assertion and release alike, so no asynchronous event reaches the D input of a running register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - fe to dsp sample words
     - FIFO of 8 words of 130 bits, Gray pointers through two-stage synchronizers. The dsp side reads a word only when the synchronized write pointer shows it written
   * - dsp to fe ARMED
     - Two-stage synchronizer
   * - fab to dsp commands and settings
     - Four-phase handshake (request, acknowledge). The dsp side copies the command and every setting once, in the cycle in which it first sees the request, and acts four cycles later unless it has seen ``rst_fab_n`` in between, in which case it drops the command. The acknowledge carries accepted or refused, held until the request falls
   * - dsp to fab status
     - Four-phase handshake on a held status word, with event bits that are cleared once sent
   * - fab writes and dsp reads of coefficients
     - The two-clock coefficient SRAM. Writes are refused during a replay

In release 1.1 ARM also copies PREAMBLE, and the held status word also carries the estimate (valid bit, period and phase) and the fallback flag. A change of any of them sends a report, as a change of a live flag does.

The settings are quasi-static for the copy because the fab side holds every setting and COMMAND write with wait states while the handshake is not idle. A reset of either side returns both ends of each handshake and of the FIFO to idle. A synchronized reset forces open the clock gates of the regions that it resets for as long as it lasts.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x128``
     - 10
     - Capture, 2,560 words of 16 samples
   * - ``fakeram_256x128``
     - 5
     - Output, 1,280 words of 32 LLRs
   * - ``fakeregfile_64x64``
     - 1
     - Interpolator coefficients, 64 phases of 8 taps, written on ``clk_fab`` and read on ``clk_dsp``

Each memory stands behind a wrapper (``sram_256x128``, ``coef_ram_64x64``) with its own behavioural model, in which a write replaces the word. In scan mode every chip enable is held low. The macro views are typical-only, so every timing figure that involves them is an estimate.

Clock gating
------------

clk_dsp is gated by five regional gates: capture, filters, detector, output and control. The replay controller computes each region's enable one cycle ahead, and a flop beside the gate registers it. The gate of a region is open while its reset is active and while scan_en is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Open while
   * - capture
     - Capture armed, a replay reading samples, or (release 1.1) the preamble estimator busy
   * - filters
     - A replay until the end marker has left the gain stage
   * - detector
     - A replay until the last LLR has left the detector
   * - output
     - A replay, or LLR words unread
   * - control
     - Any command, status transfer or activity of another region

Power recovery (release 1.2)
----------------------------

Release 1.2 keeps the function, ports, registers, pipeline and replay cycle count of release 1.1, and adds clock gates below the regional gates. Sign-off measured release 1.1 at 143.49 mW on the workload (sign-off run 09), split by ``scripts/power_split.py`` as follows. The split corrects the earlier budget in two places: the fifteen 256x128 clock pins draw 40.11 mW, not at most 39.8 mW, and the coefficient SRAM's read clock draws 2.18 mW, not 2.4 mW, because its region is open in 72% of the cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Group, release 1.1
     - mW
   * - Fixed macro allowance (5 mW a 256x128 SRAM, 2 mW the coefficient SRAM)
     - 77.00
   * - Fifteen 256x128 SRAM clock pins
     - 40.11
   * - Coefficient SRAM read clock, write clock
     - 2.18, 0.81
   * - Macro leakage, other macro pins
     - 2.06, 0.06
   * - Clock tree and gates
     - 4.83
   * - Register clock pins
     - 7.75
   * - Other logic, standard-cell leakage
     - 8.60, 0.10
   * - Total (logic 21.27)
     - 143.49

A 256x128 SRAM charges 1.345 pJ on each clock edge whatever its chip enable, so release 1.1 pays for 548,710 capture-macro and 205,260 output-macro clock cycles in a workload that makes 7,534 accesses.

Bank gates
~~~~~~~~~~

Each 256x128 SRAM wrapper contains a clock gate (``u_bank_gate``) whose enable is held by a flop (``bank_enable_q``) beside it. The flop takes the chip enable of the next cycle, so the gate passes exactly the edges in which the macro is accessed. The output buffer's chip enables are registered, so their next values are exact. The capture buffer's are decoded from the writer's and reader's state, so their next values are formed from next-state values. The reader's are exact. A write in the next cycle goes to the bank of the writer's next word, or to bank 0 for a sector-start word, which is known only from the FIFO word as it is read. Bank 0 is therefore also opened for every possible write. The macro's own chip enable is unchanged and the macro holds its read data while it is not enabled.

The coefficient SRAM's write clock (``clk_fab``) passes a gate (``u_write_gate``) that the fab side's write enables. Its read clock stays on the filters region clock, because the interpolator reads it in every replay cycle.

Group gates
~~~~~~~~~~~

Registers that stay idle for most of the workload are clocked through a group gate (``u_group_gate_<group>``) inside their unit. The gate is enabled by a signal that the unit already has, which is true in every cycle in which a register of the group would take a new value. A group of fewer than about 16 flops, or whose enable is true most of the time, stays ungated (``pack_data`` of the LLR packer is enabled on 94% of the output region's edges, and ``shift`` of the replay reader on most replay cycles). The estimator's four correlation half sums and its window counter (42 flops) stay on the capture clock, because they are loaded from every FIFO word, also while the front-end side is reset. The two output word groups take enables wider than the exact load conditions, which keeps ``llr_ready`` off their enable paths.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 30 20

   * - Group
     - Registers
     - Flops
     - Enable
     - Enable true in the workload
   * - Estimator datapath
     - correlation sums, CORDIC, slope, period
     - 381
     - busy or window_pending
     - 0.4% of capture edges
   * - Dropout interval bounds
     - ``first``, ``last`` of the dropout map
     - 384
     - a dropout mark
     - 0
   * - Capture word
     - ``word_data``, ``word_start``, ``word_dropout``
     - 130
     - FIFO pop
     - 4.7%
   * - Replay read word
     - ``capture_read_data``
     - 128
     - ``read_pending``
     - 4.7%
   * - Skid buffer
     - ``skid_data``
     - 256
     - push into the skid buffer
     - 0 (no back-pressure)
   * - LLR write word
     - ``write_data``, ``address``
     - 136
     - a write, or a word readable
     - 5.9% of output edges
   * - Stream word
     - ``llr_data``
     - 128
     - a word landing, or the skid buffer not empty
     - 2.9%
   * - Setting shadows
     - every setting copy and ``acq_fallback``
     - 344
     - a new command
     - 2 cycles
   * - Status report
     - the report words
     - 132
     - a report being sent
     - 3.3%
   * - Replay results
     - symbol count, LLR words, frequency
     - 51
     - end of a replay
     - 1 cycle

Every gate below a regional gate, bank or group, is forced open by its domain's synchronized reset, as the regional gates are, so that every synchronously reset register sees an edge. The coefficient write gate is forced open by the ``clk_fab`` reset. In shift mode scan_en opens every gate.

Each gate carries an assertion in the RTL, which the testbench's runs hold: a bank gate is open in every cycle in which its macro's chip enable is high, the write gate whenever the write enable is high, and a group gate in every cycle in which a register of its group would take a new value.

Estimate
~~~~~~~~

The estimate was made from release 1.1's per-instance power and pin activity, and enable counts of a workload run on release 1.1's RTL, before the release 1.2 RTL was written. It was revised for the three groups whose registers or enables changed while the RTL was written, and the remaining SRAM edges were counted again on the release 1.2 RTL (10,207 gated edges). An idle flop saves its clock-pin power and its share of the region's tree (0.53 to 0.63 uW a sink), times the share of region edges in which its enable is false.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Measure
     - Saving (mW)
     - Remains (mW)
   * - Bank gates, fifteen SRAM clock pins
     - 39.6
     - 0.54
   * - Bank gates, SRAM clock drivers and delay buffers
     - 0.37
     -
   * - Coefficient SRAM write gate
     - 0.80
     - 0.007
   * - Group gates, 2,070 flops
     - 3.7 (2.5 without any tree share)
     -
   * - New gates and enable flops
     - -0.05
     -
   * - Total, on 143.49 mW
     - 44.4
     - about 99 mW, logic about 17.3 mW

The targets are at most 105 mW in all, the logic at most 19.14 mW (0.9 times release 1.1's 21.27 mW in sign-off run 09) and the fifteen SRAM clock pins together at most 1 mW, measured by the power split on the sign-off run.

Command completion (release 1.3)
--------------------------------

In releases 1.0 to 1.2 the answer to a COMMAND write waits for a status report that is already in flight, but not for the report that carries the command's own effect, so STATUS can show the state from before the command for a few ``clk_fab`` cycles after the write ends OKAY. Release 1.3 ends an accepted COMMAND write only once the fab side holds a status word that the engine sent after acting on it. The datapath, the replay cycle count, the registers, the clock gates and the power measures are release 1.2's.

Sequence bit
~~~~~~~~~~~~

The engine's live status carries a command sequence bit. The dsp side inverts it in the cycle in which it acts on an accepted command (``command_act`` of an accepted command, four cycles after the copy), which is the cycle in which the command's effect enters the live status. The bit is reset with the dsp side only. A change of the bit sends a status report as any other change does, and the bit is copied into the held status word only when a report starts, together with the rest of the status. The held word does not change while the report request is high, and an RTL assertion checks this. A report that is already in flight when a command acts therefore carries the old bit, and the next report carries the new bit and the command's effect together.

The command handshake still holds new reports off from the cycle in which the request is seen until the handshake is idle again, and still delays its acknowledge until a report that was in flight at the decision has been taken. The report with the command's effect therefore starts once the request has fallen.

Fab side
~~~~~~~~

The fab side keeps the sequence bit of the last status word that it took, and a flag that this word is current. The flag is cleared by the fab side's own reset and while the fab side sees the engine in reset, and set by every status word taken. While the fab side sees the engine in reset it neither acknowledges nor takes a report, so only a report that the engine raised after its reset counts.

A COMMAND write waits, as a write during a busy handshake does, until the flag is set. When the fab side sends the command, it records the inverse of the last received sequence bit as the bit that it expects. The write then ends:

- ERROR, when the acknowledge says refused. A refused command changes nothing and does not wait for a report.
- OKAY, once the acknowledge has said accepted, a status word with the expected bit has been taken, and the synchronized acknowledge has fallen again. STATUS.BUSY then reads 0.
- ERROR, when the fab side sees the engine enter reset while the write waits for the acknowledge or for the report.
- ERROR after the reset, when ``rst_fab_n`` falls while the write waits, as for any transfer in its data phase.

Because the bit travels inside the status word, the result does not depend on the order in which the acknowledge and report synchronizers resolve. Back-to-back commands leave the fab side holding the engine's current bit after each OKAY, and a refused command leaves both bits unchanged.

Reports after a reset
~~~~~~~~~~~~~~~~~~~~~

The dsp side sends one report when its own reset ends and one when its view of the ``clk_fab`` reset ends, whether or not the status has changed, and keeps the control region's clock open until the report is acknowledged. A COMMAND after a reset of either side therefore waits for that report, and takes its expected bit from a word that the engine sent after the reset.

The fab side must not take a report after its reset that the engine raised before it saw the reset. The engine drops its request within 5 ``clk_dsp`` cycles of the fab side's reset, and the fab side's report synchronizer shows a level 1 to 2 ``clk_fab`` cycles after it. ``rst_fab_n`` must therefore be held low for at least 3 ``clk_fab`` cycles and 6 ``clk_dsp`` cycles. At a reset of the engine the fab side is idle until it sees the engine out of reset, at least 2 ``clk_fab`` cycles after the engine's reset ends, so that case sets no minimum beyond the synchronizers' two edges.

STATUS when a command ends
~~~~~~~~~~~~~~~~~~~~~~~~~~

When an accepted COMMAND write ends, STATUS and the registers that the status report carries (CAPTURE_WORDS, DROPOUT_MAP, ACQ_FREQ, ACQ_PHASE and IRQ_STATUS events) show the engine as it was a few ``clk_dsp`` cycles after it acted on the command. SYMBOL_COUNT, LLR_WORDS and FREQ_STATUS change only with REPLAY_DONE, as before.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command
     - STATUS in the first ``clk_fab`` cycle after the write ends OKAY
   * - ARM
     - ARMED 1, CAPTURED 0, REPLAYING 0, BUSY 0. CAPTURING is 0 unless a sector start has already been taken after the ARM took effect. OUTPUT_PENDING is unchanged. In release 1.1 and later ACQ_FREQ.VALID is 0
   * - START
     - REPLAYING 1, CAPTURED 1, ARMED 0, CAPTURING 0, OUTPUT_PENDING 0, BUSY 0. ACQ_PHASE.FALLBACK shows this START's fallback
   * - ABORT
     - An armed capture or capture: ARMED 0, CAPTURING 0, CAPTURED 0. A replay: REPLAYING 0, OUTPUT_PENDING 0. Idle: unchanged. BUSY 0
   * - CLEAR
     - OUTPUT_PENDING 0, the rest unchanged, BUSY 0

Longest COMMAND wait
~~~~~~~~~~~~~~~~~~~~

A two-stage synchronizer shows a level after two to three edges of its clock, and the logic acts on the next edge. The longest wait adds the steps below, each at its worst, with ``Tf`` and ``Td`` the ``clk_fab`` and ``clk_dsp`` periods.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Longest
   * - Decision on the held COMMAND, request raised
     - Tf
   * - Request seen, control gate opened, command copied
     - 5 Td
   * - Count of four, answer. With a report in flight at the copy, its request seen and acknowledged on the fab side and the acknowledge seen
     - 5 Td, or 4 Tf + 7 Td
   * - Acknowledge seen on the fab side, request dropped
     - 4 Tf
   * - Request fall seen, handshake idle, report raised
     - 5 Td
   * - Report seen and taken on the fab side
     - 4 Tf
   * - Expected bit found, write ends
     - Tf
   * - After a refused command, the handshake's return to idle before the next decision
     - 2 Tf + 4 Td

The sum is 14 Tf + 17 Td with a report in flight, and 16 Tf + 21 Td right after a refused command. With the clocks at their nominal frequencies (``Tf`` = 3.33 ns, ``Td`` = 0.889 ns) a COMMAND write waits at most 19 ``clk_fab`` cycles, or 22 right after a refused command, and about 14 without a report in flight. With ``clk_dsp`` at 20 ns, the slowest that the testbench runs, the bounds are 116 and 142 ``clk_fab`` cycles. After a reset the first COMMAND also waits for the engine's first report: at most 5 ``clk_fab`` cycles and 4 ``clk_dsp`` cycles after the fab side leaves its reset, and at most 4 Tf + 5 Td after the fab side sees the engine out of reset in release 1.5 (4 ``clk_fab`` cycles in releases 1.3 and 1.4 at the nominal clocks).

Resets and command races (release 1.5)
--------------------------------------

Release 1.5 keeps release 1.4's function and changes how the block behaves when a reset or an ABORT meets work in progress. Its datapath, registers (ID included), replay cycle count, clock gates and spare cells are release 1.4's.

AHB slave
~~~~~~~~~

The slave takes an address phase on every ``clk_fab`` edge with ``ahb_hready`` high. While a data phase of its own is open, ``ahb_hready`` is its own ``ahb_hreadyout``, which is then low in every waiting state, so ``ahb_hready`` high in a waiting state means that the state does not belong to a transfer, and it is dropped. An AHB-Lite bus gives ``ahb_hready`` high from its multiplexor whenever no data phase of this slave is open, during the bus's own reset too, so the first such edge of the power-up reset clears whatever state the slave powered up in. This is the only way that the slave can tell a power-up state from a transfer, because a reset must not cancel a transfer that it meets.

``ahb_hreadyout`` is low from the asynchronous assertion of the synchronized fabric reset until the logic is out of reset, except in the second cycle of an ERROR response. At every edge in the reset a data phase of the slave's own that was open before the reset is held and marked faulted, so it ends with ERROR after the reset and has no effect, whatever state it was in (waiting, waiting for the command handshake or for the report, or in its last cycle). A transfer whose address phase is taken during the reset is marked as such, carried through the reset and decided afterwards like any new transfer.

Clock gates
~~~~~~~~~~~

A regional gate takes its reset straight into the gate's enable as well as through its registered enable, so the region's registers take the first ``clk_dsp`` edge of a reset even when the registered enable powered up low. ``llr_valid`` is therefore low from the first edge of the engine's reset at power-up too.

Handshakes across an engine reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fab side sees the engine enter reset two to three ``clk_fab`` edges after its synchronized reset asserts, and still sees the acknowledge and the report request for up to two edges after the engine drops them. The engine's accept bit and its held status word therefore change only with a new decision or a new report, and keep their values through the reset, so that the fab side never reads a word that changes under it.

While the fab side sees the engine in reset it neither acknowledges nor takes a report, and it ignores the engine's acknowledge: a COMMAND write ends with ERROR at once, and a setting write does not wait for the handshake. At power-up the engine's handshake flops keep their power-up values until ``clk_dsp`` runs, so this holds even before the engine has taken its reset.

After its own reset the engine raises no report until it has seen the fab side's view of the engine reset, brought back through a two-stage synchronizer on the ungated branch, go high and low again, and the fab side's acknowledge low. An acknowledge from before the reset can therefore never end the first report after it, however short the reset, and the first COMMAND after the reset always finds that report.

ABORT and the end of a replay or capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ABORT that the engine acts on in the cycle in which the replay completes finds the replay ended: REPLAY_DONE is raised, the results are stored, and the unread words stay. The capture writer takes an ABORT one cycle after the engine acts on it, and the ABORT ends the capture, with CAPTURE_ABORTED, only if the capture is still armed or running in that cycle. A capture that finished in the cycle before keeps its sector and raises CAPTURE_DONE alone. Each race thus ends in one of its two orders, never in both.
