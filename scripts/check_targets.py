#!/usr/bin/env python3
"""Targets that the sign-off command does not measure"""

import argparse
import math
import re
import sys

import numpy

SLVT_MAX = 0.25
UTILIZATION_TARGET = 0.46
UTILIZATION_WINDOW = 0.03
SKEW_MAX_PS = 40.0
M7_SHARE_MIN = 1.0 / 3.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TARGETS = ["slvt", "utilization", "clocks", "m7"]
OPTIONAL_TARGETS = ["spares"]

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
SPARE_GATES = ["INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "AO22"]
SPARE_TIES = ["TIELO", "TIEHI"]
SPARE_KIND = re.compile(r"^(%s)x" % "|".join(SPARE_GATES + SPARE_TIES))
SPARE_REACH_UM = 20.0
SPARE_SAMPLE_UM = 0.5
ROW_HEIGHT_UM = 0.27
SUPPLY_PINS = {"VDD", "VSS"}


class Miss(Exception):
    """A target that could not be measured"""


def report(name, passed, figure, limit):
    print("%s  %-22s %-58s limit %s" % ("PASS" if passed else "FAIL", name, figure, limit), flush=True)
    return passed


def unescape(name):
    return name.replace("\\", "")


def listed(items, shown=3):
    text = "; ".join(items[:shown])
    return text + ("; and %d more" % (len(items) - shown) if len(items) > shown else "")


# Netlist

def count_cells(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    modules = 0
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match:
                if line.lstrip().startswith("module "):
                    modules += 1
                continue
            cell = match.group(1)
            if cell in keywords:
                if cell == "module":
                    modules += 1
                continue
            flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
            if PHYSICAL_CELLS.match(cell):
                physical += 1
            elif flavour:
                counts[flavour.group(1)] += 1
            elif cell.startswith("fakeregfile_"):
                macros += 1
            else:
                unknown.add(cell)
    if modules != 1:
        raise Miss("%s holds %d modules, and only a flat netlist is counted" % (path, modules))
    if unknown:
        raise Miss("%s instantiates cells of no known library: %s" % (path, ", ".join(sorted(unknown)[:5])))
    return counts, physical, macros


def check_slvt(path):
    counts, physical, macros = count_cells(path)
    cells = sum(counts.values())
    if cells == 0:
        raise Miss("no standard cells in %s" % path)
    share = counts["SL"] / cells
    figure = "%.1f%% (%d of %d cells; LVT %d, RVT %d; %d macros and %d tap or fill left out)" % (
        100 * share, counts["SL"], cells, counts["L"], counts["R"], macros, physical)
    return report("SLVT share", share <= SLVT_MAX, figure, "at most %.0f%%" % (100 * SLVT_MAX))


# LEF and DEF

def read_lef(paths):
    sizes = {}
    spacers = set()
    directions = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, layer):
                    macro = layer = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    spacers.add(macro)
                elif layer and words[0] == "DIRECTION":
                    directions[layer] = words[1]
    return sizes, spacers, directions


def read_cells(paths):
    """Width and height (um) and signal pin directions of each LEF macro"""
    boxes = {}
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "SIZE" and pin is None:
                    boxes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
    return boxes, pins


def def_sections(path, wanted):
    """Yield (section, statement) for the statements of the wanted sections, and ("", line) outside them"""
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if section is None:
                if words and words[0] in wanted and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                    continue
                yield "", line
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []


class Layout:
    def __init__(self, path, spares=False):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.blockages = []
        self.wires = []
        self.sections = set()
        self.masters = {}
        self.spares = {}
        self.connections = {}
        point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
        wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+M7\s+(?:(\d+)\s+)?(?:\+\s+SHAPE\s+\w+\s+)?" + point
                          + r"(?:\s*" + point + r")?")
        for section, text in def_sections(path, {"COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS"}):
            self.sections.add(section)
            if section == "":
                self.read_header(text)
            elif section == "COMPONENTS":
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    raise Miss("%s: unparsed component %r" % (path, text.strip()[:80]))
                self.components.append(words[2])
                if spares:
                    self.read_component(words, text)
            elif section == "BLOCKAGES":
                match = re.search(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    self.blockages.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            else:
                if spares and section == "NETS" and "spare_" in text:
                    self.read_connections(text)
                if " M7 " not in text:
                    continue
                special = section == "SPECIALNETS"
                for found in wire.finditer(text):
                    width, x1, y1, x2, y2 = found.groups()
                    xs = [int(x1)] + ([int(x2)] if x2 not in (None, "*") else [])
                    half = int(width) / 2 if (special and width) else 0
                    self.wires.append(("special" if special else "signal", min(xs) - half, max(xs) + half))
        if self.units is None or self.die is None:
            raise Miss("%s has no UNITS or DIEAREA line" % path)

    def read_header(self, line):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise Miss("%s: DIEAREA is not a rectangle" % self.path)
            self.die = numbers
        elif words[:1] == ["ROW"]:
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if not match:
                raise Miss("%s: unparsed ROW line %r" % (self.path, line.strip()))
            x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
            self.rows.append((x, y, x + count_x * step_x))
        elif words[:1] == ["TRACKS"]:
            match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
            if not match:
                raise Miss("%s: unparsed TRACKS line %r" % (self.path, line.strip()))
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)] = (int(start), int(count), int(step))

    def read_component(self, words, text):
        name = unescape(words[1])
        self.masters[name] = words[2]
        if not name.startswith("spare_"):
            return
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not place:
            raise Miss("%s: spare cell %s is not placed" % (self.path, name))
        self.spares[name] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))

    def read_connections(self, text):
        head = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", text)
        if not head:
            raise Miss("%s: unparsed net %r" % (self.path, text.strip()[:80]))
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
        self.connections[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin in pins]


def check_utilization(layout, sizes, spacers):
    if not layout.rows:
        raise Miss("%s has no rows" % layout.path)
    units = layout.units
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    left = min(row[0] for row in layout.rows)
    right = max(row[2] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    top = max(row[1] for row in layout.rows) + row_height
    core_area = (right - left) * (top - bottom) / units / units
    used = 0.0
    unknown = set()
    for master in layout.components:
        if master in spacers:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master]
    if unknown:
        raise Miss("no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
    share = used / core_area
    figure = "%.1f%% (%.0f of %.0f um2 of core, cells and macros, fill left out)" % (100 * share, used, core_area)
    limit = "%.0f%% within %.0f points" % (100 * UTILIZATION_TARGET, 100 * UTILIZATION_WINDOW)
    return report("starting utilization", abs(share - UTILIZATION_TARGET) <= UTILIZATION_WINDOW, figure, limit)


def check_m7(layout, directions):
    direction = directions.get("M7")
    if direction not in ("VERTICAL", "HORIZONTAL"):
        raise Miss("no direction for M7 in the LEF files")
    axis = "X" if direction == "VERTICAL" else "Y"
    if ("M7", axis) not in layout.tracks:
        raise Miss("%s has no TRACKS %s line for M7" % (layout.path, axis))
    start, count, step = layout.tracks[("M7", axis)]
    die_x1, die_y1, die_x2, die_y2 = layout.die

    # Keep the M7 blockages that cross the whole die, as across-block routes need
    stripes = []
    for layer, (x1, y1, x2, y2) in layout.blockages:
        if layer != "M7":
            continue
        if axis == "X" and y1 <= die_y1 and y2 >= die_y2:
            stripes.append((x1, x2))
        elif axis == "Y" and x1 <= die_x1 and x2 >= die_x2:
            stripes.append((y1, y2))
    stripes.sort()
    if not stripes:
        raise Miss("%s has no M7 blockage across the die" % layout.path)

    # Count the tracks under each stripe
    covered = []
    for low, high in stripes:
        first = max(0, math.ceil((low - start) / step))
        last = min(count - 1, math.floor((high - start) / step))
        covered.append((first, last))
    blocked = sum(last - first + 1 for first, last in covered if last >= first)
    widths = {last - first + 1 for first, last in covered}
    pitches = {b[0] - a[0] for a, b in zip(covered, covered[1:])}
    pitch = max(pitches) if pitches else count
    even = (len(widths) == 1 and len(pitches) <= 1 and covered[0][0] <= pitch
            and count - 1 - covered[-1][1] <= pitch)

    # Count block wiring on the reserved tracks
    intruders = {"signal": 0, "special": 0}
    if axis == "X":
        for kind, low, high in layout.wires:
            if any(low < stripe_high and high > stripe_low for stripe_low, stripe_high in stripes):
                intruders[kind] += 1
    share = blocked / count
    figure = "%.1f%%, %d of %d tracks in %d stripes of %s every %s; %s; wires on them: %d signal, %d supply" % (
        100 * share, blocked, count, len(stripes), "/".join(str(width) for width in sorted(widths)),
        "/".join(str(value) for value in sorted(pitches)) or "-", "evenly spaced" if even else "not evenly spaced",
        intruders["signal"], intruders["special"])
    passed = blocked * 3 >= count and even and not any(intruders.values())
    return report("M7 reservation", passed, figure, "a third of the tracks (%d), evenly spaced, free of wires"
                  % math.ceil(count * M7_SHARE_MIN))


def spare_kind(master):
    match = SPARE_KIND.match(master)
    return match.group(1) if match else None


def box_gaps(lows, highs, values):
    """Gap from each value to each interval, zero inside it"""
    return numpy.maximum(lows - values[:, None], values[:, None] - highs).clip(min=0.0)


def box_distances(corners, xs, y):
    """Distance from each point (x, y) to each box (x1, y1, x2, y2)"""
    dx = box_gaps(corners[:, 0], corners[:, 2], xs)
    dy = box_gaps(corners[:, 1], corners[:, 3], numpy.array([y]))
    return numpy.sqrt(dx * dx + dy * dy)


def group_spares(layout, boxes):
    """Cluster of each spare cell, the cells of each cluster, and the misnamed spare cells"""
    owner = {}
    clusters = {}
    misnamed = []
    for name, (master, x, y, orient) in sorted(layout.spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        if master not in boxes:
            raise Miss("no LEF for %s of %s" % (master, name))
        owner[name] = "spare_%s_%s" % match.groups()[:2]
        clusters.setdefault(owner[name], []).append(name)
    if not clusters:
        raise Miss("no spare_<column>_<row>_<kind> cells in %s" % layout.path)
    return owner, clusters, misnamed


def check_spare_kinds(layout, clusters, misnamed):
    faults = ["%s is not named spare_<column>_<row>_<kind>" % name for name in misnamed]
    cells = ties = 0
    for cluster, members in sorted(clusters.items()):
        masters = {name: layout.spares[name][0] for name in members}
        kinds = {name: spare_kind(master) for name, master in masters.items()}
        foreign = ["%s (%s)" % (name, masters[name]) for name in members if kinds[name] is None]
        missing = [kind for kind in SPARE_GATES if kind not in kinds.values()]
        if not set(kinds.values()) & set(SPARE_TIES):
            missing.append("a tie cell")
        if foreign:
            faults.append("%s holds %s" % (cluster, ", ".join(foreign)))
        if missing:
            faults.append("%s lacks %s" % (cluster, ", ".join(missing)))
        cells += len(members)
        ties += sum(1 for kind in kinds.values() if kind in SPARE_TIES)
    figure = "%d, cells %d (%d tie cells)" % (len(clusters), cells, ties)
    if faults:
        figure += "; " + listed(faults)
    return report("spare clusters", not faults, figure, "%s and a tie cell in each, nothing else" % " ".join(SPARE_GATES))


def check_spare_pins(layout, owner, pins):
    net_of = {}
    for net, connections in layout.connections.items():
        for connection in connections:
            net_of[connection] = net

    # Find the driver of every gate input, and any net on a gate output
    untied = []
    connected = []
    inputs = outputs = 0
    for name in sorted(owner):
        master = layout.spares[name][0]
        kind = spare_kind(master)
        if kind is None or kind in SPARE_TIES:
            continue
        for pin, direction in sorted(pins[master].items()):
            if pin in SUPPLY_PINS:
                continue
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                outputs += 1
                if net:
                    connected.append("%s/%s on net %s" % (name, pin, net))
                continue
            inputs += 1
            if not net:
                untied.append("%s/%s open" % (name, pin))
                continue
            drivers = [(inst, other) for inst, other in layout.connections[net]
                       if inst == "PIN" or pins.get(layout.masters.get(inst), {}).get(other) == "OUTPUT"]
            tied = (len(drivers) == 1 and owner.get(drivers[0][0]) == owner[name]
                    and spare_kind(layout.spares[drivers[0][0]][0]) in SPARE_TIES)
            if not tied:
                sources = ", ".join("%s/%s" % driver for driver in drivers) or "nothing"
                untied.append("%s/%s on net %s, driven by %s" % (name, pin, net, sources))

    figure = ("%d of %d not: %s" % (len(untied), inputs, listed(untied)) if untied
              else "%d inputs on tie cells of their own cluster" % inputs)
    passed = report("spare inputs tied", not untied, figure, "every input on a tie cell of the same cluster")
    figure = ("%d of %d on nets: %s" % (len(connected), outputs, listed(connected)) if connected
              else "%d outputs, none on a net" % outputs)
    return report("spare outputs open", not connected, figure, "no output on a net") and passed


def check_spare_coverage(layout, owner, boxes):
    units = layout.units
    names = sorted(owner)
    corners = []
    for name in names:
        master, x, y, orient = layout.spares[name]
        width, height = boxes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        corners.append((x / units, y / units, x / units + width, y / units + height))
    corners = numpy.array(corners)

    # Sample the centre line of every row
    worst = (-1.0, 0.0, 0.0)
    points = 0
    band = 2 * SPARE_REACH_UM
    for row_x, row_y, row_end in layout.rows:
        left, right = row_x / units, row_end / units
        centre = row_y / units + ROW_HEIGHT_UM / 2
        xs = numpy.linspace(left, right, math.ceil((right - left) / SPARE_SAMPLE_UM) + 1)
        points += len(xs)

        # Measure to the cells within a band above and below the row first.
        # Cells beyond it lie farther than the band, so all cells are measured
        # only where the nearest cell in the band is farther than that.
        near = corners[box_gaps(corners[:, 1], corners[:, 3], numpy.array([centre]))[0] <= band]
        distances = box_distances(near, xs, centre).min(axis=1) if len(near) else numpy.array([numpy.inf])
        if distances.max() > band:
            distances = box_distances(corners, xs, centre).min(axis=1)
        far = int(distances.argmax())
        if distances[far] > worst[0]:
            worst = (float(distances[far]), float(xs[far]), centre)

    distance, x, y = worst
    nearest = owner[names[int(box_distances(corners, numpy.array([x]), y)[0].argmin())]]
    figure = "max %.1f um at (%.2f, %.2f), nearest %s; %d points on %d rows" % (
        distance, x, y, nearest, points, len(layout.rows))
    return report("spare coverage", distance <= SPARE_REACH_UM, figure, "%g um" % SPARE_REACH_UM)


def check_spares(layout, boxes, pins):
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.sections:
            raise Miss("%s has no %s section" % (layout.path, section))
    if not layout.rows:
        raise Miss("%s has no rows" % layout.path)
    owner, clusters, misnamed = group_spares(layout, boxes)
    passed = check_spare_kinds(layout, clusters, misnamed)
    passed &= check_spare_pins(layout, owner, pins)
    passed &= check_spare_coverage(layout, owner, boxes)
    return passed


# Clock tree reports

def read_clock_tree(path):
    """Corner and the early and late rising arrival (ps) at each sink of each clock"""
    corner = None
    finished = False
    sinks = {}
    with open(path) as text:
        for line in text:
            header = re.match(r"clock tree: (\w+) corner, (.+), derates off$", line.strip())
            if header:
                corner = header.group(1)
                continue
            if line.startswith("clock tree: done"):
                finished = True
                continue
            if not line.startswith("sink "):
                continue
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("register", "sram"):
                raise Miss("%s: cannot read '%s'" % (path, line.strip()))
            clock, kind, pin = fields[1:4]
            sinks.setdefault(clock, []).append((kind, pin, float(fields[4]), float(fields[5])))
    if corner is None or not finished:
        raise Miss("%s is not a whole clock tree report" % path)
    return corner, sinks


def check_clocks(paths, clocks, insertion_limit):
    passed = True
    judged = False
    for path in paths:
        corner, sinks = read_clock_tree(path)
        judged |= corner == "slow"
        for clock in clocks:
            pins = sinks.get(clock, [])
            kinds = {kind for kind, _, _, _ in pins}
            if kinds != {"register", "sram"}:
                raise Miss("%s lacks register or SRAM clock pins of %s" % (path, clock))
            early = sorted(pins, key=lambda pin: pin[2])
            late = sorted(pins, key=lambda pin: pin[3])
            early_spread = early[-1][2] - early[0][2]
            late_spread = late[-1][3] - late[0][3]
            skew = max(early_spread, late_spread)
            figure = "%.1f ps over %d pins (late %.1f to %.1f ps, %s to %s; early spread %.1f ps)" % (
                skew, len(pins), late[0][3], late[-1][3], late[0][1], late[-1][1], early_spread)
            name = "skew %s %s" % (clock, corner)
            if corner == "slow":
                passed &= report(name, skew < SKEW_MAX_PS, figure, "under %.0f ps at SS" % SKEW_MAX_PS)
            else:
                report(name, True, figure, "none at this corner")
            figure = "%.1f ps, latest arrival at a register or SRAM clock pin" % late[-1][3]
            if insertion_limit is None or corner != "slow":
                report("insertion %s %s" % (clock, corner), True, figure, "none given")
            else:
                passed &= report("insertion %s %s" % (clock, corner), late[-1][3] <= insertion_limit, figure,
                                 "at most %.0f ps" % insertion_limit)
    if not judged:
        raise Miss("no clock tree report of the slow corner")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="flat netlist for the SLVT share")
    parser.add_argument("--floorplan-def", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--def", dest="layout", help="latest DEF, for the M7 reservation")
    parser.add_argument("--clock-tree", action="append", default=[], help="clock tree report of one corner, in ps")
    parser.add_argument("--clock", action="append", default=[], help="clock to judge in the clock tree reports")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--insertion-limit-ps", type=float, help="largest clock insertion delay")
    parser.add_argument("--spares", action="store_true", help="also check the spare-cell clusters in --def")
    parser.add_argument("--only", help="comma-separated targets: %s (default all but %s)" % (
        ",".join(TARGETS + OPTIONAL_TARGETS), ",".join(OPTIONAL_TARGETS)))
    options = parser.parse_args()

    targets = TARGETS if not options.only else options.only.split(",")
    if options.spares and "spares" not in targets:
        targets = targets + ["spares"]
    unknown = [target for target in targets if target not in TARGETS + OPTIONAL_TARGETS]
    if unknown:
        parser.error("unknown targets %s" % ",".join(unknown))

    failed = 0
    sizes = spacers = directions = None
    cells = None
    for target in targets:
        try:
            if target == "slvt":
                if not options.netlist:
                    raise Miss("no --netlist")
                passed = check_slvt(options.netlist)
            elif target in ("utilization", "m7"):
                path = options.floorplan_def if target == "utilization" else options.layout
                if not path:
                    raise Miss("no %s" % ("--floorplan-def" if target == "utilization" else "--def"))
                if sizes is None:
                    sizes, spacers, directions = read_lef(options.lef)
                if target == "utilization":
                    passed = check_utilization(Layout(path), sizes, spacers)
                else:
                    passed = check_m7(Layout(path), directions)
            elif target == "spares":
                if not options.layout:
                    raise Miss("no --def")
                if cells is None:
                    cells = read_cells(options.lef)
                print("spares: reading %s" % options.layout, flush=True)
                passed = check_spares(Layout(options.layout, spares=True), *cells)
            else:
                if not options.clock_tree:
                    raise Miss("no --clock-tree")
                if not options.clock:
                    raise Miss("no --clock")
                passed = check_clocks(options.clock_tree, options.clock, options.insertion_limit_ps)
        except (Miss, OSError, ValueError) as error:
            report(target, False, "not measured: %s" % error, "-")
            passed = False
        failed += not passed
    print("targets: %d of %d groups met" % (len(targets) - failed, len(targets)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
