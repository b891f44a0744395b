Wide SRAM clock rule on M5 to M7
================================

With the wide rule limited to M5 to M7 the router reached the SRAM clock pins. This run used the flow of commit d8f1dca without the driver stagger, on the RTL of ff23a69. Detailed routing ended after 64 rounds with two spacing violations on M6, at (88.5, 85.7) and (94.0, 180.5), where the router found more nets than tracks (``tools/excerpts/04-sram-rule-m5.txt``). Both lie beside the drivers. The five drivers of a macro row stood at the same height, so five wide wires with double spacing left the same few tracks of M6. The drivers are now staggered, 1.08 um apart by column.

The extracted routed design already met timing at both corners, and the SRAM clock pins stayed sharp:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (estimate)
     - Routed and extracted
   * - Worst setup slack, slow
     - +9.5 ps
     - +12.0 ps
   * - Worst hold slack, fast
     - +10.7 ps
     - +9.4 ps
   * - clk_dsp insertion, slow
     - 292.5 to 340.6 ps
     - 269.6 to 299.8 ps
   * - clk_dsp skew, slow
     - 48.1 ps
     - 30.1 ps
   * - Worst SRAM clock-pin slew, slow
     - 93.8 ps
     - 43.7 ps

The global-route estimate reads the wide SRAM wires as much slower than extraction does, so the SRAM slew is judged on the extracted design.
