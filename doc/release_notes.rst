Release notes
=============

Release 1.5
-----------

Release 1.5 of Blesbok-ITR mends seven faults at resets and at command races that releases 1.0 to 1.4 have, in the RTL, and is a new layout of the mended RTL with release 1.4's flow, cell list and spare groups on the same floorplan. It is delivered as a sixth set of views (:doc:`integration`, Views). It is the commit tagged ``release-1.5`` (09c2798), whose clean checkout built the layout of layout run R15-A and passed sign-off in sign-off run 24 (SIGNOFF PASS) and the release run of the same build, sign-off run 25 (``--release``, SIGNOFF PASS). The sign-off status of every release is in the README.

Faults mended
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 40 14 42

   * - 
     - Fault in releases 1.0 to 1.4
     - Releases
     - Release 1.5
   * - 1
     - A transfer in the last cycle of its data phase when ``rst_fab_n`` falls ends OKAY, and a write or COMMAND in it is lost or acted on unseen
     - 1.0 to 1.4
     - ``ahb_hreadyout`` is low from the reset's assertion, and the transfer ends with ERROR after the reset with no effect
   * - 2
     - The AHB slave's bus state powers up arbitrary and survives the first reset, so that a write or a command that nobody made can be committed, or the first transfer answered with a two-cycle ERROR
     - 1.0 to 1.4
     - The slave takes an address phase on every edge with ``ahb_hready`` high, which drops its power-up state at the bus's HREADY during the power-up reset (:doc:`integration`, Resets)
   * - 3
     - ``llr_valid`` can stay high through the first ``clk_dsp`` edge of the power-up reset
     - 1.0 to 1.4
     - The reset opens each regional gate directly
   * - 4
     - An engine reset clears the accept bit and the held status word while the fab side still reads them, so that a COMMAND cut by the reset can set REFUSED and a report of zeros or of a half-cleared word can be taken
     - 1.0 to 1.4
     - Both keep their values through the engine reset
   * - 5
     - After an ``rst_dsp_n`` pulse shorter than the fab side's view of it, an acknowledge from before the reset can end the first report after it, and the next COMMAND write never ends
     - 1.3, 1.4
     - The engine raises no report after its reset until the fab side has seen it in and out of reset
   * - 6
     - While the fab side sees the engine in reset, it still acts on the engine's handshake flops, which keep their power-up values until ``clk_dsp`` runs, so a COMMAND can wait until then and events and results can appear that never happened
     - 1.0 to 1.4
     - The fab side ignores the acknowledge and takes no report while it sees the engine in reset
   * - 7
     - An ABORT that meets the end of a replay or capture both completes and aborts it
     - 1.0 to 1.4
     - The ABORT either ends it or finds it ended (:doc:`specification`, Resets and command races)

What is unchanged
~~~~~~~~~~~~~~~~~

The ports, registers (ID 0x4254_0002 included), reset values, datapath, replay cycle count and the rest of the behaviour are release 1.4's, and so are the outline, the pins and pin order and shapes, the M8 and M9 straps, the macros, the clock trunk, gate cluster and regional plan, the bank and group gates, the cell list and the spare groups with their places. The testbench is release 1.3's with release 1.5's tests added.

One requirement on the SoC is new: connect ``ahb_hready`` to the bus's HREADY from the slave multiplexor, and not to ``ahb_hreadyout`` (:doc:`integration`, Resets).

How it was built
~~~~~~~~~~~~~~~~

The RTL and testbench changes are patches, ``r15/rtl.patch`` and ``r15/tb.patch``, which make applies after release 1.3's to a copy. The testbench patch adds a test for each fault, which fails on release 1.4's RTL and passes on release 1.5's, and a power-up bench that ``tests/powerup/run.sh`` starts from random flop states (:doc:`verification`, Release 1.5). Release 1.4's flow then ran on the patched sources with release 1.4's cell list and spare map. ``make signoff`` builds release 1.5 and release 1.4, whose layout the frozen table compares against, and signs off release 1.5. The four-state reset run on the routed netlist is part of ``make r15-checks`` and passes.

The layout of layout run R15-A places 57,967 cells in 7,533.6 um2, against release 1.4's 57,553 cells in 7,502.1 um2, and the block draws 97.4 mW on the workload and 15.5 mW outside the macros, against 97.1 and 15.3 mW, within the power goals of release 1.2 (sign-off run 23). Synthesis gives 48,312 cells against 48,022. The timing models are new, as with any new layout: the AHB setup times are up to 77 ps shorter and the sample bus's hold times up to 53 ps longer at the slow corner, so the SoC top must time the block again with release 1.5's models (:doc:`integration`, Release 1.5's timing models).

The ECO scripts and patches of releases 1.1 and 1.3 (``eco/``, ``r13/``), release 1.2's make file and the sign-off targets of releases 1.0 to 1.4 stay in the tree for the record. ``make signoff`` and CI no longer run them, and they run at the commit tagged ``release-1.4`` (4c97984).

Known limits
~~~~~~~~~~~~

The slave cannot tell a power-up state from a transfer without the bus's HREADY. With ``ahb_hready`` tied to ``ahb_hreadyout`` a power-up state can still complete a transfer that nobody made, and the four-state reset run on the routed netlist then fails. Every fabric reset ends a transfer that it meets with ERROR, including one whose address phase an interconnect took in the cycle in which the reset asserted. The power-up run starts every flop from a random two-state value, 16 seeds a case, and cannot show the phantom write that release 1.4 commits in about 1 of 400 to 800 power-up states. The open items of release 1.4 hold for release 1.5 as well.

Release 1.4
-----------

Release 1.4 of Blesbok-ITR recovers standard-cell area on the fixed outline with the function of release 1.3 unchanged. It is a new layout of release 1.3's RTL on the same floorplan, with release 1.3's spare cells placed from the start, and is delivered as a fifth set of views (:doc:`integration`, Views). It is the commit tagged ``release-1.4`` (4c97984), whose clean checkout built the layout of layout run R14-A and passed sign-off in sign-off run 21 (SIGNOFF PASS for all five releases) and the release run of the same build, sign-off run 22 (``--release``, SIGNOFF PASS). The sign-off status of every release is in the README.

What is new
~~~~~~~~~~~

Synthesis and the layout's repair now take every drive class of the kit's logic cells, the small xp sizes included, which lets a register's hold multiplexer take its own inverted output directly. The scan netlist with its spares starts at 6,815.7 um2 of cells, 52.55% of the core, against 54.19% for the same function with the former cell list, inside the window of 52.0% to 53.0%. The placed cells take 7,502.1 um2 against release 1.3's 8,418.2 um2, and the block draws 97.1 mW on the workload and 15.3 mW outside the macros, against 99.4 and 17.5 mW (sign-off run 20). Synthesis gives 48,038 cells against 49,570.

The timing models are new: every port arc moved inside its band, by up to 39 ps on the sample bus's setup and 15 ps on the LLR outputs at the slow corner, so the SoC top must time the block again with release 1.4's models (:doc:`integration`, Release 1.4's timing models).

What is unchanged
~~~~~~~~~~~~~~~~~

The RTL and testbench are release 1.3's, so the ports, registers (ID 0x4254_0002), reset values, behaviour, replay cycle count, mutants and coverage are release 1.3's. So are the outline, the pins and pin order and shapes, the M8 and M9 straps, the macros, the clock trunk, gate cluster and regional plan, the bank and group gates, and the spare groups with their places, masters and ties. The eight scan chains have the same ports and clocks, with lengths of their own.

How it was built
~~~~~~~~~~~~~~~~

The area was split first, by unit, cell kind and barred cell class, with an estimate for each measure, before any setting changed (``runs/20-release-1-4-layout.rst``). One measure, the cell classes, brought the start inside the window, so no other was taken. Release 1.4's synthesis script and the flow's repair read one cell list, ``r14/settings.tcl``, with a reason for each class that stays barred. The release flow's stages then ran on release 1.3's patched sources, with a new stage that places the spare map before global placement, and stitching that leaves the spare flops off the chains (:doc:`physical`, Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Cell list and settings
     - ``r14/settings.tcl``, and the synthesis script in ``tools/``
   * - Spare map
     - ``r14/spare_map.txt``, from release 1.3's final layout by ``scripts/spare_map.py``
   * - Layout targets and checks
     - ``r14/r14.mk`` (``make r14``, ``make r14-checks``)
   * - Hand-off views: abstract LEF, slow and fast Liberty models, standalone SDC for each mode
     - ``views/release_1_4/``
   * - GDS, routed netlist, SPEF for each corner
     - built by ``make r14-views`` into ``build/r14/views``

Known limits
~~~~~~~~~~~~

The worst setup slack fell from +32.3 to +21.0 ps, in the interpolator's tap products, and the skid group gate's enable from 91.2 to 72.3 ps; both hold every locked margin. Release 1.4 has faults 1 to 7 of the table in Release 1.5 (Faults mended). The four-state reset run on its routed netlist fails, for fault 2. The starting utilization of releases 1.2 and 1.3 stays open, and the other open items of release 1.3 hold for release 1.4 as well.

Release 1.3
-----------

Release 1.3 of Blesbok-ITR makes STATUS current when an accepted COMMAND write ends, as the interface has always said, and adds spare cells so that later fixes can be made in the metal layers alone. It is built as a functional ECO on the routed layout of release 1.2 and is delivered as a fourth set of views (:doc:`integration`, Views). It is the commit tagged ``release-1.3`` (3d3bcbb), whose clean checkout built the layout of ECO run R13-B and passed sign-off in sign-off run 18 (SIGNOFF PASS for all four releases) and the release run of the same build, sign-off run 19 (``--release``, SIGNOFF PASS). The sign-off status of every release is in the README.

What is new
~~~~~~~~~~~

The engine's live status carries a command sequence bit that flips as the engine acts on an accepted command, and a status report copies it with the rest of the status. An accepted COMMAND write ends OKAY only once the fab side has taken a report with the new bit and the acknowledge has fallen, so STATUS, IRQ_STATUS and the acquisition registers show the command's effect in the next transfer (:doc:`specification`, Command completion). After a reset of either side the engine sends one report, whatever its status, and the first COMMAND waits for it. A COMMAND write now waits at most 19 ``clk_fab`` cycles at the nominal clocks, or 22 right after a refused command, and the testbench measured at most 12 (sign-off run 17). A COMMAND write that waits while the engine is reset ends with ERROR, as before.

The layout holds 52 groups of 16 spare cells (two scan flops, eleven gates, a buffer and two tie-low cells each), 832 cells and 97.0 um2 in all, with every input tied and every output open (:doc:`physical`, Spare cells).

What is unchanged
~~~~~~~~~~~~~~~~~

The ports, registers (ID 0x4254_0002 included, so software cannot tell release 1.3 from releases 1.1 and 1.2 by it), reset values, datapath, loop latency, LLR format, the replay's cycle count and the power measures are those of release 1.2. So are the outline, the pins and pin order and shapes, the M8 and M9 straps, the macros, the clock trunk and gate cluster, and the place and size of every release 1.2 cell that the fix does not replace, which the sign-off's frozen table holds.

One requirement on the SoC is new: hold ``rst_fab_n`` low for at least 3 ``clk_fab`` cycles and 6 ``clk_dsp`` cycles (:doc:`integration`, Resets).

How it was built
~~~~~~~~~~~~~~~~

The RTL and testbench changes are patches, ``r13/rtl.patch`` and ``r13/tb.patch``, which make applies after release 1.2's to a copy. The patched RTL is synthesized with release 1.2's operator choices, and the cone comparison of release 1.1's ECO rebuilds the 21 endpoints that changed, with 5 new flops and 126 new gates. Scripted stages on release 1.2's routed database then add the fix, route the changed nets, repair timing with new cells only (nothing needed it), place the spare cells, check hold in scan shift and write the final database (:doc:`physical`, Release 1.3). The layout is proved in two steps, the patched synthesis against the patched RTL and then the layout against that synthesis register by register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench changes
     - ``r13/rtl.patch``, ``r13/tb.patch``, with the file list in ``r13/design.json``
   * - ECO stages
     - ``r13/r13.mk``, ``r13/final.tcl``, ``eco/spares.tcl`` and release 1.1's ECO scripts in ``eco/``
   * - Spare check
     - ``scripts/check_spares.py`` (``make r13-spares``)
   * - Hand-off views: abstract LEF, slow and fast Liberty models, standalone SDC for each mode
     - ``views/release_1_3/``
   * - GDS, routed netlist, SPEF for each corner
     - built by ``make r13-views`` into ``build/r13/views``

Known limits
~~~~~~~~~~~~

The order in which a command's report and the fall of its acknowledge reach the fab side does not matter for the fix, but the testbench cannot show a design without the fix failing, because in simulation both arrive together (:doc:`verification`, Release 1.3). The rule on the ``rst_fab_n`` pulse rests on the synchronizers' delays and is not checked by the block. The testbench's flush test catches a two-cycle flush with no cycle to spare. Releases 1.0 to 1.2 keep their behaviour, in which STATUS can show the state from before an accepted command for a few ``clk_fab`` cycles after the write ends. The open items of release 1.2, its starting utilization among them, hold for release 1.3 as well. Release 1.3 has faults 1 to 7 of the table in Release 1.5 (Faults mended).

Release 1.2
-----------

Release 1.2 of Blesbok-ITR recovers power with the function of release 1.1 unchanged. It is a new layout on release 1.0's floorplan and is delivered as a third set of views (:doc:`integration`, Views). It is the commit tagged ``release-1.2`` (5bb6bcb), whose clean checkout built the layout of layout run LP-G and passed sign-off in sign-off run 15 (SIGNOFF PASS for all three releases) and the release run of the same build, sign-off run 16 (``--release``, SIGNOFF PASS). The sign-off status of every release is in the README.

What is new
~~~~~~~~~~~

Each of the fifteen 256x128 SRAMs now sees a clock edge only in the cycles in which it is accessed, through a bank gate in its wrapper whose enable is registered a cycle ahead beside it. The coefficient SRAM's write clock passes a gate that the fab side's write opens. Ten groups of registers that stay idle for most of a sector (2,070 flops: the estimator's datapath, the dropout interval bounds, the capture and replay read words, the skid buffer, the LLR write and stream words, the setting shadows, the status report and the replay results) are clocked through gates of their own inside their regions. Every new gate is forced open by its domain's synchronized reset and by scan_en. On the workload the block draws 99.3 mW against release 1.1's 143.5 mW, and 17.5 mW outside the macros against 21.3 mW (sign-off run 15), with the fifteen SRAM clock pins at 0.54 mW against 40.1 mW. The measures and their estimates are in :doc:`specification` (Power recovery).

What is unchanged
~~~~~~~~~~~~~~~~~

The ports, registers (ID included), reset values, loop latency, LLR format and the replay's cycle count are those of release 1.1, and so is the testbench, which passes unchanged. So are the outline, the pins and pin order and shapes, and the M8 and M9 power straps, which sign-off's frozen table holds to release 1.1's layout, and the regional clock plan of 290 ps. The placement of the standard cells is new.

How it was built
~~~~~~~~~~~~~~~~

The RTL change is a patch, ``lp/rtl.patch``, which make applies after release 1.1's to a copy, and release 1.2's layout runs the release flow's own stages on that copy, with one stage more after the routed repair that repairs hold in scan shift on the extracted routed wires (``flow/shift_eco.tcl``). Releases 1.0 and 1.1 are built as before, byte for byte. Release 1.2 has its own sign-off configuration, ``signoff/blesbok_itr_lp.toml``, with the same limits, the two power goals and a frozen table against release 1.1. Its RTL with every new gate held open is proved equal to release 1.1's RTL, each gate carries an RTL assertion that the bench's runs hold, and the four-state reset run resets each domain alone behind closed gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL change
     - ``lp/rtl.patch``, with the file list in ``lp/design.json``
   * - Hand-off views: abstract LEF, slow and fast Liberty models, standalone SDC for each mode
     - ``views/release_1_2/``
   * - GDS, routed netlist, SPEF for each corner
     - built by ``make lp-views`` into ``build/lp/views``
   * - Power split of each release
     - ``scripts/power_split.py``, ``make power-split`` and ``make lp-power-split``

Known limits
~~~~~~~~~~~~

The netlist of release 1.2 starts at 54.02% of the fixed core, 1.02 points above the 53% target for which the outline was sized. The layout placed and routed with no overflow and met timing, and the item stands in ``signoff/pending`` as ``lp_start_utilization``. Bank 0 of the capture buffer also opens for every write that could carry a sector start, since the start flag is known only from the FIFO word, which costs about 0.12 mW. The mutant draw leaves two survivors in the restructured logic that assertions cannot catch (:doc:`verification`, Release 1.2). The open items of releases 1.0 and 1.1 hold for release 1.2 as well. Release 1.2 has faults 1 to 4, 6 and 7 of the table in Release 1.5 (Faults mended).

Release 1.1
-----------

Release 1.1 of Blesbok-ITR adds a preamble estimator, so that a replay can start its timing loop from the block's own measurement of the sector instead of from a frequency estimate that software supplies. It is built as a functional ECO on the routed layout of release 1.0 and delivered as a second set of views (:doc:`integration`, Views). The sign-off status of release 1.1 is in the README.

What is new
~~~~~~~~~~~

While a sector is captured, the estimator measures the symbol period and the symbol phase from the first PREAMBLE.WORDS words of its 2T preamble, and CAPTURE_DONE is raised only once the estimate is final. A START with ACQ_CTRL set starts the frequency integrator, tau or both from the estimate. When ACQ_CTRL selects an estimate and none is valid, the replay starts from FREQ_PRELOAD and NCO_PHASE as in release 1.0 and sets ACQ_PHASE.FALLBACK. The estimator relies on the front end raising ``fe_sector_start`` 16 bits into the preamble (:doc:`integration`, Sector start). START is refused while the estimator is busy, as it is during a capture. The method and its timing are in :doc:`specification` (Preamble estimator), and the registers in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Change
   * - 0x000
     - ID
     - RO
     - 0x4254_0002
     - Was 0x4254_0001 in release 1.0
   * - 0x02C
     - ACQ_FREQ
     - RO
     - 0
     - New. Measured period and VALID
   * - 0x030
     - ACQ_PHASE
     - RO
     - 0
     - New. Measured start phase and FALLBACK
   * - 0x094
     - ACQ_CTRL
     - RW
     - 0
     - New. Starts f (bit 0) and tau (bit 1) from the estimate
   * - 0x098
     - PREAMBLE
     - RW
     - 0x0000_1806
     - New. Window length (WORDS) and correlation floor (FLOOR), copied at ARM

What is unchanged
~~~~~~~~~~~~~~~~~

The loop latency (16 cycles, 17 with a skip), the LLR format and the replay's cycle count are those of release 1.0. So are the ports, the pin order and pin shapes, the outline, the M8 and M9 power straps and the clock plan, and every cell of release 1.0 that the ECO does not replace keeps its place. ACQ_CTRL is 0 at reset, and with ACQ_CTRL = 0 the replay starts from FREQ_PRELOAD and NCO_PHASE, so software written for release 1.0 that waits for CAPTURE_DONE before START runs unchanged, and every release 1.0 case gives the same LLR words in the reference model.

How it was built
~~~~~~~~~~~~~~~~

The RTL, testbench, constraints and flow scripts of release 1.0 are left as they are, and make still builds the release 1.0 database from them. The RTL and testbench changes of release 1.1 are patches in ``eco/``, which make applies to a copy of the release 1.0 sources. The patched RTL is synthesized with the operator choices of the release netlist, which a second synthesis of the release RTL must reproduce exactly. A cone comparison of the released and the patched netlist, endpoint by endpoint, then re-implements in the routed database only the fan-in cones of the registers and ports that changed or are new, and takes every net whose logic the layout already has from the layout by name.

The ECO script on the routed database places the new cells with every kept cell fixed, and moves no macro, pin, power strap, trunk buffer or regional gate. It gives the new flops leaf clock buffers of their own on their clock's tree and stitches each one into its clock's chains beside its nearest chain flop. It then repairs the new logic in both modes and routes the new and changed nets incrementally. Release 1.1 has its own sign-off configuration, ``signoff/blesbok_itr_eco.toml``, with the same limits as release 1.0, a frozen table that holds the layout to release 1.0 where the ECO must not change it, and the targets of release 1.1 as goals. ``make signoff`` builds both releases from a clean checkout and runs the sign-off of each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and testbench changes
     - ``eco/rtl.patch``, ``eco/tb.patch``, with the file list in ``eco/design.json``
   * - Cone comparison and ECO scripts
     - ``eco/``
   * - Hand-off views: abstract LEF, slow and fast Liberty models, standalone SDC for each mode
     - ``views/release_1_1/``
   * - GDS, routed netlist, SPEF for each corner
     - built by ``make eco-views`` into ``build/eco/views``
   * - Reference model and cases of the estimator
     - ``model/``, the ``acq_`` cases in ``tests/cases``

Known limits
~~~~~~~~~~~~

The reference model's acquisition sweep (:doc:`model`, Sweep) replays 513 sectors of 640 words from a zero FREQ_PRELOAD with ACQ_CTRL = 3, over offsets from -4.5% to +4.5%, nine start phases and three seeds at SNR 20 dB. Every estimate was valid, no sector slipped and no replay set PHASE_ERROR, but two targets are not met in every case:

- 12 of 513 frequency estimates are off by more than 0.2%, the worst by 0.243% at -2.5%. The error is noise over the six-word window (0.060% to 0.083% rms in a separate trial), close to the Cramer-Rao bound for a tone of 96 samples at this SNR. A seventh word would take data samples at +4.5%.
- 9 of 513 sectors miss the target of lock within the captured preamble. Each starts within 0.11 sample of the locked phase. In eight of them (seed 5 at +1% and +2%) the phase leaves the 0.2-sample band between symbols 640 and 730, in tracking, and does the same in a replay from the exact frequency, so the cause lies in the loop and the data, not in the estimate. The ninth (0%, phase 0.75, seed 3) touches the band at symbol 237 by less than 0.01 sample.

Both stand in ``signoff/pending``, together with the release 1.0 limit of acquisition without a preload. The open items of release 1.0 on the SRAM views, the IR drop feed, the functional-only timing models and the extraction of the SRAM clock runs hold for release 1.1 as well. Release 1.1 has faults 1 to 4, 6 and 7 of the table in Release 1.5 (Faults mended), and its ABORT race at the end of a capture falls when the estimate becomes final.

Release 1.0
-----------

Release 1.0 of Blesbok-ITR is the first hand-off of the block to chip integration. It is the commit tagged ``release-1.0``. The layout that it builds is that of layout run 14, signed off by sign-off run 05 (SIGNOFF PASS, recorded in commit 1b068ab), and the release runs from a clean checkout of the tagged commit are recorded in ``runs/signoff.rst``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, 36 files with the top ``blesbok_itr``, soft-output depth 32
     - ``rtl/``, listed in ``design.json``
   * - Testbench, reference model and cases
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints for functional and scan shift mode
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing and ECO scripts
     - ``tools/``, ``flow/``
   * - Hand-off views: abstract LEF, slow and fast Liberty models, standalone SDC for each mode
     - ``views/``, rebuilt and compared by every whole sign-off run
   * - GDS, routed netlist, SPEF for each corner
     - built by ``make views`` into ``build/views``
   * - Trunk plan with measured regional latencies
     - :doc:`physical` (Trunk plan and measured latencies)
   * - Integration notes
     - :doc:`integration`
   * - Specification, interface, test plan, design review
     - ``doc/``
   * - Runs and sign-off records
     - ``runs/``

Figures
~~~~~~~

Setup slack +19.6 ps at the slow corner against the 888 ps period, hold slack +9.9 ps in functional and +7.5 ps in shift mode at the fast corner, static IR drop 1.57%, 44,839 synthesized and 51,978 placed cells on a die of 199.746 by 278.100 um, every ``clk_dsp`` sink from 283.2 to 307.5 ps against the regional plan of 290 ps, SLVT share 15.1%, and a full sector replayed in 41,025 cycles. All come from sign-off run 05 and the project's checks on its database. The README lists every target against its measured figure.

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The AHB slave takes the fabric reset only from the end of its synchronizer (commit 0ea060e), after the crossing check found it reading the first stage.
- The soft-output exchange numbers its hard-path bits from 0 (commit 17c3566), so that the register comparison with the RTL pairs them. The netlist is unchanged but for the names of 432 registers.
- The outline is fixed as the SoC's reserved rectangle, and the clock tree is trimmed on the extracted wires so that every sink of each region lies within 20 ps of the plan.

Open items
~~~~~~~~~~

- The timing loop acquires from a zero FREQ_PRELOAD only up to about 1% of frequency offset. Software must write the preload from the primary read channel's estimate (:doc:`integration`, Software). Release 1.0 has no preamble estimator, which release 1.1 adds. The item stands in ``signoff/pending``.
- The SRAM views are typical-only, so every timing and power figure that involves the macros, in the block and in its views, is an estimate.
- The IR drop was analysed with the block's M9 straps as ideal sources, not from the SoC's bumps.
- The timing models are functional-mode only. Scan shift is timed at the top from the netlist and SPEF.
- Sign-off's extraction takes the wide SRAM clock runs at the minimum M6 width, which reads those pins about 10 ps late. The latest, output bank 4's, lies 2.5 ps inside the regional limit in that reading.
- The netlist's four-state reset simulation from an unknown start does not resolve the AHB slave's state register, although the RTL run passes. Release 1.0 has faults 1 to 4, 6 and 7 of the table in Release 1.5 (Faults mended), the second of which is the cause, and its ABORT race at the end of a capture falls at the last word.
