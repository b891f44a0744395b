Physical design
===============

Blesbok-ITR is laid out flat in one rectangular outline whose west edge abuts the read-channel spine. Fifteen 256x128 SRAMs fill the east side in three rows of five, the logic fills the west side, and every signal pin is on the west edge. The layout stages in ``flow/`` find every object by query (macros by cell and bank index, clock gates by instance name, flops by cell), so you can rerun them on a new netlist without editing coordinates.

You build the layout with the make targets of ``flow/flow.mk``. Each stage writes its database and DEF to ``build/flow`` under its own number, and its log to ``build/flow/logs``. A stage runs again only when the content of one of its inputs changes (the database before it, its script, the shared settings, the constraints or a hook), because each stage keeps the checksums of its inputs in ``build/flow/stamps``. A new date alone reruns nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``synth``
     - ``build/flow/synth/synth.v``, synthesized at the slow corner from the files of ``design.json``
   * - ``floorplan``
     - Stages 1 to 4: outline and rows, macros and taps, pins, power grid
   * - ``place``
     - Stages 5 to 8: scan flops, global placement, scan chains, repair and detailed placement
   * - ``cts``
     - Stage 9: SRAM clock drivers, clock trees, repair at both corners and in shift
   * - ``route``
     - Stages 10 and 11: global routing with repair and fill, detailed routing
   * - ``final``
     - Stages 12 and 13: repair on the extracted routed design where anything fails (release 1.2 adds the shift hold repair, ``12_shift_eco``), then ``build/flow/final/blesbok_itr.def``, ``.odb`` and ``.v``
   * - ``gds``
     - ``build/flow/final/blesbok_itr.gds``, the final DEF with the cell layouts merged in
   * - ``image``
     - ``doc/layout.png``, the floorplan drawn from the final DEF, with the cells coloured by clock region
   * - ``views``
     - ``build/views``: the GDS, abstract LEF, a Liberty model and SPEF for each corner, the routed netlist and standalone constraints for each mode. ``views-commit`` copies the small ones into ``views/``

``scripts/check_floorplan.py`` then holds the result to the figures on this page and prints a line for each item. ``flow/README.rst`` lists which stage writes which file.

Floorplan
---------

The outline is the SoC's reserved rectangle, fixed at the RTL freeze: a die of 199.746 by 278.100 um (55,549 um2) with the core 2.16 um inside it on every side. It was sized at the freeze for a starting utilization of 53%, counting the standard cells of the scan netlist and the macros over the core area, with the height 1.4 times the width. The die and core coordinates stand in ``flow/settings.tcl``, and the floorplan stage prints the utilization of each new netlist in that core. Each flop counts at the area of its scan twin, since the flops are swapped after the floorplan. The floorplan check fails when the DEF's die or core differs from the settings, or when the starting utilization moves more than one point from 53%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cells from synthesis (soft-output depth 32)
     - 44,837
   * - Standard-cell area of the scan netlist
     - 7,029 um2
   * - Macro area (fifteen 16.72 x 84.0 um, one 8.36 x 28.0 um)
     - 21,301 um2
   * - Core, width by height
     - 195.426 by 273.780 um (53,504 um2)
   * - Starting utilization
     - 53.0%
   * - Die
     - 199.746 by 278.100 um (55,549 um2)

Macros
------

The SRAM signal pins all sit on the 84 um west edge of the macro (x = 0, M4). The west column therefore faces the logic in R0, and the other four columns stand back to back in pairs, MY then R0, so that the pins of each pair face a shared 10 um channel.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Row (origin y)
     - Column 1
     - Column 2
     - Column 3
     - Column 4
     - Column 5
     - Banks
   * - North (191.67)
     - R0
     - MY
     - R0
     - MY
     - R0
     - capture 0 to 4
   * - Middle (96.92)
     - R0
     - MY
     - R0
     - MY
     - R0
     - output 0 to 4
   * - South (2.16)
     - R0
     - MY
     - R0
     - MY
     - R0
     - capture 5 to 9
   * - Origin x
     - 93.88
     - 110.60
     - 137.32
     - 154.04
     - 180.76
     -

Bank indices rise from west to east. The east column is flush with the core edge, the north and south rows with the core's top and bottom, and the middle row is centred, opposite the LLR pins. The coefficient SRAM stands west of the array at (75.52, 177.67) in R0, 10 um from the west column, with its pins facing the logic.

The logic region is the 91.7 um west of the array. No cell is placed within 4 um of a macro, and every gap narrower than 14 um between macros, or between a macro and the core edge, is blocked for cells because a row that short gets no tap. The gaps between macro rows are 10.8 um, so rows are also cut 7 um above and below each macro.

Each macro row sends about 660 nets west over the west column: the four 128-bit read buses of the other columns, and the write data and address that the banks of a row share. They cross on M6, where a row has about 1,130 tracks free of straps, or about 58% use.

Pins
----

The pin stage writes every signal pin on M4 along the west edge, north to south in the spine's order, with each bus in ascending bit order from north. The pins start 6 um below the north edge and stand 0.672 um apart on the M4 track grid. ``clk_dsp`` sits inside the LLR data bus, between ``llr_data[63]`` and ``llr_data[64]`` (y = 136.72 um), so that its trunk runs straight east to the gate cluster.

.. list-table::
   :header-rows: 1
   :widths: 18 56 10 16

   * - Group
     - Ports, north to south
     - Pins
     - y span (um)
   * - Samples
     - ``clk_fe``, ``rst_fe_n``, ``fe_valid``, ``fe_sector_start``, ``fe_dropout``, ``fe_data[0:127]``
     - 133
     - 271.8 to 183.1
   * - LLR stream
     - ``rst_dsp_n``, ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_data[0:63]``, ``clk_dsp``, ``llr_data[64:127]``
     - 133
     - 182.4 to 93.7
   * - AHB-Lite
     - ``clk_fab``, ``rst_fab_n``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - 96
     - 93.0 to 29.2
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 18
     - 28.5 to 17.1

Each port gets a buffer beside its pin, so that the port registers see one known load.

Power grid
----------

The grid runs from the cell rails to block pins on M9. Signals stay on M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Straps over the logic and the macros, joined to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps over the logic and the macros
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - Straps
   * - M9
     - vertical
     - 1.6
     - 21.6
     - Straps, and the block's VDD and VSS pins

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um, because the default arrays break the kit's via spacing there. The platform gives M8 and M9 no resistance, so the flow sets them to the extraction rules' values (8.4e-3 and 8.9e-3), without which its own drop analysis stops.

The static drop may reach 2% of the supply on each rail, 14 mV at the typical 0.7 V. The macros draw 77 mW (5 mW for each 256x128 SRAM and 2 mW for the coefficient SRAM), and the logic's share follows from the workload's activity. The drop has not been analysed yet, because it needs the routed design and the workload's activity.

Clock plan
----------

``clk_dsp`` enters in the middle of the LLR group and runs as a trunk straight east to a cluster of six clock gates at the middle of the logic region. The cluster is an 8 um square fence at (48.0, 138.9) that holds the five regional gates, the always-enabled gate ``u_cg_free`` and the flop that registers each regional enable. Below each gate a tree spreads over its region. The enable flops, the reset synchronizers and the wake-up synchronizers hang on the tree of ``u_cg_free``, which is balanced to the same latency as the regions.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - Gate
     - Flops
     - SRAM clock pins
   * - Capture
     - ``u_cg_capture``
     - 907
     - 10
   * - Filters
     - ``u_cg_filters``
     - 1,105
     - 1 (coefficient read)
   * - Detector
     - ``u_cg_detector``
     - 3,179
     - 0
   * - Output
     - ``u_cg_output``
     - 761
     - 5
   * - Control
     - ``u_cg_control``
     - 519
     - 0
   * - Ungated branch
     - ``u_cg_free``
     - 15
     - 0

Every region is planned at 290 ps of latency, read as the latest rising arrival at the slow corner with propagated clocks and extracted wires, without the 5% clock derate. The plan is stated and judged in that one reading. Every ``clk_dsp`` flop and SRAM clock pin of a region must lie within 20 ps of the plan, from 270 to 310 ps. With the derate, every ``clk_dsp`` flop and SRAM clock pin must see at most 350 ps, and the skew must stay within 80 ps. Of the 6,486 ``clk_dsp`` flops, 6,471 (99.8%) are behind a regional gate. ``clk_fe`` feeds 1,196 flops in the north-west and ``clk_fab`` feeds 502 flops in the south-west together with the coefficient SRAM's write clock.

SRAM clocks
~~~~~~~~~~~

An SRAM clock pin has 25 fF of load and sits at the top corner of the macro's pin edge, up to 90 um east of the nearest cell row, since the channels between macro columns are too narrow for rows. A tree leaf west of the array drove that pin through 90 um of narrow wire and gave it up to 270 ps of slew, against a limit of 60 ps at the typical corner. The clock tree stage therefore does the following before it builds the trees:

- Each of the fifteen 256x128 SRAMs gets its own ``BUFx24`` driver at the west face of the array, at the height of its clock pin. The five drivers of a macro row stand 1.08 um apart, so that their wires leave on separate tracks.
- The net from the driver to the pin gets a non-default rule of five times the width and twice the spacing on M5, M6 and M7, and the router keeps it on M6 and M7. M4 keeps its own width, because a wide wire there cannot reach the dense pins of the macro edge.
- M2 and M3 are obstructed over the two gaps between macro rows. Without that, the router takes the SRAM clock runs onto thin M2 along the empty gap, which triples their slew.

Each driver is fixed on the first full-length row at or below its staggered height before any legalization, so that later repairs move the cells around it and never the driver. The rows above the output SRAMs' clock pins stop short of the array, and drivers that the legalizer had moved there ended beside each other's wide wires.

The tree builder prices the wide wire as a narrow one and would clock the far macros about 50 ps early. After the tree is built, the stage adds a small buffer ahead of each driver whose macro is more than 10 ps early, round by round. Each buffer moves its macro by about 30 ps, which is too coarse for the plan, so each one then takes the drive and threshold flavor (``BUFx2`` to ``BUFx6f``, RVT to SLVT) that leaves its macro nearest the mean latency of its region's registers. The global routing stage repeats that choice on the routed wires. The coefficient SRAM faces the logic and needs none of this.

Regional trim
~~~~~~~~~~~~~

The tree builder sets no latency target, and its regions came out from 278 to 289 ps on the same netlist, while the placement and global-route estimates read them 10 to 20 ps away from the extracted figures, and not by the same amount in each region. The ECO stage therefore trims the tree on the extracted wires. Each gate drives one root buffer, which takes the master from ``BUFx8`` to ``BUFx24`` and RVT to SLVT that brings the region's register mean nearest the plan. The SRAM delay buffers are then chosen again against the new means, and the stage repairs timing and routes the changed nets. A region counts as off the plan beyond 3 ps, and an SRAM clock pin beyond 5 ps from its region's mean.

Scan
----

After the power grid, every ``DFFHQN`` flop of any threshold flavor is rebuilt as the ``SDFH`` of the same drive under its own name, with ``SE`` on ``scan_en``. The reset synchronizers and reset catch flops use ``DFFASRHQNx1`` and stay off the chains. After global placement the flops are sorted into their clock domains by tracing each clock pin back to its port, ordered in 10 um bands from north to south with the direction alternating, and stitched from ``QN`` to ``SI``. The ``clk_dsp`` order is cut into six equal chains. A synchronizer's first stage, whose ``D`` comes from a flop of another domain, is never left at the end of a chain. ``scan_en`` and ``scan_mode`` get buffer trees of at most 24 loads a buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_fe``
     - 1,193
   * - 1
     - ``clk_fab``
     - 499
   * - 2 to 6
     - ``clk_dsp``
     - 1,081 each
   * - 7
     - ``clk_dsp``
     - 1,077

``SDFH`` has only the inverted output, so each stage inverts the shifted value. A shift simulation must expect the pattern at ``scan_out[k]`` to be inverted once for each flop of chain k.

Results
-------

The figures below come from the flow's own timing of layout run 14 (RTL of commit 17c3566), at the slow corner for setup and the fast corner for hold, in functional mode, with the constraints read again after the tree so that port budgets count from the mean clock arrival. Placement uses ideal clocks and estimated wires, the clock tree stage propagated clocks and estimated wires, global routing the wires of the global routes, and the routed design the flow's extraction. Every path through an SRAM rests on its typical-only view, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Routed
   * - Worst setup slack, slow
     - +19.2 ps
     - +14.7 ps
     - +11.1 ps
     - +14.3 ps
   * - Total negative slack, slow
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack, fast
     - 
     - +10.1 ps
     - +15.7 ps
     - +17.4 ps
   * - Standard cells (no taps or fill)
     - 49,198
     - 51,370
     - 51,784
     - 51,968
   * - Standard-cell area
     - 7,378 um2
     - 7,613 um2
     - 7,644 um2
     - 7,659 um2

The hold repair in shift mode, with its 20 ps margin, adds 1,269 buffers after the clock tree, most of them on the scan paths between neighbouring flops. Global routing leaves no overflow beyond the real capacity (176 gcell edges use part of the 25% reserve), detailed routing leaves no violation, and the design has no antenna violation by the technology LEF's rules. The rows are filled with 90,732 decoupling capacitors and fillers.

Sign-off timing
~~~~~~~~~~~~~~~

Sign-off run 05 passed on this layout, every check included. It extracts the layout afresh and times each mode at each corner on its own.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Sign-off run 05
   * - Setup slack, functional, slow / typical / fast
     - 0 or better
     - +19.6 / +163.3 / +225.3 ps
   * - Hold slack, functional, fast
     - 0 or better
     - +9.9 ps
   * - Hold slack, shift, fast
     - 0 or better
     - +7.5 ps
   * - ``clk_dsp`` mean latency, slow (with derate)
     - 
     - 282.5 ps
   * - ``clk_dsp`` skew
     - 80 ps
     - 15.1 ps
   * - Skew at port registers
     - 30 ps
     - 6.8 ps
   * - Clock-pin slew, typical
     - 60 ps
     - 29.2 ps
   * - Static IR drop, per rail
     - 2%
     - 1.57% (11.0 mV)

The clock-figure script on the same database and sign-off's slow SPEF passed: every region's sinks lie from 283.2 to 307.5 ps against the plan of 290 ps, the skew is 25.5 ps and the insertion delay with the derate 322.9 ps. The critical paths and what limits them are in the record of sign-off run 05 in ``runs/``.

Trunk plan and measured latencies
---------------------------------

This section is the clock hand-off for the SoC top. Every figure in it comes from the layout of run 14 (commit 17c3566), timed with the parasitics that sign-off run 05 extracted, one corner at a time and without derate, by ``scripts/clock_latencies.tcl`` (``make clock-latencies``). Latencies count from the ``clk_dsp``, ``clk_fe`` or ``clk_fab`` pin of the block.

``clk_dsp`` enters the west edge between ``llr_data[63]`` and ``llr_data[64]`` (y = 136.72 um) and runs east on a buffered trunk to the gate cluster, an 8 um square at (48.0, 139.0) um that holds the five regional gates and the always-enabled gate of the ungated branch. The tree builder balances the regions at the gates' outputs, so it delays the trunk to each gate by a different amount: a region with a deeper tree below its gate gets an earlier gate. Every region, the ungated branch included, is planned at 290 ps at the slow corner, and each of its register and SRAM clock pins must lie within 20 ps of that plan.

.. list-table:: ``clk_dsp`` latency by region (ps)
   :header-rows: 1
   :widths: 16 14 8 10 19 19 14

   * - Region
     - Gate
     - Plan, slow
     - Gate clock pin, slow / fast
     - Registers, slow (min, mean, max)
     - Registers, fast (min, mean, max)
     - SRAM clock pins, slow / fast (min to max)
   * - Capture
     - ``u_cg_capture``
     - 290
     - 56.2 / 30.5
     - 283.2, 289.4, 292.6
     - 165.9, 168.6, 172.9
     - 292.7 to 304.9 / 173.4 to 187.0
   * - Filters
     - ``u_cg_filters``
     - 290
     - 126.4 / 72.4
     - 286.4, 289.9, 291.6
     - 164.1, 167.8, 169.8
     - 293.9 / 169.7
   * - Detector
     - ``u_cg_detector``
     - 290
     - 102.6 / 58.2
     - 286.3, 290.8, 294.9
     - 163.9, 169.3, 174.5
     - 
   * - Output
     - ``u_cg_output``
     - 290
     - 98.1 / 55.3
     - 286.5, 290.9, 293.0
     - 162.9, 167.5, 169.7
     - 289.0 to 307.5 / 167.7 to 183.1
   * - Control
     - ``u_cg_control``
     - 290
     - 147.2 / 84.3
     - 285.3, 288.4, 291.3
     - 157.9, 161.5, 164.7
     - 
   * - Ungated branch
     - ``u_cg_free``
     - 290
     - 193.9 / 112.1
     - 288.6, 290.1, 290.8
     - 164.1, 166.1, 167.1
     - 

The registers that launch ``llr_valid``, ``llr_last`` and ``llr_data`` or capture ``llr_ready`` (430 clock pins) see 286.6 to 292.2 ps, 290.8 ps on average, at the slow corner and 162.9 to 168.9 ps, 167.4 ps on average, at the fast corner. The LLR stream's budgets count from that mean, so the decoder's tree must deliver ``clk_dsp`` to its own LLR registers at the same latency, measured from the same source, to within the skew that the SoC allows across the boundary.

The SRAM clock pins are the latest sinks of their regions: with sign-off's extraction they read about 10 ps later than the flow's, because sign-off takes their wide M6 runs at the minimum width (run 10). The clock-figure script judges them in sign-off's reading.

``clk_fe`` and ``clk_fab`` are plain trees from their pins, with no gates:

.. list-table:: ``clk_fe`` and ``clk_fab`` latency (ps)
   :header-rows: 1
   :widths: 20 14 33 33

   * - Clock
     - Sinks
     - Slow (min, mean, max)
     - Fast (min, mean, max)
   * - ``clk_fe``
     - 1,196
     - 120.3, 122.9, 124.3
     - 70.5, 72.7, 74.3
   * - ``clk_fab``
     - 503
     - 128.5, 131.8, 135.4
     - 77.9, 83.1, 85.9

The sample bus is timed at the pin against the forwarded ``clk_fe``, so the front end does not need to balance against this tree. The AHB port's budgets count from the mean ``clk_fab`` arrival at the port registers, so the fabric's tree should reach its side of the port near 132 ps at the slow corner.

Release 1.1: the functional ECO
-------------------------------

Release 1.1 adds the preamble estimator and its registers to the routed database of release 1.0 (layout run 14) without a new layout. ``make eco`` runs it as four stages in ``build/eco/flow``, each saving its database, after the patched RTL is synthesized with the operator choices of the release netlist. The ECO keeps the release floorplan, pins, power grid, clock trunk, regional gates and the place of every release cell. The sign-off's frozen table holds it to that.

The cone comparison (``eco/cone_diff.py``) simulates the patched synthesis netlist and the routed database's netlist with the same random values on every register, port and macro output, and rebuilds each endpoint whose fan-in differs, 1,318 of 19,970. Inside those cones it takes a net from the layout only where the two cones agree on every value of their joint leaves, and the endpoints in ``eco/forced_endpoints.txt``, which the register-by-register proof found different although the patterns did not, are rebuilt whole. The first stage then does the following:

- It builds the 580 new flops as scan flops and the 3,255 new gates, connects the changed endpoints to their new cones, and deletes the 513 release cells that nothing reads any more.
- It puts each new cell at the mean place of its neighbours and spreads the new cells by incremental global placement at the flow's density of 0.60, with every release cell held fixed, then legalizes them. Dropped at the means alone, the estimator's cells packed the gaps beside the capture writer and detailed routing did not converge (``runs/15-eco-release-1-1.rst``).
- It hangs the new flops on their clock's tree in groups of at most 16, each behind a new leaf buffer that copies the master and the parent net of the nearest existing leaf buffer: 61 buffers, on the capture and control gates and on ``clk_fab``.
- It stitches each new flop into its clock's chains after its nearest chain flop.
- It repairs slew, setup and hold in both modes with every release cell held, so that only new cells change, in up to three rounds with legalization between them.

The second stage routes the changed nets, the third repairs what still fails on the extracted wires (nothing did on the release layout), and the fourth writes the final database, its netlist and the frozen table. The new flops sit where the plan puts them: the 453 estimator flops on the capture gate, with their mean place 8 um east of the capture writer's registers, 63 command and status handshake flops on the control gate in the control region, and 64 register file flops on ``clk_fab`` beside the register file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 14)
     - Release 1.1 (ECO run E)
   * - Placed cells, cell area
     - 51,968, 7,659 um2
     - 55,940, 8,223 um2
   * - Cells added, removed, resized, moved by the ECO
     - 
     - 4,485, 513, 0, 0
   * - Region latencies, sign-off's slow parasitics, no derate
     - 283.2 to 307.5 ps
     - 283.9 to 308.2 ps
   * - Capture and control regions
     - 
     - 283.9 to 308.2 ps, 288.9 to 308.1 ps
   * - Insertion with derate, skew
     - 322.9 ps, 25.5 ps
     - 323.6 ps, 25.5 ps
   * - Gated share of ``clk_dsp`` flops
     - 99.8% of 6,486
     - 99.8% of 7,002
   * - Scan chains 1 to 7 (chain 0 unchanged at 1,193)
     - 
     - 564, 1,255, 1,400, 1,104, 1,081, 1,081, 1,077

The latencies of release 1.1 at both corners, from ``scripts/clock_latencies.tcl`` on the same database and parasitics (min, mean and max in ps, without derate):

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Point
     - Pins
     - Slow
     - Fast
   * - Capture registers
     - 1,360
     - 283.9, 299.0, 308.2
     - 165.5, 173.7, 179.5
   * - Capture SRAM clock pins
     - 10
     - 292.9, 296.4, 305.0
     - 173.5, 179.2, 187.1
   * - Filters registers
     - 1,105
     - 287.0, 290.3, 292.0
     - 164.2, 168.0, 170.0
   * - Detector registers
     - 3,179
     - 286.5, 291.0, 295.3
     - 164.0, 169.4, 174.7
   * - Output registers
     - 761
     - 286.9, 291.2, 293.3
     - 163.1, 167.7, 169.8
   * - Output SRAM clock pins
     - 5
     - 289.3, 299.4, 307.7
     - 167.9, 176.4, 183.2
   * - Control registers
     - 582
     - 288.9, 301.6, 308.1
     - 161.4, 170.2, 177.0
   * - Ungated registers
     - 15
     - 288.8, 290.6, 291.4
     - 164.2, 166.4, 167.4
   * - LLR port registers
     - 430
     - 286.9, 291.0, 292.4
     - 163.1, 167.5, 169.0
   * - ``clk_fe`` registers and macros
     - 1,196
     - 121.1, 123.1, 124.5
     - 70.8, 72.8, 74.5
   * - ``clk_fab`` registers and macros
     - 567
     - 124.5, 138.7, 143.3
     - 77.8, 87.9, 92.3

Against release 1.0 (run 14), the capture region's mean rose from 289.4 to 299.0 ps and its latest sink from 292.6 to 308.2 ps, and the control region's from 288.4 to 301.6 ps and from 291.3 to 308.1 ps. These are the two regions that took new flops, so their new leaves are later than the leaves that they copy. The cause was not traced further. Both regions stay inside the plan's band at every sink, the latest 1.8 ps inside it, and the other regions moved by less than 1 ps.

The release 1.1 figures come from the clock-figure script on the ECO's final database with the parasitics of sign-off run 09, and from the floorplan and scan check, which passed 24 of 24 on that database. The latest sink is an estimator register at 308.2 ps, 1.8 ps inside the regional limit. The layout picture of release 1.1 is ``doc/layout_release_1_1.png`` (``make eco-image``).

Release 1.2: power recovery
---------------------------

Release 1.2 is a new layout of release 1.2's sources (``make lp``, in ``build/lp/flow``) by the release flow's own stages, so it has release 1.0's outline, pins and pin order, macro placement, power grid, clock trunk and gate cluster. Its sign-off holds the ports, pin order, pins, outline and the M8 and M9 straps to release 1.1's final layout. Release 1.2 adds 26 clock gates below the regional gates, and the clock tree stage places and balances them as follows.

- Each SRAM's bank gate stands just west of the SRAM's clock driver, in the driver's row, with its enable flop west of the gate, and both are fixed there. The gate drives the driver, so the delay buffers that bring a far SRAM to its region's latency now stand between the gate and the driver, and the gate takes the place of about one of them.
- Each group gate is placed at the centre of the registers that it clocks before the tree is built.
- The tree builder takes a gate inside a region for a register and balances the region against the subtree behind it. After the tree is built, a gate whose registers are later than the mean of its region's other registers by more than half a 20 ps step moves one buffer up its region's tree, round by round, and a buffer left without a load is removed. A gate that is early gets delay buffers ahead of its clock pin, and the one nearest the gate then takes the drive and flavor that leaves its registers nearest that mean. The global routing stage and the routed repair repeat that choice.
- Balancing against the gates' subtrees can leave the whole tree late by an extra level, more than the regional trim can take back. Where the register mean is more than 15 ps later than the plan after the tree is built, the stage takes the tree's buffers to SLVT from the root down, a twentieth of them at a time, until the mean is within 5 ps of the plan.

The coefficient SRAM's write gate hangs on the ``clk_fab`` tree beside the macro's write pin, like any ``clk_fab`` sink. Every new flop is a scan flop in its own clock's chains.

Detailed routing of release 1.2 met a conflict that release 1.0 never had: the global router took the wire to one SRAM of the south capture row up on M7 in the strip between the drivers and the array and then east along the row of the clock pins, past the pin of the SRAM in the first column, where the two wide wires could not keep their spacing. Removing the two nets' wires and routing them again met the same conflict three times. Where a call leaves a conflict between SRAM clock wires, the stage now routes every SRAM clock net globally again with M7 kept out of that strip, so that the wires climb over the macros as in release 1.0, and routes the design again. That took the conflict away in one further call (``runs/17-release-1-2-layout.rst``).

The routed repair reads the functional constraints, under which the scan inputs have no hold check, so a path from a scan input to the first flop of its chain was last repaired for hold on the clock tree stage's placement estimate. In sign-off run 13 one of them, ``scan_in[6]`` to the first flop of chain 6, missed shift hold at the fast corner by 1.9 ps, and the flow's own extraction of that layout read it at +1.4 ps. Release 1.2 therefore runs one more stage after the routed repair, ``flow/shift_eco.tcl``: it opens the routed database with the shift constraints alone, extracts the wires and repairs hold to the 10 ps margin with every placed cell locked, then routes only the changed nets. Releases 1.0 and 1.1 do not run it, and build as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (ECO run E)
     - Release 1.2 (layout runs LP-F and LP-G)
   * - Placed cells, cell area
     - 55,940, 8,223 um2
     - 57,294, 8,307 um2; 57,311, 8,308 um2 after LP-G's shift hold repair
   * - Region latencies, extracted, no derate
     - 283.9 to 308.2 ps
     - 271.7 to 302.1 ps
   * - Insertion with derate, skew
     - 323.6 ps, 25.5 ps
     - 317.2 ps, 31.9 ps
   * - Gated share of ``clk_dsp`` flops (regional gates)
     - 99.8% of 7,002
     - 99.8% of 7,017
   * - Clock gates below the regional gates
     - 
     - 25 on ``clk_dsp`` (15 bank, 10 group), 1 on ``clk_fab``
   * - Worst gate enable setup, propagated clocks
     - 443.5 ps (regional)
     - 90.6 ps (the skid group gate)
   * - Delay buffers ahead of the SRAM clock drivers
     - 16
     - 15
   * - Clock buffers in SLVT after the tree stage
     - 
     - 168 of 423
   * - SLVT share of cells
     - 15.4%
     - 13.7%
   * - Starting utilization of the scan netlist
     - 53% (release 1.0's netlist)
     - 54.02%, listed open

The release 1.2 figures come from the clock-figure script on LP-F's final database with its own extraction (LP-G added only 17 hold buffers on scan paths, and the same script on its database with sign-off run 14's parasitics gave the same sinks, skew and insertion as on LP-F's in run 13), and from the floorplan and scan check (23 passed, the utilization open) and the SLVT script on its DEF. The group registers stand in their regions' bands with the rest of their regions, since the script judges every sink below the gates inside a region with that region. The layout picture of release 1.2 is ``doc/layout_release_1_2.png`` (``make lp-image``).

The latencies of release 1.2 at both corners, from ``scripts/clock_latencies.tcl`` on the database and sign-off parasitics of run 13, which the run 15 layout repeats to the tenth of a picosecond for every region and the LLR port registers (the registers behind the gates inside a region count with their region):

.. code-block:: text

   clock latencies at the slow corner, without derate, in ps
   point                                pins      min     mean      max
   clk_dsp capture gate clock pin          1     47.6     47.6     47.6
   clk_dsp capture registers            1370    282.2    291.8    303.0
   clk_dsp capture SRAM clock pins        10    284.8    297.4    306.0
   clk_dsp filters gate clock pin          1    132.4    132.4    132.4
   clk_dsp filters registers            1105    280.0    284.9    287.7
   clk_dsp filters SRAM clock pins         1    288.2    288.2    288.2
   clk_dsp detector gate clock pin         1    104.8    104.8    104.8
   clk_dsp detector registers           3179    283.6    289.8    295.0
   clk_dsp output gate clock pin           1     89.3     89.3     89.3
   clk_dsp output registers              766    270.6    289.1    298.1
   clk_dsp output SRAM clock pins          5    276.3    295.1    303.1
   clk_dsp control gate clock pin          1    133.2    133.2    133.2
   clk_dsp control registers             582    272.4    293.3    300.0
   clk_dsp ungated gate clock pin          1    193.4    193.4    193.4
   clk_dsp ungated registers              15    288.1    289.7    290.2
   clk_dsp LLR port registers            436    197.3    292.7    298.1
   clk_fe registers and macros          1196    110.7    112.4    114.0
   clk_fab registers and macros          567    122.6    123.6    124.6
   clock latencies at the fast corner, without derate, in ps
   point                                pins      min     mean      max
   clk_dsp capture gate clock pin          1     27.2     27.2     27.2
   clk_dsp capture registers            1370    170.4    175.6    180.4
   clk_dsp capture SRAM clock pins        10    176.1    184.0    193.1
   clk_dsp filters gate clock pin          1     82.0     82.0     82.0
   clk_dsp filters registers            1105    165.2    169.4    172.1
   clk_dsp filters SRAM clock pins         1    171.4    171.4    171.4
   clk_dsp detector gate clock pin         1     64.3     64.3     64.3
   clk_dsp detector registers           3179    170.9    177.9    183.8
   clk_dsp output gate clock pin           1     54.2     54.2     54.2
   clk_dsp output registers              766    165.5    177.2    182.9
   clk_dsp output SRAM clock pins          5    168.2    181.1    187.9
   clk_dsp control gate clock pin          1     82.5     82.5     82.5
   clk_dsp control registers             582    160.0    172.1    177.2
   clk_dsp ungated gate clock pin          1    121.6    121.6    121.6
   clk_dsp ungated registers              15    167.4    169.0    169.5
   clk_dsp LLR port registers            436    124.0    179.1    182.9
   clk_fe registers and macros          1196     68.7     70.4     73.3
   clk_fab registers and macros          567     81.1     82.2     83.6

The mean arrival at the 436 LLR port registers is 292.7 ps slow and 179.1 ps fast, against 291.0 and 167.5 ps in release 1.1, so a decoder balanced to release 1.1 sees release 1.2's LLR registers up to 11.6 ps later at the fast corner. The earliest of those registers reads 197.3 ps; which register that is was not traced, and the clock-figure script, which judges every ``clk_dsp`` register of the regions, found none outside the band.

Release 1.3: command completion and spare cells
-----------------------------------------------

Release 1.3 changes the two handshakes so that an accepted COMMAND write ends only once STATUS shows the command's effect, and it places spare cells for later metal-only fixes. Both go into release 1.2's final database (layout run LP-G) as a functional ECO, built like release 1.1's by ``make r13`` in ``build/r13/flow``. The outline, pins and pin order, macros, power grid, clock trunk, gate cluster and the place of every release 1.2 cell are kept, and the sign-off's frozen table holds them, the ports and the M8 and M9 layers to release 1.2's final layout.

The synthesis of the patched RTL, with release 1.2's operator choices, differs from release 1.2's netlist at 21 endpoints (11 in the AHB slave, 5 in the register file, 3 in the status handshake, 2 in the command handshake), with 5 new flops and 126 new gates. The stages run as follows.

- ``1_patch`` builds the new cones with release 1.1's ECO scripts, hangs the five new flops behind five new leaf buffers that copy their nearest leaf, stitches them into their clock's chains and removes 48 cells of release 1.2 that only the replaced cones read.
- ``2_route`` routes the 206 changed nets, and ``3_repair`` found nothing to repair on the extracted wires.
- ``4_spares`` places the spare cells (below) and routes their tie nets.
- ``12_shift_eco``, the release flow's scan-shift hold stage, found both corners above the margin and changed nothing.
- ``13_final`` writes the final database, its netlist, and the frozen table with the 48 removed cells and their reason.

Spare cells
~~~~~~~~~~~

The layout holds 52 groups of 16 spare cells: 48 on a regular grid of 4 columns by 12 rows over the standard-cell rows, and 4 at the inner grid points nearest the centre of the control and handshake cells, which lies at (29.7, 165.5) um. Each cell stands on the free sites nearest its group's point, so a group spreads over a few rows. Every group holds the cells below, all of the regular threshold flavor.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Per group
     - Names
   * - ``SDFHx1`` scan flop
     - 2
     - ``spare_gNN_flop_0``, ``_1``
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - ``spare_gNN_nand2_K``, ``spare_gNN_nor2_K``
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - 1 each
     - ``spare_gNN_aoi22_0``, ``spare_gNN_oai22_0``, ``spare_gNN_xor2_0``
   * - ``INVx1``
     - 4
     - ``spare_gNN_inv_0`` to ``_3``
   * - ``BUFx2``
     - 1
     - ``spare_gNN_buf_0``
   * - ``TIELOx1``
     - 2
     - ``spare_gNN_tielo_0``, ``_1``, driving the nets ``spare_gNN_tie0_0`` and ``_1``

That is 832 cells and 97.0 um2, 0.18 points of the core. The 32 inputs of a group, the flops' clock, data, scan data and scan enable pins among them, are shared by its two tie cells, 16 each, and every output is open. The spares therefore do not switch, are no clock sinks and are on no scan chain. The gates and tie cells are dont_touch, the flops are not, because the clock tree tools refuse a dont_touch flop. ``make r13-spares`` runs ``scripts/check_spares.py`` on the final DEF, which lists each group with its place, counts the spares by cell and checks the ties and open outputs, and ``tests/spares/run.sh`` shows it failing on five kinds of damage.

The spare flops have no counterpart in synthesis and no clock. Before they went into the layout, the same spare stage was run on a copy of release 1.2's final database and judged as below (spare trial, ``runs/19-release-1-3-layout.rst``). No check needed a setting for them.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Check
     - How it treats the spare flops
     - Result on the trial
   * - Sign-off ``equiv`` and ``rtl``
     - They compare outputs and the next state of registers from matching start states. The spare flops drive nothing, so no compared point depends on them
     - Both passed with no open point; ``rtl`` rests on random runs for 1,216 points of the release logic
   * - The project's two-step proof
     - The layout step pairs registers one to one and reports those without a counterpart. ``tools/eqcheck/run.sh`` accepts unpaired registers only in the layout, and only as many as it holds spare flops
     - 8,812 registers paired, 104 unpaired in the layout, equal
   * - Sign-off ``structure``
     - Tied inputs are driven and open outputs are no nets, so there is no undriven net, loop or unread input to list
     - Passed with the release 1.2 list alone
   * - Sign-off ``constrained`` and ``slack``
     - The tie cells hold the clock pins at a constant, and the flops start and end no timed path. The router's own ``check_setup`` lists the 104 clock pins as unclocked register pins, which the sign-off check did not report
     - Passed, setup +32.2 ps and hold +15.9 ps as on release 1.2
   * - CI's unconstrained-endpoint check (``flow/placement_checks.tcl``)
     - ``check_setup -unconstrained_endpoints`` lists no spare pin. CI runs it on release 1.2's placement, which has no spares, and the check was run on the trial's database by hand
     - No spare endpoint among the 8 listed, which are scan data inputs that the check leaves out
   * - Sign-off ``frozen``
     - The placement keep compares the release cells and leaves fill out
     - Passed, 832 cells added, none moved or removed

A metal-only fix uses the spares as described in :doc:`integration` (Spare cells).

Clocks of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The two new ``clk_dsp`` flops, the command sequence bit and the held sequence bit, hang on the control gate behind new leaf buffers and arrive at 276.2 and 292.4 ps, and the three new ``clk_fab`` flops at 115.2 to 116.3 ps, which makes them the earliest ``clk_fab`` sinks by about 9 ps. Every other sink keeps release 1.2's tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (LP-G, run 15)
     - Release 1.3 (R13-B, run 17)
   * - Region latencies, sign-off's slow parasitics, no derate
     - 270.6 to 306.0 ps
     - 270.9 to 306.2 ps
   * - Insertion with derate, skew
     - 321.3 ps, 37.1 ps
     - 321.5 ps, 37.1 ps
   * - Gated share of ``clk_dsp`` flops (regional gates)
     - 99.8% of 7,017
     - 99.8% of 7,019
   * - Worst gate enable setup, propagated clocks
     - 91.2 ps (the skid group gate)
     - 91.2 ps (the skid group gate)
   * - SLVT share of cells
     - 13.7%
     - 13.5%
   * - Scan chains 0 to 7
     - 
     - 1,193, 567, 1,169, 1,171, 1,169, 1,169, 1,169, 1,168

The latencies of release 1.3 from ``scripts/clock_latencies.tcl`` on the final database and the parasitics of sign-off run 17 (min, mean and max in ps, without derate):

.. code-block:: text

   point                                pins   slow min  mean    max    fast min  mean    max
   clk_dsp capture registers            1370    282.4   292.0   303.1    170.5   175.7   180.5
   clk_dsp capture SRAM clock pins        10    284.9   297.6   306.2    176.2   184.0   193.2
   clk_dsp filters registers            1105    280.4   285.3   288.1    165.3   169.6   172.3
   clk_dsp filters SRAM clock pins         1    288.6   288.6   288.6    171.6   171.6   171.6
   clk_dsp detector registers           3179    284.0   290.1   295.7    171.2   178.1   184.3
   clk_dsp output registers              766    270.9   289.3   298.3    165.6   177.3   182.9
   clk_dsp output SRAM clock pins          5    276.5   295.3   303.3    168.2   181.2   187.9
   clk_dsp control registers             584    273.9   294.0   301.9    161.0   172.5   178.4
   clk_dsp ungated registers              15    288.1   289.7   290.2    167.5   169.1   169.5
   clk_dsp LLR port registers            435    271.2   293.1   298.3    166.0   179.3   182.9
   clk_dsp LLR ready gate clock pins       1    197.5   197.5   197.5    124.1   124.1   124.1
   clk_fe registers and macros          1196    110.7   112.4   114.0     68.7    70.4    73.3
   clk_fab registers and macros          570    115.2   124.3   125.7     77.1    82.6    84.2

The earliest of release 1.2's LLR port registers, at 197.3 ps, is no register. It is the clock pin of the output buffer's skid group gate (``u_output_buffer.u_group_gate_skid.u_icg``), whose enable ``llr_ready`` drives, so the latency script took it with the cells in ``llr_ready``'s fanout. Like every gate, it stands ahead of the tree of the registers that it clocks. Its enable is timed against its own early edge: on release 1.3's layout, which keeps that gate and its fan-in, the path from ``llr_ready``, whose input delay counts from the mean arrival at the port registers (295.1 ps), has 123.3 ps of setup slack at the slow corner without derate, and the worst path from ``llr_ready`` to a register (``output_pending``) has 79.1 ps. The decoder's tree therefore balances against the port registers alone, 271.2 to 298.3 ps with a mean of 293.1 ps at the slow corner, and the script now gives the gate's clock pin a row of its own.

The release 1.3 figures come from ``make r13-checks`` on the final database with the parasitics of sign-off run 17: the clock-figure script, the latency script, the SLVT script, and the floorplan and scan check (23 passed, the starting utilization of release 1.2's scan netlist open). The layout picture of release 1.3 is ``doc/layout_release_1_3.png`` (``make r13-image``), in which the spare groups show as small grey clusters.

Release 1.4: area recovery
--------------------------

Release 1.4 is a new layout of release 1.3's RTL (``make r14``, in ``build/r14/flow``) by the release flow's own stages, on the same outline, pins and pin order, macro placement, power grid, clock trunk, gate cluster, bank and group gates and 290 ps regional plan. Its sign-off holds the ports, pin order, pins, outline and the M8 and M9 straps to release 1.3's final layout. It differs from release 1.2's layout in three ways.

- Synthesis and the layout's repair take every drive class of the logic cells, the xp33, xp5, xp67, xp25, xp2 and x1p5 sizes included. Both read the cell list from ``r14/settings.tcl``, which the flow sources after its own settings (``FLOW_SETTINGS``), and which gives the reason for each class that stays barred: the scan flops, which the scan stage inserts, the clock gates, which the RTL instantiates at their place in the clock plan, ``DFFHQx4``, which has no scan twin, the falling-edge and set-reset flops and the latches.
- Stage ``5_spares`` places release 1.3's 52 spare groups after scan replacement and before global placement, each cell fixed where release 1.3's layout has it, with the same masters and tie nets, from the spare map ``r14/spare_map.txt`` (generated by ``scripts/spare_map.py`` from release 1.3's final DEF, and checked against it by ``make r14-spare-map``). The stage fails if a spare would stand off a row or on a placed cell or macro. The gates, ties and tie nets are dont_touch. Global placement, the tree and the router build around the spares, and stitching leaves every ``spare_`` flop off the chains.
- The scan-shift hold repair and the final stage run as in release 1.2.

The scan netlist with its spares starts at 6,815.7 um2 of cells, 52.55% of the core, against 54.19% for release 1.3's function with release 1.2's cell list. The area record, the estimate of each measure and how the new classes routed are in ``runs/20-release-1-4-layout.rst``. Global routing left no gcell edge short of real tracks, the edges over the reduced capacity lie in the same strip at x = 93 um as in release 1.2 (``doc/congestion_release_1_4.png``, ``make r14-congestion-map``), and the detailed router ended with no violation in its first call.

The tree was balanced again to the plan, and the flow derived the threshold choice and the region trims for this layout: the register mean came out 33.5 ps late before the threshold choice, and 108 of the tree's 378 buffers were taken to SLVT, which left it 3.5 ps off the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (R13-B, run 17)
     - Release 1.4 (R14-A, run 20)
   * - Starting utilization of the scan netlist with spares
     - 54.2% (release 1.2's netlist and the spares), listed open
     - 52.55%
   * - Placed cells, cell area (sign-off)
     - 58,262, 8,418.2 um2
     - 57,553, 7,502.1 um2
   * - Region latencies, sign-off's slow parasitics, no derate
     - 270.9 to 306.2 ps
     - 277.1 to 304.2 ps
   * - Insertion with derate, skew
     - 321.5 ps, 37.1 ps
     - 319.4 ps, 28.5 ps
   * - Gated share of ``clk_dsp`` flops (regional gates)
     - 99.8% of 7,019
     - 99.8% of 7,019
   * - Worst gate enable setup, propagated clocks
     - 91.2 ps (the skid group gate)
     - 72.3 ps (the skid group gate)
   * - Delay buffers ahead of the SRAM clock drivers
     - 15
     - 16
   * - Clock buffers in SLVT after the tree stage
     - 168 of 423 (release 1.2's tree)
     - 108 of 378
   * - SLVT share of cells
     - 13.5%
     - 11.6%
   * - Scan chains 0 to 7
     - 1,193, 567, 1,169, 1,171, 1,169, 1,169, 1,169, 1,168
     - 1,193, 567, 1,170, 1,170, 1,170, 1,170, 1,170, 1,165

The latencies of release 1.4 from ``scripts/clock_latencies.tcl`` on the final database and the parasitics of sign-off run 20 (min, mean and max in ps, without derate):

.. code-block:: text

   point                                pins   slow min  mean    max    fast min  mean    max
   clk_dsp capture registers            1370    277.1   290.1   294.8    168.5   175.7   179.7
   clk_dsp capture SRAM clock pins        10    285.7   294.7   304.2    171.4   181.0   189.9
   clk_dsp filters registers            1105    286.5   289.6   292.4    170.1   173.5   176.4
   clk_dsp filters SRAM clock pins         1    291.8   291.8   291.8    175.0   175.0   175.0
   clk_dsp detector registers           3179    282.5   287.3   296.6    173.8   178.8   185.2
   clk_dsp output registers              766    278.3   288.3   294.5    172.1   177.1   180.0
   clk_dsp output SRAM clock pins          5    283.9   297.2   303.7    173.3   183.9   190.5
   clk_dsp control registers             584    279.5   287.5   291.2    168.6   172.5   174.9
   clk_dsp ungated registers              15    288.9   289.6   290.0    171.1   171.8   172.2
   clk_dsp LLR port registers            435    278.3   288.4   293.6    172.1   177.0   180.0
   clk_dsp LLR ready gate clock pins       1    192.1   192.1   192.1    121.3   121.3   121.3
   clk_fe registers and macros          1196    107.6   109.9   111.6     66.9    69.1    70.8
   clk_fab registers and macros          570    122.7   124.1   125.2     79.5    81.6    83.3

The LLR port registers arrive at a mean of 288.4 ps slow and 177.0 ps fast, against 293.1 and 179.3 ps in release 1.3, so a decoder balanced to release 1.3 sees them up to 4.7 ps earlier. The timing models carry the change (:doc:`integration`, Release 1.4's timing models).

The release 1.4 figures come from ``make r14-checks`` on the final database with the parasitics of sign-off run 20: the clock-figure script, the latency script, the SLVT script, the floorplan and scan check on the scan netlist with its spares (24 passed), the spare check after stitching and on the final layout, the scan shift, the reset run, the two-step equivalence, the timing models against the block and the power split. The layout picture of release 1.4 is ``doc/layout_release_1_4.png`` (``make r14-image``).

Release 1.5: resets and command races
-------------------------------------

Release 1.5 is a new layout of the mended RTL (``make r15``, in ``build/r15/flow``) by release 1.4's flow, with release 1.4's cell list (``r14/settings.tcl``) and spare map (``r14/spare_map.txt``), on the same outline, pins and pin order, macro placement, power grid, clock trunk, gate cluster, bank and group gates and 290 ps regional plan. Stage ``5_spares`` places the 52 spare groups before global placement as in release 1.4. Its sign-off holds the ports, pin order, pins, outline and the M8 and M9 straps to release 1.4's final layout. The RTL change adds 290 cells to synthesis (48,312 against 48,022) and touches the bus slave, both handshakes, the replay controller and the regional gates' enables, so the flow's own stages, rather than an ECO, placed and timed it.

The scan netlist with its spares starts at 6,828 um2 of cells, 52.6% of the core. Global routing left no gcell edge short of real tracks, and the detailed router ended with no violation in its first call. The tree was balanced again to the plan: the register mean came out 36.8 ps late before the threshold choice, and 176 of the tree's 440 buffers were taken to SLVT, which left it 2.9 ps off the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (R14-A, run 20)
     - Release 1.5 (R15-A, run 23)
   * - Starting utilization of the scan netlist with spares
     - 52.55%
     - 52.6% (6,828 um2)
   * - Placed cells, cell area (sign-off)
     - 57,553, 7,502.1 um2
     - 57,967, 7,533.6 um2
   * - Region latencies, sign-off's slow parasitics, no derate
     - 277.1 to 304.2 ps
     - 277.6 to 306.7 ps
   * - Insertion with derate, skew
     - 319.4 ps, 28.5 ps
     - 322.1 ps, 30.5 ps
   * - Gated share of ``clk_dsp`` flops (regional gates)
     - 99.8% of 7,019
     - 99.8% of 7,022
   * - Worst gate enable setup, propagated clocks
     - 72.3 ps (the skid group gate)
     - 79.6 ps (the skid group gate)
   * - Delay buffers ahead of the SRAM clock drivers
     - 16
     - 16
   * - Clock buffers in SLVT after the tree stage
     - 108 of 378
     - 176 of 440
   * - SLVT share of cells
     - 11.6%
     - 12.4%
   * - Scan chains 0 to 7
     - 1,193, 567, 1,170, 1,170, 1,170, 1,170, 1,170, 1,165
     - 1,193, 567, 1,170, 1,170, 1,170, 1,170, 1,170, 1,168

The latencies of release 1.5 from ``scripts/clock_latencies.tcl`` on the final database and the parasitics of sign-off run 23 (min, mean and max in ps, without derate):

.. code-block:: text

   point                                pins   slow min  mean    max    fast min  mean    max
   clk_dsp capture registers            1370    281.5   291.9   300.7    178.5   183.3   188.3
   clk_dsp capture SRAM clock pins        10    285.7   296.7   306.7    178.0   187.4   196.1
   clk_dsp filters registers            1105    283.0   288.7   292.8    174.1   178.6   182.2
   clk_dsp filters SRAM clock pins         1    297.9   297.9   297.9    185.8   185.8   185.8
   clk_dsp detector registers           3179    285.4   289.7   294.5    171.0   177.2   183.4
   clk_dsp output registers              766    281.2   289.8   298.8    174.1   179.7   187.4
   clk_dsp output SRAM clock pins          5    284.2   296.1   303.4    177.0   185.9   189.9
   clk_dsp control registers             585    277.6   289.3   301.6    173.8   177.0   182.2
   clk_dsp ungated registers              17    287.0   288.6   290.3    170.7   172.0   173.4
   clk_dsp LLR port registers            435    281.6   290.9   298.8    174.1   179.3   187.4
   clk_dsp LLR ready gate clock pins       1    195.2   195.2   195.2    123.3   123.3   123.3
   clk_fe registers and macros          1196    124.6   129.2   131.3     83.6    86.0    88.7
   clk_fab registers and macros          570    119.4   121.0   122.2     78.7    79.9    81.3

The LLR port registers arrive at a mean of 290.9 ps slow and 179.3 ps fast, against 288.4 and 177.0 ps in release 1.4, so a decoder balanced to release 1.4 sees them up to 2.5 ps later. The ``clk_fe`` registers arrive about 19 ps later than in release 1.4. The timing models carry both changes (:doc:`integration`, Release 1.5's timing models).

The release 1.5 figures come from ``make r15-checks`` on the final database with the parasitics of sign-off run 23: the clock-figure script, the latency script, the SLVT script, the floorplan and scan check on the scan netlist with its spares (24 passed), the spare check after stitching and on the final layout, the scan shift (8 chains), the reset run on the RTL (2 of 2), the power-up run (96 of 96), the four-state reset run on the routed netlist (2 of 2), the two-step equivalence (8,820 registers paired, the 104 spare flops unpaired in the layout), the timing models against the block and the power split, with the fifteen SRAM clock pins at 0.544 mW. The layout picture of release 1.5 is ``doc/layout_release_1_5.png`` (``make r15-image``).
