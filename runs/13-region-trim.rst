Regions trimmed to the plan on extracted wires
==============================================

This run added to run 12 the regional trim of the ECO stage (commit e933bdd). On the extracted wires the stage found three regions more than 3 ps off the plan, with capture 12 ps early, and gave each gate's root buffer the master that brought its region nearest 290 ps:

.. code-block:: text

   clock region u_cg_capture: root BUFx24_ASAP7_75t_R, register mean 299.9 ps against 304.5 ps
   clock region u_cg_filters: root BUFx10_ASAP7_75t_R, register mean 304.1 ps against 304.5 ps
   clock region u_cg_output: root BUFx8_ASAP7_75t_R, register mean 303.7 ps against 304.5 ps
   SRAM clocks: 7 delay buffers changed

The targets carry the 5% clock derate (290 ps times 1.05). Capture stayed 4.5 ps short, at the slowest root master. The stage then repaired timing, added 183 cells and routed the changes with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - This run
   * - Regions, flow's extraction, no derate
     - 270.7 to 292.2 ps
     - 278.3 to 294.7 ps
   * - Regions, sign-off's parasitics, no derate
     - 
     - 279.2 to 305.0 ps
   * - Capture region mean, sign-off's parasitics
     - 
     - 287.1 ps
   * - Worst setup, flow's extraction, slow
     - +8.9 ps
     - +8.4 ps
   * - Setup slack, sign-off, functional, slow
     - 
     - +14.2 ps
   * - Hold slack, sign-off, fast, functional / shift
     - 
     - +14.8 / +11.1 ps
   * - Cells, final
     - 52,011
     - 51,998

Sign-off's electrical, slack and clock checks passed (a run with ``--only slack,clocks,electrical``). With sign-off's parasitics every ``clk_dsp`` sink lies within 20 ps of the plan. The latest are the SRAM clock pins of output bank 4 at 305.0 ps and of capture at 301.6 ps, about 10 ps later than the flow's extraction reads them, as run 10 explained. The skew is 27.1 ps and the insertion with the derate 320.3 ps.
