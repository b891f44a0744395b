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
     - Stages 12 and 13: repair on the extracted routed design where anything fails, then ``build/flow/final/blesbok_itr.def``, ``.odb`` and ``.v``
   * - ``gds``
     - ``build/flow/final/blesbok_itr.gds``, the final DEF with the cell layouts merged in
   * - ``image``
     - ``doc/layout.png``, drawn from the GDS
   * - ``views``
     - ``build/views``: abstract LEF, a Liberty model and SPEF for each corner, the routed netlist and the constraints

``scripts/check_floorplan.py`` then holds the result to the figures on this page and prints a line for each item. ``flow/README.rst`` lists which stage writes which file.

Floorplan
---------

The core is sized for a starting utilization of 53%, counting the standard cells of the scan netlist and the macros over the core area. The floorplan stage counts each flop at the area of its scan twin, since the flops are swapped after the floorplan. The height is 1.4 times the width.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cells from synthesis (soft-output depth 32)
     - 45,854, of which 8,184 registers
   * - Standard-cell area of the scan netlist
     - 7,004 um2
   * - Macro area (fifteen 16.72 x 84.0 um, one 8.36 x 28.0 um)
     - 21,301 um2
   * - Core area at 53%
     - 53,406 um2
   * - Core, width by height
     - 195.32 by 273.51 um
   * - Die, with 2.16 um on each side
     - 199.64 by 277.83 um (55,466 um2)

The width is rounded up to the 0.054 um site and the height to the 0.27 um row. The core is never made lower than three macro rows and two 5 um gaps (262 um), which does not bind at this size. Placement repairs raise the utilization to 54.0%, and the clock tree and later repairs add about 190 um2 more.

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

Every region is planned at 290 ps of latency at the slow corner with propagated clocks. The flow reports late arrivals with the 5% clock derate, which read about 15 ps above the underated latency, and every region of the routed design lies within 20 ps of the plan in either reading (see the results below). Every ``clk_dsp`` flop and SRAM clock pin must see at most 350 ps, the skew must stay within 80 ps, and every pin of a region must lie within 20 ps of the plan. Of the 6,486 ``clk_dsp`` flops, 6,471 (99.8%) are behind a regional gate. ``clk_fe`` feeds 1,196 flops in the north-west and ``clk_fab`` feeds 502 flops in the south-west together with the coefficient SRAM's write clock.

SRAM clocks
~~~~~~~~~~~

An SRAM clock pin has 25 fF of load and sits at the top corner of the macro's pin edge, up to 90 um east of the nearest cell row, since the channels between macro columns are too narrow for rows. A tree leaf west of the array drove that pin through 90 um of narrow wire and gave it up to 270 ps of slew, against a limit of 60 ps at the typical corner. The clock tree stage therefore does the following before it builds the trees:

- Each of the fifteen 256x128 SRAMs gets its own ``BUFx24`` driver at the west face of the array, at the height of its clock pin. The five drivers of a macro row stand 1.08 um apart, so that their wires leave on separate tracks.
- The net from the driver to the pin gets a non-default rule of five times the width and twice the spacing on M5, M6 and M7, and the router keeps it on M6 and M7. M4 keeps its own width, because a wide wire there cannot reach the dense pins of the macro edge.
- M2 and M3 are obstructed over the two gaps between macro rows. Without that, the router takes the SRAM clock runs onto thin M2 along the empty gap, which triples their slew.

The tree builder prices the wide wire as a narrow one and would clock the far macros about 50 ps early. After the tree is built, the stage adds a small buffer ahead of each driver whose macro is more than 10 ps early, round by round, until every macro lies within 10 ps of the mean register latency. The coefficient SRAM faces the logic and needs none of this.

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

The figures below come from the flow's own timing at the slow corner for setup and the fast corner for hold, in functional mode, with the constraints read again after the tree so that port budgets count from the mean clock arrival. Placement uses ideal clocks and estimated wires, the clock tree stage propagated clocks and estimated wires, global routing the wires of the global routes, and the routed design extracted parasitics. They are from the RTL of commit 4d8efb7. Every path through an SRAM rests on its typical-only view, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Routed
   * - Worst setup slack, slow
     - +16.4 ps
     - +15.2 ps
     - +10.2 ps
     - +13.3 ps
   * - Total negative slack, slow
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack, fast
     - 
     - +10.0 ps
     - +17.3 ps
     - +14.2 ps
   * - Standard cells (no taps or fill)
     - 50,233
     - 52,421
     - 53,040
     - 53,040
   * - Standard-cell area
     - 7,356 um2
     - 7,594 um2
     - 7,657 um2
     - 7,657 um2

The closest ``clk_dsp`` endpoints after placement are the branch-metric differences, the gain stage's output, the equalizer's tap products and the loop filter's period. The hold repair in shift mode, with its 20 ps margin, adds 1,437 buffers after the clock tree, most of them on the scan paths between neighbouring flops. Global routing leaves no overflow beyond the real capacity (157 gcell edges use part of the 25% reserve), detailed routing leaves no violation, and the design has no antenna violation by the technology LEF's rules. The rows are filled with 90,562 decoupling capacitors and fillers.

Clock results
~~~~~~~~~~~~~

These figures are from the routed and extracted design at the slow corner, as late arrivals with the 5% derate. The slew is the largest over every ``clk_dsp`` register and macro clock pin of the region.

.. list-table::
   :header-rows: 1
   :widths: 24 26 18 16 16

   * - Region
     - Latency
     - Mean
     - Off the plan
     - Slew
   * - Capture
     - 285.2 to 309.9 ps
     - 291.4 ps
     - -4.8 to +19.9 ps
     - 41.0 ps
   * - Filters
     - 297.2 to 303.6 ps
     - 300.6 ps
     - +7.2 to +13.6 ps
     - 34.1 ps
   * - Detector
     - 294.2 to 303.7 ps
     - 299.9 ps
     - +4.2 to +13.7 ps
     - 38.5 ps
   * - Output
     - 290.8 to 306.7 ps
     - 293.8 ps
     - +0.8 to +16.7 ps
     - 45.7 ps
   * - Control
     - 291.8 to 298.4 ps
     - 295.9 ps
     - +1.8 to +8.4 ps
     - 37.2 ps
   * - Ungated branch
     - 300.3 to 302.1 ps
     - 301.5 ps
     - +10.3 to +12.1 ps
     - 27.2 ps

Over all 6,502 ``clk_dsp`` pins the insertion delay is 285.2 to 309.9 ps against the limit of 350 ps, and the skew is 24.7 ps against 80 ps. The SRAM clock pins see at most 45.7 ps of slew at the slow corner, where the tree before the SRAM drivers gave them 268 ps. ``clk_fe`` and ``clk_fab`` have trees of 133 to 135 ps and 136 to 142 ps of latency at the clock tree stage.

The regional plan is fixed at the RTL freeze (commit 4d8efb7) at 290 ps for every region and for the ungated branch, from the means in the table, which lie 1.4 to 11.5 ps above it. The clock-figure script holds every sink of a region to within 20 ps of that plan. Note that the tree builder sets no target for the latency. Its insertion delay moved by up to 30 ps between netlists (run 07 came out at 305 to 329 ps), so each new netlist must be checked against the plan again.

Sign-off timing
~~~~~~~~~~~~~~~

Sign-off's slack, electrical and clock checks pass on the final DEF. They extract the layout afresh and time each mode at each corner on its own.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Sign-off
   * - Setup slack, functional, slow
     - 0 or better
     - +17.5 ps
   * - Hold slack, functional, fast
     - 0 or better
     - +15.7 ps
   * - Hold slack, shift, fast
     - 0 or better
     - +0.3 ps
   * - ``clk_dsp`` mean latency, slow
     - 
     - 276 ps
   * - ``clk_dsp`` skew
     - 80 ps
     - 20.3 ps
   * - Skew at port registers
     - 30 ps
     - 9.9 ps
   * - Clock-pin slew, typical
     - 60 ps
     - 27.6 ps

The shift hold of ``scan_in[7]`` passes by a fraction of a picosecond, because the repair after the clock tree saw a longer wire than the router drew.

The runs that led to these figures are recorded in ``runs/``.
