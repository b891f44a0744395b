Project checks
==============

Sign-off measures most of the targets of Blesbok-ITR. A few it does not measure, and the project checks those with its own scripts: the ``clk_dsp`` tree figures, the SLVT share, a shift through every scan chain, a four-state reset simulation and the timing models against the routed block. The equivalence job that CI runs after placement, the floorplan check and two scripts that only report (the trunk plan's latencies and the critical-path excerpt) are described here as well. Each check prints a line for every item it judges, ends with a count or a verdict, and exits non-zero on any miss. A check that cannot run, because a database, a tool or a variable is missing, also fails.

Run the checks through make, which sets the tool commands and ``PLATFORM_DIR``. Build products go to ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Target
     - Script
     - Input
   * - ``clock-figures``
     - ``scripts/clock_figures.tcl``
     - A database after clock tree synthesis (``CLOCK_DB``), with ``CLOCK_SPEF`` if it is routed
   * - ``slvt``
     - ``scripts/slvt_share.py``
     - A DEF or a Verilog netlist
   * - ``scan-shift``
     - ``tests/scan/run.sh``
     - A database with stitched chains (``SCAN_DB``, the placed design by default)
   * - ``reset-sim``
     - ``tests/reset/run.sh``
     - The RTL of ``design.json``
   * - ``equiv``
     - the equivalence job in ``tools/``
     - The placed database (``EQUIV_DB``) and the RTL
   * - ``abstract-check``
     - ``scripts/check_abstract.tcl``
     - The views of ``build/views`` (``VIEWS_DIR``): both timing models, the routed netlist and both SPEF files
   * - ``ci``, last step
     - ``scripts/check_floorplan.py``
     - The scan-replaced and the placed DEF
   * - ``power-split``, ``lp-power-split``
     - ``scripts/power_split.py``
     - A whole sign-off run's out folder and the final layout's netlist
   * - ``lp-equiv-rtl``
     - the RTL-to-RTL job in ``tools/``
     - The RTL of ``lp/design.json`` and of ``eco/design.json``
   * - ``r13-spares``
     - ``scripts/check_spares.py``, tested by ``tests/spares/run.sh``
     - A final DEF with spare cells
   * - ``lp-area``
     - ``scripts/area_by_unit.py``
     - The scan-replaced DEF of each release (reports only)
   * - ``clock-latencies``
     - ``scripts/clock_latencies.tcl``
     - The final database and sign-off's SPEF of each corner (reports only)
   * - ``path-excerpt``
     - ``scripts/path_excerpt.py``
     - A sign-off run's out folder (reports only)

For release 1.1, ``make signoff`` runs every one of these checks again on the ECO's final database in ``build/eco/flow/final`` and its views in ``build/eco/views``, with sign-off's parasitics of the release 1.1 run. The reset simulation reads the patched RTL (``DESIGN_JSON=eco/design.json``), the floorplan check reads the ECO's DEF as the placed DEF, and the equivalence job proves the ECO netlist in two steps (below). ``make eco-equiv`` and ``make eco-abstract-check`` run those two alone, and ``make eco-forced`` runs ``eco/find_forced.sh``, which proves the patch after its first stage and adds each endpoint that still differs to ``eco/forced_endpoints.txt``.

For release 1.2, ``make lp-checks`` runs them on the final database in ``build/lp/flow/final`` and its views in ``build/lp/views``, with sign-off's parasitics of the release 1.2 run. The clock figures also judge the enable setup of every gate below the regional gates, the reset simulation adds its gated phases (below), the floorplan check reads release 1.2's own scan netlist and takes its starting utilization as open while ``lp_start_utilization`` stands in ``signoff/pending`` (``--listed utilization=lp_start_utilization``; a miss of a listed item without its row fails as before), and ``make lp-equiv-rtl`` and ``make lp-power-split`` run as well.

For release 1.3, ``make r13-checks`` runs them on the ECO's final database in ``build/r13/flow/final`` and its views in ``build/r13/views``, with sign-off's parasitics of the release 1.3 run, as for release 1.2, and adds the spare check. The floorplan check reads release 1.2's scan netlist, from which the ECO starts, with the same listed utilization, and leaves the 104 spare flops out of the scan coverage, but fails if one of them is on a chain. The two-step proof accepts unpaired registers in the layout only as the spare flops. The latency table gives the clock pin of a gate whose enable ``llr_ready`` drives (the output buffer's skid gate) a row of its own, apart from the LLR port registers. The reset simulation also makes the five command sequence flops unknown and resets each domain alone (``make r13-reset-sim``).

Power split
-----------

The script reads a whole sign-off run's instance table, power log, macro views, pin activity and report, and the final netlist. It splits sign-off's power into the fifteen 256x128 SRAM clock pins, the coefficient SRAM's clocks, other macro pins, macro leakage, the fixed macro allowance, the clock tree and gates, register clock pins, other logic and standard-cell leakage, and by unit, and fails unless its groups add up to sign-off's ``power_mw`` within 0.01 mW. A clock pin's power is the Liberty energy of the pin at 20 ps of slew, weighted as the power step weights it, times the pin's toggle rate. ``--target "sram_clock<=1"`` fails the release 1.2 split when the fifteen SRAM clock pins draw more than 1 mW together. A missing or truncated file, an unparsed line or a netlist that does not match the table fails too; ``make power-split-test`` damages a copy of a sign-off folder ten ways and expects each to fail.

Clock figures
-------------

The script reads the database with the slow-corner libraries and the functional constraints, propagates the clocks, and takes extracted wires from the SPEF that you give, or extracts a routed database itself, or else estimates the wires from the placement. ``make signoff`` gives it the SPEF of sign-off's slow corner. It follows the clock net from each of the six gates (``u_cg_capture``, ``u_cg_filters``, ``u_cg_detector``, ``u_cg_output``, ``u_cg_control`` and the free branch ``u_cg_free``) through buffers, inverters and any further gates down to the flop and SRAM clock pins. Every ``clk_dsp`` register must be reached this way, and a sink that hangs on the trunk outside every gate is reported as a miss.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Limit
     - Measured as
   * - Insertion delay
     - at most 350 ps
     - Latest rising clock arrival at any ``clk_dsp`` flop or SRAM clock pin, with the 5% late derate
   * - Skew
     - at most 80 ps
     - Latest minus earliest of the same arrivals
   * - Latency of each region
     - every sink within 20 ps of 290 ps
     - Earliest and latest rising arrival over the region's flop and SRAM clock pins, without derate
   * - Gated share
     - at least 85%
     - ``clk_dsp`` flops behind one of the five regional gates, over all ``clk_dsp`` flops
   * - Gate enables
     - slack of 0 or more
     - Setup slack of the clock-gating check at each regional gate's ``ENA``

The regional latencies are taken without derate, the one reading in which :doc:`physical` states the plan. The 5% late derate moves every region by about 15 ps, so a plan quoted with the derate would be near 305 ps. A region passes only when its earliest and its latest sink both lie within 20 ps of the plan, and the script lists every sink outside that band. The table also shows each region's mean and its latest derated arrival. The free branch's enable is tied high and has no check.

Run the script in the router, on its own database. It also reads a DEF, for OpenROAD, but OpenROAD's timer passes no clock edge through a gate whose enable is tied high, so there the free branch and the enable flops beside the gates are untimed and the check fails. The script takes the plan and its tolerance from ``flow/settings.tcl`` (``region_plan``, ``region_tolerance``), which the ECO stage trims the tree to as well.

SLVT share
----------

The script counts the kit cells of a DEF or netlist by threshold flavor, leaving out tap cells, fill and macros, and fails when SLVT cells are more than 25% of the rest.

Scan shift
----------

The test first traces each of the eight chains in the database, from ``scan_in[k]`` through ``SI`` and ``QN`` and any buffers or inverters to ``scan_out[k]``. This gives each chain's length and its number of inversions (each ``SDFH`` stage inverts). It then writes the netlist and simulates it with ``scan_en`` and ``scan_mode`` high and all three clocks at the 100 MHz shift rate. A random pattern is shifted through all chains at once, for the longest chain's length plus 256 cycles, and every bit at ``scan_out[k]`` after the chain is full is compared with the bit shifted in one chain length earlier, inverted once for each inversion.

The combinational cells, clock gates and synchronizer flops use the kit's models, made for all three flavors from the RVT files at run time. The scan flops use a model of their own in ``tests/scan/models``, because the kit's flop updates in the active region and races a zero-delay clock tree. The SRAMs use the project's models, and their chip enables are low in scan mode. Only shifting is checked. Capture from the functional logic and the test coverage are not.

Reset simulation
----------------

The testbench starts the RTL with every register unknown. It holds all three resets low, releases them at different times, loads the coefficient SRAM and runs a short capture and replay. It then resets each domain alone: ``rst_fe_n`` in mid-capture, ``rst_dsp_n`` in mid-replay, ``rst_fab_n`` in mid-replay with a transfer waiting, and each of them again while the block is idle, with a bus access right after. From eight clock edges after a domain's reset first falls, these outputs must never be unknown:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Checked
   * - ``llr_valid``, ``llr_last``
     - At every ``clk_dsp`` cycle
   * - ``llr_data``
     - While ``llr_valid`` is high
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - At every ``clk_fab`` cycle
   * - ``ahb_hrdata``
     - At the end of every read that is not an ERROR
   * - ``scan_out``
     - At every ``clk_dsp`` cycle (tied low in the RTL, and by the wrapper of a netlist)

For a design with local clock gates (release 1.2) the run then brings every new gate closed and checks it closed through a probe on each gate's latch, makes the reset registers behind the gates unknown, and resets each domain alone for four cycles. That domain's gates must be open during its reset, the registers behind them known after it, the estimator's valid flag clear, and every gate closed again. The run also fails if no LLR word is delivered. You can replace any RTL file by a copy (``RTL_OVERRIDE``), which is how a fault is tried out without editing the design. Note that a four-state simulator takes an unknown condition as false, so an ``if`` on an unknown value can hide it.

With ``RESET_NETLIST`` set to a routed netlist, the run simulates that netlist in place of the RTL that ``DESIGN_JSON`` names, without timing, with the cell models of the scan shift run and the project's SRAM models. A wrapper holds ``scan_out`` low, because with ``scan_en`` low each scan output carries a data flop that no reset clears. The gate probes and the registers that the run makes unknown are found in the netlist under their RTL names (``tests/reset/netlist_probes.py``). A probe that the netlist lacks is left out, and the run prints a line that names it. The output checks are those of the RTL run.

The testbench drives ``ahb_hready`` from a model of the bus's slave multiplexor, which gives the block's ``ahb_hreadyout`` while a transfer to it is in its data phase and is high otherwise, during the power-up reset too. Release 1.5's slave clears its power-up state at such an edge, and its routed netlist passes on both seeds (``make r15-reset-netlist``, part of ``make r15-checks``). On the routed netlists of releases 1.3 and 1.4 the fabric outputs stay unknown from the unknown start and the run fails, because their slave keeps a power-up state through the reset (fault 2 of release 1.5's release notes).

Power-up run
------------

``tests/powerup/run.sh`` (``make r15-powerup``) runs release 1.5's power-up bench, ``tb/blesbok_itr_powerup_tb.sv`` of its testbench patch, from a random two-state value in every flop of the design, drawn from a seed, with the bus multiplexor model above. It runs each test and case for 16 seeds, four at a time: ``powerup_llr`` (``llr_valid`` low after the first ``clk_dsp`` edge of the reset), ``powerup_bus`` with the bus idle, with an ID read presented before the first ``clk_fab`` edge of the reset and with one presented as ``rst_fab_n`` rises (every register at its reset value, the read OKAY with the ID), and ``powerup_engine_reset`` with ``clk_dsp`` stopped, released later or with a COMMAND first (ERROR at once, no event or result that the engine never sent). It prints each run and a count per case, and fails on any failed or missing run. On release 1.4's RTL (with the same bench through ``POWERUP_BENCH``) 33 of the 96 runs failed, in every case but the idle bus.

Equivalence
-----------

The equivalence job proves the placed netlist, with its scan chains stitched, equal to the RTL. The reference is written from the RTL with ``scan_out`` removed, and a copy of the netlist has ``scan_out`` removed too. ``scan_en`` is held at 0 and the three clocks are listed. No reset is named, so the netlist must match the RTL from any start state. Because the clocks are asynchronous, the checker's rule against pulses on clocks and resets is switched off, so glitches and crossings are left to sign-off. The SRAMs are compared at their pins. Only a proof passes. An answer of "not equivalent" and no answer within the time budget (``EQUIV_BUDGET_S``, 900 s by default) both fail.

A functional ECO keeps every register's name, but its netlist mixes release cells with cells of the patched synthesis, and the synthesis stages describe only the latter. With ``EQUIV_SYNTH`` set to the patched synthesis netlist, the job therefore proves in two steps: that netlist against the patched RTL, with the stages as hints, and then the ECO netlist against that netlist with the registers paired one to one. Every differing point is reported. On the first routed ECO (ECO run C) the second step failed on 30 points within 7 s, where sign-off's equivalence and register checks failed too; on ECO run E both steps pass, in about 30 and 7 s.

Timing models
-------------

The check reads each corner's timing model as the only cell of a small top, and the routed netlist with that corner's SPEF, each in a timer session of its own, and times both with the same ports, clocks, 30 ps of input slew and 5 fF of output load. For each port group (the sample bus on ``clk_fe``, the LLR stream on ``clk_dsp``, the AHB port and ``irq`` on ``clk_fab``, the resets, and the scan ports in shift mode) it compares the worst setup and hold requirement of the inputs and the latest and earliest clock-to-output time of the outputs, and it compares the earliest and latest ``clk_dsp`` insertion that the model carries with the block's. Each pair must agree within 3 ps, or within 1% of the block's figure where that is larger. The model interpolates its tables linearly where the block's delays curve, and it takes the derate as one factor over a whole clock-to-output path, and each of these is worth about a picosecond, well inside the 8 ps hold and 30 ps setup uncertainty of ``clk_dsp``. Shift mode is timed with ``scan_en`` low, because the timer passes no rising edge through a clock gate whose test enable is held high. The resets and scan inputs have no hold arc, because the constraints check neither.

Floorplan
---------

``scripts/check_floorplan.py`` holds the scan-replaced and the placed DEF to the floorplan and scan targets of :doc:`physical`: the die and core against the fixed outline in ``flow/settings.tcl``, the starting utilization within a point of 53%, the aspect, the keep-outs and narrow gaps, the macro array, rows and pin edges, the pin side, order and layers, the routing and supply layers, the SLVT share, the scan flops and each chain. CI runs it after placement.

Reports
-------

``scripts/clock_latencies.tcl`` prints the latency of each regional gate's clock pin, of each region's registers and SRAM clock pins, of the LLR port registers and of the ``clk_fe`` and ``clk_fab`` sinks, at one corner and without derate. It judges nothing, but fails on a pin with no arrival. ``scripts/path_excerpt.py`` reads a sign-off run's setup and hold reports and endpoint table and writes the worst paths of each check with their terms and slowest stages. It fails when a report or a section it needs is missing or does not add up.

Failure on a bad input
----------------------

Every check was run once on an input with a known fault and failed as expected. The faulty inputs were made in ``build/`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Bad input
     - Outcome
   * - Clock figures
     - The placed database before clock tree synthesis
     - Insertion, skew and all six regions failed
   * - Clock figures, every sink
     - The layout of sign-off runs 03 and 04, with sign-off's slow SPEF
     - Capture failed, -8.7 to +26.1 ps off the plan, five SRAM clock pins listed
   * - Timing models
     - A views folder whose slow model is the fast one
     - 15 of 32 figures failed
   * - Timing models
     - A truncated slow model and no fast model
     - 17 failed as unread or missing
   * - Floorplan
     - A DEF copy with a die 2.16 um larger each way
     - Outline and utilization failed
   * - Path excerpt
     - A missing hold report, a path cut off, one altered delay
     - Each failed
   * - SLVT share
     - A DEF copy with every RVT inverter, buffer and ``AO32`` made SLVT
     - 47.2% against 25%, failed
   * - Scan shift
     - A netlist copy with one ``SI`` in chain 3 moved to the flop's ``D`` net
     - Chain 3 failed, the other seven passed
   * - Reset simulation
     - A copy of ``register_file.sv`` without the reset of IRQ_STATUS
     - ``irq`` unknown once the interrupts were enabled, failed
   * - Equivalence
     - A netlist copy with one ``AND2`` made an ``OR2``
     - No proof, failed
