Runs
====

Each row is one run of the layout flow on Blesbok-ITR. Slacks are the flow's own worst slacks in functional mode, setup at the slow corner and hold at the fast corner, at the last stage that the run reached. Cells and area count the standard cells without taps and fill. Overflow is what global routing leaves beyond the real track capacity. A run that decided something has a record of its own, named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 20 9 12 9 7 9 9 9 8 8

   * - Run
     - Commit (RTL, flow)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Area (um2)
     - Cells
   * - 01 depth 24, stock tree
     - before 83a4aba
     - clock tree
     - +15.4 ps
     - 0
     - +10.3 ps
     - 
     - 
     - 7,150
     - 47,639
   * - :doc:`02-stock-tree`
     - ff23a69, with clk_dsp moved
     - clock tree
     - +15.3 ps
     - 0
     - +10.0 ps
     - 
     - 
     - 7,535
     - 52,398
   * - :doc:`03-sram-drivers`
     - ff23a69, 5a61d70
     - detailed route, stopped
     - +12.6 ps
     - 0
     - +10.7 ps
     - 0
     - 22
     - 7,602
     - 52,984
   * - :doc:`04-sram-rule-m5`
     - ff23a69, d8f1dca without the stagger
     - routed, extracted
     - +12.0 ps
     - 0
     - +9.4 ps
     - 0
     - 2
     - 7,619
     - 53,104
   * - :doc:`05-staggered-drivers`
     - ff23a69, d8f1dca
     - routed, extracted
     - +15.7 ps
     - 0
     - +10.6 ps
     - 0
     - 0
     - 7,609
     - 53,041
   * - :doc:`06-routed`
     - ff23a69, bd2e052
     - GDS, sign-off timing
     - +15.5 ps
     - 0
     - -38.1 ps
     - 0
     - 0
     - 7,609
     - 53,041
   * - :doc:`07-shift-hold`
     - 4d8efb7, 34229ef
     - GDS, sign-off timing
     - +20.2 ps
     - 0
     - -0.4 ps
     - 0
     - 0
     - 7,561
     - 51,822
   * - :doc:`08-signoff-timing`
     - 4d8efb7, a1254a1
     - GDS, views, sign-off timing
     - +13.3 ps
     - 0
     - +0.3 ps
     - 0
     - 0
     - 7,657
     - 53,040
   * - :doc:`09-clean-checkout`
     - 4d8efb7, edf69fd
     - GDS, views, whole sign-off
     - 
     - 0
     - +0.3 ps
     - 0
     - 0
     - 
     - 53,050
   * - :doc:`10-reset-fix`
     - 0ea060e, f55e17d
     - GDS, whole sign-off
     - +27.3 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 7,652
     - 51,822
   * - :doc:`11-sram-flavors`
     - 0ea060e, f10e290 with changes
     - routed, 1 violation
     - +24.3 ps
     - 0
     - +15.8 ps
     - 0
     - 1
     - 7,643
     - 51,748
   * - :doc:`12-fixed-drivers`
     - 0ea060e, f10e290 with changes
     - routed, extracted
     - +8.9 ps
     - 0
     - +17.5 ps
     - 0
     - 0
     - 7,661
     - 52,011
   * - :doc:`13-region-trim`
     - 0ea060e, e933bdd
     - GDS, sign-off timing
     - +8.4 ps
     - 0
     - +11.1 ps
     - 0
     - 0
     - 7,659
     - 51,998
   * - :doc:`14-register-names`
     - 17c3566, e933bdd
     - GDS, whole sign-off (run 05)
     - +14.3 ps
     - 0
     - +9.9 ps
     - 0
     - 0
     - 7,659
     - 51,968
   * - ECO A (:doc:`15-eco-release-1-1`)
     - release 1.1 RTL, ECO scripts before 0281ec3
     - global route
     - -152.3 ps
     - -4.0 ns
     - +12.5 ps
     - 0
     - 
     - 8,309
     - 57,076
   * - ECO B (:doc:`15-eco-release-1-1`)
     - release 1.1 RTL, ECO scripts before 0281ec3
     - detailed route, stopped
     - -32.2 ps
     - -0.16 ns
     - +13.0 ps
     - 0
     - 1,276 at iteration 20
     - 8,339
     - 57,356
   * - ECO C (:doc:`15-eco-release-1-1`)
     - 0281ec3
     - GDS, whole sign-off (run 08)
     - +14.3 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 8,201
     - 55,691
   * - ECO E (:doc:`15-eco-release-1-1`)
     - 38cb566
     - GDS, whole sign-off (run 09)
     - +14.3 ps
     - 0
     - +12.4 ps
     - 0
     - 0
     - 8,223
     - 55,940
   * - LP-A (:doc:`17-release-1-2-layout`)
     - release 1.2 RTL before 466ecea, flow before 646ca7e
     - GDS, clock figures failed
     - 
     - 0
     - 
     - 0
     - 0
     - 
     - 
   * - LP-C (:doc:`17-release-1-2-layout`)
     - release 1.2 RTL before 466ecea, 646ca7e
     - GDS, partial sign-off
     - +26.9 ps
     - 0
     - +16.9 ps
     - 0
     - 1, then 0 after the SRAM clock reroute
     - 8,273
     - 56,888
   * - LP-D (:doc:`17-release-1-2-layout`)
     - 466ecea, 646ca7e
     - GDS, clock figures failed
     - +16.4 ps
     - 0
     - +17.6 ps
     - 0
     - 1, then 0
     - 8,300
     - 57,274
   * - LP-E (:doc:`17-release-1-2-layout`)
     - 466ecea, 26fcaa5
     - GDS, whole sign-off (run 12)
     - +15.1 ps
     - 0
     - +16.8 ps
     - 0
     - 1, then 0
     - 8,342
     - 57,581
   * - LP-F (:doc:`17-release-1-2-layout`)
     - 2694920, 26fcaa5
     - GDS, clock figures and scan
     - +23.3 ps
     - 0
     - +17.0 ps
     - 0
     - 0
     - 8,307
     - 57,294
   * - LP-G (:doc:`17-release-1-2-layout`)
     - 2694920, 39699b2
     - GDS, whole sign-off (run 14)
     - +23.3 ps
     - 0
     - +17.0 ps
     - 0
     - 0
     - 8,308
     - 57,311
   * - R13-A (:doc:`19-release-1-3-layout`)
     - 2bc2a72, 6f7fe54
     - ECO of the fix, routed repair
     - +23.3 ps
     - 0
     - +16.1 ps
     - 
     - 0
     - 8,321
     - 57,420
   * - R13-T (:doc:`19-release-1-3-layout`)
     - release 1.2, bc6f434
     - spares on a copy of LP-G, partial sign-off
     - +23.3 ps
     - 0
     - +17.0 ps
     - 
     - 0
     - 8,401
     - 58,039
   * - R13-B (:doc:`19-release-1-3-layout`)
     - 2bc2a72, bc6f434
     - GDS, whole sign-off (run 17)
     - +23.3 ps
     - 0
     - +16.1 ps
     - 
     - 0
     - 8,413
     - 58,148
   * - R14-A (:doc:`20-release-1-4-layout`)
     - 2bc2a72, b1fad1d
     - GDS, whole sign-off (run 20)
     - +11.6 ps
     - 0
     - +17.6 ps
     - 0
     - 0
     - 7,497
     - 57,435
   * - R15-A (:doc:`21-release-1-5-layout`)
     - d28f994, d28f994
     - GDS, whole sign-off (runs 23 and 24)
     - +20.7 ps
     - 0
     - +16.6 ps
     - 0
     - 0
     - 7,528
     - 57,849

ECO runs start again each from the routed database of run 14 and report the whole release 1.1 layout; ECO D was the search for forced endpoints that led to E, and is not a layout of its own. Runs 06 and later report the hold slack as sign-off reads it, over both modes and all corners, where sign-off judged them, and their setup slack as the flow extracts it. Runs 11 and 12 report the flow's own hold slack, and run 09 sign-off's figures alone, because its flow logs were not kept. Run 03 reports its slacks at global routing, and run 01 its area at the clock tree and its cells after placement. Run 01 predates these records, and its figures come from the physical design page of that time.

Release 1.2 runs (LP) build a new layout from the release 1.2 sources and report the flow's own slacks at the routed repair. LP-B, between LP-A and LP-C, stopped in detailed routing with one violation and is described in its record only. LP-G starts from LP-F's routed database and adds the hold repair in scan shift.

Release 1.3 runs (R13) are functional ECO stages on LP-G's final database and report the flow's own slacks on its extraction after the routed repair. R13-T ran the spare stage alone on a copy of LP-G's database, to see how the checks treat the spare flops before the spares went into the release 1.3 layout. R13-B continues from R13-A's database.

Release 1.4 runs (R14) build a new layout of release 1.3's sources with release 1.4's cell list and the spare map, and report the flow's own slacks at the routed repair. The trial syntheses R14-S1 to R14-S6 of its area record stopped after synthesis and are described in its record only.
