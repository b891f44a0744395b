Integration notes
=================

Blesbok-ITR is delivered as one hard block, ``blesbok_itr``, with its GDS, an abstract LEF, a Liberty timing model for the slow and the fast corner, the routed netlist, SPEF for each corner and standalone constraints for each mode. The SoC carries two copies, one per actuator, each abutting the read-channel spine with its pin edge. Release 1.1 adds a preamble estimator, from which a replay can start its timing loop, and is built as a functional ECO on the routed layout of release 1.0. It keeps the ports, the pin order and pin shapes, the outline, the M8 and M9 power straps, the clock plan and the place of every cell that it does not replace, so both releases are placed, connected and powered alike. Release 1.2 has the function of release 1.1 and a new layout with clock gates inside the block that cut its power. It keeps the same ports, pins, outline and M8 and M9 straps. Release 1.3 ends an accepted COMMAND write only once STATUS shows the command's effect, and adds spare cells for later metal-only fixes, as a functional ECO on release 1.2's routed layout that keeps its ports, pins, outline, straps and every cell's place. Release 1.4 has release 1.3's function and a new layout with smaller cells on the same outline, pins, straps and spare map, while release 1.4's timing models are new. Release 1.5 mends faults at resets and command races in the RTL and is a new layout of it with release 1.4's flow on the same outline, pins, straps and spare map, so all six releases are placed and connected alike, while release 1.5's timing models are new and its bus HREADY connection is a new requirement (Resets). This page gives what you need to place, connect, power and time the block at the SoC top. The clock latencies of release 1.0 that the top's trees must meet are in :doc:`physical` (Trunk plan and measured latencies).

Views
-----

``make views`` writes every view of release 1.0 from its final database into ``build/views``, and the small ones are committed under ``views/``. Release 1.1 is delivered as a second set of views with the same file names. ``make eco-views`` writes them from the final database of the ECO into ``build/eco/views``, and the small ones (LEF, slow and fast Liberty, functional and shift SDC) are committed under ``views/release_1_1/``. Release 1.2's views are written by ``make lp-views`` into ``build/lp/views`` and the small ones are committed under ``views/release_1_2/``. Release 1.3's are written by ``make r13-views`` into ``build/r13/views`` and committed under ``views/release_1_3/``. Release 1.4's are written by ``make r14-views`` into ``build/r14/views`` and committed under ``views/release_1_4/``, and release 1.5's by ``make r15-views`` into ``build/r15/views`` and under ``views/release_1_5/``. The sign-off of each release compares its committed views with the rebuilt ones on every whole run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``blesbok_itr.gds``
     - The layout, with the standard cells merged in. The SRAM macros are the kit's abstract placeholders and carry no layout of their own
   * - ``blesbok_itr.lef``
     - Abstract: the outline, 380 signal pins on M4 along the west edge, VDD and VSS as M9 straps, and obstructions on M1 to M9 over the whole outline
   * - ``blesbok_itr_slow.lib``, ``blesbok_itr_fast.lib``
     - Timing models of the routed block, each written in a session with that corner alone, from the functional constraints without a driving cell
   * - ``blesbok_itr.v``
     - Routed netlist without fill, decap and tap cells
   * - ``blesbok_itr_slow.spef``, ``blesbok_itr_fast.spef``
     - Parasitics of the routed block at each corner
   * - ``blesbok_itr_func.sdc``, ``blesbok_itr_shift.sdc``
     - Standalone constraints of each mode

GDS, netlist and SPEF are built by each release's views target (``make views``, ``make eco-views``, ``make lp-views``, ``make r13-views``, ``make r14-views`` and ``make r15-views``) and are not committed.

Placement
---------

Each copy abuts the spine with its pin edge. The copy east of the spine stands in R0, and the copy west of it in MY, mirrored about its vertical axis, so that its pins face the spine. Both keep the pins in the spine's order from north to south. The pins lie on the block's horizontal M4 tracks, which start 0.012 um above its origin at a pitch of 0.048 um, so place each copy at a y origin on a multiple of the top's M4 pitch with the same offset, and every pin lands on a track of the top. The outline is 199.746 by 278.100 um.

Every signal pin is on M4 on the west edge, 0.672 um apart, from north to south: the sample group, the LLR group, the AHB group, then the test ports. Each bus runs in ascending bit order from north. ``clk_dsp`` stands inside the LLR data bus, between ``llr_data[63]`` and ``llr_data[64]``, and the other clock and reset pins inside their own groups. The block routes its signals on M1 to M7 and keeps M8 and M9 for its power straps. All of this holds for every release.

Power
-----

VDD and VSS are M9 straps 1.6 um wide that run over the whole block. Connect the top's grid to them from above, on the straps themselves. The block's own static drop, fed at its M9 straps as ideal sources, is 1.57% of the 0.7 V supply (11.0 mV) at the workload's power of 142 mW at the typical corner, of which 122 mW is in the SRAMs (sign-off run 05). That leaves 0.43% of the 2% budget for the SoC's grid and bumps down to the straps of each copy, so the bumps or top straps must feed each copy's M9 straps along their length, not at the edge of the block alone. Release 1.1 has the same straps; it draws 143.5 mW on the same workload and drops 1.58% (11.0 mV, sign-off run 09).

Budget for each copy as follows. Each figure is sign-off's, on the testbench's workload at the typical corner, and rests on the kit's typical-only SRAM views, so it is an estimate. Of each figure, 77 mW is the fixed allowance that the statement of work gives the sixteen SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 24 20

   * - Release
     - Power
     - Outside the SRAMs
     - Static drop of the block
     - Sign-off run
   * - 1.0
     - 142.2 mW
     - 20.0 mW
     - 1.57% (11.0 mV)
     - 05
   * - 1.1
     - 143.5 mW
     - 21.3 mW
     - 1.58% (11.0 mV)
     - 09
   * - 1.2
     - 99.3 mW
     - 17.5 mW
     - 1.31% (9.2 mV)
     - 15

With two copies of release 1.2, the SoC budgets about 199 mW for the pair (2 x 99.33 mW), against 287 mW with release 1.1, and its grid may take up to 0.69% of the 2% static budget down to each copy's M9 straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Notes
   * - ``clk_dsp``
     - Up to 1.125 GHz, and at least the frequency of ``clk_fe``
     - From the SoC PLL. The block's trunk and regional gates give 283 to 308 ps of latency at the slow corner and 158 to 187 ps at the fast corner (sign-off run 05). The LLR stream is timed against the mean arrival at the port registers, 290.8 ps slow and 167.4 ps fast, so balance the decoder's LLR registers to that arrival
   * - ``clk_fe``
     - up to 250 MHz
     - Forwarded with the sample bus. The sample inputs are timed at the pin against this clock, with 0.2 ns minimum and 1.8 ns maximum input delay
   * - ``clk_fab``
     - Up to 300 MHz
     - Fabric clock. The AHB ports and ``irq`` have 1.5 ns of external delay against the mean arrival at the port registers

The latencies in the table are those of release 1.0. Release 1.1 keeps the trunk, the regional gates and the regional plan of 290 ps. Its new registers hang on their clock's tree in small groups, each behind a leaf buffer of its own that copies the nearest existing leaf buffer, so they see the latency of their neighbours. Its regions span 283.9 to 308.2 ps at the slow corner (sign-off run 09's parasitics), and the mean arrival at the 430 LLR port registers is 291.0 ps slow and 167.5 ps fast, within 0.2 ps of release 1.0, so one balance of the decoder's LLR registers serves both releases. Release 1.2 has a new tree on the same plan, and its 436 LLR port registers see 292.7 ps slow and 179.1 ps fast on average (the parasitics of sign-off runs 13 and 15 give the same figures, :doc:`physical`), so a decoder balanced for release 1.1 must allow up to 11.6 ps more at the fast corner for release 1.2.

The three clocks are asynchronous to each other, and every crossing is inside the block. The nominal frequencies are the upper limits. The design sets no lower limit beyond ``clk_dsp`` at least as fast as ``clk_fe``, below which the sample FIFO can overflow (:doc:`specification`, Capture): every crossing is a handshake or a synchronizer, and the waits at the bus are given in ``clk_fab`` and ``clk_dsp`` periods (:doc:`specification`, Longest COMMAND wait). The testbench runs ``clk_dsp`` from 1.125 GHz down to 50 MHz, and ``clk_fab`` and ``clk_fe`` at their nominal frequencies only. In scan shift mode all three clocks run at 100 MHz. The latencies of each region at both corners are given in :doc:`physical`. The two copies have the same latencies, so one balance serves both.

Resets
------

``rst_fe_n``, ``rst_dsp_n`` and ``rst_fab_n`` are active low and may be asserted and released at any time and in any order, each on its own. The block synchronizes each one, and each domain's logic leaves reset two edges of its clock after the pin rises. At power-up, hold each reset low until its own clock runs; the others may be released before it. After ``rst_dsp_n`` rises, a COMMAND write gets ERROR for up to 8 ``clk_fab`` cycles at the nominal clocks and 3 ``clk_dsp`` plus 4 ``clk_fab`` cycles at any frequencies, while STATUS.ENGINE_RESET is set, so poll that bit before the first command. In releases 1.3 to 1.5, hold ``rst_fab_n`` low for at least 3 ``clk_fab`` cycles and 6 ``clk_dsp`` cycles, so that the fabric logic takes no status report that the engine raised before it saw the reset, and expect the first COMMAND after either reset to wait a few cycles longer for the engine's first report. A transfer presented while the fabric logic is in reset waits and completes after it. The effect of each reset alone is given in :doc:`interface` (Resets).

Connect ``ahb_hready`` to the bus's HREADY from the slave multiplexor, which is high whenever no data phase of this block is open, during the bus's reset too. Release 1.5's slave clears its power-up state at the first edge of the power-up reset with ``ahb_hready`` high. Do not tie ``ahb_hready`` to ``ahb_hreadyout``: the slave then sees no such edge, and a power-up state can still complete a transfer that nobody made after the first reset. Releases 1.0 to 1.4 have that fault with either connection.

Constraints
-----------

Use ``blesbok_itr_func.sdc`` for functional timing of the block and ``blesbok_itr_shift.sdc`` for scan shift. Each file stands alone: it reads in any SDC-aware timer with the kit's libraries and the block's netlist, and sources nothing. ``flow/views.tcl`` writes them from ``constraints/func.sdc`` and ``constraints/shift.sdc`` after the tree is built, for release 1.1 from the database of the ECO, so each release's files name registers of its own tree. The project's constraints count the LLR and AHB port budgets from the mean clock arrival at the port registers, through a procedure that picks the register pin nearest that mean. The written files name that register in ``-reference_pin`` and give every variable as a number. They carry the ports' drive and load, the clock uncertainties and the 5% derate. With the routed netlist and SPEF of release 1.0, they gave each port's worst slack within about 1 ps of the project's constraints, because one file must hold one reference register for both corners.

Timing model
------------

Read ``blesbok_itr_slow.lib`` for setup at the slow corner and ``blesbok_itr_fast.lib`` for hold at the fast corner, each with the top's own libraries of that corner. Each model was written from the routed block with that corner's extracted parasitics, in a session with that corner alone, and without a driving cell on the inputs, so that the top's own driver and wire are timed once. It holds the setup and hold arcs of every input against its clock, the clock-to-output arc of every output, and the block's ``clk_dsp`` insertion as clock tree path arcs on the clock pin. Its setup and hold arcs include the block's 5% derate, but its clock-to-output arcs and its insertion do not, so derate the block instance at the top as you derate any cell.

The model carries no hold arc on the resets or the scan inputs, because the functional constraints check neither, and there is no shift-mode model: time scan shift at the top from the netlist and SPEF with the shift constraints. The model also leaves out the constraints' ``-to`` exceptions (the scan outputs' maximum delay and the clock-to-clock bounds). A timer that passes no rising edge through a clock gate whose test enable is held high, as OpenSTA does, leaves every gated register unclocked in shift mode. With such a timer, time the scan ports with ``scan_en`` low and ``scan_mode`` high, as the project's check does.

``make abstract-check`` (``scripts/check_abstract.tcl``) times each model inside a one-cell top, and the routed netlist with its SPEF, at 30 ps of input slew and 5 fF of load. It compares the setup, hold, and latest and earliest clock-to-output times of the sample bus, the LLR stream, the AHB port with ``irq``, the resets and the scan ports, and the earliest and latest ``clk_dsp`` insertion. They must agree within 3 ps, or 1% of the block's figure on the long arcs. The model interpolates its tables linearly where the block's delays curve, and it takes the derate as one factor over a whole clock-to-output path, and each is worth about a picosecond, well inside the 8 ps hold and 30 ps setup uncertainty of ``clk_dsp``. On the layout of sign-off run 05 every one of the 32 figures agreed within 0.8 ps. ``make eco-abstract-check`` makes the same comparison for the views of release 1.1, where all 32 figures agreed too (ECO run E).

Release 1.4's timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a new layout, so every region's latency and every port path moved inside its band, and its models differ from release 1.3's. Time the block again at the top with release 1.4's models; the ports, pins and straps do not change. The table gives each group's worst figure in release 1.3's and release 1.4's models at 30 ps of input and clock slew and 5 fF of load, and the largest change of any one bit at the slow corner, in ps. ``make r14-model-changes`` writes the full tables for each corner from the committed models (``scripts/compare_models.py``, which fails if an arc is in one model and not the other; none is).

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 9 9 9 9 9 14

   * - Group
     - Arc
     - Slow, 1.3
     - Slow, 1.4
     - Change
     - Fast, 1.3
     - Fast, 1.4
     - Change
     - Largest bit change, slow
   * - Sample bus
     - setup
     - 61.5
     - 100.9
     - +39.4
     - 14.5
     - 26.3
     - +11.8
     - +68.2 (``fe_data[31]``)
   * - Sample bus
     - hold
     - 28.3
     - 18.2
     - -10.1
     - 31.4
     - 28.9
     - -2.5
     - -41.2 (``fe_data[31]``)
   * - LLR stream
     - setup (``llr_ready``)
     - 117.6
     - 123.3
     - +5.7
     - 39.5
     - 46.6
     - +7.1
     - +5.7
   * - LLR stream
     - hold (``llr_ready``)
     - 166.1
     - 146.3
     - -19.8
     - 116.0
     - 108.2
     - -7.9
     - -19.8
   * - LLR stream
     - clock to output, late
     - 495.3
     - 480.0
     - -15.3
     - 276.3
     - 271.7
     - -4.6
     - -50.3 (``llr_data[61]``)
   * - LLR stream
     - clock to output, early
     - 393.6
     - 389.4
     - -4.2
     - 237.3
     - 233.6
     - -3.7
     - -40.2 (``llr_data[46]``)
   * - AHB-Lite port
     - setup
     - 630.5
     - 562.8
     - -67.6
     - 278.6
     - 242.7
     - -35.9
     - +189.1 (``ahb_hwdata[13]``)
   * - AHB-Lite port
     - hold
     - 32.3
     - -2.6
     - -34.9
     - 36.1
     - 20.0
     - -16.1
     - -151.5 (``ahb_haddr[4]``)
   * - AHB-Lite port
     - clock to output, late
     - 932.3
     - 949.4
     - +17.1
     - 477.3
     - 483.2
     - +5.9
     - +111.1 (``ahb_hrdata[30]``)
   * - AHB-Lite port
     - clock to output, early
     - 303.5
     - 304.9
     - +1.4
     - 174.0
     - 176.0
     - +2.0
     - -124.4 (``ahb_hreadyout``)
   * - Resets
     - setup
     - 10.0
     - -14.2
     - -24.2
     - -11.2
     - -20.4
     - -9.2
     - +32.8 (``rst_dsp_n``)
   * - Scan ports
     - setup
     - 51.5
     - 45.6
     - -5.9
     - 19.1
     - 21.0
     - +1.9
     - -93.6 (``scan_in[2]``)
   * - Scan ports
     - clock to output, late
     - 504.0
     - 503.1
     - -0.8
     - 288.6
     - 296.4
     - +7.8
     - +65.9 (``scan_out[5]``)
   * - Scan ports
     - clock to output, early
     - 285.1
     - 300.4
     - +15.3
     - 172.1
     - 182.3
     - +10.1
     - +52.8 (``scan_out[5]``)
   * - ``clk_dsp``
     - insertion, early
     - 241.3
     - 244.5
     - +3.2
     - 150.2
     - 151.2
     - +0.9
     - 
   * - ``clk_dsp``
     - insertion, late
     - 305.9
     - 302.8
     - -3.1
     - 185.0
     - 189.2
     - +4.1
     - 
   * - ``clk_fe``, ``clk_fab``
     - insertion, early
     - 86.9
     - 83.1
     - -3.7
     - 60.0
     - 57.9
     - -2.1
     - 
   * - ``clk_fe``, ``clk_fab``
     - insertion, late
     - 130.7
     - 129.6
     - -1.1
     - 88.5
     - 87.4
     - -1.0
     - 

The input arcs are setup and hold times that the top must meet, and the output arcs are the block's clock-to-output delays. The sample bus needs up to 39 ps more setup at the slow corner and 12 ps more at the fast corner, and its worst bit up to 68 ps more. The LLR outputs come up to 15 ps earlier, and the AHB read data up to 17 ps later. The AHB setup times are shorter, while single bits move by up to 189 ps either way, because the paths behind each bit were synthesized anew. The block's own minimum period at the slow corner rose from 863.6 to 876.4 ps, against the 888 ps clock, with the sign-off's setup slack of +21.0 ps at the worst endpoint (sign-off run 20). Every port path passed the locked port budgets in sign-off run 20.

Release 1.5's timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a new layout of the mended RTL, so its models differ from release 1.4's in the same way, and the top must time the block again with them; the ports, pins and straps do not change. The table gives each group's worst figure in release 1.4's and release 1.5's models, as the table above does, from ``make r15-model-changes``, which found every arc in both models.

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 9 9 9 9 9 14

   * - Group
     - Arc
     - Slow, 1.4
     - Slow, 1.5
     - Change
     - Fast, 1.4
     - Fast, 1.5
     - Change
     - Largest bit change, slow
   * - Sample bus
     - setup
     - 100.9
     - 86.6
     - -14.3
     - 26.3
     - 18.9
     - -7.4
     - -75.5 (``fe_data[88]``)
   * - Sample bus
     - hold
     - 18.2
     - 70.9
     - +52.7
     - 28.9
     - 57.4
     - +28.4
     - +79.2 (``fe_data[112]``)
   * - LLR stream
     - setup (``llr_ready``)
     - 123.3
     - 147.5
     - +24.2
     - 46.6
     - 59.9
     - +13.3
     - +24.2
   * - LLR stream
     - hold (``llr_ready``)
     - 146.3
     - 126.3
     - -20.0
     - 108.2
     - 92.3
     - -15.8
     - -20.0
   * - LLR stream
     - clock to output, late
     - 480.0
     - 486.7
     - +6.7
     - 271.7
     - 275.4
     - +3.6
     - +59.1 (``llr_data[105]``)
   * - LLR stream
     - clock to output, early
     - 389.4
     - 385.5
     - -3.9
     - 233.6
     - 231.3
     - -2.3
     - -51.6 (``llr_data[72]``)
   * - AHB-Lite port
     - setup
     - 562.8
     - 485.5
     - -77.3
     - 242.7
     - 214.0
     - -28.6
     - -228.2 (``ahb_hwdata[4]``)
   * - AHB-Lite port
     - hold
     - -2.6
     - 51.5
     - +54.1
     - 20.0
     - 43.7
     - +23.7
     - +148.3 (``ahb_hwdata[4]``)
   * - AHB-Lite port
     - clock to output, late
     - 949.4
     - 966.2
     - +16.8
     - 483.2
     - 471.5
     - -11.7
     - -205.1 (``ahb_hresp``)
   * - AHB-Lite port
     - clock to output, early
     - 304.9
     - 276.2
     - -28.7
     - 176.0
     - 156.5
     - -19.5
     - -70.8 (``ahb_hrdata[31]``)
   * - Resets
     - setup
     - -14.2
     - 80.8
     - +94.9
     - -20.4
     - 18.1
     - +38.5
     - +94.9 (``rst_fe_n``)
   * - Scan ports
     - setup
     - 45.6
     - 30.5
     - -15.1
     - 21.0
     - 10.2
     - -10.8
     - +59.1 (``scan_in[6]``)
   * - Scan ports
     - clock to output, late
     - 503.1
     - 500.1
     - -3.0
     - 296.4
     - 291.5
     - -5.0
     - -55.4 (``scan_out[1]``)
   * - Scan ports
     - clock to output, early
     - 300.4
     - 264.6
     - -35.8
     - 182.3
     - 149.1
     - -33.2
     - -51.6 (``scan_out[1]``)
   * - ``clk_dsp``
     - insertion, early
     - 244.5
     - 247.1
     - +2.6
     - 151.2
     - 157.9
     - +6.8
     - 
   * - ``clk_dsp``
     - insertion, late
     - 302.8
     - 305.3
     - +2.5
     - 189.2
     - 187.5
     - -1.6
     - 
   * - ``clk_fe``, ``clk_fab``
     - insertion, early
     - 83.1
     - 111.7
     - +28.5
     - 57.9
     - 75.8
     - +17.9
     - +31.1 (``clk_fe``)
   * - ``clk_fe``, ``clk_fab``
     - insertion, late
     - 129.6
     - 135.5
     - +5.9
     - 87.4
     - 92.9
     - +5.4
     - +37.0 (``clk_fe``)

The sample bus needs up to 14 ps less setup and 53 ps more hold at the slow corner, and its worst bit up to 79 ps more hold. The LLR outputs move by under 7 ps, and ``llr_ready`` needs 24 ps more setup. The AHB port needs 77 ps less setup and 54 ps more hold, while single bits move by up to 228 ps either way, because the slave's logic changed and was synthesized anew. ``clk_fe``'s insertion is up to 28.5 ps later at the slow corner. The block's own minimum period at the slow corner fell from 876.4 to 863.5 ps, against the 888 ps clock, with the sign-off's setup slack of +24.0 ps at the worst endpoint, ``llr_ready`` to the output buffer (sign-off run 23). Every port path passed the locked port budgets in sign-off run 23.

Sector start
------------

The preamble estimator of release 1.1 relies on where the front end marks the start of a sector. Each sector is written as a 128-bit 2T preamble (bits 0011 repeated) followed by its data. The front end must raise ``fe_sector_start`` on the word whose sample 0 lies 16 bits into the preamble, so that about 112 preamble bits are captured. At +4.5% offset with the first sample late in its bit they fill 111.7 samples, and at -4.5% they fill 123. The estimator uses the first PREAMBLE.WORDS words of the capture, 16 samples each, and the last two samples or so of the preamble already carry intersymbol interference from the data. The default window of 6 words (96 samples) therefore lies inside the usable preamble at every offset from -4.5% to +4.5%. If your front end raises ``fe_sector_start`` later in the preamble, lower PREAMBLE.WORDS so that the window still ends inside it. A word with ``fe_dropout`` high inside the window leaves the sector without an estimate. Release 1.0 does not use the preamble.

Software
--------

Before each replay, write the settings, then COMMAND = START (:doc:`interface`). ID reads 0x4254_0001 in release 1.0 and 0x4254_0002 in releases 1.1 to 1.5, whose registers are the same. In releases 1.3 to 1.5 STATUS is current when an accepted COMMAND write ends, so you can read it in the next transfer. In releases 1.0 to 1.2 it can still show the state from before the command for a few ``clk_fab`` cycles, so poll it there until it shows the command's effect. A COMMAND write of releases 1.3 to 1.5 waits at most 19 ``clk_fab`` cycles at the nominal clocks, or 22 right after a refused command, which your bus timeout must allow.

In release 1.1, write ACQ_CTRL = 3 and leave PREAMBLE at its reset value. The block measures the symbol period and phase from each captured sector's preamble, the estimate is final before CAPTURE_DONE is raised, and START takes both as the start values of the timing loop, so the replay needs no estimate from the primary read channel. ACQ_FREQ shows the measured period and whether the estimate is valid, and ACQ_PHASE the start phase. If the estimate is not valid (a window word flagged as a dropout, a capture shorter than the window, or a window word whose correlation lies below PREAMBLE.FLOOR), the replay starts from FREQ_PRELOAD and NCO_PHASE and sets ACQ_PHASE.FALLBACK. Where the primary read channel has measured the offset, write FREQ_PRELOAD from it as well, as given below, so that a replay that falls back still starts close to lock. The registers and each case in which the estimate is not valid are given in :doc:`interface` (Acquisition from the preamble). In the reference model's sweep from -4.5% to +4.5% every estimate was valid and no sector slipped, while 12 of 513 frequency estimates missed the 0.2% target and 9 of 513 sectors missed the target of lock within the captured preamble (:doc:`model`, Sweep).

In release 1.0, and in release 1.1 with ACQ_CTRL = 0, the replay starts from FREQ_PRELOAD and NCO_PHASE. Write FREQ_PRELOAD from the frequency offset that the primary read channel measured on the failed sector, as ``round((1.05 / (1 + offset) - 1.05) * 2^26)``. The register holds 24 bits in two's complement, which covers offsets from about -10% to +13%. Without the preload the timing loop locks only up to about 1% of offset, and in the model it did not lock at 3% in any of three sectors. This limit of release 1.0 is listed as open in ``signoff/pending``.

Test
----

Hold ``scan_en`` and ``scan_mode`` low in functional mode. In shift mode, drive them high and shift eight chains through ``scan_in[7:0]`` and ``scan_out[7:0]``: chain 0 on ``clk_fe``, chain 1 on ``clk_fab`` and chains 2 to 7 on ``clk_dsp``. Scan mode holds every synchronized reset inactive and every SRAM disabled. Release 1.1 has the same eight chains, with its new registers stitched into the chains of their clock, so the chain lengths of the two releases differ. Releases 1.2 and 1.3 have the same eight chains too. Release 1.3's five new registers are stitched into the chains of their clock, and its 104 spare flops are on no chain. Release 1.4 has release 1.3's registers on eight chains of its own stitching (1,193, 567, 1,170, 1,170, 1,170, 1,170, 1,170 and 1,165 flops), and its 104 spare flops are on no chain. Release 1.5 has the same registers on eight chains of its own stitching (1,193, 567, 1,170, 1,170, 1,170, 1,170, 1,170 and 1,168 flops), with the 104 spare flops on no chain.

Spare cells
-----------

Releases 1.3 to 1.5 hold the same 52 groups of spare cells, at the same places, 48 spread over the standard-cell area on a regular grid and four beside the control and handshake logic (:doc:`physical`, Spare cells). Each group has two scan flops, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, four inverters and a buffer, with every input tied low through the group's two tie cells and every output open. A later fix that the metal layers alone can carry takes its gates from the nearest group: disconnect the spare's inputs from the tie net, connect them and its output to the logic to be changed, and route only the changed nets, keeping the base layers as they are. A spare flop needs its clock from the nearest leaf buffer of its domain, and its scan pins either tied or stitched into a chain, and the fix must then meet the regional clock plan like any new flop. Rename each spare that a fix uses, so that ``scripts/check_spares.py``, which lists the groups with their places on any DEF of the block, still holds every remaining spare to its ties and open outputs.

Known limits of the views
-------------------------

The SRAM macros have typical-only Liberty views, so every figure that involves an SRAM path, in the block and in its timing models, is an estimate. The kit's SRAMs are abstract placeholders, and the GDS carries no layout for them. The timing models are functional-mode only. Sign-off's extraction takes the SRAM clock runs at the minimum M6 width, while the GDS draws them wider, so its SRAM clock latencies are about 10 ps pessimistic. The IR drop was fed over the block's own M9 pins, not from the SoC's bumps. The views of releases 1.1 to 1.5 come from the same kit views and flow, and share these limits.
