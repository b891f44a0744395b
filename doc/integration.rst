Integration notes
=================

Blesbok-ITR is delivered as one hard block, ``blesbok_itr``, with its GDS, LEF, Liberty timing views for the slow and fast corners, the routed netlist, SPEF and the SDC of each mode. The SoC carries two copies, one per actuator, each abutting the read-channel spine on its west edge. This page lists what you need to place, connect and time the block at the SoC top.

Placement and pins
------------------

Every signal pin is on the west edge, in the spine's order from north to south: the sample group, the LLR group, the AHB group, then the test ports. Each bus runs in ascending bit order from north. Clock and reset pins sit inside their own group. Keep the spine's wires in the same order, so that no bus crosses another at the boundary.

The block's supply pins are its M9 straps (VDD and VSS). The block routes signals on M1 to M7 and uses M8 and M9 for power only, so the SoC can route over the block on M8 and M9 only where it keeps clear of those straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Notes
   * - ``clk_dsp``
     - 1.125 GHz
     - From the SoC PLL. The block's own trunk and regional gates give at most 350 ps of insertion delay, and the LLR stream is timed against the mean arrival at the port registers
   * - ``clk_fe``
     - up to 250 MHz
     - Forwarded with the sample bus. The sample inputs are timed at the pin against this clock, with 0.2 ns minimum and 1.8 ns maximum input delay
   * - ``clk_fab``
     - 300 MHz
     - Fabric clock. The AHB ports and ``irq`` have 1.5 ns of external delay against the mean arrival at the registers

The three clocks are asynchronous to each other, and every crossing is inside the block. In scan shift mode all three clocks run at 100 MHz.

Resets
------

``rst_fe_n``, ``rst_dsp_n`` and ``rst_fab_n`` are active low and may be asserted and released at any time, each on its own. The block synchronizes each one. The effect of each reset alone is given in :doc:`interface` (Resets).

Test
----

Hold ``scan_en`` and ``scan_mode`` low in functional mode. In shift mode, drive them high and shift eight chains through ``scan_in[7:0]`` and ``scan_out[7:0]``: chain 0 on ``clk_fe``, chain 1 on ``clk_fab`` and chains 2 to 7 on ``clk_dsp``. Scan mode holds every synchronized reset inactive and every SRAM disabled.
