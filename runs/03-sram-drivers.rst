SRAM clock drivers with a wide rule down to M4
==============================================

This run placed a BUFx24 driver for each of the fifteen 256x128 SRAMs at the west face of the array, at the height of the macro's clock pin, and gave the driver's net a non-default rule of five times the width and twice the spacing on M4 to M7. A hook kept these nets on M6 and M7. Delay buffers ahead of each driver then brought the macros to the registers' mean latency, because the tree builder priced the wide wires as narrow ones and clocked the macros about 50 ps early. The flow was that of commit 5a61d70, with routing stages that were committed later, on the RTL of ff23a69.

At the clock tree the SRAM slew was fixed:

.. code-block:: text

   SRAM clock round 0: 12 delay buffers added, register mean 298.6 ps
   SRAM clock round 1: 4 delay buffers added, register mean 298.6 ps
   clock region u_cg_output     766 pins, latency 289.6 to 304.9 ps, mean 294.6 ps, slew up to 53.0 ps
   clock clk_dsp 6502 pins, insertion 288.4 to 313.2 ps, skew 24.8 ps

Two faults showed up later. On the global routes, three south-row SRAMs were back at 95 to 126 ps, because the router took their runs onto thin M2 for 20 um or more along the empty gap between macro rows. Obstructions on M2 and M3 over the two gaps brought the worst one down to 70 ps on the global-route estimate.

Detailed routing then did not close. The router spent up to a minute on each wide SRAM clock net, and after six minutes it still left 22 violations, nearly all at the SRAM clock pins on M4, where the wide rule met the dense 0.024 um pins on the macro edge, and a few on M6 between the wires of neighbouring drivers (``tools/excerpts/03-sram-drivers.txt``). The run was stopped, and the rule was limited to M5, M6 and M7. The short drop to the M4 pin now has the layer's own width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - This run
   * - Worst SRAM clock-pin slew at the tree, slow
     - 268 ps
     - 53 ps
   * - clk_dsp insertion at the tree, slow
     - 300 to 318 ps
     - 288 to 313 ps
   * - Worst setup slack at global route, slow
     - 
     - +12.6 ps
   * - Router violations
     - 
     - 22 (stopped)
