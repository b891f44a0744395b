Reference model
===============

The reference model is a Python description of the replay datapath that is exact to the bit and to the cycle. It takes the sample words of a sector as the capture writer sees them, builds the dropout map, and replays the samples through the equalizer, NCO and interpolator, gain, trellis detector with soft output and flush, and the timing and gain loops, one cycle at a time. It returns the LLR words and the registers that a replay sets. Each pipeline register of :doc:`specification` is a named variable in ``model/replay.py``, and every loop closes at the cycle that the specification gives, so the RTL must produce the same LLR words, word for word. The 16 states and the D path positions of the soft-output exchange are NumPy vectors, and a full sector of 40,960 samples runs in about 7 seconds.

The model needs Python 3 with NumPy. Set ``OPENBLAS_NUM_THREADS=1`` if you import the modules yourself, because the small matrix solves in the design scripts run slower on many threads. The scripts set it for you.

Running the model
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - What it does
   * - ``python3 model/check_model.py``
     - Replays every case in ``tests/cases`` and compares the LLR words and result registers with the committed files. It also checks that ``rtl/blesbok_pkg.sv`` (or the package given with ``--package``) holds the values of ``model/params.py``, and that the preamble estimator refuses a dropout in its window, a short capture and a weak word. It exits 1 on any difference or on a case that cannot be read
   * - ``python3 model/run_case.py tests/cases/lock3 --trace DIR``
     - Replays one case, prints its results, and writes the stage traces into DIR
   * - ``python3 model/make_cases.py [--only NAME ...]``
     - Regenerates the test cases from the channel and the model
   * - ``python3 model/mmse.py``
     - Prints the equalizer, target and interpolation table design
   * - ``python3 model/loop_study.py [linear lock latency quality]``
     - Runs the loop and soft-output studies whose results are given below
   * - ``python3 model/acquisition_sweep.py [calibrate sweep]``
     - Finds the phase calibration K and runs the acquisition sweep of release 1.1. It exits 1 when a sector misses the lock or slip check

The test case files and their format are described in ``tests/cases/README.rst``.

Cycles and traces
-----------------

The model counts cycles from the one in which sample 0 is in the equalizer's input register, so sample n is there in cycle n. The NCO is active from cycle 12 to cycle N + 3 for a sector of N samples. A symbol emitted in cycle c0 reaches the gain stage in c0 + 5, its ACS step in c0 + 7, and its early decision reaches the loops four steps later. You can compare a unit testbench against these traces by subtracting the unit's own offset from the cycle columns.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Columns
   * - ``eq.txt``
     - sample n, cycle in which z[n] is in ``eq_sample`` (n + 3), z[n]
   * - ``symbols.txt``
     - symbol, c0, window offset o, phase index p, tau at c0, P at c0, y_int, G at c5, y, dropout flag after the envelope OR
   * - ``early.txt``
     - symbol m, cycle of the best-state search (c12), bits b_m to b_m-5, y_m, y_m-1, hold
   * - ``loops.txt``
     - symbol m, c13, hold, in acquisition, e, eps, ge, c15, f, P and G after c15
   * - ``lms.txt``
     - symbol m, c14 (the cycle of the tap update), sign of eps

Behaviour that the model fixes
------------------------------

The specification leaves a few details open. The model settles them as follows, and the RTL must do the same.

- In c15 the period and the gain are formed from the updated integrators: ``P = P0 + (mp >>> KP_SHIFT) + (f' >>> F_SHIFT)`` and ``G = g'[19:8]``, where f' and g' are the values written in that cycle.
- c14 and c15 act on every valid early decision, held ones included, so a held decision sets P to ``P0 + (f >>> F_SHIFT)``.
- The envelope flag is registered from the envelope after the symbol's own update in c6. The gain stage reads the registered flag.
- START clears the equalizer's sample and sign delay lines to 0, and the sign of a cleared entry is +1. The delay lines shift only with a valid sample.
- tau is 24 bits and wraps like P. A tau of exactly -1.0 gives a backlog symbol with mu = 0.
- DROPOUT_OVERFLOW is set only when a flagged word would open a seventeenth interval. A flagged word that follows a flagged word extends the open interval without setting it.
- A dropped symbol (PHASE_ERROR) leaves no trellis step, so the four later steps can then take more than five cycles.

Channel
-------

``model/channel.py`` makes a sector as in "Performance of Interpolated Timing Recovery in Perpendicular Magnetic Recording Channel", Section 2. The transition response is ``g(t) = erf(2 t sqrt(ln 2) / PW50)`` and the bit response is ``(g(t) - g(t - T)) / 2``, so an isolated transition peaks at 1. Bit b is written as the symbol a = 2b - 1. The samples are taken every ``T (1 + offset) / 1.05``, so a positive offset means fewer samples per symbol (1.0048 at +4.5%). Each sample time has Gaussian jitter, and the first has an initial phase. White Gaussian noise of variance ``1.05 * 10^(-SNR/10)`` is added at the sample rate, which stands for an ideal anti-aliasing filter at half the sample rate, and the ADC rounds 96 times the signal to 8 bits. Data bits follow a 128-bit 2T preamble (0011 repeated) and come from a seeded generator.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Density ND = PW50 / T
     - 2
   * - Oversampling
     - 5% (1.05 samples a symbol at zero offset)
   * - Jitter
     - 1% of T, rms
   * - ADC
     - 8 bits, 96 LSB for an isolated transition
   * - SNR
     - 19 to 22 dB in the test cases, 17 dB in the quality study

Default settings
----------------

``model/mmse.py`` designs a 10-tap equalizer on the sample grid jointly with a monic 5-tap target, by least squares on the bit response at SNR 25 dB, and picks the delay with the least error. The result for ND = 2 is the target 1 + 1.35D + 0.70D^2 + 0.16D^3 + 0.01D^4 (mean squared error 0.034). The equalizer is scaled to twice the target level, so that its largest tap uses most of the Q2.8 range, and GAIN_INIT is 0.5 to bring y back to 32 LSB per target unit. The interpolation table is the MMSE solution for the equalized signal of random data with the equalized noise of the design SNR, at the times (p + 0.5) / 64, rounded to Q2.6.

These values are the reset values in ``rtl/blesbok_pkg.sv`` and ``model/params.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Register
     - Value
     - Meaning
   * - EQ_COEF0..9
     - 0x001, 0x3FE, 0x004, 0x3FC, 0x3FD, 0x015, 0x3CC, 0x03A, 0x05C, 0x017
     - 1, -2, 4, -4, -3, 21, -52, 58, 92, 23 (in 1/256)
   * - TARGET
     - 0x0005_162B
     - g1..g4 = 43, 22, 5, 0 (in 1/32)
   * - NCO_PHASE
     - 0x08_0000
     - First symbol half a sample after W[4]
   * - LOOP_ACQ
     - 0x20_97B1
     - Kp 177, Ki 151, Kg 32
   * - LOOP_TRK
     - 0x04_0C23
     - Kp 35, Ki 12, Kg 4
   * - ACQ_LEN
     - 0x0080_0200
     - 512 symbols after START, 128 after a dropout
   * - GAIN_INIT
     - 0x080
     - 0.5
   * - DETECTOR
     - 0x5
     - LLR shift 5
   * - DROPOUT_CTRL
     - 0 (use 0x1_0008)
     - Envelope detection is off after reset. A threshold of 8 is recommended

With random data at SNR 19 dB the envelope never fell below 12 over a full sector, and in a fade to 5% amplitude it stays at 3 or less, so a threshold of 8 flags the fade without false dropouts. The equalizer taps come from the design above, so they are only a starting point for other densities. Set LMS_CTRL to 0x108 (step 8) to let the equalizer adapt during acquisition.

The shift constants follow from the signal levels. With MM_SHIFT = 2 the timing error stays well inside 16 bits for normal signals. KP_SHIFT = 2 and F_SHIFT = 6 put the derived gains in the middle of the 8-bit Kp and Ki fields. LMS_DELAY = 22 lines the sign delay line up with the samples behind a symbol, because the symbol's centre sample is z[c0 - 8] and the update happens in c14. In a trial with a detuned equalizer (10,240 samples at SNR 20 dB, step 8, acquisition over the whole sector), a delay of 22 lowered the rms of eps over the last 2,000 symbols from 9.94 to 9.76 LSB. A delay of 20 raised it to 11.9, and 18, 24 and 26 made the sign-sign update diverge (above 20). The gain from LMS is small at this SNR, and the delay must match the pipeline exactly.

Timing loop gains
-----------------

The loop is analysed as a linear second-order loop with a delay of d symbols between a phase error and the first period that it changes::

    theta(k+1) = theta(k) - alpha * theta(k-d) - phi(k)
    phi(k)     = phi(k-1) + beta * theta(k-d)

The 16-cycle loop (17 with a skip) corresponds to d = 15 to 17. The detector gain Kd, the slope of the mean of e against a fixed phase offset, is 709 LSB per sample, measured on a model sector with the loops open. Then ``alpha = Kd * Kp / 2^(KP_SHIFT + 20)`` and ``beta = Kd * Ki / 2^(KI_SHIFT + F_SHIFT + 20)``. The table gives the largest pole radius (``python3 model/loop_study.py linear``).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Gains
     - alpha
     - beta
     - d = 4
     - d = 15
     - d = 16
     - d = 17
   * - Reference paper, acquisition
     - 0.1
     - 0.004
     - 0.903
     - 1.017
     - 1.019
     - 1.021
   * - Reference paper, tracking
     - 0.012
     - 0.00027
     - 0.994
     - 0.996
     - 0.996
     - 0.996
   * - Default acquisition
     - 0.0299
     - 0.00040
     - 0.984
     - 0.975
     - 0.973
     - 0.973
   * - Default tracking
     - 0.0059
     - 0.000032
     - 0.997
     - 0.997
     - 0.997
     - 0.997

The paper's acquisition gains are unstable at the implemented delay. The least worst-case radius over d = 15 to 17 is 0.972, at alpha 0.0325 and beta 0.00044. The default acquisition gains sit just below that point, which leaves margin for a detector gain that is higher than measured, and settle with a time constant of about 37 symbols. The tracking gains are five times smaller in alpha and twelve times smaller in beta.

Lock and frequency preload
--------------------------

The table gives the lock time on 640-word sectors at SNR 20 dB and 0.3 T initial phase, the worst of three seeds (``python3 model/loop_study.py lock``). Lock is the symbol after which the phase, averaged over 32 symbols, stays within 0.2 sample of its final value. The wander is the largest such average from symbol 600 on, and phases are in samples. A preload is described by the period that it sets against the true one, and bit errors are summed over the three sectors.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 16 16 14

   * - Offset
     - Preload
     - Lock (symbols)
     - Sectors not locked
     - Wander after symbol 600
     - Rms phase after symbol 600
     - Bit errors after symbol 600
   * - +0.0%
     - none
     - 70
     - 0 of 3
     - 0.15
     - 0.029
     - 4
   * - +1.0%
     - none
     - 50
     - 0 of 3
     - 0.20
     - 0.039
     - 4
   * - -1.0%
     - none
     - 85
     - 0 of 3
     - 0.14
     - 0.030
     - 3
   * - +1.5%
     - none
     - no lock
     - 1 of 3
     - 
     - 
     - 4,418
   * - -1.5%
     - none
     - no lock
     - 1 of 3
     - 
     - 
     - 4,517
   * - +2.0%
     - none
     - no lock
     - 3 of 3
     - 
     - 
     - 13,339
   * - -2.0%
     - none
     - no lock
     - 3 of 3
     - 
     - 
     - 13,564
   * - +3.0%
     - none
     - no lock
     - 3 of 3
     - 
     - 
     - 13,348
   * - -3.0%
     - none
     - no lock
     - 3 of 3
     - 
     - 
     - 13,475
   * - +3.0%
     - exact
     - 74
     - 0 of 3
     - 0.09
     - 0.025
     - 0
   * - +3.0%
     - 0.5% long
     - 38
     - 0 of 3
     - 0.09
     - 0.025
     - 0
   * - +3.0%
     - 0.5% short
     - 79
     - 0 of 3
     - 0.09
     - 0.026
     - 0
   * - -3.0%
     - 0.5% long
     - 41
     - 0 of 3
     - 0.12
     - 0.028
     - 2
   * - +4.5%
     - 0.5% short
     - 80
     - 0 of 3
     - 0.09
     - 0.023
     - 6

Without a preload the loop locks within 85 symbols up to 1% offset, but not reliably at 1.5%, and at 2% and 3% it never locks in a 10,000-symbol sector. It does not merely slip a cycle now and then: the phase runs through the window continuously, and about half of the bits are wrong. At 3% offset and 0.3 T initial phase you must therefore preload the frequency integrator. Write FREQ_PRELOAD from the primary read channel's frequency estimate as::

    FREQ_PRELOAD = round((1.05 / (1 + offset) - 1.05) * 2^26)

With the preload, even from an estimate 0.5% off, the loop locks within 80 symbols, well inside the 512-symbol acquisition. After a dropout the integrators have been held, so only the phase has to be found again, and 128 symbols (about 3.5 time constants of the acquisition loop) are enough.

A long hold can still cost a symbol. In ``dropout_overflow`` the extended sixteenth interval holds the loops for about 4,300 symbols, right after short acquisitions between the alternating flagged words have disturbed f. The phase drifts by more than a sample in that time, and the loop locks again one symbol later, so one extra symbol is emitted. The RTL must reproduce this, since it follows from the specified behaviour. The ``lock3`` case uses such an estimate, and ``offset45`` uses one at 4.5% offset.

Loop latency
------------

The model asserts, for every correction that reaches the NCO, that the cycles from the symbol's emission (c0) to the first NCO cycle that sees the new period equal 16 plus the NCO cycles without a symbol among the four later steps, and that the total is at most 17 unless a symbol was dropped (``python3 model/loop_study.py latency``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Case
     - Corrections
     - 16 cycles
     - 17 cycles
     - Share of 17
   * - workload (-1%)
     - 38,603
     - 29,243
     - 9,360
     - 24.2%
   * - offset45 (+4.5%)
     - 10,174
     - 9,978
     - 196
     - 1.9%
   * - lock3 (+3%)
     - 10,028
     - 9,248
     - 780
     - 7.8%

The share of 17 follows the skip rate, since a skip falls among the four later steps about four times in every skip interval.

Backlog symbols
---------------

In ``offset45`` the bit rate is 4.5% above nominal, so the phase advances 1.0048 samples a symbol, and the loop pulls the phase back during acquisition. The model emits 22 backlog symbols in that case, drops none, and counts 10,183 symbols. Whether backlog symbols occur depends on the initial phase and on the preload error. Over 24 combinations of seed, phase and preload error at 4.5%, 17 gave between 1 and 32 backlog symbols and none dropped a symbol. A preload that leaves P below 1.0 at the start (an estimate 1% too short at 4.5%) makes the phase fall out of the window and sets PHASE_ERROR. The NCO then drops every later symbol, 7,664 of them in that trial, because a dropped symbol makes no decision that could correct P, and tau keeps falling by 1.0 - P each cycle. Keep FREQ_PRELOAD such that P stays above 1.0.

Soft-output quality
-------------------

The table gives the quality of the soft output at each path depth D, on one full sector at 1% offset and SNR 17 dB with the preload and LMS on, from symbol 600 on (``python3 model/loop_study.py quality``). BER counts the hard decisions of the best path. MI is the mutual information between the written bit and the 4-bit LLR, in bits per LLR.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 16 18

   * - Depth
     - BER
     - Mean abs. LLR, right bits
     - Mean abs. LLR, wrong bits
     - LLRs of 0
     - MI
   * - 16
     - 4.15e-3
     - 6.92
     - 2.61
     - 0.25%
     - 0.9803
   * - 20
     - 4.10e-3
     - 6.92
     - 2.56
     - 0.25%
     - 0.9809
   * - 24
     - 4.10e-3
     - 6.92
     - 2.56
     - 0.25%
     - 0.9809
   * - 28
     - 4.10e-3
     - 6.92
     - 2.56
     - 0.25%
     - 0.9809
   * - 32
     - 4.10e-3
     - 6.92
     - 2.56
     - 0.25%
     - 0.9809

At ND = 2 with this target the survivor paths merge within 20 steps, so every depth from 20 to 32 gives the same decisions and LLRs on this sector, and 16 loses little. The depth can therefore be chosen for size within the accepted range without a loss of quality.

The LLR shift sets how the path metric difference maps onto the 3-bit reliability. At D = 24 on the same sector:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 16 18

   * - LLR shift
     - Mean abs. LLR, right bits
     - Mean abs. LLR, wrong bits
     - LLRs of 0
     - MI
   * - 3
     - 6.97
     - 4.04
     - 0.14%
     - 0.9780
   * - 4
     - 6.92
     - 2.56
     - 0.25%
     - 0.9809
   * - 5
     - 6.68
     - 1.05
     - 0.60%
     - 0.9824
   * - 6
     - 5.45
     - 0.32
     - 1.23%
     - 0.9801
   * - 7
     - 2.76
     - 0.04
     - 3.59%
     - 0.9623

A shift of 5 gives the most information and is the default.

Acquisition from the preamble
-----------------------------

Release 1.1 estimates the symbol period and the symbol phase from the sector's 2T preamble while the sector is captured, and a replay can start its frequency integrator and NCO phase from that estimate (ACQ_CTRL). The estimator is ``model/preamble.py``. It uses integers only and returns every intermediate value, so the RTL can be compared with it step by step.

The front end raises ``fe_sector_start`` on the word whose sample 0 lies 16 bits into the 128-bit preamble, so the captured preamble holds between about 111.5 samples (+4.5%, first sample late in its bit) and 123 samples (-4.5%). The estimator uses the first W = PREAMBLE.WORDS words (6 by default, 96 samples), which leaves room for the intersymbol interference of the first data bits at every offset.

The 2T preamble is a tone at a quarter of the bit rate, so its phase advances by about a quarter turn a sample. For each window word k the estimator mixes the 16 samples with (-j)^i and sums them with the weights 1, 2, ..., 2, 1::

    I_k = x_0 + 2 (x_4 + x_8 + x_12) - 2 (x_2 + x_6 + x_10 + x_14)
    Q_k = 2 (x_3 + x_7 + x_11) + x_15 - 2 (x_1 + x_5 + x_9 + x_13)

The weights are the sum of adjacent mixed samples. Their zero at half the sample rate removes the image of the tone, which the mixer moves to about half the sample rate. A plain pair sum of the samples before mixing leaves that image at about 7% and gave a period error of 0.12% on noiseless sectors, against 0.006% with these weights.

The remaining steps are:

1. A 14-step CORDIC gives the angle a_k of (I_k, Q_k) in 2^-16 turns and the magnitude m_k, with 4 guard bits.
2. The estimate is valid only if m_k >= 16 FLOOR in every window word and no window word carries the dropout flag.
3. The angles are unwrapped (u_0 = wrap_16(a_0), then the signed 16-bit difference of each pair is added), and S0 = sum u_k and S1 = sum (2k - W + 1) u_k are formed.
4. The slope sF = (S1 SLOPE_SCALE[W]) >>> 14 in turns a word and the mean mF = (S0 MEAN_SCALE[W]) >>> 14 are formed with F = 4 extra fraction bits.
5. The period is P_est = floor(2^42 / (2^22 + sF)) in NCO_PERIOD units.
6. The phase of the symbol grid at sample 0 gives v16 = ((2^19 - 4 mF + ((sF (16W - 1)) >>> 3)) mod 2^20) >> 4, and tau = ((P_est v16) >> 16) + K is reduced into [0, P_est).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Value
     - Width
     - Note
   * - x_i
     - 8 bits signed
     - Sample i of the word, bits 8i+7..8i
   * - I_k, Q_k
     - 12 bits signed
     - Magnitude at most 1,920
   * - CORDIC X, Y
     - 18 bits signed
     - (I, Q) shifted left by 4, at most 71,600 in magnitude
   * - a_k
     - 16 bits
     - 2^-16 turn, wraps
   * - u_k
     - 19 bits signed
     -
   * - S0, S1
     - 23 bits signed
     - At most 1,179,648 and 2,752,512 in magnitude (W = 8, every step half a turn)
   * - SLOPE_SCALE[2..8]
     - 19 bits
     - 262144, 65536, 26214, 13107, 7490, 4681, 3121 (round(6 2^18 / (W (W^2 - 1))))
   * - MEAN_SCALE[2..8]
     - 18 bits
     - 131072, 87381, 65536, 52429, 43691, 37449, 32768 (round(2^18 / W))
   * - sF
     - 21 bits signed
     - At most 524,328 in magnitude, since the least-squares slope of steps of at most half a turn is at most half a turn
   * - P_est
     - 21 bits
     - Between 0x0E_38DF and 0x12_4931
   * - K
     - 24 bits signed
     - 4322869 (4.1226 samples)

The floor is 24 at reset, so every window word needs a magnitude of at least 384. In the sweep below the weakest window word had a magnitude of 736, so the floor lies at about half the weakest preamble word. In 1,600 preamble words faded to 5% of their amplitude at SNR 20 dB (mostly noise), the largest magnitude was 382 and the mean 119, so such a word fails the floor.

K places tau in the NCO's convention, which is the position of the first symbol after W[4] in the first NCO cycle. It was found from the model. ``python3 model/acquisition_sweep.py calibrate`` replays the 513 sectors of the sweep from the exact FREQ_PRELOAD, extrapolates the grid that the loop has locked to over the last 2,000 symbols back to the first NCO cycle, and compares it with the estimate before K. That difference is known only modulo the period of each sector, and part of it is a delay of whole symbols. A delay of n symbols adds n P, which changes with the offset, so the calibration picks the n that makes the difference most nearly constant over the offsets (n = 4, 0.035 sample rms against 0.123 with n = 0) and K is its mean, 4.1226 samples. The mean error per offset is then within 0.023 sample.

At START, with ACQ_CTRL as written, a valid estimate sets FREQ_PRELOAD to ``sat24((P_est - NCO_PERIOD) << 6)`` (FREQ, bit 0) and NCO_PHASE to tau (PHASE, bit 1), so P starts at P_est whatever NCO_PERIOD is. With a selection made and no valid estimate, the replay starts from FREQ_PRELOAD and NCO_PHASE and FALLBACK is set. With ACQ_CTRL at 0 the replay is that of release 1.0, and every release 1.0 case gives the same LLR words.

Sweep
~~~~~

``python3 model/acquisition_sweep.py sweep`` replays 513 sectors of 640 words: offsets from -4.5% to +4.5% in steps of 0.5%, first-sample phases 0 to 0.875 bit in steps of 0.125 and 0.97, and seeds 3, 4 and 5, at SNR 20 dB with FREQ_PRELOAD 0, NCO_PHASE at reset, ACQ_LEN at reset and ACQ_CTRL 3. The sectors are as long as those of the lock study, so the last 2,000 symbols, which set the final phase, lie in tracking. The sweep runs in six processes and takes about 4 minutes, and the calibration as long again.

- The frequency error is P_true / P_est - 1.
- The start phase error is the first symbol's distance from the grid that the loop has locked to at the end, in samples.
- Lock uses the criterion of the lock study above. The sector is locked within the captured preamble when the lock symbol is at most 128 - s, where s is the alignment of the first 1,000 symbols (symbol m carries written bit m + s), so that every symbol after it carries a preamble bit. In this sweep s is 13 or 14, so the captured preamble gives 114 or 115 symbols.
- A sector that misses the lock target is replayed again with the exact FREQ_PRELOAD and tau from the estimate (ACQ_CTRL 2). The column "Late from exact f" counts the sectors that miss the target in that replay as well.
- There is no slip when the alignment over symbols 16 to 999 equals the alignment over the last 1,000 symbols, and the LLR count equals the number of written bits in the interpolator's active window. The active window runs from half a symbol before the first interpolated symbol to half a symbol after the last one, with the bits placed on the grid of true period that the loop has locked to over the last 1,000 symbols. Positions are counted in equalized samples, with sample 4 in W[4] in the first NCO cycle (cycle 12), so the first symbol lies at 4 + tau and the NCO's last cycle (N + 3) ends the window near N - 4.

.. list-table::
   :header-rows: 1
   :widths: 10 13 12 13 11 13 13 9

   * - Offset
     - Worst frequency error
     - Lowest start P
     - Worst start phase error (sample)
     - Worst lock (symbol)
     - Locked within the preamble
     - Late from exact f
     - Slips
   * - -4.5%
     - 0.163%
     - 1.0982
     - 0.109
     - 0
     - 27 of 27
     - 0
     - 0
   * - -4.0%
     - 0.173%
     - 1.0919
     - 0.076
     - 0
     - 27 of 27
     - 0
     - 0
   * - -3.5%
     - 0.212%
     - 1.0858
     - 0.052
     - 0
     - 27 of 27
     - 0
     - 0
   * - -3.0%
     - 0.235%
     - 1.0799
     - 0.058
     - 0
     - 27 of 27
     - 0
     - 0
   * - -2.5%
     - 0.243%
     - 1.0743
     - 0.065
     - 0
     - 27 of 27
     - 0
     - 0
   * - -2.0%
     - 0.196%
     - 1.0693
     - 0.089
     - 0
     - 27 of 27
     - 0
     - 0
   * - -1.5%
     - 0.182%
     - 1.0646
     - 0.093
     - 0
     - 27 of 27
     - 0
     - 0
   * - -1.0%
     - 0.208%
     - 1.0595
     - 0.102
     - 0
     - 27 of 27
     - 0
     - 0
   * - -0.5%
     - 0.181%
     - 1.0542
     - 0.075
     - 0
     - 27 of 27
     - 0
     - 0
   * - +0.0%
     - 0.138%
     - 1.0489
     - 0.054
     - 237
     - 26 of 27
     - 0
     - 0
   * - +0.5%
     - 0.117%
     - 1.0436
     - 0.063
     - 0
     - 27 of 27
     - 0
     - 0
   * - +1.0%
     - 0.126%
     - 1.0383
     - 0.068
     - 732
     - 23 of 27
     - 4
     - 0
   * - +1.5%
     - 0.123%
     - 1.0332
     - 0.054
     - 0
     - 27 of 27
     - 0
     - 0
   * - +2.0%
     - 0.119%
     - 1.0282
     - 0.067
     - 688
     - 23 of 27
     - 4
     - 0
   * - +2.5%
     - 0.150%
     - 1.0229
     - 0.072
     - 0
     - 27 of 27
     - 0
     - 0
   * - +3.0%
     - 0.143%
     - 1.0180
     - 0.081
     - 0
     - 27 of 27
     - 0
     - 0
   * - +3.5%
     - 0.149%
     - 1.0135
     - 0.090
     - 0
     - 27 of 27
     - 0
     - 0
   * - +4.0%
     - 0.165%
     - 1.0088
     - 0.085
     - 0
     - 27 of 27
     - 0
     - 0
   * - +4.5%
     - 0.146%
     - 1.0042
     - 0.088
     - 0
     - 27 of 27
     - 0
     - 0

Every estimate was valid, no sector slipped and no replay set PHASE_ERROR. The lowest start P, 1.0042 at +4.5%, leaves margin above 1.0. The weakest window word had a magnitude of 736, against the floor's 384.

Two targets are not met in every case:

- Twelve of the 513 frequency estimates are off by more than 0.2%, the worst by 0.243%. The error is noise. In a separate trial of 160 sectors at each of -4.5%, -2%, 0, +2% and +4.5% the rms error was 0.060% to 0.083%, close to the Cramer-Rao bound for a tone of 96 samples at this SNR (about 0.066%). Only a longer window or a higher SNR would reduce it, and a window of 7 words would take data samples at +4.5%.
- Nine sectors miss the lock target. Each starts within 0.11 sample of the locked phase, but the phase later leaves the 0.2-sample band. In eight of them (seed 5 at +1% and +2%) this happens between symbols 640 and 730, in tracking, and the replay from the exact frequency does the same, so it belongs to the loop and the data, not to the estimate. The ninth (+0%, phase 0.75, seed 3) touches the band at symbol 237 by less than 0.01 sample.

Limits of the model
-------------------

The model covers the datapath from captured words to LLR words and the result registers. It does not model the AHB slave, the clock crossings, the stream and its back-pressure, resets, or the cycles between START and the first sample, so it gives the LLR content and order but not the cycle of each output word. The last LLR leaves its best-state search 34 cycles after the last sample enters the equalizer at D = 24, which you can use as an estimate of the replay time. The channel has no media noise, nonlinear transition shift or thermal asperities, and its noise is white at the sample rate. The studies use one to three sectors a point, so their error rates near 1e-3 are rough.
