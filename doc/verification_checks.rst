Project checks
==============

Sign-off measures most of the targets of Blesbok-ITR. A few it does not measure, and the project checks those with its own scripts: the ``clk_dsp`` tree figures, the SLVT share, a shift through every scan chain and a four-state reset simulation. The equivalence job that CI runs after placement is described here as well. Each check prints a line for every item it judges, ends with a count or a verdict, and exits non-zero on any miss. A check that cannot run, because a database, a tool or a variable is missing, also fails.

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

Clock figures
-------------

The script reads the database with the slow-corner libraries and the functional constraints, propagates the clocks, and takes extracted wires when you give a SPEF, or else estimates them from the placement. It follows the clock net from each of the six gates (``u_cg_capture``, ``u_cg_filters``, ``u_cg_detector``, ``u_cg_output``, ``u_cg_control`` and the free branch ``u_cg_free``) through buffers, inverters and any further gates down to the flop and SRAM clock pins. Every ``clk_dsp`` register must be reached this way, and a sink that hangs on the trunk outside every gate is reported as a miss.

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
     - within 20 ps of 290 ps
     - Mean arrival over the region's sinks, without derate
   * - Gated share
     - at least 85%
     - ``clk_dsp`` flops behind one of the five regional gates, over all ``clk_dsp`` flops
   * - Gate enables
     - slack of 0 or more
     - Setup slack of the clock-gating check at each regional gate's ``ENA``

The regional latencies are taken without derate because the tree was planned and balanced that way. The 5% late derate moves every region by about 15 ps, so a plan quoted with the derate would be near 305 ps. The table also shows each region's latest derated arrival. The free branch's enable is tied high and has no check.

Run the script in the router, on its own database. It also reads a DEF, for OpenROAD, but OpenROAD's timer passes no clock edge through a gate whose enable is tied high, so there the free branch and the enable flops beside the gates are untimed and the check fails. If the plan in :doc:`physical` changes at RTL freeze, ``region_plan`` in the script must follow it.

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
     - At every ``clk_dsp`` cycle (tied low in the RTL)

The run also fails if no LLR word is delivered. You can replace any RTL file by a copy (``RTL_OVERRIDE``), which is how a fault is tried out without editing the design. Note that a four-state simulator takes an unknown condition as false, so an ``if`` on an unknown value can hide it. The run covers the RTL only. On the placed netlist, from an unknown start, the fabric outputs stay unknown, because the AHB slave's state register has no reset term of its own and reaches its reset state only through its next-state logic, which gate-level simulation cannot resolve from unknown values. From a random known start the same testbench passes on the netlist.

Equivalence
-----------

The equivalence job proves the placed netlist, with its scan chains stitched, equal to the RTL. The reference is written from the RTL with ``scan_out`` removed, and a copy of the netlist has ``scan_out`` removed too. ``scan_en`` is held at 0 and the three clocks are listed. No reset is named, so the netlist must match the RTL from any start state. Because the clocks are asynchronous, the checker's rule against pulses on clocks and resets is switched off, so glitches and crossings are left to sign-off. The SRAMs are compared at their pins. Only a proof passes. An answer of "not equivalent" and no answer within the time budget (``EQUIV_BUDGET_S``, 900 s by default) both fail.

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
