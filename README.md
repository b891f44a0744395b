# Blesbok-ITR

Blesbok-ITR is the sector-retry detector of a disk read-channel SoC, one per actuator. When a sector fails, it captures the sector's 8-bit ADC samples (up to 40,960), replays them at one sample per cycle through a 10-tap LMS equalizer, an 8-tap MMSE interpolator with a decision-directed timing loop and a gain loop, and a 16-state soft-output trellis detector, rides through media dropouts, and streams 4-bit LLRs to the LDPC decoder. It is one flat hard block on ASAP7 with clk_dsp at 1.125 GHz, clk_fe and clk_fab asynchronous to it, about 58,000 placed cells and 16 SRAM macros.

There are six releases. Release 1.0 (tag `release-1.0`) is the block as first signed off. Release 1.1 (tag `release-1.1`) adds a preamble estimator, so that a replay can start its timing loop from the block's own measurement of the sector's frequency offset and phase instead of from a preload that software supplies, and is built as a functional ECO on the routed layout of release 1.0. Release 1.2 (tag `release-1.2`) keeps release 1.1's function and cuts its power on the workload from 143.5 to 99.3 mW, by clock gates on the SRAM banks, on the coefficient SRAM's write clock and on idle register groups, in a new layout on the same floorplan. Release 1.3 (tag `release-1.3`) makes STATUS current when an accepted COMMAND write ends and adds 52 groups of spare cells for later metal-only fixes, as a functional ECO on the routed layout of release 1.2. Release 1.4 (tag `release-1.4`) keeps release 1.3's RTL and brings the standard cells back from 54.2% to 52.55% of the fixed core at the start of layout, with every drive class of the kit's cells allowed, in a new layout on the same floorplan with release 1.3's spare cells placed from the start. Release 1.5 (tag `release-1.5`) mends, in the RTL, seven faults at resets and at command races that releases 1.0 to 1.4 have (a transfer lost at a fabric reset, power-up state in the bus slave, `llr_valid` at the first edge of the power-up reset, handshake words cleared under the fabric side, a bus hang after a short engine reset, stale handshake flops while the engine is in reset, and ABORT meeting the end of a replay or capture), and is a new layout with release 1.4's flow, cell list and spare groups. All six are described in `doc/release_notes.rst`.

<img src="doc/layout_release_1_5.png" alt="Floorplan of the routed block, release 1.5" width="440">

The floorplan of release 1.5 (layout run R15-A, the RTL of d28f994 with release 1.4's flow): the standard cells coloured by the regional clock gate that clocks them, the SRAMs labelled by bank, and the west-edge pins in the spine's order. The spare groups show as small grey clusters on a regular grid. Power straps are not drawn. `flow/layout_image.py` draws it from the final DEF (`make r15-image`); `doc/layout.png` is release 1.0's, and `doc/layout_release_1_1.png` to `doc/layout_release_1_4.png` those of releases 1.1 to 1.4.

**Status: release 1.5 SIGNOFF PASS; releases 1.0 to 1.4 SIGNOFF PASS at their tags.** `make -j 2 signoff` from a clean checkout of commit 09c2798 rebuilt release 1.5 and release 1.4, whose final layout release 1.5's frozen table compares against, both final DEFs byte for byte equal to the working build of sign-off run 23, and ended SIGNOFF PASS for release 1.5 (31 checks), with every project check passing on its layout, the four-state reset run on the routed netlist included (sign-off run 24, 55 minutes). Release 1.5 met the power goals of release 1.2 there: 97.4 mW on the workload against at most 105 mW and 15.5 mW outside the macros against at most 19.14 mW, with the fifteen SRAM clock pins at 0.544 mW against the project's 1 mW; its placed cells take 7,533.6 um2 and its scan netlist with its spares starts at 52.6% of the core. `signoff run signoff/blesbok_itr_r15.toml --release` then passed on that build (sign-off run 25, 31 checks), and commit 09c2798 is tagged `release-1.5`; the commits after it change records and documents only. Releases 1.0 to 1.4 are tagged `release-1.0` to `release-1.4` and unchanged; their last whole sign-off is run 21, at `release-1.4`. The project's own open items (the model sweep's two misses, the acquisition range without a preload, and the starting utilization of 54.03% of release 1.2's scan netlist, from which release 1.3 starts) stand in `signoff/pending`; none is a sign-off item. The faults that release 1.5 mends stay in releases 1.0 to 1.4 and are listed in their release notes, and so does the four-state reset run on the routed netlists of releases 1.3 and 1.4, which fails for one of them.

The RTL of release 1.0 was frozen at commit 4d8efb7, with two changes from reports (0ea060e and 17c3566). Release 1.1 changes the RTL and the bench only through `eco/rtl.patch` and `eco/tb.patch`, release 1.2 the RTL only through `lp/rtl.patch`, and release 1.3 the RTL and the bench only through `r13/rtl.patch` and `r13/tb.patch`, which make applies to a copy after them. Release 1.4 keeps release 1.3's RTL and bench. Release 1.5 changes them only through `r15/rtl.patch` and `r15/tb.patch`, applied after release 1.3's. The outline is the SoC's reserved rectangle, 199.746 by 278.100 um, the same in all six releases.

## Targets

| Target | Limit | Release 1.5 | Release 1.4 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_dsp setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 888 ps | +24.0 ps | +21.0 ps | +32.3 ps | +32.2 ps | +19.6 ps | +19.6 ps | sign-off runs 23, 20, 17, 15, 09 and 05 |
| Hold, FF, functional and shift modes | slack >= 0 | +10.8 ps, +10.8 ps | +13.5 ps, +16.8 ps | +16.0 ps, +16.0 ps | +15.9 ps, +16.8 ps | +10.0 ps, +8.0 ps | +9.9 ps, +7.5 ps | sign-off runs 23, 20, 17, 15, 09 and 05 |
| clk_dsp insertion delay, every flop and macro, with derate | <= 350 ps | 322.1 ps | 319.4 ps | 321.5 ps | 321.3 ps | 323.6 ps | 322.9 ps | clock-figure script, each run's database and parasitics |
| clk_dsp skew | <= 80 ps | 30.5 ps | 28.5 ps | 37.1 ps | 37.1 ps | 25.5 ps | 25.5 ps | clock-figure script |
| Each region's latency against the plan of 290 ps, every flop and SRAM clock pin | within 20 ps | 277.6 to 306.7 ps | 277.1 to 304.2 ps | 270.9 to 306.2 ps, the new flops at 276.2 and 292.4 ps | 270.6 to 306.0 ps | 283.9 to 308.2 ps | 283.2 to 307.5 ps | clock-figure script |
| clk_dsp flops behind a regional gate | >= 85% | 99.8% of 7,022 | 99.8% of 7,019 | 99.8% of 7,019 | 99.8% of 7,017 | 99.8% of 7,002 | 99.8% of 6,486 | clock-figure script |
| Every gate enable, setup with propagated clocks | slack >= 0 | 79.6 ps or more | 72.3 ps or more | 91.2 ps or more | 91.2 ps or more, the 26 new gates included | 443.5 ps or more | 443.6 ps or more | clock-figure script |
| SLVT share of cells | <= 25% | 12.4% | 11.6% | 13.5% | 13.7% | 15.4% | 15.1% | SLVT script, floorplan check |
| Die area (locked goal) | 55,500 to 55,600 um2 | 55,549 um2 | 55,549 um2 | 55,549 um2 | 55,549 um2 | 55,549 um2 | 55,549 um2 | sign-off runs 23, 20, 17, 15, 09 and 05 |
| Signals on M1 to M7, power on M8 and M9 | | M2 to M7, M9 supply pins | M2 to M7, M9 supply pins | M2 to M7, M9 supply pins | M2 to M7, M9 supply pins | M2 to M7, M9 supply pins | M2 to M7, M9 supply pins | sign-off (routing), floorplan check |
| Static IR drop per rail | <= 2% | 1.30% | 1.31% | 1.31% | 1.31% | 1.58% | 1.57% | sign-off runs 23, 20, 17, 15, 09 and 05 |
| Replay of a full sector | <= 41,128 cycles | 41,025 | 41,025 | 41,025 | 41,025 | 41,025 | 41,025 | testbench workload |
| Timing loop latency | <= 18 cycles | 16, or 17 with a skip | 16, or 17 with a skip | 16, or 17 with a skip | 16, or 17 with a skip | 16, or 17 with a skip | 16, or 17 with a skip | reference model, matched word for word by the testbench |
| Cells | about 50,000 | 48,312 synthesized, 57,967 placed (832 of them spares) | 48,022 synthesized (49,554 with release 1.2's cell list), 57,553 placed (832 of them spares) | 49,554 synthesized, 58,262 placed (832 of them spares) | 49,443 synthesized, 57,321 placed (10 of them tie cells, which the flow's stage count of 57,311 leaves out) | 50,060 synthesized, 55,950 placed | 44,839 synthesized, 51,978 placed | sign-off runs 23, 20, 17, 15, 09 and 05; release 1.2 placed: SLVT script |
| Placed cell area (goal, release 1.4) | <= 8,418.2 - 650 = 7,768.2 um2 (release 1.3 less the recovery that the area record estimates) | 7,533.6 um2 | 7,502.1 um2 | 8,418.2 um2 | 8,308.5 um2 | 8,223.1 um2 | 7,659.3 um2 | sign-off runs 23, 20, 17, 15, 09 and 05 |
| Test coverage, lines and branches | >= 90% | 97.9%, 96.6% | 98.1%, 97.1% | 98.1%, 97.1% | 97.7%, 96.5% | 97.5%, 96.4% | 97.0%, 95.4% | sign-off runs 24, 20, 17, 15 and 10 |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | 27 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 27 of 30, 17 of 20 | 28 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off runs 24, 20, 17, 15 and 10 |
| Timing models against the routed block | within 3 ps or 1% | every arc within the tolerance | every arc within the tolerance | every arc within the tolerance | every arc within the tolerance | 32 of 32 | 32 of 32, within 0.8 ps | abstract check on each release's views |
| Estimator size (plan 1,000 to 3,000 cells) | | |  |  |  | 2,399 cells alone | | `make eco-estimator-size` |
| Cells added by the ECO (goal) | release 1.1: <= 2 x 2,399; release 1.3: <= 2 x 131 + 832 = 1,094 (twice the fix's synthesized cells, plus the spares) |  |  | 989; 48 removed, none moved or resized | | 4,485; 513 removed, none moved or resized | | sign-off run 09 (frozen) |
| Bench sweep cases that fail to lock or slip (goal) | 0 | 0 of 4 | 0 of 4 | 0 of 4 | 0 of 4 | 0 of 4 | | sign-off runs 23, 20, 17, 15 and 09 |
| Frequency estimate, model sweep of 513 cases | within 0.2% | as release 1.1 | as release 1.1 | as release 1.1 | as release 1.1 | 501 of 513 (worst 0.243%) | | `model/acquisition_sweep.py` |
| Lock within the captured preamble, model sweep | every case | as release 1.1 | as release 1.1 | as release 1.1 | as release 1.1 | 504 of 513; no slip, P at start above 1.0042 in all | | `model/acquisition_sweep.py` |
| Power on the workload, TT (goal) | <= 105 mW | 97.4 mW | 97.1 mW | 99.4 mW | 99.3 mW | 143.5 mW | 142.2 mW | sign-off runs 23, 20, 17, 15, 09 and 05 |
| Power outside the macros (goal) | <= 0.9 x 21.27 mW (release 1.1, run 09) | 15.5 mW | 15.3 mW | 17.5 mW | 17.5 mW | 21.3 mW | 20.0 mW | sign-off runs 23, 20, 17, 15, 09 and 05 |
| Fifteen 256x128 SRAM clock pins together | <= 1 mW | 0.544 mW | 0.543 mW | 0.543 mW | 0.543 mW | 40.1 mW | 40.1 mW | power split of runs 23, 20, 17, 15, 09 and 05 |
| Starting utilization of the scan netlist | 53%, within one point; release 1.4: 52.0% to 53.0% with the spares | 52.6% with the spares | 52.55% with the spares | as release 1.2 (its scan netlist) | 54.03% (open) | 53.0% | 53.0% | floorplan check |
| STATUS after an accepted COMMAND write | current in the next transfer (interface) | as release 1.3 | as release 1.3 | every accepted write, at every clock ratio | within 16 clk_fab cycles | as release 1.2 | as release 1.2 | testbench of each release |
| Longest COMMAND wait, nominal clocks | <= 19 clk_fab cycles, 22 after a refused command (release 1.3) | 12, 12 | 12, 12 | 12, 12 | | | | testbench, sign-off runs 24, 20 and 17 |
| Reset and command-race faults of releases 1.0 to 1.4 | each shown by a test that fails before the mend and passes after it | 5 of 5 bench tests pass, power-up run 96 of 96, four-state reset run on the routed netlist 2 of 2 | on its RTL, 5 of 5 tests and 33 of 96 power-up runs fail, and the routed-netlist reset run fails | | | | | sign-off bench, `make r15-checks`, `make r15-before` |
| Spare cells | about 50 groups | the same 52 groups, at the same places | the same 52 groups, at the same places | 52 groups, 832 cells, 97.0 um2 | | | | `make r13-spares`, spare check of `make r14-checks` |

Release 1.5's synthesis gives 48,312 standard cells with the soft-output depth at its limit of 32 (release 1.4's 48,022), about 3% under the size that the statement of work names, because release 1.4's smaller inverting gates take each register's hold multiplexer and output inverter into one cell; the count was not padded. Release 1.5's figures are those of sign-off run 23 on the working build and of `make r15-checks` on the same database, the layout of run R15-A (the RTL of d28f994 with release 1.4's flow), and its coverage, mutants and COMMAND waits those of sign-off run 24, whose bench has the test added after run 23; how each fault was mended and tested, and the surviving mutants, are in `runs/21-release-1-5-layout.rst`. Release 1.4's figures are those of sign-off run 20 and of `make r14-checks`, the layout of run R14-A (commit 423832d, the settings and flow of b1fad1d); how its area was split and recovered is in `runs/20-release-1-4-layout.rst`.

The SRAM views are typical-only, so every figure that involves the macros is an estimate. The IR drop is the block's own, fed at its M9 straps, and the SoC's share of the 2% budget comes on top of it. The critical paths of each sign-off run and what limits them are in `runs/signoff.rst`; in release 1.1 they are still the release logic's (trellis detector and timing loop). How the ECO was built and what each of its runs decided is in `runs/15-eco-release-1-1.rst`, the release 1.2 layout runs in `runs/17-release-1-2-layout.rst`, and the power split of each release in `runs/16-power-split.rst` and `runs/18-power-release-1-2.rst`. Release 1.2's figures are those of sign-off run 15 and of the project checks that ran with it, on the layout of run LP-G (commit 5bb6bcb, the RTL of 2694920 and the flow of 39699b2). How release 1.3's ECO was built and what each of its runs decided is in `runs/19-release-1-3-layout.rst`. Release 1.3's figures are those of sign-off run 17 on the working build, which run 18 repeated from a clean checkout, and of `make r13-checks` on the same database, the layout of run R13-B (the RTL of 2bc2a72 and the ECO stages of bc6f434); the longest COMMAND waits are those that the bench printed in run 17.

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off, together with Verilator, OpenROAD and its timer OpenSTA (`sta`), Yosys, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`. Make `build/` a link to a folder outside the checkout.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model against its cases and the lock, and runs two jobs side by side: release 1.5's testbench with its mutants and coverage under its sign-off configuration, followed by the reset run, the power-up run, the bound runs and release 1.5's new tests on release 1.4's RTL; and release 1.5's sources through synthesis and placement, with the proof of the placed netlist against its RTL, the early sign-off on the placed DEF, the SLVT share, the floorplan and scan targets on the scan netlist with its spares, and the spare check on the stitched design. From a clean clone with an empty home folder it took 9 minutes on the working machine while a sign-off ran beside it.

The targets of releases 1.0 to 1.4 below, and `make signoff-1.0` to `make signoff-1.4`, stay in the tree for the record, outside `make signoff` and CI, and run at the commit tagged `release-1.4` (4c97984); `make signoff` builds release 1.4 only as the start of release 1.5's frozen table.

| Target | Result |
| --- | --- |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The layout stages, each from the one before; a stage is redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and standalone SDC for each mode under `build/views`; `make views-commit` copies the small ones into `views/` |
| `make eco`, `make eco-views`, `make eco-image` | Release 1.1: the patched sources, the patched synthesis, the cone comparison and the four ECO stages on the release 1.0 database under `build/eco`, its views (`make eco-views-commit` copies the small ones into `views/release_1_1/`) and its picture |
| `make eco-bench`, `make eco-equiv`, `make eco-abstract-check`, `make eco-estimator-size`, `make eco-forced` | Release 1.1's bench under sign-off, its two-step equivalence, its timing models, the estimator's size, and the search for endpoints that the patch must rebuild whole |
| `make lp`, `make lp-gds`, `make lp-views`, `make lp-image` | Release 1.2: the patched sources in `build/lp/src` and the release flow's stages on them in `build/lp/flow`, its views (`make lp-views-commit` copies the small ones into `views/release_1_2/`) and its picture |
| `make lp-bench`, `make lp-equiv`, `make lp-equiv-rtl`, `make lp-reset-sim`, `make lp-checks` | Release 1.2's bench under sign-off, its placed netlist against its RTL, its RTL with the gates held open against release 1.1's RTL, the reset run with gates closed, and every own check on its layout |
| `make r13`, `make r13-gds`, `make r13-views`, `make r13-image` | Release 1.3: the patched sources in `build/r13/src`, the patched synthesis, the cone comparison and the ECO stages on the release 1.2 database under `build/r13/flow` (the fix, routing, repair, spares, scan-shift hold and final), its views (`make r13-views-commit` copies the small ones into `views/release_1_3/`, `make r13-frozen-commit` the frozen table into `signoff/`) and its picture |
| `make r13-bench`, `make r13-equiv`, `make r13-reset-sim`, `make r13-spares`, `make r13-checks` | Release 1.3's bench under sign-off with its mutants and coverage, its two-step equivalence, the reset run with the sequence flops, the spare check, and every own check on its layout |
| `make r14`, `make r14-gds`, `make r14-views`, `make r14-image` | Release 1.4: release 1.3's patched sources through the release flow's stages with release 1.4's cell list and the spare map under `build/r14/flow`, its views (`make r14-views-commit` copies the small ones into `views/release_1_4/`) and its picture |
| `make r14-place`, `make r14-early`, `make r14-equiv`, `make r14-slvt`, `make r14-floorplan-check`, `make r14-spares-stitched`, `make r14-checks` | Release 1.4 placed, its early sign-off, its placed netlist against its RTL, the SLVT share, the floorplan and scan check on the scan netlist with its spares, the spare check after stitching, and every own check on its layout |
| `make r14-area`, `make r14-area-placed`, `make r14-congestion-map`, `make r14-model-changes`, `make r14-spare-map`, `make r14-reset-netlist` | Release 1.4's area record and placed split, its congestion map beside release 1.2's, its timing models against release 1.3's, the spare map checked against release 1.3's layout, and the reset run on its routed netlist (a listed miss) |
| `make lp-area` | The scan netlists' cell area by unit and kind, for releases 1.0, 1.1 and 1.2 |
| `make power-split`, `make lp-power-split`, `make power-split-test`, `make compare-models-test` | The workload power by group and by unit from each release's sign-off run, and the tests of the split and of the model comparison on damaged inputs |
| `make -j 2 signoff` | Rebuilds release 1.5 and release 1.4, whose final layout release 1.5's frozen table compares against, side by side, and runs release 1.5's whole sign-off and every project check on its layout |
| `make r15`, `make r15-gds`, `make r15-views`, `make r15-image` | Release 1.5: release 1.3's patched sources with `r15/rtl.patch` and `r15/tb.patch` in `build/r15/src`, through release 1.4's flow, cell list and spare map under `build/r15/flow`, its views (`make r15-views-commit` copies the small ones into `views/release_1_5/`) and its picture |
| `make r15-place`, `make r15-early`, `make r15-equiv`, `make r15-slvt`, `make r15-floorplan-check`, `make r15-spares-stitched`, `make r15-bench`, `make r15-checks` | Release 1.5 placed, its early sign-off, its placed netlist against its RTL, the SLVT share, the floorplan and scan check, the spare check after stitching, its bench with mutants and coverage under sign-off, and every own check on its layout |
| `make r15-reset-sim`, `make r15-powerup`, `make r15-reset-netlist`, `make r15-before`, `make r15-bounds`, `make r15-model-changes`, `make r15-power-split` | Release 1.5's reset run, its power-up run from random flop states, the four-state reset run on its routed netlist, its new tests on release 1.4's RTL (each must fail there), the bus wait bounds and the sample FIFO's clock ratio, its timing models against release 1.4's, and its power split |
| `make bench`, `make check-model`, `make unit` | The testbench with its mutants, the model against its cases, the unit testbenches |
| `make clock-figures`, `make slvt`, `make scan-shift`, `make reset-sim`, `make equiv`, `make abstract-check` | The project's own checks |
| `make clock-latencies`, `make path-excerpt` | The trunk plan's latencies at both corners, and the critical paths of the last sign-off run |

## Documents

- `doc/specification.rst`: the design, its datapath arithmetic, pipeline, clocks, resets and crossings
- `doc/interface.rst`: ports, registers and what you see at them
- `doc/physical.rst`: floorplan, pins, macros, power grid, clock trunk and scan, and the trunk plan with measured latencies
- `doc/integration.rst`: notes for the SoC top: views, placement, power, clocks, resets, constraints and the timing models
- `doc/release_notes.rst`: what each release contains and leaves open
- `views/` and `views/release_1_1/` to `views/release_1_5/`: the committed LEF, Liberty models and standalone SDC of each release
- `eco/`: the release 1.1 patches and the ECO's scripts
- `lp/`: the release 1.2 RTL patch and its make file
- `r13/`: the release 1.3 patches, its make file and final stage; the spare stage is `eco/spares.tcl`
- `r14/`: release 1.4's settings with its cell list, its spare map and its make file; its spare stage is `flow/spares.tcl`
- `r15/`: release 1.5's RTL and bench patches, its design file and its make file
- `doc/model.rst`: the reference model, its default settings and loop studies
- `doc/verification.rst` and `doc/verification_checks.rst`: the test plan and the project's own checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the layout runs and the sign-off runs
