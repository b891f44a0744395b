# Blesbok-ITR

Blesbok-ITR is the sector-retry detector of a disk read-channel SoC, one per actuator. When a sector fails, it captures the sector's 8-bit ADC samples (up to 40,960), replays them at one sample per cycle through a 10-tap LMS equalizer, an 8-tap MMSE interpolator with a decision-directed timing loop and a gain loop, and a 16-state soft-output trellis detector, rides through media dropouts, and streams 4-bit LLRs to the LDPC decoder. It is one flat hard block on ASAP7 with clk_dsp at 1.125 GHz, clk_fe and clk_fab asynchronous to it, about 47,600 cells and 16 SRAM macros.

<img src="doc/layout.png" alt="Routed layout" width="280">

The picture shows the routed block: the logic on the west, next to the pins, and the fifteen 256x128 SRAMs in three rows of five on the east.

**Status: not signed off.** The last whole sign-off run (run 04 in `runs/signoff.rst`, on the layout of run 03, commit f55e17d) ended SIGNOFF OPEN: 28 checks passed, and the register-by-register comparison with the RTL, which stops because its random cycles never start a replay, is open as a limit of the tool. That item and the timing loop's acquisition range without a frequency preload are listed in `signoff/pending`. The project's own equivalence job proves the routed netlist equal to the RTL and stands in for the register check.

The RTL was frozen at commit 4d8efb7. One change followed, in commit 0ea060e, because the sign-off crossing check found the AHB slave reading the first stage of the fabric reset synchronizer.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_dsp setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 888 ps | +34.6 ps | sign-off run 03 |
| Hold, FF, functional and shift modes | slack >= 0 | +8.1 ps, +10.5 ps | sign-off run 03 |
| clk_dsp insertion delay, every flop and macro | <= 350 ps | 332.0 ps at most | clock-figure script, layout of run 03 |
| clk_dsp skew | <= 80 ps | 36.6 ps | clock-figure script, layout of run 03 |
| Region latency against the plan of 290 ps | within 20 ps | 289.6 to 293.8 ps (region means) | clock-figure script, layout of run 03 |
| clk_dsp flops behind a regional gate | >= 85% | 99.8% | clock-figure script, layout of run 03 |
| Every gate enable, setup with propagated clocks | slack >= 0 | 437 ps or more | clock-figure script, layout of run 03 |
| SLVT share of cells | <= 25% | 12.4% | SLVT script, layout of run 03 |
| Starting utilization | 53% | 53.0% | floorplan check, layout of run 03 |
| Static IR drop per rail | <= 2% | 1.57% | sign-off run 03 |
| Replay of a full sector | <= 41,128 cycles | 41,025 | testbench workload run, sign-off run 03 |
| Timing loop latency | <= 18 cycles | 16, or 17 with a skip | reference model, matched word for word by the testbench |
| Cells | about 50,000 planned, corrected to about 45,000 | 44,839 at a soft-output depth of 32 | synthesis, sign-off run 03 |
| Test coverage, lines and branches | >= 90% | 97.0%, 95.4% | sign-off run 03 |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | 27 of 30, 17 of 20 | sign-off run 03 |

The die is 199.75 by 278.10 um (55,549 um2). The SRAM views are typical-only, so every figure that involves the macros is an estimate. The IR drop is the block's own, fed over its M9 pins, and the SoC's share of the 2% budget comes on top of it.

## Using the repository

You need the sign-off command `signoff`, which is the project's sign-off, together with Verilator, OpenROAD, Yosys, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`. Make `build/` a link to a folder outside the checkout.

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the model against its cases, runs the testbench, its mutants and coverage under sign-off, takes the design through synthesis and placement, proves the placed netlist equal to the RTL, holds the placed design to the floorplan and scan targets, counts the SLVT share, and runs the early sign-off on the placed DEF.

| Target | Result |
| --- | --- |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The layout stages, each from the one before; a stage is redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC under `build/views` |
| `make signoff` | Rebuilds every result from the checkout and runs the whole sign-off and the project's own checks |
| `make bench`, `make check-model`, `make unit` | The testbench with its mutants, the model against its cases, the unit testbenches |
| `make clock-figures`, `make slvt`, `make scan-shift`, `make reset-sim`, `make equiv` | The project's own checks |

## Documents

- `doc/specification.rst`: the design, its datapath arithmetic, pipeline, clocks, resets and crossings
- `doc/interface.rst`: ports, registers and what you see at them
- `doc/physical.rst`: floorplan, pins, macros, power grid, clock trunk and scan
- `doc/integration.rst`: notes for the SoC top
- `doc/model.rst`: the reference model, its default settings and loop studies
- `doc/verification.rst` and `doc/verification_checks.rst`: the test plan and the project's own checks
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the layout runs and the sign-off runs
