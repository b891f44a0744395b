Layout of the reset fix, judged by the per-sink clock check
============================================================

This layout was built from the RTL of 0ea060e, in which the AHB slave takes the fabric reset only from the end of its synchronizer, with the flow of f55e17d, whose scan stitch searches a few gates into a flop's D cone for a foreign source. Synthesis gave 44,839 cells and the placed design 51,822. Sign-off runs 03 and 04 judged it. The flow of 0b6f467 rebuilt the same final DEF, and the figures below come from that rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - This run
   * - Cells (synthesis, final)
     - 45,838, 53,050
     - 44,839, 51,822
   * - Worst setup, flow's extraction, slow
     - 
     - +27.3 ps
   * - Worst hold, flow's extraction, fast
     - 
     - +9.7 ps
   * - Setup slack, sign-off, functional, slow
     - +17.5 ps
     - +34.6 ps
   * - Hold slack, sign-off, functional / shift, fast
     - +15.7 / +0.3 ps
     - +8.1 / +10.5 ps
   * - Global route overflow beyond real capacity, router violations
     - 0, 0
     - 0, 0

The clock-figure script of that time passed this layout, because it judged each region's mean. Run again with the check on every sink and with sign-off's parasitics, it fails the capture region:

.. code-block:: text

   region     gate            sinks       min      mean       max  late max      plan  result
   capture    u_cg_capture      917     281.3     290.4     316.1     332.0       290  FAIL -8.7 to +26.1 ps off plan
   output     u_cg_output       766     283.0     289.6     306.6     321.9       290  PASS

   5 sinks lie more than 20 ps off the plan:
     capture       316.1 ps  u_capture_buffer.u_bank_8.u_macro/clk
     capture       315.4 ps  u_capture_buffer.u_bank_3.u_macro/clk
     capture       315.3 ps  u_capture_buffer.u_bank_1.u_macro/clk

All five are SRAM clock pins. Each SRAM's delay buffers had been added in steps of about 30 ps whenever its macro was more than 10 ps early, so a macro 11 ps early ended some 20 ps late. Bank 1, for example, reads 239.3 ps at its leaf, 268.8 ps after its one ``BUFx2`` delay buffer and 308.3 ps at the pin in the flow's extraction.

Sign-off's extraction reads the SRAM clock pins about 10 ps later than the flow's, while the registers agree within a picosecond or two. The difference is in the long M6 run of each SRAM clock net. The GDS draws it 0.16 um wide, as the non-default rule sets, and the flow's extraction gives it about 3.4 ohm/um, but sign-off's gives the 79.4 um run of bank 8 943 ohm, the rate of a minimum-width M6 wire. Sign-off's reading is the pessimistic one here, and the project's clock checks take it.

The next run gives each delay buffer the drive and flavor that leaves its macro nearest its region's register mean.
