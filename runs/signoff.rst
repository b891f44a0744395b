Sign-off runs
=============

Each row is one whole run of the sign-off command on a routed snapshot of the layout (``make signoff`` or ``signoff run signoff/blesbok_itr.toml`` with ``-D layout=`` pointing at the snapshot). The layout runs that made the snapshots are in the run table (:doc:`README`). The critical paths of each run from run 04 on are excerpted by ``make path-excerpt`` into ``runs/paths_signoff_NN.rst``. The out folders of runs 01 to 03 were not kept, so their paths survive only in the report lines below, and the excerpt of run 04 comes from a run of the slack check alone on the same layout, which gave the same slacks.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 10 10 34

   * - Run
     - Commit (layout)
     - Setup SS
     - Hold FF
     - Drop
     - Verdict
     - Failed checks
   * - :ref:`signoff-01`
     - f916f45
     - +21.1 ps
     - +8.3 ps (func), -38.1 ps (shift, SS)
     - 1.59%
     - FAIL
     - structure, crossings, slack, electrical, rtl, mutants, record
   * - :ref:`signoff-02`
     - edf69fd, clean checkout
     - +17.5 ps
     - +15.7 ps (func), +0.3 ps (shift)
     - 1.58%
     - FAIL
     - crossings, rtl (error), record (error)
   * - :ref:`signoff-03`
     - 0ea060e (RTL), f55e17d
     - +34.6 ps
     - +8.1 ps (func), +10.5 ps (shift)
     - 1.57%
     - FAIL
     - rtl (error, listed as a tool limit since)
   * - :ref:`signoff-04`
     - same layout as run 03
     - +34.6 ps
     - +8.1 ps (func), +10.5 ps (shift)
     - 1.57%
     - OPEN
     - none; rtl open under its pending row
   * - :ref:`signoff-05`
     - 17c3566 (RTL), layout run 14
     - +19.6 ps
     - +9.9 ps (func), +7.5 ps (shift)
     - 1.57%
     - PASS
     - none
   * - :ref:`signoff-06`
     - release-1.0 (d627b11), clean checkout
     - +19.6 ps
     - +9.9 ps (func), +7.5 ps (shift)
     - 1.57%
     - PASS
     - none
   * - :ref:`signoff-07`
     - same build as run 06, ``--release``
     - +19.6 ps
     - +9.9 ps (func), +7.5 ps (shift)
     - 1.57%
     - PASS
     - none
   * - :ref:`signoff-08`
     - release 1.1, ECO run C (0281ec3)
     - +19.6 ps
     - +9.0 ps (func), +8.0 ps (shift)
     - 1.58%
     - FAIL
     - equiv, rtl, gatesim
   * - :ref:`signoff-09`
     - release 1.1, ECO run E (38cb566)
     - +19.6 ps
     - +10.0 ps (func), +8.0 ps (shift)
     - 1.58%
     - PASS
     - none
   * - :ref:`signoff-10`
     - release-1.1 (9407fec), clean checkout, both releases
     - +19.6 ps / +19.6 ps
     - +9.9 / +10.0 ps (func), +7.5 / +8.0 ps (shift)
     - 1.57% / 1.58%
     - PASS, PASS
     - none
   * - :ref:`signoff-11`
     - same build as run 10, release 1.1, ``--release``
     - +19.6 ps
     - +10.0 ps (func), +8.0 ps (shift)
     - 1.58%
     - PASS
     - none
   * - :ref:`signoff-12`
     - release 1.2, layout run LP-E (466ecea, 26fcaa5)
     - +10.4 ps
     - +12.1 ps (func), +5.7 ps (shift)
     - 1.31%
     - FAIL
     - rtl
   * - :ref:`signoff-13`
     - 386dd8d, clean checkout, three releases
     - +19.6 / +19.6 / +32.2 ps
     - +9.9 / +10.0 / +15.9 ps (func), +7.5 / +8.0 / -1.9 ps (shift)
     - 1.57% / 1.58% / 1.31%
     - PASS, PASS, FAIL
     - release 1.2: slack, record
   * - :ref:`signoff-14`
     - release 1.2, layout run LP-G (39699b2)
     - +32.2 ps
     - +15.9 ps (func), +16.8 ps (shift)
     - 1.31%
     - FAIL
     - slack (its pending row, then removed)
   * - :ref:`signoff-15`
     - 5bb6bcb, clean checkout, three releases
     - +19.6 / +19.6 / +32.2 ps
     - +9.9 / +10.0 / +15.9 ps (func), +7.5 / +8.0 / +16.8 ps (shift)
     - 1.57% / 1.58% / 1.31%
     - PASS, PASS, PASS
     - none
   * - :ref:`signoff-16`
     - same build as run 15, release 1.2, ``--release``
     - +32.2 ps
     - +15.9 ps (func), +16.8 ps (shift)
     - 1.31%
     - PASS
     - none
   * - :ref:`signoff-17`
     - working build of bc6f434, release 1.3 (R13-B), ``--record``
     - +32.3 ps
     - +16.0 ps (func), +16.0 ps (shift)
     - 1.31%
     - PASS
     - none
   * - :ref:`signoff-18`
     - 3d3bcbb, clean checkout, four releases
     - +19.6 / +19.6 / +32.2 / +32.3 ps
     - +9.9 / +10.0 / +15.9 / +16.0 ps (func), +7.5 / +8.0 / +16.8 / +16.0 ps (shift)
     - 1.57% / 1.58% / 1.31% / 1.31%
     - PASS, PASS, PASS, PASS
     - none
   * - :ref:`signoff-19`
     - same build as run 18, release 1.3, ``--release``
     - +32.3 ps
     - +16.0 ps (func), +16.0 ps (shift)
     - 1.31%
     - PASS
     - none
   * - :ref:`signoff-20`
     - 423832d, release 1.4 (R14-A: the settings and flow of b1fad1d)
     - +21.0 ps
     - +13.5 ps (func), +16.8 ps (shift)
     - 1.31%
     - PASS
     - none
   * - :ref:`signoff-21`
     - 4c97984, clean checkout, all five releases
     - +19.6, +19.6, +32.2, +32.3, +21.0 ps
     - as runs 05, 09, 15, 17 and 20
     - as those runs
     - PASS
     - none
   * - :ref:`signoff-22`
     - same build as run 21, release 1.4, ``--release``
     - +21.0 ps
     - +13.5 ps (func), +16.8 ps (shift)
     - 1.31%
     - PASS
     - none

.. _signoff-01:

Run 01: the first routed snapshot
---------------------------------

The first whole run judged the routed layout of run 06 (RTL at ff23a69, flow at f916f45). Function, equivalence, placement, routing, grid, power, IR drop, DRC, LVS, clocks and the functional-mode timing passed at every corner. Seven checks failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]]: ahb_hburst[0], ...
   FAIL  crossings    fail unlisted/func: 2871 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 11 pins over; worst _052204_/B 0.3249 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]
   FAIL  slack        fail hold/shift/SS: -0.03805 ns, scan_in[7] to u_trellis_detector.u_exchange.soft_path[4][65]/SI
   FAIL  rtl          fail registers: 1078 of 8188 registers' next states differ from the RTL
   FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
   ERROR record       runs/signoff.csv has no row for blesbok_itr

The crossings and the three AHB inputs that a register slave ignores were listed with their schemes and reasons. The scan inputs of the chains now have port buffers, and the flow repairs hold with the shift constraints as well, which the flow's own repair had left out. The eleven slew misses were 5 ps over on nets that the flow's repair had judged without a margin, and the repair now keeps one. The register comparison failed on ``u_output_buffer.llr_last``, because the snapshot predates the commit that gave it a reset, and on 1,141 registers of the trellis detector, whose unread path positions synthesis folds. The project's own equivalence job proves the netlist equal to the RTL, so the detector is listed under ``[[retimed]]``. The mutant draw ran on the bench as it stood before the new cases, which now catch 27 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Run 01
   * - Cells (synthesis, final)
     - 47,587, 53,051 placed
   * - Die (width by height)
     - 199.96 by 278.37 um, 55,663 um2
   * - Setup slack, func, SS / TT / FF
     - +21.1 / +167.0 / +230.8 ps
   * - Hold slack, func, SS / TT / FF
     - +15.9 / +15.1 / +8.3 ps
   * - clk_dsp latency (SS, mean) and skew
     - 268 ps, 19 ps
   * - Power (workload, TT)
     - 142 mW, 122 mW of it in the SRAMs
   * - Static IR drop
     - 1.59% (11.1 mV)
   * - Router violations, DRC violations
     - 0, 0
   * - Coverage, lines and branches
     - 97.0%, 95.4%
   * - Replay cycles
     - 41,025

Not judged in this run: the layout did not yet carry the ``llr_last`` reset, and the mutant figures come from the earlier bench. The IR drop was fed over the block's nine M9 pin shapes, not from the SoC's bumps.

.. _signoff-02:

Run 02: make signoff from a clean checkout
------------------------------------------

This run cloned commit edf69fd into an empty folder, made ``build`` a link outside it and ran ``make signoff``, which built the design from synthesis to GDS and the views and then ran the sign-off command and every project check. The layout stages took about ten minutes. The lock check printed N/A because the clone had no locked limits beside it. 25 checks passed, among them slack and electrical in both modes, mutants (27 of 30 and 17 of 20), gate simulation, DRC, LVS, power and IR drop. The project's checks passed too: the clock figures (insertion up to 322.3 ps, skew 35.6 ps, gated share 99.8%), the SLVT share (12.4%), the scan shift through all eight chains and the four-state reset run.

.. code-block:: text

   FAIL  crossings    fail reset/rst_fe_n: rst_fab_n to u_rst_fab.u_stage_first: stage 1 of 2 (u_rst_fab.u_stage_first)
                      must feed one flip-flop of its own clock and nothing else, and feeds u_ahb_slave.held_fault, ...
                      fail synchroniser/u_ahb_slave.command_request: u_capture_writer.armed to u_armed_sync.first: stage 1 of 2
                      (u_armed_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], ...
   ERROR rtl          error run: nothing behind [[retimed]] changed in the random cycles (u_llr_packer.active, ...)
   ERROR record       runs/signoff.csv has no row for blesbok_itr

With the crossings listed, the check found two real faults. The AHB slave read the first stage of the fabric reset synchronizer to tell the pin-low part of a reset from its last cycle, so a release near a clock edge could leave its fault flag metastable. The slave now uses only the synchronized reset and marks its first cycle (commit 0ea060e, the one RTL change after the freeze). The scan stitch had ended chain 0 on the ARMED synchronizer's first stage, because the synchronous reset gate in front of its D input hid the foreign source from the stitch script, which now searches the D cone a few gates deep.

The register check stopped because its random cycles never start a replay: that needs a captured sector and a command sequence on the AHB port, so the registers behind the detector, listed under ``[[retimed]]``, never change. The project's equivalence job proves the routed netlist equal to the RTL as a whole, and ``make signoff`` now runs it on the final database. The item is listed as a limit of the tool in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Run 02
   * - Cells (synthesis, placed)
     - 45,838, 53,050
   * - Die (width by height)
     - 199.64 by 277.83 um, 55,465 um2
   * - Setup slack, func, SS / TT / FF
     - +17.5 / +186.4 / +243.8 ps
   * - Hold slack, func FF, shift FF
     - +15.7 ps, +0.3 ps
   * - clk_dsp latency (SS, mean), skew, clock-pin slew
     - 276 ps, 20.3 ps, 27.6 ps
   * - Power (workload, TT), static IR drop
     - 142 mW, 1.58% (11.1 mV)
   * - Router and DRC violations
     - 0, 0

.. _signoff-03:

Run 03: the recorded run
------------------------

This run judged the layout built from the RTL of 0ea060e, with the crossing fix and the deeper first-stage search of the scan stitch, and wrote the figures of ``runs/signoff.csv`` (``--record``). 27 checks passed, crossings among them (9 of 9), and only the register check stopped:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 310 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 1746 s
   ERROR rtl          error run: nothing behind [[retimed]] changed in the random cycles (u_llr_packer.pack_data[0], ...)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL blesbok_itr (not signed off): 27 passed; failed: rtl

The pending row for the register check was added after this run had read the list, so the run printed FAIL and not OPEN. The project's checks on the same database passed: clock insertion up to 332.0 ps against 350 ps, skew 36.6 ps, region means 289.6 to 293.8 ps against the plan of 290 ps, gated share 99.8%, every gate enable with at least 437 ps of setup slack, and an SLVT share of 12.4%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 02
     - Run 03
   * - Cells (synthesis, placed)
     - 45,838, 53,050
     - 44,839, 51,832
   * - Die (width by height)
     - 199.64 by 277.83 um
     - 199.75 by 278.10 um, 55,549 um2
   * - Setup slack, func, SS
     - +17.5 ps
     - +34.6 ps
   * - Hold slack, func FF, shift FF
     - +15.7 ps, +0.3 ps
     - +8.1 ps, +10.5 ps
   * - clk_dsp latency (SS, mean), skew
     - 276 ps, 20.3 ps
     - 285 ps, 20.3 ps
   * - Power, static IR drop
     - 142 mW, 1.58%
     - 142 mW, 1.57%
   * - Crossings
     - 7 of 9
     - 9 of 9

The synthesized cell count fell by about 1,000 between the two runs, while the only RTL change was in the AHB slave's reset handling. The cause of the difference was not traced.

.. _signoff-04:

Run 04: the same layout with the pending list current
-----------------------------------------------------

This run judged the layout of run 03 again, with the register check's row in ``signoff/pending`` and the figures of ``runs/signoff.csv`` to compare against. Every check passed but the register check, which the row covers, and the record check found the figures within 2% of run 03.

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 2341 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN blesbok_itr (not signed off): 28 passed; open: rtl

The critical paths of this layout are in ``runs/paths_signoff_04.rst``. Setup at the slow corner is held by ``clk_dsp`` arithmetic: the 100 worst endpoints lie in the timing loop, the trellis detector, the LMS equalizer and the interpolator, and the worst path (``u_timing_loop.timing_error[0]`` to the loop filter's ``proportional_product[22]``, +34.6 ps) spends 792.9 ps of the 888 ps period in 21 logic levels, about half of them one carry chain. About 160 ps of it goes before the arithmetic starts, in the launching flop with 11 loads and the inverter after it with 16, so a stronger or duplicated ``timing_error`` register would be tried first, since another pipeline stage counts against the 18-cycle loop limit. Functional hold at the fast corner is held by the output SRAMs' chip enables (+8.1 ps, an estimate on the typical-only view), which must cover the macro's 50 ps hold time against a macro clock 24.3 ps later than the launching register's. Shift hold is held by the sample-bus ports (``fe_valid``, +10.5 ps), which the shift constraints time with no minimum input delay. The flow repairs hold with those constraints only after the tree, so a shift-mode repair after global routing would be tried next.

.. _signoff-05:

Run 05: the closed layout
-------------------------

This run judged the layout of run 14: the RTL of 17c3566, whose hard-path bits are numbered from 0 so that the register comparison pairs them (:doc:`register-comparison`), the fixed outline, and a tree trimmed to the regional plan on the extracted wires. It was run with ``--record`` and wrote the figures of ``runs/signoff.csv``. Every check passed, the register comparison among them, with no ``[[retimed]]`` entry and no pending row:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1240 s
   PASS  slack        42 of 42 items passed, 299 s
   PASS  clocks       22 of 22 items passed, 912 s
   PASS  drc          3 of 3 items passed, 1916 s
   PASS  mutants      2 of 2 items passed, 1972 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS blesbok_itr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The committed views were added after this run had read the configuration, so it had no ``[[rebuilt]]`` entry to judge. The goal on ``die_area_um2`` passed at 55,549 um2. The project's checks on the same database passed: every ``clk_dsp`` sink within 20 ps of the plan in sign-off's parasitics (283.2 to 307.5 ps), skew 25.5 ps, insertion 322.9 ps with the derate, gated share 99.8%, gate enables with at least 443.6 ps of setup slack, SLVT share 15.1%, scan shift through all eight chains, the four-state reset run, the equivalence job on the final database, and the timing models against the block (32 of 32 within 0.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 03
     - Run 05
   * - Cells (synthesis, placed)
     - 44,839, 51,832
     - 44,839, 51,978
   * - Die (width by height)
     - 199.75 by 278.10 um, 55,549 um2
     - 199.746 by 278.100 um, 55,549 um2
   * - Setup slack, func, SS / TT / FF
     - +34.6 ps at SS
     - +19.6 / +163.3 / +225.3 ps
   * - Hold slack, func FF, shift FF
     - +8.1 ps, +10.5 ps
     - +9.9 ps, +7.5 ps
   * - clk_dsp latency (SS, mean), skew, port skew
     - 285 ps, 20.3 ps
     - 282.5 ps, 15.1 ps, 6.8 ps
   * - Power (workload, TT), static IR drop
     - 142 mW, 1.57%
     - 142 mW, 1.57% (11.0 mV)
   * - Register comparison
     - error
     - PASS, 7,042 of 8,188 registers proved

The critical paths are in ``runs/paths_signoff_05.rst``. Setup at the slow corner is held by the trellis detector's add-compare-select: the worst path runs from ``u_acs.path_metric[0]`` to ``u_acs.reliability[24]`` (+19.6 ps) through 26 logic levels that take 788.5 ps of the 888 ps period, and the 100 worst endpoints lie in the detector, the timing loop, the equalizer and the interpolator. The reliability update compares the two path metrics of a state after the add, so it is the longest arithmetic in the recursion. SLVT cells on that compare, where the share stands at 15.1% against the limit of 25%, would be tried first, because the recursion must close in one cycle. Functional hold at the fast corner is again held by output bank 3's chip enable (+9.9 ps, an estimate on the typical-only view). Shift hold is held by ``scan_in[7]`` into the first flop of its chain (+7.5 ps) and by the sample-bus ports (+9.9 ps and more): the data path of two gates must cover the hold time and a capture clock 24.9 ps later than the port's reference. Repeating the shift-mode hold repair after global routing, with the shift constraints, would be tried next.

.. _signoff-06:

Run 06: release 1.0 from a clean checkout
-----------------------------------------

This run cloned the commit tagged ``release-1.0`` (d627b11) into a folder beside the locked limits, made ``build`` a link to an empty folder and ran ``make signoff``. It rebuilt the design from synthesis to the GDS and the views in about seven minutes, and the final DEF and all five committed views came out identical, byte for byte, to those of run 05. The sign-off command then passed every check, the rebuilt views and the record of run 05's figures among them, and every project check that ``make signoff`` runs passed too. The whole target took 38.5 minutes and exited 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  rtl          7 of 7 items passed, 1396 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults
   clock figures: all passed
   PASS slvt_share: 7833 of 51978 cells (15.1%), limit 25%
   scan shift: all chains passed
   reset: no unknown output after any reset
   PASS equivalence: placed netlist equals the RTL
   abstract check: all passed

Its figures equal those of run 05, and so do its critical paths (``runs/paths_signoff_06.rst``).

.. _signoff-07:

Run 07: the release bars
------------------------

This run judged the build of run 06 again with ``signoff run signoff/blesbok_itr.toml --release``, under which nothing may be open. It passed with the same figures:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2136 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults

Its critical paths are those of run 05 (``runs/paths_signoff_07.rst``). The project's own open item, the acquisition range without a frequency preload, has a key of its own in ``signoff/pending`` and is not a sign-off item.

.. _signoff-08:

Run 08: the first layout of release 1.1
---------------------------------------

This run judged release 1.1 (``signoff/blesbok_itr_eco.toml``) on the layout of ECO run C, the first ECO that routed clean (:doc:`15-eco-release-1-1`). Timing, the clock and electrical checks, the frozen table, DRC, LVS, power, IR drop, the bench, coverage and mutants passed. Three checks found that the layout did not implement the patched RTL:

.. code-block:: text

   FAIL  rtl          fail registers: 142 of 8745 registers' next states differ from the RTL
   FAIL  equiv        fail registers: 147 of 8768 registers' next states differ from the synthesised netlist
   FAIL  gatesim      fail final/test=acq_sweep: CHECK FAILED: acq_m45: ACQ_FREQ 0x00000000 and ACQ_PHASE 0x00000000, expected 0x8011989a and 0x00052853

The cone comparison had taken nets of the release synthesis by name, and the release flow's inverting rebuffers had left some of those names on the other polarity. It had also missed endpoints whose change random patterns never reach. The comparison now reads the routed database's netlist, proves every net that it takes, and rebuilds whole the endpoints that the register-by-register proof still finds different. The project's equivalence job proves an ECO netlist in two steps since then, and it failed on this layout as sign-off did.

.. _signoff-09:

Run 09: release 1.1 signed off
------------------------------

This run judged the layout of ECO run E (commit 38cb566, the bench of commit 38cb566 before the mutant checks of ec5dd91) and wrote the release 1.1 figures into ``runs/signoff.csv`` (``--record``). It passed all 30 applicable checks in 40 minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 513 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS blesbok_itr-eco: 30 passed; not applicable: antenna, levels, faults, record

The goals held: ``bench_acq_sweep_failures`` 0, ``cells_added`` 4,485 against twice the estimator's 2,399 cells, ``die_area_um2`` 55,549 and ``bench_replay_cycles`` 41,025. The ECO added 4,485 cells, removed 513, resized and moved none and rerouted 7,189 nets. The mutant draw left 4 of 30 and 4 of 20, three of which the bench catches since (:doc:`../doc/verification`, Release 1.1). Setup is limited by release logic, the trellis detector's add-compare-select, as in run 05; the estimator's worst endpoint has 3 paths among the hundred worst (``runs/paths_signoff_09.rst``). The project's checks on the same database passed: every ``clk_dsp`` sink within 20 ps of the plan (283.9 to 308.2 ps), skew 25.5 ps, insertion 323.6 ps with the derate, gated share 99.8%, SLVT share 15.4%, the floorplan and scan check (24 of 24), the scan shift through all eight chains, the four-state reset run, the two-step equivalence, and the timing models against the block (32 of 32).

.. _signoff-10:

Run 10: both releases from a clean checkout
-------------------------------------------

This run cloned commit 9407fec beside the locked limits into an empty folder, made ``build`` a link to an empty folder outside it and ran ``make signoff``. That built release 1.0 from synthesis to GDS and views, then release 1.1 (patched sources, both syntheses, the cone comparison, the four ECO stages, GDS and views), and ran each release's whole sign-off and every project check, in 90 minutes with exit 0:

.. code-block:: text

   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS blesbok_itr-eco: 31 passed; not applicable: antenna, levels, faults

Both records passed (16 of 16 and 17 of 17 figures within 2% of ``runs/signoff.csv``). The final DEF of each release, the ten committed views and the frozen table came out byte for byte equal to those of the working builds, and release 1.0's DEF to that of layout run 14, which sign-off run 05 judged. The bench of this run carries the mutant checks of ec5dd91, and release 1.1's draw caught 28 of 30 and 17 of 20, against 26 and 16 in run 09. The survivors are the five that :doc:`../doc/verification` argues unobservable. The project checks passed on both databases: clock figures (release 1.1: 283.9 to 308.2 ps, skew 25.5 ps, insertion 323.6 ps), latencies, SLVT share (15.1% and 15.4%), the floorplan and scan check of release 1.1 (24 of 24), scan shift (8 of 8 chains each), the four-state reset run (2 of 2 each), equivalence (release 1.1 in two steps) and the timing models (32 of 32 each).

.. _signoff-11:

Run 11: the release bars of release 1.1
---------------------------------------

This run judged the release 1.1 build of run 10 again with ``signoff run signoff/blesbok_itr_eco.toml --release``, under which nothing may be open, in 40 minutes. It passed with the figures of run 10:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS blesbok_itr-eco: 31 passed; not applicable: antenna, levels, faults

The commit that runs 10 and 11 built, 9407fec, is tagged ``release-1.1``. The project's own open items (the model sweep's two misses, the acquisition range without a preload in release 1.0, and STATUS after a command) have keys of their own in ``signoff/pending`` and are not sign-off items.


.. _signoff-12:

Run 12: release 1.2, the register check fails on the LLR last flags
-------------------------------------------------------------------

This run judged the release 1.2 layout of run LP-E (the RTL of 466ecea, the flow of 26fcaa5) under ``signoff/blesbok_itr_lp.toml`` and wrote its figures into ``runs/signoff.csv`` (``--record``). It took 45 minutes and failed one check:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 3 of 8799 registers' next states differ from the RTL: u_output_buffer.llr_last, u_output_buffer.skid_last[0], u_output_buffer.skid_last[1]
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL blesbok_itr-lp (not signed off): 29 passed; failed: rtl; not applicable: antenna, levels, faults, record

The two skid-buffer last flags are an unpacked array of single bits, which the patch had moved behind the skid group gate and written as a whole from a next-value array. ``llr_last`` reads them. The project's equivalence job, which reads the RTL with the synthesis front end, proved the placed netlist equal to the RTL, and the 256 data flops of the same buffer, written the same way, passed the register check, so the two readings of the flags' array seem to differ. The cause was not traced further. The flags went back to the region clock, written as in release 1.1, whose layout passed this check, and the group keeps the 256 data flops (two flops less gated, a few microwatts).

Every other check passed. The goals held: ``power_mw`` 99.44 against at most 105, and ``logic_power_mw`` (``power_mw`` less ``macro_power_mw``) 17.58 against at most 19.14, with ``die_area_um2`` 55,549 and ``bench_replay_cycles`` 41,025. Setup slack was +10.4 ps at the slow corner, hold +12.1 ps in functional mode and +5.7 ps in shift mode at the fast corner, the static drop 1.31% (9.2 mV), and the mutant draw caught 27 of 30 and 17 of 20. The frozen table held the ports, pin order, pins, outline and the M8 and M9 straps to release 1.1's final layout (6 of 6). The power split of this run is in :doc:`18-power-release-1-2`.

.. _signoff-13:

Run 13: three releases from a clean checkout
--------------------------------------------

This run cloned commit 386dd8d beside the locked limits into an empty folder, made ``build`` a link to an empty folder outside it and ran ``make signoff``. That built release 1.0, release 1.1 (the ECO) and release 1.2 (its patched sources through the release flow), and ran each release's whole sign-off and every project check, in about 160 minutes:

.. code-block:: text

   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS blesbok_itr-eco: 31 passed; not applicable: antenna, levels, faults
   FAIL  slack        41 of 42 items passed
           fail hold/shift/FF: -0.001926 ns (at least 0), scan_in[6] to u_timing_loop.ideal_table[22][2]$_DFF_P_/SI; 1 of 19752 endpoints miss, by 0.001926 ns in all
   PASS  rtl          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.032174, recorded as 0.010443 (within 0.0178)
   SIGNOFF FAIL blesbok_itr-lp (not signed off): 29 passed; failed: slack, record; not applicable: antenna, levels, faults

The final DEFs of all three releases came out byte for byte equal to those of the working builds, and release 1.2's five committed views to the rebuilt ones. Releases 1.0 and 1.1 passed as in run 10, with the same figures and every project check. The register check of release 1.2 now passes: the skid flags' fix of 2694920 took away the failure of run 12. Release 1.2 met its goals, 99.33 mW in all and 17.48 mW outside the macros, with +32.2 ps of setup, +15.9 ps of functional hold, a static drop of 1.31% (9.2 mV), lines 97.7% and branches 96.5%, and 27 of 30 and 17 of 20 mutants. Two checks failed:

- Hold in scan shift mode at the fast corner misses at one endpoint by 1.9 ps, from the port ``scan_in[6]`` to the first flop of chain 6. Run 12 read +5.7 ps of shift hold on the layout before the fix, and the flow's repair holds shift mode to a 10 ps margin on its own extraction. The miss stands in ``signoff/pending`` until a scripted hold ECO on the routed database mends it.
- The record compared the new layout's setup slack (+32.2 ps) with run 12's (+10.4 ps). ``signoff run signoff/blesbok_itr_lp.toml --only slack --record`` on the working build, whose DEF is the same, wrote the new slack figures.

The project checks on release 1.2's layout ran in the same ``make signoff``: every ``clk_dsp`` sink within the plan (270.6 to 306.0 ps with sign-off's slow parasitics), skew 37.1 ps, insertion 321.3 ps, every gate enable met (91.2 ps at worst), the floorplan and scan check (23 passed, the starting utilization open), the scan shift through all eight chains, the reset run with the gated phases (2 of 2), the equivalence of the layout with its RTL and of the RTL with every gate open with release 1.1's RTL, the timing models and the power split.

.. _signoff-14:

Run 14: release 1.2 after the hold repair in scan shift
-------------------------------------------------------

This run judged the working build of release 1.2 after layout run LP-G (the RTL of 2694920, the flow of 39699b2), under ``signoff/blesbok_itr_lp.toml`` with ``--record``, in 40 minutes. Run 13's account above says that the flow's repair held shift mode to a 10 ps margin on its own extraction; that held only for paths between registers. The routed repair reads the functional constraints, which give the scan inputs no hold check, so the paths from ``scan_in`` had last been repaired at the clock tree stage (:doc:`17-release-1-2-layout`, LP-G). The new stage repaired three of them.

.. code-block:: text

   FAIL  slack        42 of 43 items passed
           fail pending/hold/shift/FF: nothing fails under the pending row blesbok_itr_lp:slack:hold/shift/FF: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL blesbok_itr-lp (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

The one failure was the pending row of run 13's miss, which sign-off asks to be removed once nothing fails under it. With the row removed, ``signoff run signoff/blesbok_itr_lp.toml --only slack`` on the same build passed 42 of 42 items. Shift hold at the fast corner is now +16.8 ps (run 13: -1.9 ps), and every functional figure is that of run 13, since the new buffers sit on scan paths only: setup +32.2 ps, functional hold +15.9 ps, 99.33 mW in all and 17.48 mW outside the macros, a static drop of 1.31% (9.2 mV), lines 97.7% and branches 96.5%, and 27 of 30 and 17 of 20 mutants. ``make lp-checks`` then passed every project check on this build (clock figures, latencies, SLVT share, floorplan and scan with the utilization open, scan shift, reset run, both equivalence proofs, timing models and the power split).

.. _signoff-15:

Run 15: three releases from a clean checkout, release 1.2 signed off
--------------------------------------------------------------------

This run cloned commit 5bb6bcb beside the locked limits into an empty folder, made ``build`` a link to an empty folder outside it and ran ``make signoff``, which built the three releases and ran each release's whole sign-off and every project check, in 143 minutes (make's exit status 0):

.. code-block:: text

   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS blesbok_itr-eco: 31 passed; not applicable: antenna, levels, faults
   PASS  slack        42 of 42 items passed, 375 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=99.333 period_ns=0.888 setup_slack_ns=0.032174 hold_slack_ns=0.015933 ... logic_power_mw=17.479
   SIGNOFF PASS blesbok_itr-lp: 31 passed; not applicable: antenna, levels, faults

The final DEFs of all three releases came out byte for byte equal to those of the working builds (release 1.2's to LP-G's), and the rebuilt check held every release's committed views to the rebuilt ones. Releases 1.0 and 1.1 passed with the figures of run 10. Release 1.2 passed with the figures of run 14: setup +32.2 ps, functional hold +15.9 ps, shift hold +16.8 ps (:doc:`paths_signoff_15`), 99.33 mW on the workload against at most 105 mW, 17.48 mW outside the macros against at most 19.14 mW, a static drop of 1.31% (9.2 mV), lines 97.7% and branches 96.5%, and 27 of 30 and 17 of 20 mutants. Every project check passed on each layout; on release 1.2's: every ``clk_dsp`` sink 270.6 to 306.0 ps, skew 37.1 ps, insertion 321.3 ps, every gate enable met, the floorplan and scan check (23 passed, the starting utilization open), the scan shift through all eight chains, the reset run (2 of 2), both equivalence proofs (the layout with its RTL; the RTL with every gate open with release 1.1's RTL, at 2,460 points), the timing models, and the power split with the fifteen SRAM clock pins at 0.543 mW against at most 1 mW.

.. _signoff-16:

Run 16: release 1.2, the release run
------------------------------------

On the build of run 15, ``signoff run signoff/blesbok_itr_lp.toml --release`` (with its own out folder) ran every check again under the release bars, in 35 minutes:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2111 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blesbok_itr-lp: 31 passed; not applicable: antenna, levels, faults

Its figures are those of run 15. The commit that runs 15 and 16 built, 5bb6bcb, is tagged ``release-1.2``. The project's own open items (the model sweep's two misses, the acquisition range without a preload, STATUS after a command, and release 1.2's starting utilization) have keys of their own in ``signoff/pending`` and are not sign-off items.

.. _signoff-17:

Run 17: release 1.3 on the working build
----------------------------------------

This run judged release 1.3's ECO layout (run R13-B: the RTL of 2bc2a72, the testbench of 9ffdfd8, the ECO stages of bc6f434) under ``signoff/blesbok_itr_r13.toml`` with ``--record``, in 51 minutes. The configuration includes the locked limits and the frozen table that the ECO's final stage wrote against release 1.2's final layout.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 437 s
   PASS  gatesim      24 of 24 items passed, 2277 s
   PASS  mutants      2 of 2 items passed, 3042 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_replay_cycles=41025 bench_acq_sweep_failures=0 synth_cells=49554 die_area_um2=55549 core_area_um2=24039 cell_area_um2=8418.2 wire_length_um=6.2409e+05 power_mw=99.362 period_ns=0.888 setup_slack_ns=0.032316 hold_slack_ns=0.015992 timed_endpoints=39934 exceptions=20 excepted_endpoints=2588 max_delays_ns=18.221 logic_power_mw=17.506
   SIGNOFF PASS blesbok_itr-r13: 30 passed; not applicable: antenna, levels, faults, record

The frozen table held the ports, placement, pins, pin order, outline and the M8 and M9 layers to release 1.2's final layout, with the 48 removed cells listed: 989 cells added, 48 removed, none resized or moved, 606 nets rerouted. The goals held: ``cells_added`` 989 against at most 1,094, ``power_mw`` 99.36 against at most 105 and ``logic_power_mw`` 17.51 against at most 19.14. Setup slack was +32.3 ps at the slow corner, hold +16.0 ps at the fast corner in both modes, the static drop 1.31% (9.2 mV), lines 98.1% and branches 97.1%, and the mutant draw caught 26 of 30 and 18 of 20. The gate simulation ran all twelve bench runs on the synthesized and the final netlist, so the STATUS checks after every accepted COMMAND passed on the RTL and on both netlists, and ``status_after_command`` left ``signoff/pending``.

``make r13-checks`` on the same database passed every project check except the floorplan check, which counted the 104 spare flops as scan flops off the chains, and the power split, which ran before the sign-off had written its report. With the spares left out of the scan coverage (0e1ec7f) the floorplan check passed 23 items with the utilization of release 1.2's scan netlist open, and the power split then passed: the fifteen SRAM clock pins at 0.543 mW against at most 1 mW. The other checks: every ``clk_dsp`` sink 270.9 to 306.2 ps, skew 37.1 ps, insertion 321.5 ps, every gate enable met (91.2 ps or more), the SLVT share 13.5%, the spare check, the scan shift through all eight chains, the reset run (2 of 2, with the sequence flops), the two-step equivalence (8,817 registers paired, the 104 spare flops unpaired in the layout) and the timing models against the block.

.. _signoff-18:

Run 18: all four releases from a clean checkout
-----------------------------------------------

This run cloned commit 3d3bcbb beside the locked limits into an empty folder, made ``build`` a link to an empty folder outside it and ran ``make signoff``, which built the four releases, ran each release's whole sign-off and every project check, in 213 minutes with make's exit status 0:

.. code-block:: text

   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS blesbok_itr-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS blesbok_itr-lp: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       8 of 8 items passed, 289 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blesbok_itr-r13: 31 passed; not applicable: antenna, levels, faults

The rebuilt check held every release's committed views to the rebuilt ones, and release 1.3's frozen table to the one that its final stage wrote. Release 1.2's final DEF came out byte for byte equal to the working build's (sha256 7e1c13a7...bdc3df), whose views equal those of run 15, and release 1.3's to that of run R13-B, which run 17 judged (ce6623cf...e48e3e). Releases 1.0 to 1.2 passed with the figures of run 15, and release 1.3 with those of run 17, which its record check compared (18 of 18). The project checks passed on every layout; on release 1.3's: every ``clk_dsp`` sink within the band (insertion 321.5 ps, skew 37.1 ps), 99.8% of 7,019 flops gated, SLVT 13.5%, the floorplan and scan check (23 passed, the starting utilization of release 1.2's scan netlist open), the spare check, the scan shift through all eight chains, the reset run with the sequence flops (2 of 2), the two-step equivalence (8,817 registers paired, the 104 spare flops unpaired in the layout; release 1.1's layout step paired 8,771 with none unpaired), the timing models, and the power split with the fifteen SRAM clock pins at 0.543 mW. Commit 3d3bcbb is tagged ``release-1.3``.

.. _signoff-19:

Run 19: release 1.3, the release run
------------------------------------

On the build of run 18, ``signoff run signoff/blesbok_itr_r13.toml --release`` (with its own out folder) ran every check again under the release bars, in 41 minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2428 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blesbok_itr-r13: 31 passed; not applicable: antenna, levels, faults

Its figures are those of runs 17 and 18. The commit that runs 18 and 19 built, 3d3bcbb, is tagged ``release-1.3``.

.. _signoff-20:

Run 20: release 1.4 on the working build
----------------------------------------

This run judged release 1.4's layout (run R14-A: release 1.3's RTL and testbench, the cell list and flow of b1fad1d) under ``signoff/blesbok_itr_r14.toml`` with ``--record``, in 82 minutes at four jobs, while other runs shared the machine. The configuration includes the locked limits, the frozen table against release 1.3's final layout (ports, pin order, pins, outline, M8 and M9), the power goals of release 1.2 and the goal on the placed cell area.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 412 s
   PASS  equiv        6 of 6 items passed, 990 s
   PASS  slack        42 of 42 items passed, 1451 s
   PASS  gatesim      24 of 24 items passed, 3219 s
   PASS  mutants      2 of 2 items passed, 4633 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_replay_cycles=41025 bench_acq_sweep_failures=0 synth_cells=48022 die_area_um2=55549 core_area_um2=24039 cell_area_um2=7502.1 wire_length_um=6.3062e+05 power_mw=97.109 period_ns=0.888 setup_slack_ns=0.021021 hold_slack_ns=0.013524 timed_endpoints=39934 exceptions=20 excepted_endpoints=2588 max_delays_ns=18.221 logic_power_mw=15.255
   SIGNOFF PASS blesbok_itr-r14: 30 passed; not applicable: antenna, levels, faults, record

The goals held: ``cell_area_um2`` 7,502.1 against at most 7,768.2, ``power_mw`` 97.11 against at most 105 and ``logic_power_mw`` 15.26 against at most 19.14. Setup slack was +21.0 ps at the slow corner, from the interpolator's tap register to its product (``runs/paths_signoff_20.rst``), hold +13.5 ps at the fast corner in functional mode (a bank enable flop to its SRAM's chip enable) and +16.8 ps in shift, the static drop 1.31% (9.2 mV), lines 98.1% and branches 97.1%, and the mutant draw caught 26 of 30 and 18 of 20. The gate simulation ran all twelve bench runs on the synthesized and the final netlist.

``make r14-checks`` on the same database passed every project check once the power split accepted a small negative internal power (12e8d65): every ``clk_dsp`` sink 277.1 to 304.2 ps, skew 28.5 ps, insertion 319.4 ps, every gate enable met (72.3 ps or more), the SLVT share 11.6%, the floorplan and scan check on the scan netlist with its spares (24 passed, 52.6%), the spare check after stitching and on the final layout, the scan shift through all eight chains, the reset run (2 of 2), the two-step equivalence (8,817 registers paired, the 104 spare flops unpaired in the layout), the timing models against the block, and the power split with the fifteen SRAM clock pins at 0.543 mW.

.. _signoff-21:

Run 21: all five releases from a clean checkout
-----------------------------------------------

This run cloned commit 4c97984 beside the locked limits into an empty folder, made ``build`` a link to an empty folder outside it and ran ``make -j 3 signoff``, which built the five releases, three at a time, and ran each release's whole sign-off at four jobs and every project check, in 154 minutes with make's exit status 0:

.. code-block:: text

   SIGNOFF PASS blesbok_itr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS blesbok_itr-lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS blesbok_itr-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS blesbok_itr-r13: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 317 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blesbok_itr-r14: 31 passed; not applicable: antenna, levels, faults

Every final DEF came out byte for byte as before: releases 1.0 and 1.1 (sha256 392e8dce... and 872ac2cd...) equal to a build of the commit of run 18 (3d3bcbb), made beside this run in a separate folder, since run 18's build folder was not kept; releases 1.2 and 1.3 equal to run 18's (7e1c13a7... and ce6623cf...); release 1.4 equal to the working build of run 20 (22e51dec...). The rebuilt check held every release's committed views to the rebuilt ones, and the record check held each release to its recorded figures. The project checks passed on every layout; on release 1.4's, those of run 20 with the same figures.

Two earlier starts of this run were stopped and are not counted. At commit dd367ae, ``make -j 2 signoff`` ran release 1.4's GDS and views targets as two calls that built the same layout stages at once; it was stopped after a minute, and each layout is now built in one call (53b8c27). At 53b8c27, ``make -j 2 signoff``, restarted as ``make -j 3 signoff`` on the same build folder, built every layout byte for byte as above, but the sign-offs of releases 1.2 and 1.4 started before the final layouts of releases 1.1 and 1.3, against which their frozen tables compare, existed, and their frozen checks ended in errors (SIGNOFF FAIL, 30 passed, failed: frozen). Each release now has a build target, and each sign-off depends on the build that its frozen table names (4c97984). During this run three sign-offs at once reached 44.3 GB of the machine's 47 GB for a moment, while release 1.4's release run (run 22) ran beside releases 1.3 and 1.4.

.. _signoff-22:

Run 22: release 1.4, the release run
------------------------------------

On the build of run 21, once release 1.3's layout was built, ``signoff run signoff/blesbok_itr_r14.toml --release`` (with its own out folder) ran every check again under the release bars, beside the last two sign-offs of run 21, in 66 minutes:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 3950 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blesbok_itr-r14: 31 passed; not applicable: antenna, levels, faults

Its figures are those of runs 20 and 21. The commit that runs 21 and 22 built, 4c97984, is tagged ``release-1.4``.

