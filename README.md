# Blesbok-ITR

Blesbok-ITR is the sector-retry detector of a disk read-channel SoC, one per actuator. When a sector fails, it captures the sector's 8-bit ADC samples (up to 40,960), replays them at one sample per cycle through a 10-tap LMS equalizer, an 8-tap MMSE interpolator with a decision-directed timing loop and a gain loop, and a 16-state soft-output trellis detector, rides through media dropouts, and streams 4-bit LLRs to the LDPC decoder. It is one flat hard block on ASAP7 with clk_dsp at 1.125 GHz, clk_fe and clk_fab asynchronous to it, about 52,000 placed cells and 16 SRAM macros. Release 1.0 is described in `doc/release_notes.rst`.

<img src="doc/layout.png" alt="Floorplan of the routed block" width="440">

The floorplan of the signed-off layout (layout run 14, commit 17c3566): the standard cells coloured by the regional clock gate that clocks them, the SRAMs labelled by bank, and the west-edge pins in the spine's order. Power straps are not drawn. `flow/layout_image.py` draws it from the final DEF.

**Status: SIGNOFF PASS.** Sign-off run 05 judged the layout of run 14 (RTL and flow of commit 17c3566, recorded in commit 1b068ab): all 28 applicable checks passed in both modes at every corner, the register-by-register comparison with the RTL among them, and nothing is open for sign-off. Release 1.0 (tag `release-1.0`, commit d627b11) rebuilt the same layout and views byte for byte from a clean checkout, and `make signoff` there ended SIGNOFF PASS with every project check passing (sign-off run 06), as did `signoff run --release` on that build (run 07). The figures below come from run 05 and from the project's own checks on the same database; runs 06 and 07 gave the same. One item of the project's own stays open in `signoff/pending`: the timing loop acquires from a zero FREQ_PRELOAD only up to about 1% of frequency offset, so software must write the preload from the primary channel's estimate (see `doc/integration.rst`, Software).

The RTL was frozen at commit 4d8efb7. Two changes followed, each from a report: 0ea060e, because the crossing check found the AHB slave reading the first stage of the fabric reset synchronizer, and 17c3566, because the register comparison paired the soft-output exchange's hard-path bits four positions apart (synthesis names them by their declared range, which started at 4). The outline is the SoC's reserved rectangle, fixed at the freeze at 199.746 by 278.100 um.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_dsp setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 888 ps | +19.6 ps | sign-off run 05 |
| Hold, FF, functional and shift modes | slack >= 0 | +9.9 ps, +7.5 ps | sign-off run 05 |
| clk_dsp insertion delay, every flop and macro, with derate | <= 350 ps | 322.9 ps at most | clock-figure script, run 05 database and parasitics |
| clk_dsp skew | <= 80 ps | 25.5 ps | clock-figure script, run 05 |
| Each region's latency against the plan of 290 ps, every flop and SRAM clock pin | within 20 ps | 283.2 to 307.5 ps | clock-figure script, run 05 |
| clk_dsp flops behind a regional gate | >= 85% | 99.8% | clock-figure script, run 05 |
| Every gate enable, setup with propagated clocks | slack >= 0 | 443.6 ps or more | clock-figure script, run 05 |
| SLVT share of cells | <= 25% | 15.1% | SLVT script, run 05 database |
| Starting utilization | 53% | 53.0% | floorplan check, layout run 14 |
| Die area (locked goal) | 55,500 to 55,600 um2 | 55,549 um2 | sign-off run 05 |
| Signals on M1 to M7, power on M8 and M9 | | M2 to M7 signals, M9 supply pins | sign-off run 05 (routing), floorplan check |
| Static IR drop per rail | <= 2% | 1.57% | sign-off run 05 |
| Replay of a full sector | <= 41,128 cycles | 41,025 | testbench workload, sign-off run 05 |
| Timing loop latency | <= 18 cycles | 16, or 17 with a skip | reference model, matched word for word by the testbench |
| Cells | about 50,000 planned, corrected to about 45,000 | 44,839 synthesized, 51,978 placed | sign-off run 05 |
| Register comparison with the RTL | pass | 7,042 of 8,188 registers proved, the rest over 64 random runs | sign-off run 05 |
| Test coverage, lines and branches | >= 90% | 97.0%, 95.4% | sign-off run 05 |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | 27 of 30, 17 of 20 | sign-off run 05 |
| Timing models against the routed block | within 3 ps or 1% | 32 of 32, within 0.8 ps | abstract check, run 05 database |

Closed with run 05: the register comparison (traced and fixed at its cause, see `runs/register-comparison.rst`), every clk_dsp sink within 20 ps of the regional plan, the fixed outline, and the views checked against the block. Open: the acquisition range without a frequency preload (above). The SRAM views are typical-only, so every figure that involves the macros is an estimate. The IR drop is the block's own, fed at its M9 straps, and the SoC's share of the 2% budget comes on top of it. The critical paths of run 05 and what limits them are in `runs/signoff.rst`.

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off, together with Verilator, OpenROAD and its timer OpenSTA (`sta`), Yosys, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`. Make `build/` a link to a folder outside the checkout.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model against its cases, runs the testbench, its mutants and coverage under sign-off, takes the design through synthesis and placement, proves the placed netlist equal to the RTL, holds the placed design to the floorplan and scan targets, counts the SLVT share, and runs the early sign-off on the placed DEF.

| Target | Result |
| --- | --- |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The layout stages, each from the one before; a stage is redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and standalone SDC for each mode under `build/views`; `make views-commit` copies the small ones into `views/` |
| `make signoff` | Rebuilds every result from the checkout and runs the whole sign-off and the project's own checks |
| `make bench`, `make check-model`, `make unit` | The testbench with its mutants, the model against its cases, the unit testbenches |
| `make clock-figures`, `make slvt`, `make scan-shift`, `make reset-sim`, `make equiv`, `make abstract-check` | The project's own checks |
| `make clock-latencies`, `make path-excerpt` | The trunk plan's latencies at both corners, and the critical paths of the last sign-off run |

## Documents

- `doc/specification.rst`: the design, its datapath arithmetic, pipeline, clocks, resets and crossings
- `doc/interface.rst`: ports, registers and what you see at them
- `doc/physical.rst`: floorplan, pins, macros, power grid, clock trunk and scan, and the trunk plan with measured latencies
- `doc/integration.rst`: notes for the SoC top: views, placement, power, clocks, resets, constraints and the timing models
- `doc/release_notes.rst`: what release 1.0 contains and leaves open
- `views/`: the committed LEF, Liberty models and standalone SDC
- `doc/model.rst`: the reference model, its default settings and loop studies
- `doc/verification.rst` and `doc/verification_checks.rst`: the test plan and the project's own checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the layout runs and the sign-off runs
