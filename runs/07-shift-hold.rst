Shift-mode hold repair on the new RTL
=====================================

This run used the flow of commit 34229ef on the RTL of 4d8efb7, which had just cleared ``llr_last`` from reset. Synthesis of that RTL gave 45,854 cells (8,184 registers, the same as before), so the outline shrank to a core of 195.32 by 273.51 um. The scan inputs now get a buffer after stitching, the clock tree stage repairs hold a second time with the shift constraints alone, and slew is repaired 10% under the limit.

The shift repair found 135 endpoints and added 253 hold buffers (``tools/excerpts/07-shift-hold.txt``). Routing closed with no violation, and the flow's extraction gave +20.2 ps of setup slack (slow) and +9.8 ps of hold slack (fast). This tree came out about 30 ps later than that of run 05, at 305 to 329 ps, which puts the latest pins 39 ps over the plan of 290 ps. The tree builder sets no target for the latency, and the next run's tree, on the same RTL, came back to 285 to 310 ps.

Sign-off's checks then showed that two of the three faults were gone, and that one was new:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 277 s
           fail slew/func/SS: 16 pins over; worst _050802_/B 0.3906 ns (at most 0.32), _050803_/C 0.3906 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   FAIL  slack        41 of 42 items passed, 278 s
           fail hold/shift/FF: -0.000401 ns (at least 0), scan_in[6] to u_trellis_detector.u_branch_metric.branch_metric[102]$_DFFE_PP_/SI; 1 of 18535 endpoints miss

The shift hold misses fell from 27 endpoints and 26 ps to one endpoint and 0.4 ps. The slew misses are all on one net, an inverter of ``scan_mode`` that synthesis made for the SRAM enables and the reset bypasses, with 15 loads spread over 170 um. Under the functional case analysis that net is constant, so the flow's timer read no slew on it and its repair passed it by, while sign-off times slew in every state. The last chain's output also shared the net of its flop's functional loads, with no buffer before the port.

The next run repairs slew and capacitance with the test inputs free, puts a buffer before every scan output, and repairs hold in shift with a margin of 20 ps in place of 10.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 06
     - This run
   * - Hold slack, shift, fast
     - -26.2 ps
     - -0.4 ps
   * - Endpoints missing hold in shift, fast
     - 27
     - 1
   * - Pins over the slew limit
     - 11 (0.325 ns)
     - 16 (0.391 ns)
   * - Ports without a buffer
     - 2
     - 1
   * - Setup slack, functional, slow
     - +21.1 ps
     - +27.7 ps
   * - Hold slack, functional, fast
     - +8.3 ps
     - +8.5 ps
   * - clk_dsp mean latency, slow
     - 268 ps
     - 294 ps
   * - clk_dsp skew
     - 19.2 ps
     - 17.6 ps
   * - Clock-pin slew, typical
     - 27.9 ps
     - 27.3 ps

The clock checks passed again, 22 of 22.
