First routed design under sign-off timing
=========================================

This run took the layout to the final DEF and GDS on the flow of commit bd2e052 and the RTL of ff23a69, with decoupling capacitors and fillers placed before detailed routing. Routing closed with no violation, and the flow's own extraction gave +15.5 ps of setup slack at the slow corner and +10.6 ps of hold slack at the fast corner. Sign-off's timing, electrical and clock checks then ran on the final DEF:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 298 s
           fail slew/func/SS: 11 pins over; worst _052204_/B 0.3249 ns (at most 0.32), _082415_/A3 0.3249 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]
   FAIL  slack        39 of 42 items passed, 298 s
           fail hold/shift/SS: -0.03805 ns (at least 0), scan_in[7] to u_trellis_detector.u_exchange.soft_path[4][65]$_DFFE_PP_/SI; 2 of 18535 endpoints miss
           fail hold/shift/FF: -0.026183 ns (at least 0), scan_in[7] to u_trellis_detector.u_exchange.soft_path[4][65]$_DFFE_PP_/SI; 27 of 18535 endpoints miss
   PASS  clocks       22 of 22 items passed, 814 s

The clock checks passed, so the SRAM drivers hold the clock-pin slew within the limit at the typical corner (27.9 ps at most over every clock pin). Three faults remained, each with its own cause.

The scan inputs had no port buffer, because they had no loads when the ports were buffered and were only stitched later. Their first flops then saw the port directly. In shift mode the scan inputs and the sample bus have a minimum input delay of 0 from the mean clock arrival, while the functional constraints bound those paths with no hold check at all. The flow repaired hold only under the functional constraints, with the test inputs switched, so these paths were never repaired: scan_in[4] to scan_in[7] and five sample-bus bits missed hold at the fast corner by up to 26 ps. Eleven pins on two nets were 1.5% over the slew limit, which the flow's extraction read just under it.

The next run buffers the scan inputs after stitching, repairs hold a second time after the clock tree in a session that reads the shift constraints alone, and repairs slew and capacitance 10% under the limits.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, functional, slow
     - +21.1 ps
   * - Hold slack, functional, fast
     - +8.3 ps
   * - Hold slack, shift, slow
     - -38.1 ps
   * - clk_dsp mean latency, slow
     - 268 ps
   * - clk_dsp skew
     - 19.2 ps
   * - Skew at port registers
     - 8.1 ps
   * - Clock-pin slew, typical
     - 27.9 ps
