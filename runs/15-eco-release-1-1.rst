Release 1.1 as a functional ECO
===============================

These runs built release 1.1 on the routed database of release 1.0 (layout run 14, the build of sign-off runs 05 and 06) with the scripts in ``eco/``. Each run starts again from that database, so every row of the run table for ECO runs A to E describes the whole ECO, not a step on the one before. The patched RTL synthesizes to 50,076 cells, against 44,855 for release 1.0, and the estimator alone to 2,399 cells (``make eco-estimator-size``), inside the plan's 1,000 to 3,000.

ECO run A: new cells dropped at their neighbours' mean
------------------------------------------------------

The first layout put each new cell at the mean place of the cells on its nets and legalized the new cells with the release cells locked, then hung each new flop on the nearest leaf of its clock's tree. Two faults showed at global route:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 2246 cell(s) moved over 12 rows, u_preamble_estimator.cordic_x\[8\]$_DFFE_PP_ by 31.5 um
   eco changes: 5428 cells added, 376 removed, 0 resized, 291 moved
   0.00  444.71 ^ u_preamble_estimator.period_estimate[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The legalizer moves cells that are LOCKED or FIRM, so 291 release cells moved by a site or two. The 453 estimator flops on a few existing leaf nets loaded them until those leaves reached 444 ps, 154 ps past the regional plan. The release cells are now held FIRM through every repair and legalization of the ECO, which moved none in the later runs, and the new flops get leaf buffers of their own (``hang_new_flops``): groups of at most 16 beside the nearest existing leaf buffer, with its master and its parent net, so that they see the latency of their neighbours.

ECO run B: the estimator packed beside the capture writer
---------------------------------------------------------

With its own 58 leaf buffers the layout reached global route at -32.2 ps, but the estimator's 2,400 cells had filled every free site beside the capture writer, and detailed routing did not converge: its violation count went from 1,690 to 1,216 and back up to 1,276 over its iterations (the router's lines are in ``tools/excerpts/15-eco-release-1-1.txt``). The run was stopped at the twentieth iteration. The ECO now spreads the new cells by incremental global placement at the flow's density of 0.60, with every release cell held fixed, before it legalizes them. Global routing then left an overflow of 3 that its own passes removed, and detailed routing finished with no violation in one call.

ECO run C: routed and timed, but not equal to the RTL
-----------------------------------------------------

Run C routed with no violation, met timing on sign-off's parasitics and passed the frozen table, the clock figures, DRC and LVS in sign-off run 08. The equivalence and register checks and the gate simulation of that run failed on 147 registers. The project's new two-step proof (the equivalence job with ``EQUIV_SYNTH``, ``make eco-equiv``) proved the patched synthesis equal to the RTL in 30 s and found the layout different from it in 7 s:

.. code-block:: text

   Found difference for PO: u_command_handshake.cfg_freq_preload[7]$_DFFE_PP_:data (index 0)
   diagnosis: suspect: _051897_ (AO32x1_ASAP7_75t_R) net _013131_

The cone comparison had taken nets of the release synthesis netlist by name, and the release flow's inverting rebuffers had left some of those names on nets of the other polarity (``_012951_`` carried the register's QN there, where synthesis had its Q). Two more causes showed once that was mended: a net taken on a chance match of the random patterns, and endpoints whose change the patterns never met (an address decode of a new register, an unreachable state code).

ECO runs D and E: every taken net proved
----------------------------------------

The cone comparison now reads the routed database's netlist, takes a net only after both cones agree on every value of their joint leaves (at most 18, else the net is built anew), and leans a fifth of its patterns each to ones and zeros by 7/8 and 31/32. ``eco/find_forced.sh`` builds the patch, proves it register by register against the patched synthesis and adds each endpoint that still differs to ``eco/forced_endpoints.txt``, which the patch rebuilds whole: 7, 15 and 4 endpoints in three rounds, then a proof. Run E is the result, built by ``make eco`` from commit 38cb566.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run E
   * - Endpoints rebuilt (of 19,970)
     - 1,244
     - 1,318, 32 of them whole
   * - Cells added, removed, resized, moved
     - 4,102, 379, 0, 0
     - 4,485, 513, 0, 0
   * - New flops, leaf clock buffers
     - 580, 60
     - 580, 61
   * - Nets taken from the layout
     - 327
     - 329, each proved
   * - Worst setup, slow, flow's extraction
     - +14.3 ps
     - +14.3 ps
   * - Worst hold, fast, flow's extraction
     - +11.2 ps
     - +12.4 ps
   * - Detailed routing violations
     - 0
     - 0
   * - Layout against the patched RTL
     - not equal (147 registers)
     - equal, both steps

Sign-off run 09 counted 7,189 nets rerouted against the release database. The worst setup path is the same before and after the ECO: the trellis detector's add-compare-select from ``path_metric[0]`` to ``reliability[24]``, at +19.6 ps in sign-off runs 05 and 09. The estimator has 3 endpoints among the hundred worst of run 09, and the worst hold, +8.0 ps in shift mode at the fast corner against +7.5 ps in run 05, is in release logic (``runs/paths_signoff_05.rst``, ``runs/paths_signoff_09.rst``).

The ECO moves no macro, pin, power strap, trunk buffer or regional gate, and no release cell; the 513 removed cells are the release cones that the new ones replaced, listed by unit in ``signoff/blesbok_itr_eco_frozen.toml``. The 580 new flops are 453 in the estimator (capture gate), 63 in the command and status handshakes (13 and 50, control gate) and 64 in the register file on ``clk_fab``. Each went into its own clock's chains beside its nearest chain flop, and the scan shift passed on all eight chains. Not checked in these runs: the shift-mode hold of the new flops on the flow's extraction (sign-off judges it), and whether the estimator's placement is the best for its timing, since the worst paths of run E lie in release logic.
