Layout of the renumbered hard paths, signed off
===============================================

This run used the RTL of commit 17c3566, whose only change numbers the soft-output exchange's hard-path bits from 0 (see :doc:`register-comparison`), and the flow of e933bdd. The synthesized netlist was the same as before but for the names of the 432 hard-path registers. The names alone moved the placement, so the layout differs from that of run 13, and the ECO stage trimmed four regions this time:

.. code-block:: text

   routed design: 4 regions off the plan, 3 SRAM clock pins off their region's mean
   clock region u_cg_capture: root BUFx24_ASAP7_75t_R, register mean 303.0 ps against 304.5 ps
   clock region u_cg_filters: root BUFx16f_ASAP7_75t_R, register mean 304.1 ps against 304.5 ps
   clock region u_cg_detector: root BUFx16f_ASAP7_75t_R, register mean 303.9 ps against 304.5 ps
   clock region u_cg_output: root BUFx8_ASAP7_75t_R, register mean 305.7 ps against 304.5 ps

Routing closed in one call at both routing stages, and sign-off run 05 passed on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - This run
   * - Worst setup, flow's extraction, slow
     - +8.4 ps
     - +14.3 ps
   * - Setup slack, sign-off, functional, slow
     - +14.2 ps
     - +19.6 ps
   * - Hold slack, sign-off, fast, functional / shift
     - +14.8 / +11.1 ps
     - +9.9 / +7.5 ps
   * - Regions, sign-off's parasitics, no derate
     - 279.2 to 305.0 ps
     - 283.2 to 307.5 ps
   * - Region means, sign-off's parasitics
     - 287.1 to 289.9 ps
     - 288.4 to 291.0 ps
   * - Cells, final (flow's count, no taps or fill)
     - 51,998
     - 51,968
   * - Standard-cell area
     - 7,659 um2
     - 7,659 um2

The latest sink is the SRAM clock pin of output bank 4 at 307.5 ps, 2.5 ps inside the limit, in sign-off's reading of the SRAM clock runs. In the flow's reading it lies about 10 ps earlier.
