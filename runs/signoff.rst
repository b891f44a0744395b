Sign-off runs
=============

Each row is one whole run of the sign-off command on a routed snapshot of the layout (``make signoff`` or ``signoff run signoff/blesbok_itr.toml`` with ``-D layout=`` pointing at the snapshot). The layout runs that made the snapshots are in the run table (:doc:`README`).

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
