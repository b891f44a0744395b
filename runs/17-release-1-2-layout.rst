Release 1.2 layout
==================

Release 1.2 is a new layout of the release 1.2 sources by the release flow's stages, with 26 clock gates below the regional gates: fifteen SRAM bank gates, the coefficient SRAM's write gate and ten group gates. Five runs decided how the clock tree and the router treat them. Runs LP-A to LP-C took a copy of the RTL from before the last change to the patch (42 estimator flops still behind the estimator's gate), and LP-D and LP-E the RTL of 466ecea.

LP-A: group registers ahead of their regions
--------------------------------------------

The first run placed each group gate at the centre of its registers, built the tree, and then moved each gate up its region's tree, or put a delay buffer ahead of it, until its registers met the plan's 304.5 ps (290 ps with the 5% derate) on placement parasitics. It routed clean, but on the extracted wires the groups came out 10 to 30 ps ahead of the rest of their regions, and the regional trim, which sets each region's mean, left the capture region outside the band:

.. code-block:: text

   capture    u_cg_capture     1380     269.4     290.1     316.0     331.8       290  FAIL -20.6 to +26.0 ps off plan
   u_sample_fifo_read.u_group_gate_word.u_icg       130  269.4  273.4  275.4
   u_command_handshake.u_group_gate_shadows.u_icg   344  270.3  275.7  279.8
   u_replay_reader (region)                         193  304.7  312.2  316.0

The placement estimate and the extraction disagree by region and by branch, so the flow now balances each group gate against the mean of its region's ungated registers rather than against the plan, at the tree, at global routing and again on the extracted wires before the regional trim. The trim then moves a whole region, groups included.

LP-B: a conflict between two SRAM clock wires
---------------------------------------------

The next runs left one violation after three calls of the detailed router, each time at the same place, a spacing violation on M6 at (93.93, 85.63) um between the wide clock wires of the capture SRAMs in the first and third columns of the south row (``u_capture_buffer.u_bank_5`` and ``u_bank_7``; the router's report is in ``tools/excerpts/17-release-1-2-layout.txt``). The global route took bank 7's wire up on M7 at x 92.9 to 93.5 um, in the strip between the drivers and the array, and then east on M6 along the row of the clock pins, past bank 5's pin at x 94.0 um. In release 1.0 the same wire climbs at x 94.0 um, over the macro. Removing the two nets' wires between calls, and then also routing the two nets globally again, met the same conflict each time.

LP-C: the SRAM clock nets routed again
--------------------------------------

Where a call leaves a conflict between SRAM clock wires, the routing stage now routes every SRAM clock net globally again with M7 kept out of the strip between the drivers and the array, and routes the design afresh. The second call then closed with no violation. On the extracted wires every region lay within the plan (278.2 to 302.5 ps, skew 25.5 ps), and sign-off's power check on that layout read 99.1 mW, 17.3 mW of it outside the macros.

LP-D: every region late
-----------------------

With the final RTL, the tree builder came out with every region at 337 to 350 ps with the derate at the tree stage, against 312 ps in release 1.0, and the trunk reached the gates 23 to 30 ps later than in LP-C. The builder balances a region against the subtree behind each gate inside it, the capture region set the trunk, and every other region was delayed to match. The routed repair's trim took every region's root buffer to its fastest master and still left them 21 to 31 ps late, and three regions failed the band:

.. code-block:: text

   output     u_cg_output       771     300.5     308.5     311.9     327.5       290  FAIL +10.5 to +21.9 ps off plan
   control    u_cg_control      582     301.1     311.0     315.7     331.5       290  FAIL +11.1 to +25.7 ps off plan
   free       u_cg_free          15     312.0     313.9     315.3     331.1       290  FAIL +22.0 to +25.3 ps off plan

Building the tree with the group gates disconnected, and their own trees afterwards, made the regions fast but left the groups 20 to 60 ps late even with their gates at the top of their regions' trees, because a gate and the root of its own tree add about 75 ps that a region of similar size does not have. That was dropped.

LP-E: the upper levels of the tree in SLVT
------------------------------------------

The tree stage now measures the register mean after the gates are hung, and where it starts more than 15 ps later than the plan, takes the clock buffers nearest the root to SLVT, a twentieth of the tree at a time, until the mean is within 5 ps. Swapping the upper levels moves every sink below them alike. On this netlist it took 180 of 419 buffers and brought the mean from +38.2 to +2.6 ps. Detailed routing met one SRAM clock conflict (output bank 4) and the reroute closed it in the second call. Release 1.0, whose tree starts 7.5 ps late, is untouched, and it and release 1.1 rebuilt byte for byte.

.. code-block:: text

   clock tree: register mean +38.2 ps off the plan
   clock tree: 180 of 419 buffers taken to SLVT, register mean now +2.6 ps off the plan
   capture    u_cg_capture     1380     276.2     291.2     299.5     314.5       290  PASS
   control    u_cg_control      582     277.6     290.0     293.8     308.5       290  PASS
   PASS skew: 24.4 ps from 290.1 ps at u_capture_buffer.u_bank_3.u_macro/clk, limit 80 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - LP-A
     - LP-C
     - LP-D
     - LP-E
   * - Sinks against the plan, extracted, no derate
     - 269.4 to 316.0 ps
     - 278.2 to 302.5 ps
     - 290.6 to 315.7 ps
     - 276.2 to 299.5 ps
   * - Regions in the band
     - 5 of 6
     - 6 of 6
     - 3 of 6
     - 6 of 6
   * - Skew, with derate
     - 49.0 ps
     - 25.5 ps
     - 26.4 ps
     - 24.4 ps
   * - Router violations after the last call
     - 0
     - 0
     - 0
     - 0
   * - Setup, hold at the routed repair
     - not recorded
     - +26.9 ps, +16.9 ps
     - +16.4 ps, +17.6 ps
     - +15.1 ps, +16.8 ps
   * - Cells, area
     - 
     - 56,888, 8,273 um2
     - 57,274, 8,300 um2
     - 57,581, 8,342 um2

The clock figures are those of ``scripts/clock_figures.tcl`` on each final database with its own extraction. Sign-off's judgement of LP-E is in :doc:`signoff` (run 12). Its register check then sent the skid buffer's two last flags back to the region clock (2694920), and LP-F built that RTL with the same flow: 168 of 423 buffers taken to SLVT (+37.7 to +4.8 ps), detailed routing clean in the first call, +23.3 ps of setup and +17.0 ps of hold at the routed repair, and every sink within the plan (271.7 to 302.1 ps, skew 31.9 ps, insertion 317.2 ps). Its routed repair put a CKINVDCx16 into scan chain 6, which the chain traces then learned to pass through (214f6ae); the shift passed all eight chains.

LP-G: hold repair in scan shift on the routed layout
----------------------------------------------------

Sign-off run 13 judged LP-F's layout and found one endpoint under shift hold at the fast corner: ``scan_in[6]`` to ``u_timing_loop.ideal_table[22][2]/SI`` at -1.9 ps. The routed repair reads the functional constraints, which give the scan inputs no hold check, so those paths had last been repaired at the clock tree stage, on the placement estimate and with the 20 ps shift margin. Opened with the shift constraints and extracted, the flow read that path at +1.4 ps and ``scan_in[7]``'s first flop at +6.8 ps. The input's delay is referred to a ``clk_dsp`` register of the capture region, whose clock arrives about 23 ps before that of the detector region's flop at the end of the path, and the 8 ps hold uncertainty comes on top.

LP-G (commit 39699b2) adds a stage between the routed repair and the final stage, ``flow/shift_eco.tcl``, which only release 1.2's make calls run: it opens ``12_eco.odb`` with the shift constraints alone, extracts the wires, and where a corner's worst shift hold is under the 10 ps margin, locks every placed cell, repairs hold, legalizes the new cells, fills, and routes the changed nets incrementally. LP-G starts from LP-F's routed database, so every earlier stage is LP-F's.

.. code-block:: text

   routed design: shift hold at the slow corner 18.1 ps
   routed design: shift hold at the fast corner 1.4 ps
   detailed route call 1: 0 violations
   after repair: shift hold at the slow corner 44.2 ps
   after repair: shift hold at the fast corner 17.0 ps

The repair found three endpoints under the margin and inserted 17 hold buffers (the repair's own lines are in ``tools/excerpts/17-release-1-2-layout.txt``). The stage took under a minute. The design has 57,311 cells and 8,308 um2 (17 more cells and 1 um2), the abstract LEF is unchanged, and the two timing models are renewed. Release 1.0's final DEF and views rebuilt byte for byte with the final stage's new input variable; release 1.1 does not use that stage. Sign-off run 14 then passed shift hold at +16.8 ps, with the functional figures of LP-F unchanged (setup +32.2 ps, hold +15.9 ps, 99.33 mW), and every project check passed on LP-G: every sink 270.6 to 306.0 ps, skew 37.1 ps, insertion 321.3 ps, every gate enable met (91.2 ps at worst), the scan shift through all eight chains, and the power split (SRAM clock pins 0.543 mW).
