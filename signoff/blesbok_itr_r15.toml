# Release 1.5: faults at resets and at command races mended in the RTL, as a new layout with
# release 1.4's flow, cell list and spare groups
include = ["signoff/blesbok_itr.limits.toml"]
name = "blesbok_itr-r15"
design = "r15/design.json"
patience = 3

# a run can judge a snapshot of the layout with -D layout=FOLDER
[vars]
layout = "build/r15/flow/final"
synthesis = "build/r15/flow/synth"
release = "build/r14/flow/final"

[files]
synth = "$synthesis/synth.v"
def = "$layout/blesbok_itr.def"
gds = "$layout/blesbok_itr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own behavioural models of the kit macros, in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan chains are stitched after placement, and functional mode holds both test inputs low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

# Crossings, by scheme

[[crossing]]
scheme = "reset"
from = ["rst_fe_n", "rst_dsp_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset pin reaches only its own domain's two-stage synchronizer of asynchronous-set flops"

[[crossing]]
scheme = "reset"
from = ["u_rst_fe.u_stage_second", "u_rst_dsp.u_stage_second", "u_rst_fab.u_stage_second"]
modes = ["func"]
reason = "another domain's synchronized reset is caught by an asynchronous-set flop and passed through two ordinary flops before any logic uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.command_request", "u_command_handshake.command_acknowledge", "u_status_handshake.report_request", "u_register_file.report_acknowledge", "u_capture_writer.armed", "u_dsp_reset_fab.stage", "u_fe_sample_port.fifo_wr_gray", "u_sample_fifo_read.fifo_rd_gray", "u_fe_sample_port.fifo_overflow_fe"]
reason = "four-phase request and acknowledge levels, the ARMED level, the clk_fab side's view of the engine reset, the FIFO overflow level and the Gray-coded FIFO pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe_sample_port.storage"]
to = ["u_sample_fifo_read.word_data", "u_sample_fifo_read.word_dropout", "u_sample_fifo_read.word_start"]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them written, and the write side never rewrites a word that the read side has not freed"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.setting_*", "u_ahb_slave.command_bits"]
reason = "settings and the command are held with wait states while the command handshake is busy, and the engine copies them once, when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_command_handshake.command_accepted"]
reason = "the accept bit changes only with a new decision, so it is held with the acknowledge until the request falls and through an engine reset, and the fabric side reads it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_status_handshake.report_*"]
reason = "the status word changes only with a new report, so it is held while the status request is high and through an engine reset, and the fabric side takes it only once the synchronized request is seen and not while it sees the engine in reset"

# AHB-Lite inputs that a register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every transfer is a single word to a register, so the burst type and protection are ignored, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"


# Release 1.5 keeps release 1.4's physical abstract: ports, pin order, pins, outline and the M8
# and M9 straps. Its placement is new, and the timing models are issued again.
[frozen]
start = "$release/blesbok_itr.def"
keep = ["ports", "pin_order", "pins", "outline"]
layers = ["M8", "M9"]
reason = "release 1.5 is a new layout of the mended RTL on the same floorplan, so the SoC keeps release 1.4's abstract"

# The small release 1.5 views are kept in views/release_1_5 and refreshed by make r15-views-commit
[[rebuilt]]
committed = "views/release_1_5/blesbok_itr.lef"
built = "build/r15/views/blesbok_itr.lef"

[[rebuilt]]
committed = "views/release_1_5/blesbok_itr_*.lib"
built = "build/r15/views/blesbok_itr_*.lib"

[[rebuilt]]
committed = "views/release_1_5/blesbok_itr_*.sdc"
built = "build/r15/views/blesbok_itr_*.sdc"

# Power targets of release 1.2, carried over
[[goal]]
figure = "power_mw"
max = 105

# The logic draws at most 0.9 times release 1.1's 21.27 mW (power_mw 143.49 less macro_power_mw
# 122.22 in sign-off run 09)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.14
