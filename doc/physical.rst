Physical design
===============

Blesbok-ITR is laid out flat in one rectangular outline whose west edge abuts the read-channel spine. Fifteen 256x128 SRAMs fill the east side in three rows of five, the logic fills the west side, and every signal pin is on the west edge. The layout stages in ``flow/`` find every object by query (macros by cell and bank index, clock gates by instance name, flops by cell), so you can rerun them on a new netlist without editing coordinates.

You build the layout with the make targets of ``flow/flow.mk``. Each stage writes its database and DEF to ``build/flow`` under its own number, and its log to ``build/flow/logs``.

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

``scripts/check_floorplan.py`` then holds the result to the figures on this page and prints a line for each item.

Floorplan
---------

The core is sized for a starting utilization of 53%, counting the standard cells of the scan netlist and the macros over the core area. The floorplan stage counts each flop at the area of its scan twin, since the flops are swapped after the floorplan. The height is 1.4 times the width.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cells from synthesis (soft-output depth 24)
     - 43,436, of which 7,801 registers
   * - Standard-cell area of the scan netlist
     - 6,700 um2
   * - Macro area (fifteen 16.72 x 84.0 um, one 8.36 x 28.0 um)
     - 21,301 um2
   * - Core area at 53%
     - 52,879 um2
   * - Core, width by height
     - 194.29 by 272.16 um
   * - Die, with 2.16 um on each side
     - 198.61 by 276.48 um

The width is rounded up to the 0.054 um site and the height to the 0.27 um row. The core is never made lower than three macro rows and two 5 um gaps (262 um), which does not bind at this size. Placement repairs raise the utilization to 54.0%.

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
   * - North (190.32)
     - R0
     - MY
     - R0
     - MY
     - R0
     - capture 0 to 4
   * - Middle (96.24)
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
     - 92.852
     - 109.572
     - 136.292
     - 153.012
     - 179.732
     -

Bank indices rise from west to east. The east column is flush with the core edge, the north and south rows with the core's top and bottom, and the middle row is centred, opposite the LLR pins. The coefficient SRAM stands west of the array at (74.49, 176.32) in R0, 10 um from the west column, with its pins facing the logic.

The logic region is the 86.7 um west of the array. No cell is placed within 4 um of a macro, and every gap narrower than 14 um between macros, or between a macro and the core edge, is blocked for cells because a row that short gets no tap. The gaps between macro rows are 9.9 um, so rows are also cut 7 um above and below each macro.

Each macro row sends about 660 nets west over the west column: the four 128-bit read buses of the other columns, and the write data and address that the banks of a row share. They cross on M6, where a row has about 1,130 tracks free of straps, or about 58% use.

Pins
----

The pin stage writes every signal pin on M4 along the west edge, north to south in the spine's order, with each bus in ascending bit order from north. The pins are spread evenly from 6 um below the north edge to 6 um above the south edge, 0.672 um apart on the M4 track grid.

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
     - 270.4 to 181.7
   * - LLR stream
     - ``clk_dsp``, ``rst_dsp_n``, ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_data[0:127]``
     - 133
     - 181.1 to 92.4
   * - AHB-Lite
     - ``clk_fab``, ``rst_fab_n``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - 96
     - 91.7 to 27.9
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 18
     - 27.2 to 15.8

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

``clk_dsp`` enters at the north end of the LLR group, where the interface's pin order puts it, and runs as a trunk to a cluster of six clock gates at the middle of the logic region. The cluster is an 8 um square fence at (47.5, 138.2) that holds the five regional gates, the always-enabled gate ``u_cg_free`` and the flop that registers each regional enable. Below each gate a tree spreads over its region, and the SRAM clock pins hang on their region's tree.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - Gate
     - Flops
     - SRAM clock pins
   * - Capture
     - ``u_cg_capture``
     - 908
     - 10
   * - Filters
     - ``u_cg_filters``
     - 1,105
     - 1 (coefficient read)
   * - Detector
     - ``u_cg_detector``
     - 2,795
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

Every region is planned at 290 ps of latency at the slow corner with propagated clocks. Every ``clk_dsp`` flop and SRAM clock pin must see at most 350 ps, the skew must stay within 80 ps, and each region must lie within 20 ps of its plan. Of the 6,103 ``clk_dsp`` flops, 6,088 (99.8%) are behind a regional gate. ``clk_fe`` feeds 1,196 flops in the north-west and ``clk_fab`` feeds 502 flops in the south-west together with the coefficient SRAM's write clock.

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
     - 1,017 each
   * - 7
     - ``clk_dsp``
     - 1,014

``SDFH`` has only the inverted output, so each stage inverts the shifted value. A shift simulation must expect the pattern at ``scan_out[k]`` to be inverted once for each flop of chain k.

Placed results
--------------

These figures are from the placed design at the slow corner, with ideal clocks and estimated wires. Every path through an SRAM rests on its typical-only view, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Placed
   * - ``clk_dsp`` worst setup slack
     - -44 ps or better
     - +20.3 ps
   * - ``clk_dsp`` total negative slack
     -
     - 0
   * - Starting utilization
     - 53%
     - 53.0%
   * - SLVT share of cells
     - at most 25%
     - 10.8%
   * - Cells after placement
     -
     - 47,639

The closest ``clk_dsp`` endpoints lie within 20 to 25 ps of the period: the branch-metric differences, the gain stage's output, the equalizer's tap products and partial sums, and the loop filter's period.

Clock tree results
------------------

The clock tree stage builds the trunk and the regional trees with LVT buffers, with the clock wires estimated on M5, and then repairs setup at the slow corner and hold at the fast corner and in shift. These figures use estimated wires, before routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - After the tree
   * - ``clk_dsp`` insertion delay, slow corner
     - at most 350 ps
     - 292 to 310 ps
   * - ``clk_dsp`` skew
     - at most 80 ps
     - 18 ps
   * - Gate cluster ahead of the registers
     -
     - 241 ps
   * - Worst setup slack, slow corner
     - 0 or better
     - +15.4 ps
   * - Worst hold slack, fast corner
     - 0 or better
     - +10.3 ps
   * - Clock buffers (``clk_dsp``, ``clk_fe``, ``clk_fab``)
     -
     - 270, 37, 18
   * - Hold buffers
     -
     - 333

The SRAM clock pins of the columns away from the logic see up to 270 ps of slew at the slow corner, because their clock buffers can only stand west of the array and each drives up to 90 um of wire. The routing stage must give these nets wide wires on M6 and M7, and the slew must be measured again on the routed design. The latency of each region has not been measured separately yet.
