#!/usr/bin/env python3
"""Hand-off views read back against the layout and the port budgets"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

DIE_UM = (148.608, 222.480)
CORNERS = ["slow", "fast"]

# Pin edges and layers from the specification
EDGES = [
    (re.compile(r"^arr_"), "west", "M4"),
    (re.compile(r"^bw_"), "east", "M4"),
    (re.compile(r"^(lw_|fr_)"), "south", "M5"),
    (re.compile(r"^(clk_core|clk_dq|rst_core_n|rst_dq_n|scan_en|test_mode|scan_in|scan_out)\b"), "north", "M5"),
]
SUPPLY_LAYER = "M9"

# Outside share of each port's period, and its clock
BUDGETS = [
    (re.compile(r"^arr_"), "clk_core", 0.50),
    (re.compile(r"^bw_"), "clk_core", 0.35),
    (re.compile(r"^lw_"), "clk_core", 0.40),
    (re.compile(r"^fr_"), "clk_dq", 0.40),
    (re.compile(r"^scan_(in|out)\[15\]$"), "clk_dq", 0.40),
    (re.compile(r"^scan_(in|out)\["), "clk_core", 0.40),
]
# Ports that must carry both checks or both delays. Scan ports are judged
# where they have arcs.
REQUIRED = re.compile(r"^(arr_|bw_|lw_|fr_)")

# Reading of the tables: every transition up to this one at the clock and
# data pins, and the sign-off load on outputs
TRANSITION_MAX_PS = 60.0
LOAD_FF = 4.0


class Miss(Exception):
    """A view that could not be read"""


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s  %-34s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1
        return passed


# LEF

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin:
                    pin["shapes"].append((layer, box))
                elif in_obs:
                    obstructions.setdefault(layer, []).append(box)
            elif words[0] == "END" and in_obs:
                in_obs = False
    if size is None:
        raise Miss("%s has no SIZE" % path)
    return size, pins, obstructions


# DEF

def read_def(path):
    units = None
    die = None
    pins = {}
    blockages = []
    tracks = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "TRACKS" and len(words) >= 9:
                tracks[(words[8], words[1])] = (float(words[2]), int(words[4]), float(words[6]))
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    if section == "PINS":
                        read_def_pin(statement, pins)
                    else:
                        read_def_blockage(statement, blockages)
                    statement = ""
    if units is None or die is None:
        raise Miss("%s has no UNITS or DIEAREA" % path)
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    pins = {name: [(layer, tuple(value * scale for value in box)) for layer, box in shapes]
            for name, shapes in pins.items()}
    blockages = [(layer, tuple(value * scale for value in box)) for layer, box in blockages]
    tracks = {key: (start * scale, count, step * scale) for key, (start, count, step) in tracks.items()}
    return die, pins, blockages, tracks


PIN_SHAPE = re.compile(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def_pin(statement, pins):
    name = statement.split()[1]
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    shapes = []
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port) or placed
        if not place:
            raise Miss("DEF pin %s has no placement" % name)
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ("N", "FN"):
            raise Miss("DEF pin %s has orientation %s, which this reader does not turn" % (name, orient))
        for layer, x1, y1, x2, y2 in PIN_SHAPE.findall(port):
            box = sorted((int(x1), int(x2)))
            if orient == "FN":
                box = sorted((-int(x2), -int(x1)))
            shapes.append((layer, (x + box[0], y + int(y1), x + box[1], y + int(y2))))
    pins[name] = shapes


def read_def_blockage(statement, blockages):
    match = re.search(r"- LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if match:
        blockages.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))


def edge_of(box, width, height, tolerance=0.001):
    x1, y1, x2, y2 = box
    sides = []
    if x1 <= tolerance:
        sides.append("west")
    if x2 >= width - tolerance:
        sides.append("east")
    if y1 <= tolerance:
        sides.append("south")
    if y2 >= height - tolerance:
        sides.append("north")
    return sides


def check_abstract(checker, lef_path, def_path):
    size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins, blockages, tracks = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]

    # Size
    checker.check("LEF size", abs(size[0] - DIE_UM[0]) < 0.0005 and abs(size[1] - DIE_UM[1]) < 0.0005,
                  "%.3f x %.3f um, specification %.3f x %.3f" % (size + DIE_UM))
    checker.check("DEF die", abs(width - size[0]) < 0.0005 and abs(height - size[1]) < 0.0005,
                  "%.3f x %.3f um" % (width, height))

    # Pins: names, edges, layers and shapes
    names = set(lef_pins) | set(def_pins)
    only = sorted(name for name in names if name not in lef_pins or name not in def_pins)
    checker.check("pin names", not only, "%d in the LEF, %d in the DEF%s" % (
        len(lef_pins), len(def_pins), "; in one only: " + ", ".join(only[:5]) if only else ""))
    counts = {}
    wrong = []
    for name in sorted(names - set(only)):
        pin = lef_pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, box in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                wrong.append("%s on %s" % (name, "/".join(sorted(layers))))
            counts["supply"] = counts.get("supply", 0) + 1
            continue
        expected = [(edge, layer) for pattern, edge, layer in EDGES if pattern.match(name)]
        if not expected:
            wrong.append("%s has no edge in the specification" % name)
            continue
        edge, layer = expected[0]
        for shape_layer, box in pin["shapes"]:
            if edge not in edge_of(box, size[0], size[1]) or shape_layer != layer:
                wrong.append("%s at %s on %s, not %s on %s" % (
                    name, "/".join(edge_of(box, size[0], size[1])) or "inside", shape_layer, edge, layer))
        lef_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pin["shapes"])
        def_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in def_pins[name])
        if lef_shapes != def_shapes:
            wrong.append("%s differs between LEF %s and DEF %s" % (name, lef_shapes[:1], def_shapes[:1]))
        counts[edge] = counts.get(edge, 0) + 1
    checker.check("pin edges and shapes", not wrong, ", ".join("%s %d" % item for item in sorted(counts.items()))
                  + ("; " + "; ".join(wrong[:4]) + (" and %d more" % (len(wrong) - 4) if len(wrong) > 4 else "")
                     if wrong else ""))

    # M7: the LEF leaves open exactly the DEF's reservation stripes
    stripes = sorted((box[0], box[2]) for layer, box in blockages
                     if layer == "M7" and box[1] <= die[1] and box[3] >= die[3])
    closed = sorted((box[0], box[2]) for box in obstructions.get("M7", []) if box[1] <= 0 and box[3] >= size[1])
    partial = [box for box in obstructions.get("M7", []) if not (box[1] <= 0 and box[3] >= size[1])]
    openings = []
    x = 0.0
    for low, high in closed:
        if low > x + 0.0005:
            openings.append((round(x, 3), round(low, 3)))
        x = max(x, high)
    if x < size[0] - 0.0005:
        openings.append((round(x, 3), round(size[0], 3)))
    stripes = [(round(low, 3), round(high, 3)) for low, high in stripes]
    checker.check("M7 openings against the DEF", bool(stripes) and openings == stripes and not partial,
                  "%d stripes in the DEF, %d openings in the LEF%s" % (
                      len(stripes), len(openings),
                      ", %d obstructions that stop short" % len(partial) if partial else ""))
    if ("M7", "X") not in tracks:
        raise Miss("%s has no vertical M7 tracks" % def_path)
    start, count, step = tracks[("M7", "X")]
    positions = [start + index * step for index in range(count)]
    free = sum(1 for x in positions if any(low <= x <= high for low, high in openings))
    widths = sorted({round(high - low, 3) for low, high in openings})
    checker.check("M7 reservation in the LEF", free > 0,
                  "%d of %d tracks open (%.1f%%) in %d openings%s" % (
                      free, count, 100.0 * free / count, len(openings),
                      " of " + "/".join("%g" % value for value in widths) + " um" if widths else ""))
    for layer in ["M%d" % index for index in range(1, 7)]:
        boxes = obstructions.get(layer, [])
        full = any(box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1] for box in boxes)
        checker.check("%s obstruction" % layer, full, "over the whole block" if full else "%d rectangles" % len(boxes))
    return lef_pins


# Liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(?:("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    end = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Miss("Liberty text not read near: %r" % text[position:position + 60])
            return
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif word is not None:
            yield ("word", word)
        elif mark is not None:
            yield ("mark", mark)
        if position >= end:
            return


def parse_liberty(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(stream_tokens)
    while index < count:
        kind, value = stream_tokens[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise Miss("%s: unexpected %r" % (path, value))
        name = value
        mark = stream_tokens[index + 1][1]
        if mark == ":":
            stack[-1].attributes[name] = stream_tokens[index + 2][1]
            index += 3
            if index < count and stream_tokens[index] == ("mark", ";"):
                index += 1
            continue
        if mark != "(":
            raise Miss("%s: %s is followed by %r" % (path, name, mark))
        args = []
        index += 2
        while stream_tokens[index] != ("mark", ")"):
            if stream_tokens[index][0] == "word":
                args.append(stream_tokens[index][1])
            index += 1
        index += 1
        if index < count and stream_tokens[index] == ("mark", "{"):
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)
            if index < count and stream_tokens[index] == ("mark", ";"):
                index += 1
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Miss("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.axes = []
        for axis in ("index_1", "index_2"):
            values = group.complex.get(axis) or template.get(axis)
            if values:
                self.axes.append(numbers(values[0]))
        rows = [numbers([row]) for row in group.complex["values"][0]]
        self.values = rows

    def at(self, **point):
        """Value at the named variables, linear between table points"""
        if not self.axes:
            return self.values[0][0]
        first = self.lookup(0, point)
        if len(self.axes) == 1:
            row = [value for row in self.values for value in row]
            return interpolate(self.axes[0], row, first)
        second = self.lookup(1, point)
        column = [interpolate(self.axes[1], row, second) for row in self.values]
        return interpolate(self.axes[0], column, first)

    def lookup(self, index, point):
        variable = self.variables[index]
        if variable not in point:
            raise Miss("a table indexed by %s, which the read-back does not set" % variable)
        return point[variable]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            x1, x2 = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - x1) / (x2 - x1)
    return values[-1]


def read_model(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise Miss("%s has time unit %s, not 1ps" % (path, library.attributes.get("time_unit")))
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Miss("%s has load unit %s, not 1 fF" % (path, library.complex.get("capacitive_load_unit")))
    templates = {}
    for group in library.find("lu_table_template"):
        templates[group.args[0]] = dict(group.attributes, **group.complex)
    cells = library.find("cell")
    if len(cells) != 1:
        raise Miss("%s holds %d cells" % (path, len(cells)))
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            arcs = []
            for timing in pin.find("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                arcs.append({"related": timing.attributes.get("related_pin"),
                             "type": timing.attributes.get("timing_type", "combinational"),
                             "early": "sdf_cond" in timing.attributes, "tables": tables})
            pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs}
    return library.attributes, pins


def read_clocks(path):
    """Periods and uncertainties from the stand-alone functional constraints"""
    periods = {}
    setup = {}
    hold = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"create_clock -name (\w+) -period ([\d.]+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks \{?([\w ]+)\}?\]", line)
            if match:
                for clock in match.group(3).split():
                    (setup if match.group(1) == "setup" else hold)[clock] = float(match.group(2))
    for clock in periods:
        if clock not in setup or clock not in hold:
            raise Miss("%s gives %s no setup and hold uncertainty" % (path, clock))
    if not periods:
        raise Miss("%s creates no clock" % path)
    return periods, setup, hold


def transitions(axis):
    points = [value for value in axis if value <= TRANSITION_MAX_PS]
    if TRANSITION_MAX_PS not in points:
        points.append(TRANSITION_MAX_PS)
    return points


def tree_latency(pins, clock, transition):
    """Midpoint of the earliest and latest register clock arrival"""
    arcs = {arc["type"]: arc for arc in pins[clock]["arcs"] if arc["type"].endswith("clock_tree_path")}
    if set(arcs) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise Miss("clock %s has no clock tree paths in the model" % clock)
    point = {"input_net_transition": transition}
    early = arcs["min_clock_tree_path"]["tables"]["cell_rise"].at(**point)
    late = arcs["max_clock_tree_path"]["tables"]["cell_rise"].at(**point)
    return (early + late) / 2, early, late


def check_model(checker, corner, lib_path, sdc_path, lef_pins):
    """Port margins of one corner's model; returns its pins for the corner comparison"""
    attributes, pins = read_model(lib_path)
    periods, setup_uncertainty, hold_uncertainty = read_clocks(sdc_path)
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(signal_pins - set(pins)) + sorted(set(pins) - signal_pins)
    checker.check("%s model pins" % corner, not missing, "%d pins, library %s%s" % (
        len(pins), attributes.get("nom_voltage", "?") + " V", "; not in both views: " + ", ".join(missing[:5])
        if missing else ""))

    # Clock tree latency, which every arc carries
    for clock in sorted(periods):
        latency, early, late = tree_latency(pins, clock, 0.0)
        print("      %s: period %.1f ps, uncertainty %.2f setup and %.1f hold, tree %.1f to %.1f ps at a 0 ps "
              "clock transition" % (clock, periods[clock], setup_uncertainty[clock], hold_uncertainty[clock],
                                    early, late))

    # Margins of each port against its budget
    worst = {}
    faults = []
    for name, pin in sorted(pins.items()):
        budget = [(clock, share) for pattern, clock, share in BUDGETS if pattern.match(name)]
        if not budget:
            continue
        clock, share = budget[0]
        period = periods[clock]
        outside = share * period
        checks = {}
        for arc in pin["arcs"]:
            if arc["related"] is None or arc["type"] not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            if arc["related"] != clock:
                faults.append("%s is timed against %s, not %s" % (name, arc["related"], clock))
                continue
            for kind, table in arc["tables"].items():
                axes = [transitions(axis) if variable != "total_output_net_capacitance" else [LOAD_FF]
                        for variable, axis in zip(table.variables, table.axes)]
                for clock_transition in axes[0] if axes else [0.0]:
                    latency = tree_latency(pins, clock, clock_transition)[0]
                    for other in (axes[1] if len(axes) > 1 else [None]):
                        point = {table.variables[0]: clock_transition}
                        if other is not None:
                            point[table.variables[1]] = other
                        value = table.at(**point)
                        if arc["type"] == "setup_rising" and kind.endswith("_constraint"):
                            margin = period - outside - setup_uncertainty[clock] - latency - value
                            key = "input setup"
                        elif arc["type"] == "hold_rising" and kind.endswith("_constraint"):
                            margin = latency - value - hold_uncertainty[clock]
                            key = "input hold"
                        elif arc["type"] == "rising_edge" and kind.startswith("cell_"):
                            if arc["early"]:
                                margin = value - latency - hold_uncertainty[clock]
                                key = "output hold"
                            else:
                                margin = period - outside - setup_uncertainty[clock] + latency - value
                                key = "output setup"
                        else:
                            continue
                        if key not in checks or margin < checks[key]:
                            checks[key] = margin
        direction = "input" if pin["direction"] == "input" else "output"
        expected = {"%s setup" % direction, "%s hold" % direction}
        if REQUIRED.match(name) and set(checks) != expected:
            faults.append("%s has %s" % (name, ", ".join(sorted(checks)) or "no arcs"))
        group = re.sub(r"\[\d+\]$", "", name)
        group = re.match(r"^(\w+?_)", group).group(1) + "*" if not name.startswith("scan_") else group
        for key, margin in checks.items():
            entry = (group, direction, clock, share, key)
            if entry not in worst or margin < worst[entry][0]:
                worst[entry] = (margin, name)
    for (group, direction, clock, share, key), (margin, name) in sorted(worst.items()):
        checker.check("%s %s %s" % (corner, group, key), margin >= 0,
                      "%+.1f ps at %s (%.0f%% of %s outside)" % (margin, name, 100 * share, clock))
    checker.check("%s model arcs" % corner, not faults and bool(worst),
                  "; ".join(faults[:4]) + (" and %d more" % (len(faults) - 4) if len(faults) > 4 else "")
                  if faults else "every budgeted port has its checks or delays against its clock")
    return pins


def output_delays(pins):
    """Late clock-to-output of every output at a 0 ps clock transition and the sign-off load"""
    delays = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] != "rising_edge" or arc["early"] or "cell_rise" not in arc["tables"]:
                continue
            table = arc["tables"]["cell_rise"]
            point = {variable: LOAD_FF if variable == "total_output_net_capacitance" else 0.0
                     for variable in table.variables if variable}
            delays[name] = max(delays.get(name, 0.0), table.at(**point))
    return delays


def check_corners(checker, models):
    """Each model carries its own corner's delays

    A model written with both corners loaded takes the slow clock-to-output at
    the fast corner too, which hides hold misses at the top. The fast model's
    tree latency and every output's clock-to-output must lie below the slow
    model's.
    """
    slow, fast = (output_delays(models[corner]) for corner in CORNERS)
    common = sorted(set(slow) & set(fast))
    if not common:
        raise Miss("no output has a clock-to-output arc in both models")
    ratios = [(fast[name] / slow[name], name) for name in common]
    not_faster = [name for ratio, name in ratios if ratio >= 1.0]
    trees = []
    for clock in sorted(name for name in models["slow"] if any(
            arc["type"] == "max_clock_tree_path" for arc in models["slow"][name]["arcs"])):
        late = [tree_latency(models[corner], clock, 0.0)[2] for corner in CORNERS]
        trees.append((clock, late[0], late[1]))
        if late[1] >= late[0]:
            not_faster.append("%s tree" % clock)
    checker.check("fast model faster than slow", not not_faster,
                  "%d outputs, fast/slow clock-to-output %.2f to %.2f (%s %.1f/%.1f ps); trees %s%s" % (
                      len(common), min(ratios)[0], max(ratios)[0], max(ratios)[1],
                      fast[max(ratios)[1]], slow[max(ratios)[1]],
                      ", ".join("%s %.1f/%.1f ps" % (clock, f, s) for clock, s, f in trees),
                      "; not faster: " + ", ".join(not_faster[:5]) if not_faster else ""))


# Fresh session

def load_in_openroad(checker, views, technology):
    """Read the views into an empty session, as an integrator would"""
    script = "\n".join([
        "read_lef %s" % technology,
        "read_lef %s" % os.path.join(views, "cell_writer.lef"),
        "set master [[ord::get_db] findMaster cell_writer]",
        "puts \"abstract [$master getWidth] [$master getHeight] [llength [$master getMTerms]] "
        "[llength [$master getObstructions]]\"",
    ] + ["read_liberty %s" % os.path.join(views, "cell_writer_%s.lib" % corner) for corner in CORNERS] + [
        "puts \"models [llength [get_lib_cells */cell_writer]]\"",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script + "\n")
        path = stream.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", path],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Miss("openroad could not read the views: %s" % error)
    finally:
        os.unlink(path)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if "[ERROR" in line or line.startswith("Error")]
    abstract = re.search(r"^abstract (\d+) (\d+) (\d+) (\d+)", output, re.M)
    models = re.search(r"^models (\d+)", output, re.M)
    passed = result.returncode == 0 and not errors and abstract and models and int(models.group(1)) == len(CORNERS)
    detail = "exit %d" % result.returncode
    if abstract:
        detail += ", abstract %.3f x %.3f um with %s pins and %s obstructions" % (
            int(abstract.group(1)) / 1000, int(abstract.group(2)) / 1000, abstract.group(3), abstract.group(4))
    if models:
        detail += ", %s timing models" % models.group(1)
    if errors:
        detail += "; " + errors[0]
    checker.check("views read by openroad", bool(passed), detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    checker = Checker()
    try:
        print("read_views: abstract %s against %s" % (os.path.join(args.views, "cell_writer.lef"), args.def_path),
              flush=True)
        lef_pins = check_abstract(checker, os.path.join(args.views, "cell_writer.lef"), args.def_path)
        models = {}
        for corner in CORNERS:
            lib = os.path.join(args.views, "cell_writer_%s.lib" % corner)
            sdc = os.path.join(args.views, "cell_writer_func_%s.sdc" % corner)
            print("read_views: %s model %s, clocks from %s" % (corner, lib, sdc), flush=True)
            models[corner] = check_model(checker, corner, lib, sdc, lef_pins)
        check_corners(checker, models)
        load_in_openroad(checker, args.views, args.tech_lef)
    except (Miss, OSError) as error:
        checker.check("read-back", False, str(error))
    print("read_views: %s, %d failed" % ("passed" if not checker.failures else "FAILED", checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
