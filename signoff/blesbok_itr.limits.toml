# Blesbok-ITR sign-off limits, from the statement of work
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 2.0

# functional clocks (clk_dsp 1.125 GHz, clk_fe 250 MHz, clk_fab 300 MHz)
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fe"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# sample bus, timed at the pin against the forwarded clk_fe
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.2, 1.8]
against = "pin"

# LLR stream to the decoder, on clk_dsp
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

# AHB-Lite control port and its interrupt, on clk_fab
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
against = "mean"

# scan shift: tester strobes at 30% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

# drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# replay of a full 40,960-sample sector, with 128 cycles of pipeline latency
[[goal]]
figure = "bench_replay_cycles"
max = 41128

# outline frozen at the RTL freeze: 53% starting utilization, height 1.4 times width,
# die 199.75 by 278.10 um
[[goal]]
figure = "die_area_um2"
min = 55500
max = 55600
