# Blesbok-ITR

Blesbok-ITR is the sector-retry detector of a disk read-channel SoC, one per actuator. When a sector fails, it captures the sector's 8-bit ADC samples (up to 40,960), replays them at one sample per cycle through a 10-tap LMS equalizer, an 8-tap MMSE interpolator with a decision-directed timing loop and a gain loop, and a 16-state soft-output trellis detector, rides through media dropouts, and streams 4-bit LLRs to the LDPC decoder. It is one flat hard block on ASAP7 with clk_dsp at 1.125 GHz, clk_fe and clk_fab asynchronous to it, about 47,600 cells and 16 SRAM macros.

<img src="doc/layout.png" alt="Routed layout" width="280">

The picture shows the routed block (layout run 06): the logic on the west, next to the pins, and the fifteen 256x128 SRAMs in three rows of five on the east.

**Status: not signed off.** The RTL is frozen at commit 4d8efb7. The last whole sign-off run (`runs/signoff.rst`, run 01) ended SIGNOFF FAIL, and the items that are still open are in `signoff/pending`.

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_dsp setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 888 ps | +21.1 ps | sign-off run 01, layout f916f45 |
| Hold, FF, functional mode | slack >= 0 | +8.3 ps | sign-off run 01 |
| Hold, scan shift | slack >= 0 | -38.1 ps, since repaired in the flow | sign-off run 01 |
| clk_dsp insertion delay, every flop and macro | <= 350 ps | 268 ps mean at SS | sign-off run 01 |
| clk_dsp skew | <= 80 ps | 19 ps | sign-off run 01 |
| Region latency against the plan | within 20 ps | 283.6 to 289.0 ps against 290 ps | clock-figure script, layout run 06 |
| clk_dsp flops behind a regional gate | >= 85% | 99.8% | clock-figure script, layout run 06 |
| SLVT share of cells | <= 25% | 12.4% | SLVT script, layout run 06 |
| Starting utilization | 53% | 53.0% | floorplan check, layout run 06 |
| Static IR drop per rail | <= 2% | 1.59% | sign-off run 01 |
| Replay of a full sector | <= 41,128 cycles | 41,025 | testbench workload run, commit 2bb1b0d |
| Cells | about 50,000 | 47,587 at a soft-output depth of 32 | synthesis, layout run 06 |

The SRAM views are typical-only, so every figure that involves the macros is an estimate.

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
