SRAM clock drivers fixed on full rows
=====================================

This run added to run 11 the fixed SRAM clock drivers, and a detailed routing stage that goes on from its wires while a violation remains and fails after three calls. Every driver stood at x = 87.86 um, 1.08 um of stagger apart in each macro row, and stayed there through every later legalization.

Routing closed in one call with no violation. The flow's extraction gave +8.9 ps of setup slack and +17.5 ps of hold slack, and the regions, with the flow's extraction and without derate:

.. code-block:: text

   region     gate            sinks       min      mean       max  late max      plan  result
   capture    u_cg_capture      917     270.7     278.0     281.6     295.7       290  PASS
   filters    u_cg_filters     1106     286.0     288.7     291.8     306.4       290  PASS
   detector   u_cg_detector    3179     284.4     288.4     292.2     306.8       290  PASS
   output     u_cg_output       766     279.8     284.0     289.2     303.7       290  PASS

Every sink passed, but the capture region's earliest register lay 0.7 ps inside the limit, 12 ps below the plan on its mean. The same netlist had given capture a mean of 288.5 ps in run 11. The tree builder sets no latency target, and the estimates before extraction missed each region by a different amount: the global-route estimate put capture 21 ps and control 12 ps later than the extraction did. The next run trims each region to the plan on the extracted wires.
