#!/usr/bin/env python3
"""Targets that the sign-off command does not measure"""

import argparse
import math
import re
import sys

SLVT_MAX = 0.25
UTILIZATION_TARGET = 0.46
UTILIZATION_WINDOW = 0.03
SKEW_MAX_PS = 40.0
M7_SHARE_MIN = 1.0 / 3.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TARGETS = ["slvt", "utilization", "clocks", "m7"]


class Miss(Exception):
    """A target that could not be measured"""


def report(name, passed, figure, limit):
    print("%s  %-22s %-58s limit %s" % ("PASS" if passed else "FAIL", name, figure, limit), flush=True)
    return passed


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
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.blockages = []
        self.wires = []
        point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
        wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+M7\s+(?:(\d+)\s+)?(?:\+\s+SHAPE\s+\w+\s+)?" + point
                          + r"(?:\s*" + point + r")?")
        for section, text in def_sections(path, {"COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS"}):
            if section == "":
                self.read_header(text)
            elif section == "COMPONENTS":
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    raise Miss("%s: unparsed component %r" % (path, text.strip()[:80]))
                self.components.append(words[2])
            elif section == "BLOCKAGES":
                match = re.search(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    self.blockages.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            elif " M7 " in text:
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
    parser.add_argument("--only", help="comma-separated targets: %s (default all)" % ",".join(TARGETS))
    options = parser.parse_args()

    targets = TARGETS if not options.only else options.only.split(",")
    unknown = [target for target in targets if target not in TARGETS]
    if unknown:
        parser.error("unknown targets %s" % ",".join(unknown))

    failed = 0
    sizes = spacers = directions = None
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
