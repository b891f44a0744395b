include = "signoff/blesbok_itr.limits.toml"
design = "design.json"
patience = 3

# a run can judge a snapshot of the layout with -D layout=FOLDER
[vars]
layout = "build/flow/final"
synthesis = "build/flow/synth"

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
