#!/usr/bin/env python3
"""Power by cell class"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)")
HOLD = re.compile(r"^hold\d")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LABELS = {
    "sram": "SRAM macro views (est.)",
    "flop": "flops and latches",
    "gate": "clock gates",
    "clock": "clock tree buffers",
    "hold": "hold buffers",
    "fill": "fill, tap and decap",
    "logic": "other logic",
}
# Totals that agree within this many mW are taken as the same figure
MATCH_MW = 0.001


def fail(message):
    sys.exit(f"power_classes: {message}")


def classify(instance, cell):
    if cell.startswith("fakeregfile"):
        return "sram"
    if not STANDARD_CELL.search(cell):
        return None

    # Tree and hold repair insert only buffers and inverters, so any other cell under those names is left unclassed.
    if CLOCK_TREE.match(instance) or HOLD.match(instance):
        if not BUFFER.match(cell):
            return None
        return "clock" if CLOCK_TREE.match(instance) else "hold"

    if FLOP.match(cell):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    return "fill" if FILL.match(cell) else "logic"


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} columns")
                values = [float(field) * 1e3 for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("not a finite number")
                if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-12):
                    raise ValueError("total is not the sum of its parts")
            except ValueError as error:
                fail(f"{path}:{number}: cannot parse ({error}): {line.strip()[:100]}")
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def macro_allowance(option, limits, cells):
    if option is not None:
        return {cell: option for cell in cells}
    if not limits.is_file():
        fail(f"{limits} is missing, so give --macro-mw")
    setting = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    missing = sorted(cells - set(setting))
    if missing:
        fail(f"{limits} gives no [power] macro_mw for {', '.join(missing)}")
    return {cell: float(setting[cell]) for cell in cells}


def show(label, count="", values=(None,) * 4, share=None):
    figures = "".join(f"{'':>10}" if value is None else f"{value:>10.3f}" for value in values)
    print(f"{label:<28}{count:>8}{figures}{'' if share is None else f'{share:>8.1%}'}")


parser = argparse.ArgumentParser(description="Group a sign-off run's instance power by cell class.")
parser.add_argument("run", type=Path, help="sign-off run folder, e.g. build/signoff/cell_writer")
parser.add_argument("--macro-mw", type=float, help="allowance per SRAM macro in mW (default from the limits)")
parser.add_argument("--limits", type=Path, default=Path("signoff/cell_writer.limits.toml"))
args = parser.parse_args()

# Read the instance table
table_path = args.run / "power" / "instances.tsv"
print(f"reading {table_path}", file=sys.stderr)
rows = read_table(table_path)
print(f"{len(rows)} instances read", file=sys.stderr)

# Sort every row into a class
sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in LABELS}
macros = {}
for instance, cell, values in rows:
    key = classify(instance, cell)
    if key is None:
        fail(f"{instance} ({cell}) falls in no class")
    sums[key] = [sums[key][0] + 1] + [total + value for total, value in zip(sums[key][1:], values)]
    if key == "sram":
        macros[cell] = macros.get(cell, 0) + 1
if sums["fill"][4] > 0:
    fail(f"fill, tap and decap cells draw {sums['fill'][4]:.6f} mW")

# Take the sign-off total and the macro allowance
report_path = args.run / "report.json"
try:
    report = json.loads(report_path.read_text())
    signed_mw = float(report["figures"]["power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} gives no power_mw figure ({error})")
allowance = macro_allowance(args.macro_mw, args.limits, set(macros))
allowance_mw = sum(allowance[cell] * count for cell, count in macros.items())
table_mw = sum(entry[4] for entry in sums.values())

# Decide whether the table already holds the allowance
on_top = abs(table_mw + allowance_mw - signed_mw) < MATCH_MW
inside = abs(table_mw - signed_mw) < MATCH_MW and not on_top
grand_mw = table_mw if inside else table_mw + allowance_mw
if grand_mw <= 0:
    fail(f"{table_path} holds no power")

# Print the table
print(f"Power by class of {report.get('name', args.run.name)} in mW\n")
print(f"{'class':<28}{'count':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
for key, label in LABELS.items():
    show(label, sums[key][0], sums[key][1:], sums[key][4] / grand_mw)
show("all instances", len(rows), [sum(entry[column] for entry in sums.values()) for column in range(1, 5)])
if not inside:
    show("SRAM allowance (est.)", sum(macros.values()), (None,) * 3 + (allowance_mw,), allowance_mw / grand_mw)
show("grand total", values=(None,) * 3 + (grand_mw,))
show("sign-off total (report.json)", values=(None,) * 3 + (signed_mw,))
print("\nSRAM rows are estimates, because the fakeregfile views are typical-only abstract views.")

# State where the allowance sits
each = ", ".join(f"{allowance[cell]:g} mW a {cell}" for cell in sorted(macros)) or "no SRAM macros in the table"
if not (on_top or inside):
    fail(f"the table ({table_mw:.3f} mW) matches the sign-off total neither with nor without the allowance ({each})")
where = "is not in instances.tsv, and sign-off adds it on top" if on_top else "is already inside instances.tsv"
print(f"The macro allowance ({each}) {where}.")
print("done", file=sys.stderr)
