SRAM delay buffers by flavor, on the fixed outline
===================================================

This run used the RTL of 0ea060e and the flow of the working tree before commit e933bdd: the outline from fixed coordinates (commit f10e290), and each SRAM delay buffer given the master, from ``BUFx2`` RVT to ``BUFx6f`` SLVT, that leaves its macro nearest its region's register mean, at the tree, at global routing and after extraction. Synthesis gave the netlist of run 10 again, byte for byte.

At the tree, the fifteen SRAM clock pins came within 2 ps of their region's mean, bank 0 aside, which has no delay buffer and lay 10 ps early. The ECO stage changed five delay buffers on the extracted wires. With sign-off's parasitics, the capture region then read 279.5 to 304.4 ps and the output region 282.4 to 306.4 ps, every sink within 20 ps of the plan.

Detailed routing left one violation, which its further calls did not remove:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:u_output_buffer.u_bank_0.u_macro_clock6864 net:u_output_buffer.u_bank_2.u_macro_clock6866
   	bbox = (88.3000, 170.8480) - (88.4800, 170.8800) on Layer M6

The drivers of output banks 0 and 2 stood on neighbouring rows, 0.27 um apart, and 0.9 um apart in x. The rows above the output SRAMs' clock pins stop at 71.6 um, short of the driver column at 87.9 um, so the legalizer had moved all five output drivers down onto the last two full-length rows and apart in x, and their wide wires met on M6. In run 10 the same drivers had landed elsewhere by chance. The next run fixes every driver on the first free full-length row at or below its staggered height before any legalization.
