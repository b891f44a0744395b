Power of release 1.2
====================

Sign-off run 12 judged the release 1.2 layout of run LP-E (RTL of 466ecea, flow of 26fcaa5) and measured 99.44 mW on the workload, against 143.49 mW for release 1.1 in sign-off run 09. ``scripts/power_split.py`` split both from their sign-off folders (the release 1.1 split is in :doc:`16-power-split`):

.. code-block:: text

   PASS power_split target sram_clock: 0.543 mW, at most 1.000 mW
   PASS power_split: 9 groups add up to sign-off's 99.440 mW

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, run 09 (mW)
     - Release 1.2, run 12 (mW)
     - Change (mW)
   * - 256x128 SRAM clock pins
     - 40.107
     - 0.543
     - -39.564
   * - Coefficient SRAM read clock
     - 2.181
     - 2.181
     - 0
   * - Coefficient SRAM write clock
     - 0.807
     - 0.008
     - -0.799
   * - Other macro pins
     - 0.063
     - 0.064
     - +0.001
   * - Macro leakage
     - 2.062
     - 2.062
     - 0
   * - Fixed macro allowance
     - 77.000
     - 77.000
     - 0
   * - Clock tree and gates
     - 4.825
     - 3.534
     - -1.291
   * - Register clock pins
     - 7.754
     - 5.292
     - -2.462
   * - Other logic
     - 8.596
     - 8.675
     - +0.079
   * - Standard-cell leakage
     - 0.095
     - 0.081
     - -0.014
   * - Total
     - 143.491
     - 99.440
     - -44.051

The logic (sign-off's ``power_mw`` less ``macro_power_mw``) fell from 21.271 to 17.582 mW, 17.3% below release 1.1 and inside the goal of 19.14 mW. The whole block is inside the goal of 105 mW by 5.6 mW, which is more than one bank gate left open (2.9 mW).

Each measure against its estimate in the specification (Power recovery):

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (mW)
     - Measured (mW)
   * - Bank gates, fifteen SRAM clock pins
     - 39.6 saved, 0.54 left
     - 39.56 saved, 0.543 left
   * - Coefficient SRAM write gate
     - 0.80 saved
     - 0.80 saved
   * - Group gates, SRAM drivers below the bank gates, less the new gates and flops
     - 3.7 + 0.37 - 0.05 = 4.0 saved
     - 3.69 saved in the logic
   * - Total
     - 44.4 saved, about 99 mW left
     - 44.05 saved, 99.44 mW left

The logic saved 0.3 mW less than estimated. The register clock pins fell by 2.46 mW, close to the clock-pin part of the group estimate (2.5 mW), but the tree fell by 1.29 mW, not by the 1.25 mW of tree share plus the 0.37 mW of SRAM drivers: the tree of release 1.2 is a new one, with SLVT upper levels and delay buffers ahead of the group gates, and its leaves below the gates still switch while the gates are open. Other logic rose by 0.08 mW.

By unit, the units with group gates fell most: the command handshake from 0.483 to 0.026 mW, the preamble estimator from 0.626 to 0.114 mW, the capture writer (with the dropout map) from 0.562 to 0.059 mW, the output buffer from 0.615 to 0.120 mW, the status handshake from 0.202 to 0.032 mW, the FIFO read side from 0.227 to 0.066 mW, the capture buffer from 0.204 to 0.064 mW and the replay controller from 0.116 to 0.048 mW. The capture region's tree fell from 1.486 to 0.574 mW, the control region's from 0.460 to 0.158 mW and the output region's from 0.530 to 0.237 mW, while the detector's rose from 1.374 to 1.528 mW with its SLVT upper levels. Each SRAM bank (macro, allowance and wrapper) fell from 8.06 or 7.32 mW to about 5.17 mW, bank 0 to 5.30 mW, since it also opens for every possible sector-start write.

The macro figures rest on the kit's typical-only SRAM views, so they are estimates, and glitch power is left out, as sign-off notes. The split of the release 1.2 layout that the release runs built is in :doc:`signoff`.

Sign-off run 13 measured the layout of run LP-F, built from the clean checkout with the skid flags back on the region clock, at 99.33 mW, 17.48 mW of it outside the macros. Its split passed the same target (``sram_clock`` 0.543 mW) and differs from run 12's by at most 0.1 mW in any group: the clock tree 3.431 mW, register clock pins 5.299 mW, other logic 8.659 mW.
