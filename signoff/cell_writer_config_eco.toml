# Rawlins-CW configuration stepping at 935 MHz
include = "signoff/cell_writer_shared.toml"
design = "eco/config/design.json"
patience = 4

# The stepping's layout folder and that of the 935 MHz revision; a run on kept copies sets them with -D
[vars]
layout = "build/config_eco"
start = "build/eco"

# The function changes, so the synthesis of the patched RTL is the reference
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Pins, outline, clock tree, placement and the M8 and M9 grid stay as in the 935 MHz revision
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cell_writer_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cell_writer_shift.sdc"]

# The stepping's own target: clk_core at 935 MHz or faster
[[goal]]
figure = "period_ns"
max = 1.0695
