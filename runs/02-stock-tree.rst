Stock clock tree at soft-output depth 32
========================================

The first run after the soft-output depth was raised from 24 to 32 resynthesized the RTL of commit ff23a69 and ran the unchanged stages up to the clock tree. Synthesis gave 47,603 cells, of which 8,184 are registers, and the outline grew to a core of 195.64 by 274.05 um. Placement met the clock with +15.5 ps at the slow corner.

The tree met its skew bound (286 to 303 ps of latency and 16 ps of skew by the tree builder's own count), but it reported 268 ps of slew at the SRAM clock pins of the far columns (the excerpt is in ``tools/excerpts/02-stock-tree.txt``). A listing of the SRAM clock nets showed where it came from:

.. code-block:: text

   u_output_buffer.u_bank_4.u_macro   clk  drv clkbuf_leaf_1__010163_  BUFx16f_ASAP7_75t_L  at 88.9 170.6  slew 202.6

Each SRAM had a leaf buffer of its own, but every such buffer stood west of the array, because the channels between the macro columns hold no rows. The leaf for a bank in the east column drove about 92 um of minimum-width wire into a 25 fF clock pin, so the edge at the pin was a slow RC ramp. A stronger buffer alone does not help, since the wire resistance sets the slew.

The fix is in the next run: each SRAM clock pin gets a dedicated BUFx24 driver at the west face of the array, at the pin's height, and the net from it gets a wide non-default rule on the upper metals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 24 (earlier run)
     - This run
   * - Cells after synthesis
     - 43,436
     - 47,603
   * - Worst setup slack after placement, slow
     - +20.3 ps
     - +15.5 ps
   * - Worst setup slack after the tree, slow
     - +15.4 ps
     - +15.3 ps
   * - Worst hold slack after the tree, fast
     - +10.3 ps
     - +10.0 ps
   * - Worst SRAM clock-pin slew, slow
     - 270 ps
     - 268 ps

Not checked: the typical corner, which is where sign-off measures clock-pin slew, was not loaded in the flow.
