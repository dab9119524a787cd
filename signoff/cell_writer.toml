# Rawlins-CW base revision, 900 MHz
include = "signoff/cell_writer_shared.toml"
design = "design.json"
patience = 4

# The layout folder; a run on a kept copy of the layout sets it with -D
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cell_writer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cell_writer_shift.sdc"]

