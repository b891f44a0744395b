Release notes
=============

Release 1.0 of Blesbok-ITR is the first hand-off of the block to chip integration. It is the commit tagged ``release-1.0``, which carries these notes. The layout that it builds is that of layout run 14, signed off by sign-off run 05 (SIGNOFF PASS, recorded in commit 1b068ab), and the release runs from a clean checkout of the tagged commit are recorded in ``runs/signoff.rst``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, 36 files with the top ``blesbok_itr``, soft-output depth 32
     - ``rtl/``, listed in ``design.json``
   * - Testbench, reference model and cases
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints for functional and scan shift mode
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing and ECO scripts
     - ``tools/``, ``flow/``
   * - Hand-off views: abstract LEF, slow and fast Liberty models, standalone SDC for each mode
     - ``views/``, rebuilt and compared by every whole sign-off run
   * - GDS, routed netlist, SPEF for each corner
     - built by ``make views`` into ``build/views``
   * - Trunk plan with measured regional latencies
     - :doc:`physical` (Trunk plan and measured latencies)
   * - Integration notes
     - :doc:`integration`
   * - Specification, interface, test plan, design review
     - ``doc/``
   * - Runs and sign-off records
     - ``runs/``

Figures
-------

Setup slack +19.6 ps at the slow corner against the 888 ps period, hold slack +9.9 ps in functional and +7.5 ps in shift mode at the fast corner, static IR drop 1.57%, 44,839 synthesized and 51,978 placed cells on a die of 199.746 by 278.100 um, every ``clk_dsp`` sink from 283.2 to 307.5 ps against the regional plan of 290 ps, SLVT share 15.1%, and a full sector replayed in 41,025 cycles. All come from sign-off run 05 and the project's checks on its database. The README lists every target against its measured figure.

Changes since the RTL freeze
----------------------------

- The AHB slave takes the fabric reset only from the end of its synchronizer (commit 0ea060e), after the crossing check found it reading the first stage.
- The soft-output exchange numbers its hard-path bits from 0 (commit 17c3566), so that the register comparison with the RTL pairs them. The netlist is unchanged but for the names of 432 registers.
- The outline is fixed as the SoC's reserved rectangle, and the clock tree is trimmed on the extracted wires so that every sink of each region lies within 20 ps of the plan.

Open items
----------

- The timing loop acquires from a zero FREQ_PRELOAD only up to about 1% of frequency offset. Software must write the preload from the primary read channel's estimate (:doc:`integration`, Software). The preamble estimator that would remove this limit is not built. The item stands in ``signoff/pending``.
- The SRAM views are typical-only, so every timing and power figure that involves the macros, in the block and in its views, is an estimate.
- The IR drop was analysed with the block's M9 straps as ideal sources, not from the SoC's bumps.
- The timing models are functional-mode only. Scan shift is timed at the top from the netlist and SPEF.
- Sign-off's extraction takes the wide SRAM clock runs at the minimum M6 width, which reads those pins about 10 ps late. The latest, output bank 4's, lies 2.5 ps inside the regional limit in that reading.
- The netlist's four-state reset simulation from an unknown start does not resolve the AHB slave's state register, although the RTL run passes.
