Release 1.3 layout
==================

Release 1.3 is a functional ECO on the final database of release 1.2 (layout run LP-G): the fix of the command completion, then the spare cells. ``make r13`` runs it from the release 1.2 build in ``build/lp/flow/final``, which was rebuilt from the checkout for these runs with its final DEF byte for byte as before (sha256 7e1c13a7...bdc3df). Slacks below are the flow's own, on its own extraction, setup at the slow corner and hold at the fast corner.

R13-A: the fix
--------------

Synthesis of release 1.2's RTL with its recorded operator choices gave release 1.2's netlist again, byte for byte, and the patched RTL then gave 49,570 cells against 49,459. The cone comparison found 21 endpoints that differ: 11 in the AHB slave, 5 in the register file, 3 in the status handshake and 2 in the command handshake, with 5 new flops and 126 new gates, and took 124 nets from the release logic. The exhaustive check refuted two matches that the random patterns had found, and seven were too wide for it, which the register-by-register proof of the final layout covers. No endpoint had to be forced.

.. code-block:: text

   eco: 5 new flops, 126 new gates, 11 endpoints, 0 removed flops
   eco: swept 48 cells of dead logic
   eco: 5 leaf clock buffers for the new flops
   eco: stitched 5 new flops into their chains
   eco: destroyed the wires of 206 changed nets
   eco changes: 157 cells added, 48 removed, 0 resized, 0 moved (fill not counted)
   detailed route call 1: 0 violations
   stage summary 3_repair: 57420 cells, 8321 um2, slow setup 23.3 ps (total 0.0) hold 44.2 ps, fast setup 234.2 ps (total 0.0) hold 16.1 ps
   routed ECO: 0 kinds of failure

The routed repair found nothing to repair.

R13-T: spare trial on release 1.2
---------------------------------

Before the spares went into the release 1.3 layout, the spare stage ran on a copy of release 1.2's final database (``build/r13trial``, outside the make targets), to see how each check treats the spare flops, which have no counterpart in synthesis and no clock.

.. code-block:: text

   spares: control and handshake cells centred at 29.7 165.5 um
   spares: 0 of 832 spares moved by legalization, 857 fill cells taken out
       Completing 100% with 132 violations.
       ...
       Completing 100% with 0 violations.
   spares: 52 groups, 832 cells, 97.0 um2, tie fanout at most 16, 11 s

The router needed five passes for the tie nets, and ended clean. The sign-off command then judged the copy with a configuration that differed from release 1.2's only in its layout folder and in a frozen table against release 1.2's final layout that keeps ports, placement, pins, pin order, outline and M8 and M9, with ``cells_added`` at most 832 (``--only size,structure,equiv,rtl,frozen,placement,crossings,sdc,constrained,exceptions,slack,goals``, 25 minutes).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - size, placement, structure
     - Passed, with release 1.2's list of unread inputs alone
   * - frozen
     - 7 of 7 passed: 832 cells added, none removed, resized or moved, 161 nets rerouted
   * - equiv, rtl
     - Passed; equiv left no open point, rtl rested 1,216 of 28,753 points on random runs
   * - crossings, sdc, exceptions
     - Passed
   * - constrained
     - 19 of 19 passed
   * - slack
     - 42 of 42 passed, setup +32.2 ps at SS and hold +15.9 ps at FF, as release 1.2
   * - goals
     - ``cells_added`` held; the power and bench goals failed because the run measured neither

The project's checks on the copy: the two-step proof with release 1.2's synthesis passed, with 8,812 registers paired and the 104 spare flops unpaired in the layout. The one-step proof against the RTL passed. ``check_setup -unconstrained_endpoints`` on the copy listed 8 endpoints, the scan data inputs that CI's placement check leaves out, and no spare pin, and the placement checks found no fault. A plain ``check_setup`` listed the 104 spare clock pins as unclocked register pins. ``scripts/check_spares.py`` passed on the copy's DEF and ``tests/spares/run.sh`` saw it fail on all five damaged copies.

R13-B: spares, scan-shift hold and final
----------------------------------------

The spare stage then ran on R13-A's database, followed by the release flow's scan-shift hold stage and the final stage.

.. code-block:: text

   spares: 0 of 832 spares moved by legalization, 855 fill cells taken out
   stage summary 4_spares: 58148 cells, 8413 um2, slow setup 23.3 ps (total 0.0) hold 44.2 ps, fast setup 234.2 ps (total 0.0) hold 16.1 ps
   routed design: shift hold at the slow corner 44.2 ps
   routed design: shift hold at the fast corner 16.1 ps
   eco changes: 989 cells added, 48 removed, 0 resized, 0 moved (fill not counted)
   eco: wrote the frozen table with 2 groups of removed cells

The shift stage found both corners above its 10 ps margin and changed nothing. The frozen table lists 47 removed cells of the AHB slave and 1 of the status handshake. The final DEF has sha256 ce6623cf...e48e3e, and a second run of the spare stage after a comment edit gave it again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (LP-G)
     - Release 1.3 (R13-B)
   * - Placed cells (flow count), cell area
     - 57,311, 8,308 um2
     - 58,148, 8,413 um2
   * - Cells added, removed, resized, moved
     - 
     - 989 (157 of the fix, 832 spares), 48, 0, 0
   * - Setup SS, hold FF, functional
     - +23.3 ps, +17.0 ps
     - +23.3 ps, +16.1 ps
   * - Shift hold SS, FF
     - 44.2 ps, 17.0 ps
     - 44.2 ps, 16.1 ps

Sign-off run 17 judged this layout (:doc:`signoff`).
