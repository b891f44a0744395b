Power split of releases 1.0 and 1.1
===================================

Sign-off measures the workload's power as one figure and a table of instances. Before the release 1.2 goals are fixed, ``scripts/power_split.py`` splits that table by group and by unit, so that the plan's budget (Release 1.2: power recovery) can be checked against the measured split. The script reads one sign-off output folder (the instance table, the power log, the macros' Liberty as sign-off read them, the pin activity and the report) and the final layout's netlist, and it holds the sum of its groups to sign-off's ``power_mw`` within 0.01 mW. Release 1.1 was split from the output of sign-off run 09 and release 1.0 from the output of release 1.0's whole sign-off, whose ``power_mw`` of 142.215 mW is the recorded figure of run 05:

.. code-block:: text

   python3 scripts/power_split.py build/signoff/blesbok_itr-eco --netlist build/eco/flow/final/blesbok_itr.v
   power split: 149602 instances, sign-off power_mw 143.491
   power split: 55966 netlist instances, all in instances.tsv
   power split: 440 clock tree cells (6 gates), 8782 clock pins, 0 other loads on clock nets
   PASS power_split: 9 groups add up to sign-off's 143.491 mW

   python3 scripts/power_split.py build/signoff/blesbok_itr --netlist build/flow/final/blesbok_itr.v
   power split: 146203 instances, sign-off power_mw 142.215
   power split: 379 clock tree cells (6 gates), 8202 clock pins, 0 other loads on clock nets
   PASS power_split: 9 groups add up to sign-off's 142.215 mW

Each run took 22 to 25 s.

Split by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - 256x128 SRAM clock pins
     - 40.107
     - 40.107
   * - Coefficient SRAM read clock (``rclk``)
     - 2.181
     - 2.181
   * - Coefficient SRAM write clock (``wclk``)
     - 0.807
     - 0.807
   * - Other macro pins
     - 0.063
     - 0.063
   * - Macro leakage
     - 2.062
     - 2.062
   * - Fixed macro allowance
     - 77.000
     - 77.000
   * - Clock tree and gates
     - 4.308
     - 4.825
   * - Register clock pins
     - 7.057
     - 7.754
   * - Other logic
     - 8.547
     - 8.596
   * - Standard-cell leakage
     - 0.083
     - 0.095
   * - Total, equal to sign-off's ``power_mw``
     - 142.215
     - 143.491

The macro groups are the same in both releases, because the estimator added no macro access. The 1.276 mW that release 1.1 adds are in the standard cells, mostly the clock pins and the tree of the estimator's 453 registers (0.592 mW and 0.407 mW). The clock tree group (4.825 mW) lies 0.002 mW from sign-off's own ``clock_power_mw`` of 4.827 mW.

The capture SRAMs' clock pins toggle in 96.4% of the workload's ``clk_dsp`` cycles and draw 2.919 mW each. The output SRAMs and the coefficient SRAM's read clock toggle in 72.1% and 72.0% of them and draw 2.184 mW and 2.181 mW. The coefficient SRAM's write clock runs in every ``clk_fab`` cycle.

The plan's budget against the split
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item, release 1.1
     - Plan (mW)
     - Split (mW)
   * - Fixed macro allowance
     - 77
     - 77.000
   * - Macro leakage
     - about 2.1
     - 2.062
   * - Coefficient SRAM write clock
     - about 0.8
     - 0.807
   * - Coefficient SRAM read clock
     - about 2.4
     - 2.181
   * - Fifteen 256x128 SRAM clock pins
     - at most about 39.8
     - 40.107
   * - Logic (standard cells)
     - 21
     - 21.271

The allowance, the leakage and the write clock agree with the plan. The read clock draws 0.22 mW less than the plan's 2.4 mW, because its regional gate is open in 72% of the cycles, not in all of them. The plan took the fifteen SRAM clock pins as what is left of the macro power after the other items, so they come out 0.3 mW above its 39.8 mW, at 40.107 mW. That is 2.919 mW for each capture SRAM and 2.184 mW for each output SRAM, against the 3.0 mW that the plan gives a macro clocked in every cycle. Pins other than the clocks draw 0.063 mW. The logic, sign-off's ``power_mw`` less ``macro_power_mw``, is 21.271 mW.

On these figures, bank gates that leave only the plan's 0.4 mW of accesses would take release 1.1 to about 103.8 mW (143.491 - 40.107 + 0.4). This is arithmetic on the split, not a measurement. The logic target of 10% below release 1.1 asks for at most 19.144 mW of logic, a saving of 2.127 mW.

Split by unit
-------------

Each SRAM bank row holds its macro, its allowance and the cells of its wrapper. The clock tree rows hold the buffers, inverters and gates below each regional gate, or above all of them (root).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Capture SRAM banks (ten)
     - 80.653
     - 80.654
   * - Output SRAM banks (five)
     - 36.597
     - 36.597
   * - ``u_trellis_detector``
     - 7.183
     - 7.183
   * - ``u_coef_ram``
     - 5.146
     - 5.146
   * - ``u_lms_equalizer``
     - 1.606
     - 1.606
   * - ``u_timing_loop``
     - 1.567
     - 1.569
   * - ``u_mmse_interpolator``
     - 1.524
     - 1.526
   * - ``clk_dsp`` tree below ``u_cg_capture``
     - 1.110
     - 1.486
   * - ``clk_dsp`` tree below ``u_cg_detector``
     - 1.373
     - 1.374
   * - ``u_preamble_estimator``
     - 0.000
     - 0.626
   * - ``u_output_buffer``
     - 0.614
     - 0.615
   * - ``clk_dsp`` tree below ``u_cg_filters``
     - 0.566
     - 0.568
   * - ``u_capture_writer``
     - 0.563
     - 0.562
   * - ``clk_dsp`` tree below ``u_cg_output``
     - 0.530
     - 0.530
   * - ``u_command_handshake``
     - 0.461
     - 0.483
   * - ``clk_dsp`` tree below ``u_cg_control``
     - 0.347
     - 0.460
   * - ``u_fe_sample_port``
     - 0.392
     - 0.392
   * - ``u_replay_reader``
     - 0.357
     - 0.359
   * - ``u_sample_fifo_read``
     - 0.226
     - 0.227
   * - ``u_llr_packer``
     - 0.215
     - 0.215
   * - ``u_capture_buffer``
     - 0.203
     - 0.204
   * - ``u_status_handshake``
     - 0.130
     - 0.202
   * - ``u_register_file``
     - 0.173
     - 0.199
   * - ``clk_fe`` tree, root
     - 0.154
     - 0.154
   * - ``u_gain_stage``
     - 0.139
     - 0.140
   * - ``clk_fab`` tree, root
     - 0.103
     - 0.127
   * - ``u_replay_controller``
     - 0.116
     - 0.116
   * - 18 other units, each under 0.1 mW
     - 0.169
     - 0.171
   * - Total
     - 142.215
     - 143.491

Registers
---------

A register's clock pin costs 1.25 to 1.32 uW in a unit whose regional gate is open for most of the workload (the estimator, the capture writer, the replay reader), and 0.92 uW in the detector. In most units its share of the tree above it adds 0.44 to 0.95 uW, so a register costs about 1.4 to 2.3 uW, near the plan's 1 to 2 uW. The units that the plan names for group gates, in release 1.1:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock pins (mW)
     - Tree share (mW)
   * - ``u_preamble_estimator``
     - 453
     - 0.592
     - 0.407
   * - ``u_capture_writer`` (with the dropout map)
     - 426
     - 0.558
     - 0.284
   * - ``u_replay_reader``
     - 193
     - 0.241
     - 0.156
   * - ``u_llr_packer``
     - 165
     - 0.152
     - 0.101
   * - ``u_register_file``
     - 536
     - 0.193
     - 0.115

The tree share counts the whole tree from the clock port, so it is an upper bound on what a group gate inside the region can save.

Method
------

A register's clock-pin power is the internal energy of its clock pin in the kit's typical Liberty, read at 20 ps of input slew, weighted by the state probabilities of the Liberty conditions as the power step weights them, times the pin's toggle rate. On the registers whose clock alone toggles (1,064 in release 1.1, 1,142 in release 1.0) this estimate is 99.9% of sign-off's internal power (median of each release, 97.3% to 100.1% over both), and the rest of each register's power stays in other logic. A macro's clock-pin power is found the same way from the macro views. The clock tree is every buffer, inverter and clock gate reached from ``clk_dsp``, ``clk_fe`` and ``clk_fab``, and each of them is given to the row of the first gate on its path from the clock port. Its power is shared equally among the clock pins below it for the register table. Units are the first level of the instance name, and the bank for the capture and output buffers. The cells that synthesis and repair named without hierarchy (46,737 cells and 6.927 mW in release 1.1) are given in equal parts to the units whose named cells they feed. The release 1.1 split gave the same tables from the layout's DEF as from its Verilog netlist.

Failing inputs
--------------

``tests/power_split/run.sh`` copies the release 1.1 folder to a scratch place, damages the copy in ten ways and expects a non-zero exit with a one-line reason for each, and a pass on the intact copy. It passed in 60 s:

.. code-block:: text

   PASS intact copy: PASS power_split: 9 groups add up to sign-off's 143.491 mW
   PASS cut_mid_line: exit 2, FAIL power_split: .../power/instances.tsv is truncated: the last line has no newline
   PASS rows_dropped: exit 2, FAIL power_split: instances.tsv with the macro allowance sums to 141.174 mW, sign-off's power_mw is 143.491 mW
   PASS netlist_rows_dropped: exit 2, FAIL power_split: the netlist instance _085567_ has no row in instances.tsv
   PASS target_exceeded: exit 1, FAIL power_split target sram_clock: 40.107 mW, at most 0.000 mW
   11 passed, 0 failed

Run against a copy of the script without its newline, field-count and sum checks, the test failed (7 passed, 4 failed). In one of those cases the copy skipped a row with a missing field and exited 0, which the test reported as ``FAIL wrong_field_count: exit 0``.

Not checked
-----------

Release 1.2 has no sign-off output yet, so its split and the target of at most 1 mW on the fifteen SRAM clock pins (``--target "sram_clock<=1"``) were not run. The clock-pin energy is read at a nominal slew rather than at each pin's extracted slew, and the tree is shared per clock pin, not by load. The macro figures rest on the kit's typical-only SRAM views, so they are estimates, as sign-off notes.
