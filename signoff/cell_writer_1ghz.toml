# Rawlins-CW 1 GHz grade
include = "signoff/cell_writer_shared.toml"
design = "designs/cell_writer_1ghz.json"
patience = 4

# The grade's layout folder and the base revision's; a run on kept copies sets them with -D
[vars]
layout = "build/1ghz"
base = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# What the chip sees stays as in the base revision: ports, pins and their
# order, the outline and the M8 and M9 grid that meets the top level's.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cell_writer_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cell_writer_shift.sdc"]

# The grade's own target: clk_core at 1 GHz or faster
[[goal]]
figure = "period_ns"
max = 1.0
