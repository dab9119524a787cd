# Rawlins-CW ECO revision, 935 MHz
include = "signoff/cell_writer_shared.toml"
design = "eco/design.json"
patience = 4

# The ECO's layout folder and the base revision's; a run on kept copies sets them with -D
[vars]
layout = "build/eco"
base = "build/flow"

# The ECO changes no function, so the base netlist stays the reference
[files]
synth = "$base/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Function, pins, outline, clock tree and the M8 and M9 grid are frozen with the base revision
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cell_writer_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cell_writer_shift.sdc"]

# The revision's own target: clk_core at 935 MHz or faster
[[goal]]
figure = "period_ns"
max = 1.0695
