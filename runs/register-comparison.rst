Register comparison with the RTL
================================

Sign-off's register comparison (the ``rtl`` check) had failed on the trellis detector since the first whole run, and the whole detector was then listed under ``[[retimed]]``. With that entry taken out of a scratch copy of the configuration, the check was run alone on the snapshot of the layout that sign-off runs 03 and 04 judged:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 593 s
           fail registers: 1077 of 8189 registers' next states differ from the RTL: u_trellis_detector.early_bits[0],
                u_trellis_detector.u_exchange.hard_path[0][4], u_trellis_detector.u_exchange.hard_path[10][4], ... and 1072 more
           note: 64 registers of the final netlist have no partner: u_trellis_detector.u_exchange.hard_path[0][27],
                u_trellis_detector.u_exchange.hard_path[0][28], u_trellis_detector.u_exchange.hard_path[0][29], ... and 59 more

The list of points that were not proved gave 929 registers that differ (912 soft-path bits at positions 9 to 27, the 16 hard-path bits at position 4 and ``early_bits[0]``), 148 that could not be paired (144 soft-path bits at positions 28 to 30 and the four bits of ``llr_value``) and 64 hard-path bits at positions 27 to 30 that only the netlist has. Every failing register lies in the soft-output exchange or reads it.

Synthesis had neither merged nor dropped any of these registers. Its register record lists all 432 hard-path bits and all 1,296 soft-path bits as kept. The 31 bits that it removed are the tag registers that only the decision timing assertion reads and seven unread bits in the timing loop. The cause is the numbering of the hard paths. In the RTL, ``hard_path`` was an unpacked array of 16 entries of type ``logic [30:4]``. Synthesis names the bits of each entry by that declared range (``hard_path[3][4]`` to ``hard_path[3][30]``). The sign-off check reads the RTL with slang and Yosys, which turn the array into a memory with 27-bit words, so that its bits are ``hard_path[3][0]`` to ``hard_path[3][26]``. Registers of the same name therefore held positions four apart. Because the path shifts one position for each step, most such pairs still computed the same next state from their paired neighbours. They failed only where the shift begins (position 4, loaded with the decision), where it runs past the end of the pairing (positions 27 to 30), and in most of the soft paths, whose next state compares the two hard paths at one position. The soft paths themselves are numbered from 0 by both readers, because their entries are two-dimensional packed vectors.

The range of ``hard_path`` now starts at 0, and its reads are offset by 4. The synthesized netlist is the same as before, line for line, apart from the names of the 432 hard-path registers, and it keeps 44,855 cells and the same worst slack estimate. Naming all arrays as slang does in synthesis was tried and rejected, because synthesis then joins the rows of arrays that only constant indexes reach (``hard_path[3][0]`` became ``hard_path[0][81]``), which would rename far more registers. Packing the hard paths into one vector also paired them, but changed the netlist to 47,109 cells.

To test the change without a layout, a DEF with a plain floorplan was written from each synthesized netlist and given to the check as the final layout, with the ``[[retimed]]`` entry removed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 798 s
           note: not a full proof: 1146 of 26952 compare points rest on 20000 random cycles (u_gain_stage.symbol_sample[0], ...)

.. list-table::
   :header-rows: 1

   * - Figure (``rtl`` check alone)
     - Snapshot layout, old RTL
     - Synthesized netlist, old RTL
     - Synthesized netlist, new RTL
   * - Verdict
     - FAIL
     - FAIL
     - PASS
   * - Registers that differ
     - 929
     - 929
     - 0
   * - Registers not paired
     - 148
     - 148
     - 0
   * - Netlist registers without a partner
     - 64
     - 64
     - 0
   * - Registers proved equal
     - not given
     - not given
     - 7,042 of 8,188
   * - Points resting on random cycles
     - 1,135
     - 1,141
     - 1,146
   * - Random runs (64 of 20,000 cycles)
     - not run
     - not run
     - 0 differences

The ``[[retimed]]`` entry and the pending row that called the check a limit of the tool were removed. The error of sign-off runs 02 and 03 (nothing behind ``[[retimed]]`` changed in the random cycles) came from that entry. The unit testbenches, the model check and the sign-off bench passed on the new RTL (17 of 17 bench items, 41,025 replay cycles).

The DEFs used here held the synthesized netlist without scan flops, buffers or a clock tree. The routed layout of the new RTL (run 14) then passed the check in sign-off run 05 (``PASS rtl 7 of 7 items passed``), and sign-off's equivalence, mutant and coverage checks passed in the same run, as did the project's equivalence job on that database. The points that rest on random cycles are mostly sums and products in the detector and the filters, and they are not proved by this check.
