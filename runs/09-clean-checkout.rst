Layout built from a clean checkout
==================================

This layout was built by ``make signoff`` in a clone of commit edf69fd, with ``build`` a link to an empty folder, so every stage from synthesis to the GDS and the views ran from committed files. The flow was that of run 08 with the GDS made by default. Synthesis gave 45,838 cells, the placed design 53,050, and the outline was sized from that netlist at 199.64 by 277.83 um. Sign-off run 02 judged it.

The flow logs of this clone were not kept, so the figures below are sign-off's, from the record of sign-off run 02.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 08
     - This run
   * - Setup slack, functional, slow
     - +17.5 ps
     - +17.5 ps
   * - Hold slack, functional, fast
     - +15.7 ps
     - +15.7 ps
   * - Hold slack, shift, fast
     - +0.3 ps
     - +0.3 ps
   * - clk_dsp mean latency, slow
     - 276 ps
     - 276 ps
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The layout matched run 08 in every timing figure, which showed that the flow rebuilt the same design from a clean checkout. The crossing check then found two faults in this layout: the AHB slave read the first stage of the fabric reset synchronizer, and the scan stitch had ended chain 0 on the ARMED synchronizer's first stage. Both were fixed before run 10.
