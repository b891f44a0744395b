Routed design that passes sign-off timing
=========================================

This run used the flow of commit a1254a1 on the RTL of 4d8efb7. Slew and capacitance are now repaired with the test inputs free, every scan output has a buffer before its port, and the shift hold repair after the clock tree aims at 20 ps of slack. That repair added 1,437 hold buffers, most of them on the scan paths between neighbouring flops, which raised the standard-cell area by 113 um2 (1.5%). Routing closed with no violation, and the flow's extraction gave +13.3 ps of setup slack (slow) and +14.2 ps of hold slack (fast), with no slew or capacitance violation in any state of the test inputs.

Sign-off's timing, electrical and clock checks passed on the final DEF:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 219 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  clocks       22 of 22 items passed, 636 s
   figures: period_ns=0.888 setup_slack_ns=0.017543 hold_slack_ns=0.000333

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 07
     - This run
   * - Setup slack, functional, slow
     - +27.7 ps
     - +17.5 ps
   * - Hold slack, functional, fast
     - +8.5 ps
     - +15.7 ps
   * - Hold slack, shift, fast
     - -0.4 ps
     - +0.3 ps
   * - Pins over the slew limit
     - 16
     - 0
   * - Ports without a buffer
     - 1
     - 0
   * - clk_dsp mean latency, slow
     - 294 ps
     - 276 ps
   * - clk_dsp skew
     - 17.6 ps
     - 20.3 ps
   * - Skew at port registers
     - 8.9 ps
     - 9.9 ps
   * - Clock-pin slew, typical
     - 27.3 ps
     - 27.6 ps

The tree of this run lies at 285 to 310 ps in the flow's reading, within 20 ps of the plan of 290 ps in every region. The shift hold of ``scan_in[7]`` to its first flop passes by only 0.3 ps at the fast corner, although the repair after the clock tree aimed at 20 ps: the routed wire of that input is shorter than the estimate that the repair saw. The next netlist may need that repair again after routing. Paths through the SRAMs rest on their typical-only views, so their slacks are estimates. Not run here: the rest of sign-off (layout, DRC, LVS, power and static IR drop, equivalence and the bench), which the full sign-off run covers.
