Release 1.4 layout
==================

Release 1.4 is a new layout of release 1.3's RTL, unchanged, on the fixed outline, with the 52 spare groups of release 1.3 placed before global placement. Its starting utilization must come back from about 54.2% to between 52.0% and 53.0% of the core (53,504 um2, with 21,301 um2 of macros), so the standard cells with their spares may take between 6,521 and 7,056 um2.

Area record
-----------

``make r14-area`` takes release 1.3's patched RTL through the release flow's first five stages with release 1.2's synthesis settings (``build/area_1_3``) and splits the scan netlist with ``scripts/area_record.py``. Cells whose names carry no unit (the synthesized logic) are given the unit of the nearest register that they feed. The spares are release 1.3's 52 groups, as its final layout holds them.

.. code-block:: text

   unit                      flops  clock gates    logic  buffers  spares    total
   u_trellis_detector        951.4          0.0   1624.6    168.6     0.0   2744.5
   u_timing_loop             208.1          0.0    460.9     45.1     0.0    714.2
   u_lms_equalizer           191.7          0.0    407.1     49.1     0.0    647.9
   u_fe_sample_port          433.4          0.0    157.1      2.9     0.0    593.4
   u_mmse_interpolator       206.0          0.0    283.0     37.4     0.0    526.3
   u_output_buffer           219.1          2.2    147.5     29.1     0.0    397.9
   u_preamble_estimator      165.2          0.3    192.5     23.5     0.0    381.5
   u_register_file           196.1          0.0    108.4     19.2     0.0    323.7
   u_capture_writer          155.3          0.3     65.6     20.9     0.0    242.0
   u_command_handshake       129.5          0.3     63.9     30.5     0.0    224.2
   u_capture_buffer           54.3          3.0    109.8      8.1     0.0    175.3
   u_sample_fifo_read         54.3          0.3     92.0      6.1     0.0    152.7
   u_replay_reader            70.3          0.0     67.7      9.8     0.0    147.8
   u_llr_packer               60.1          0.0     31.2      8.7     0.0    100.0
   u_status_handshake         53.6          0.3     21.4      1.7     0.0     77.0
   other units and ties (18) 55.1          2.4     77.8     12.6     0.0    147.9
   spare groups                0.0          0.0      0.0      0.0    97.0     97.0
   all                      3203.4          8.9   3910.4    473.3    97.0   7693.2
   area: 49,554 cells, 7,596.2 um2 without the spares (54.01%), 7,693.2 um2 with them (54.19%)

The flops (8,780 scan flops at 0.365 um2) stay, since full scan stays. The recovery must come from the 4,393 um2 of logic, buffers and gates, and about 70% of it lies in the four critical units (detector, timing loop, equalizer, interpolator).

Barred cell classes
~~~~~~~~~~~~~~~~~~~

Release 1.0's synthesis bars the kit flow's stock list: every xp33, xp5 and xp67 size, the x1p5 sizes, and, for reasons of the design, the scan flops, clock gates, DFFHQx4, negative-edge flops, set-reset flops and latches. The script first priced a one-for-one swap of each cell in use for the narrowest barred cell of the same function and flavor, from the kit's LEF widths at a row height of 0.27 um:

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Class
     - Cells that could swap
     - Saving at most (um2)
     - Functions in use, and functions that exist only in this class
   * - xp33
     - 4,808
     - 213.6
     - AOI21, AOI22, INV, NAND2, NAND3, NOR2, NOR3, OAI21, OAI22; only here: A2O1A1I, O2A1O1I, AOI31/32/33, OAI31/32/33 and their three-level forms, AOI222, OAI222
   * - xp5
     - 5,371
     - 231.6
     - AOI21, AOI211, AOI22, AOI221, NAND2, OAI21, OAI22, XOR2, XNOR2; only here: HA, MAJI, OAI211, OAI221, AOI322, O2A1O1I
   * - xp67
     - 336
     - 9.0
     - INV, NAND2, NOR2; only here: AOI31, OAI31 and the HB delay buffers
   * - xp2, xp25, xp75
     - 0
     - 0
     - only here: NAND4, NOR4, NAND5, NOR5, A2O1A1O1I
   * - x1p5
     - 4
     - 0.1
     - NAND2, NOR2 (wider than x1; only a step between x1 and x2)
   * - any class
     - 6,618
     - 267.9
     - each cell at its narrowest barred size

The small inverters are as wide as INVx1 and save nothing by a swap. A swap alone therefore recovers at most 268 um2, well short of the 637 um2 needed to reach 53.0%.

The larger share is a change of form that only the inverting compound gates allow. Every register with a load enable or synchronous reset has a hold multiplexer ahead of D: in the release 1.2 settings an AO32x1 (0.432 um wide, 8,497 in the netlist), fed from QN through an INVx1 (0.162 um; 9,876 inverters in all). An OAI22xp33 (0.324 um) takes QN directly and needs neither the non-inverting gate nor the inverter, 0.270 um narrower per register, about 0.073 um2, or about 620 um2 over the 8,500 registers. Together with the swaps the classes are estimated at about 890 um2.

Measures and where they act
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Measure
     - Acts on
     - Estimate (um2)
     - Order
   * - M1: allow the xp and x1p5 classes in synthesis and in the layout's repair
     - scan netlist
     - 890
     - first
   * - M2: area recovery in synthesis on paths with slack (higher effort or the area goal)
     - scan netlist
     - 60 to 110 (from the trial syntheses below)
     - only if M1 leaves the start above 53.0%
   * - M3: the layout's repair with the same cell list, buffering only where a load needs it
     - placed layout only
     - counted in the placed-area goal
     - always

Trial syntheses
~~~~~~~~~~~~~~~

Each class was then tried in synthesis on its own and together, with the scan netlist area computed from the LEF (every DFFHQNx at its scan twin's area) plus the 97.0 um2 of spares. These trials ran in a scratch folder with release 1.2's synthesis script and only the cell list or the effort changed; release 1.2's settings gave release 1.3's netlist again, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16

   * - Trial
     - Cells
     - Scan netlist with spares (um2)
     - Start
   * - R14-S1: release 1.2's list
     - 49,554
     - 7,693.2
     - 54.19%
   * - R14-S2: xp33 allowed
     - 48,197
     - 6,867.9
     - 52.65%
   * - R14-S3: xp5 allowed
     - 49,838
     - 6,952.2
     - 52.81%
   * - R14-S4: every xp and x1p5 class allowed (M1)
     - 48,022
     - 6,815.7
     - 52.55%
   * - R14-S5: as S4, area goal (M2)
     - 47,254
     - 6,766.8
     - 52.46%
   * - R14-S6: as S4, high effort (M2)
     - 46,367
     - 6,706.4
     - 52.35%

M1 recovers 877.5 um2 against its estimate of about 890 um2; in R14-S4 the netlist holds 9,574 OAI22xp33, 3,626 INVxp33 and 828 INVxp67, and no AO32x1. It brings the start inside the window, so M2 is not taken, as the target asks. The high-effort and area-goal trials stay in this record as the next measures, if the layout's repair should lose the window.

Placed area
~~~~~~~~~~~

Release 1.3's layout adds 725 um2 to its scan netlist and spares (8,418.2 um2 at sign-off run 17 against 7,693.2 um2): port, scan and clock buffers, repair and hold buffers. The narrower cells drive less, so the repair is expected to give some of M1 back on the critical units. The placed recovery is estimated at three quarters of M1's, 650 um2, which sets the goal on the placed cell area at 8,418.2 - 650 = 7,768.2 um2.

R14-A: the layout with every drive class allowed
------------------------------------------------

``make r14`` ran release 1.3's patched RTL through the release flow with release 1.4's settings (commit b1fad1d): the synthesis script of its own with the cell list of ``r14/settings.tcl``, which the layout's repair reads too, and the spare map of release 1.3 placed fixed after scan replacement and before global placement. Synthesis gave 48,038 cells (16 of them macros) against 49,570 with release 1.2's list, the same netlist as trial R14-S4.

.. code-block:: text

   spares: 832 cells in 52 groups, 104 tie nets, 0 faults
   stage summary 5_spares: 48748 cells, 6811 um2
   PASS utilization: 52.6% of the core from 6816 um2 of scan netlist cells and 21301 um2 of macros (plan 53%)
   PASS scan coverage: 8775 of 8775 scan flops on a chain, 104 spare flops off the chains
   PASS spares: every input tied low by its own group, every output open, none on a clock or scan net
   stage summary 8_place_detail: 54427 cells, 7234 um2, slow setup 22.4 ps (total 0.0) hold 27.8 ps, fast setup 220.6 ps (total 0.0) hold 2.4 ps
   clock tree: register mean +33.5 ps off the plan
   clock tree: 108 of 378 buffers taken to SLVT, register mean now +3.5 ps off the plan
   clock clk_dsp 7035 pins, insertion 296.2 to 317.4 ps, skew 21.3 ps
   detailed route call 1: 0 violations
   stage summary 12_eco: 57417 cells, 7496 um2, slow setup 11.6 ps (total 0.0) hold 41.7 ps, fast setup 232.0 ps (total 0.0) hold 17.6 ps
   routed design: shift hold at the fast corner 9.5 ps
   after repair: shift hold at the fast corner 17.6 ps

The floorplan check (the stage's stage-summary area leaves out the 104 tie cells) puts the scan netlist with its spares at 6,816 um2, 52.55% of the core, inside the window at the first measure. Every chain check passed with the 104 spare flops left off the chains, and the spare check passed on the stitched DEF.

The new classes were judged at global and detailed route. Global routing ends with 0 gcell edges short of real tracks, as release 1.2 did, and 344 tracks over the reduced capacity (release 1.2: 216), with at most 4 horizontal and 3 vertical tracks over on one edge (release 1.2: 3 and 3). The detailed router started from 5,708 violations in its first pass (release 1.2: 5,155) and ended with none in its first call; no pin of an xp or x1p5 cell was reported unreachable. The classes were judged together in this one layout, where the final DEF holds 25,392 xp33, 5,252 xp5, 5,040 xp67, 295 xp25, 103 xp2, 5 xp75 and 6 x1p5 cells, which is at least as hard on the router as any class alone. They therefore stay allowed, and none had to be barred again. The smaller cells cost little repair: the layout added 686 um2 from the scan netlist to the final stage (port, scan and clock buffers, repair and hold), against 702 um2 in release 1.2.

The tree came out 33.5 ps later than the plan before its threshold choice (release 1.2: 37.7 ps), and the flow took 108 of its 378 buffers to SLVT (release 1.2: 168 of 423), which left the register mean 3.5 ps off the plan. The threshold choice and the region trims were derived again by the flow for this tree, not copied.

``make r14-congestion-map`` draws the gcell edges that global routing leaves over the reduced capacity, release 1.2 on the left and release 1.4 on the right (``doc/congestion_release_1_4.png``, generated by ``scripts/congestion_map.py`` from the two congestion reports). Both lie in the same narrow strip at about x = 93 um, between y = 78 and 173 um, which the floorplan gives and not the cell classes: 188 edges in release 1.2 (9 of them two tracks over), 300 in release 1.4 (22 two tracks over, 2 three). No edge is over the real capacity in either.

Sign-off run 20 judged this layout under ``signoff/blesbok_itr_r14.toml`` with ``--record`` (SIGNOFF PASS, 30 passed), and ``make r14-checks`` passed every project check on it once the power split accepted the small cells' internal power (below). Its figures are in :doc:`signoff` (run 20).

Area by measure
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Measure
     - Before (um2)
     - After (um2)
     - Recovered (um2)
     - Estimate (um2)
   * - M1 on the scan netlist with spares (floorplan check)
     - 7,693.2 (54.19%)
     - 6,815.7 (52.55%)
     - 877.5
     - 890 (swap 268, hold multiplexers 620)
   * - M2, synthesis area recovery
     - not taken
     - 
     - 
     - 60 to 110
   * - M1 and M3 on the placed cells (sign-off ``cell_area_um2``)
     - 8,418.2 (run 17)
     - 7,502.1 (run 20)
     - 916.1
     - 650 (goal at most 7,768.2)

On the placed cells the logic fell from 3,971.4 to 3,218.0 um2 and the buffers and inverters from 1,137.0 to 974.4 um2; the flops, clock gates and spares are unchanged. The critical units lost area with the rest: the detector's placed cells from 2,907.1 to 2,517.4 um2, the timing loop's from 774.4 to 683.3, the equalizer's from 679.6 to 591.9 and the interpolator's from 554.0 to 502.7 (``make r14-area-placed``). The placed recovery beat its estimate, which held back a quarter of M1 for repair on the narrower cells, because the repair gave none of it back: the layout added 686 um2 from the scan netlist to the final stage, 16 um2 less than release 1.2's.

Timing kept every locked margin: setup +21.0 ps at the slow corner (release 1.3: +32.3 ps), worst in the interpolator's tap products, with 135 endpoints within 25 ps of the worst, all in the detector, interpolator, timing loop, equalizer and gain stage (``runs/paths_signoff_20.rst``); hold +13.5 ps at the fast corner in functional mode and +16.8 ps in shift. Power fell with the area: 97.11 mW on the workload (release 1.3: 99.36) and 15.26 mW outside the macros (17.51).

Checks on the layout
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS insertion: 319.4 ps at u_capture_buffer.u_bank_9.u_macro/clk, limit 350 ps
   PASS skew: 28.5 ps from 290.9 ps at u_capture_buffer.u_bank_4.bank_enable_q$_DFF_P_/CLK, limit 80 ps
   PASS gated_share: 7004 of 7019 clk_dsp flops behind a regional gate (99.8%), limit 85%
   PASS enable u_output_buffer.u_group_gate_skid.u_icg: setup slack 72.3 ps
   PASS slvt_share: 6676 of 57553 cells (11.6%), limit 25%
   PASS utilization: 52.6% of the core from 6816 um2 of scan netlist cells and 21301 um2 of macros (plan 53%)
   PASS scan coverage: 8775 of 8775 scan flops on a chain, 104 spare flops off the chains
   PASS spares: every input tied low by its own group, every output open, none on a clock or scan net
   scan shift: all chains passed
   equivalence: 8817 registers paired, unpaired 0 in synthesis and 104 in the layout, which holds 104 spare flops
   PASS equivalence: placed netlist equals the RTL, through the synthesis netlist
   abstract check: all passed
   PASS power_split target sram_clock: 0.543 mW, at most 1.000 mW

The spare check passed on the stitched DEF and on the final one. The reset run passed on the RTL (2 of 2, with the local gates and sequence flops), which release 1.4 shares with release 1.3.

The power split first failed on the layout: sign-off's per-instance table gives an internal power of -5.8e-15 W for one NOR4xp25 and -5.2e-17 W for one NOR2xp33, which the split took for a damaged file. The kit's tables for some small cells dip below zero at low slew, so the split now accepts a negative internal power and still fails on a negative switching, leakage or total power, with a new damaged case for that (12e8d65).

The four-state reset run on the routed netlist (``make r14-reset-netlist``, new in this release) fails on both seeds, on release 1.4 and on release 1.3 alike (``make r13-reset-netlist``): ``ahb_hreadyout`` and ``ahb_hresp`` stay unknown from an unknown start, because the AHB slave's state register has no reset term of its own and reaches BUS_RESET only through its next-state logic, which a gate-level simulation cannot resolve from unknown values. With that register started in BUS_RESET both netlists pass every check of the run, and a copy with the ``clk_dsp`` reset synchronizer's output cut fails. The miss is listed in the release notes; release 1.4 keeps release 1.3's RTL.

RTL measures for a later release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 reached the window without touching the RTL. The area record points to these RTL measures for a release whose testbench may change; none of them was estimated beyond the figures given here.

- The trellis detector holds 2,382.8 of the 6,815.7 um2 of release 1.4's scan netlist (951.0 um2 of flops, 1,329.9 um2 of logic), about 41% of all logic. Its add-compare-select and survivor logic is the largest single target.
- About 8,500 registers carry a hold multiplexer for their load enable, about 0.087 um2 each after M1 (an OAI22xp33). Registers that load together could hang on a group clock gate instead, as release 1.2's idle groups do, which removes the multiplexer and saves clock power.
