#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

TAIL_BANK = "fakeregfile_32x46"
PREFETCH_RAM = "fakeregfile_128x64"
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
M4_TRACK_PITCH = 0.048
M7_SHARE = 1.0 / 3.0


class Def:
    """The parts of a DEF file that the checks read"""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.parse(open(path).read())

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError("no UNITS line")
        self.units = int(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("no DIEAREA")
        self.die = [int(value) / self.units for value in die.groups()]
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_blockages(self.section(text, "BLOCKAGES"))
        self.parse_nets(self.section(text, "NETS"))
        self.m7_straps = []
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                self.section(text, "SPECIALNETS")):
            middle = int(x1) / self.units
            half = int(width) / self.units / 2
            self.m7_straps.append((middle - half, middle + half))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[unescape(name)] = (master, location)

    def parse_pins(self, text):
        for statement in re.split(r"\n\s*-\s+", "\n" + text):
            match = re.match(r"(\S+)", statement.strip())
            if not match or "+ NET" not in statement:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            if not layer or not place:
                self.pins[unescape(match.group(1))] = None
                continue
            x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
            self.pins[unescape(match.group(1))] = (layer.group(1), x, y, use.group(1) if use else "SIGNAL")

    def parse_blockages(self, text):
        for statement in text.split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not rect:
                continue
            box = [int(value) / self.units for value in rect.groups()]
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            kind = "routing" if layer else "placement"
            soft = "+ SOFT" in statement
            self.blockages.append((kind, layer.group(1) if layer else None, soft, box))

    def parse_nets(self, text):
        for statement in re.split(r";\s*\n", text):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
            self.nets[unescape(match.group(1))] = pins


def unescape(name):
    return name.replace("\\", "")


def read_macros(path):
    """Master, status, place (um) and orientation of each SRAM macro in a DEF"""
    macros = {}
    units = None
    inside = ended = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                inside = re.match(r"COMPONENTS\s+\d+\s*;", line) is not None
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise ValueError("%s: unparsed component %r" % (path, statement.strip()[:80]))
            name, master = match.groups()
            if master in (TAIL_BANK, PREFETCH_RAM):
                if units is None:
                    raise ValueError("%s has no UNITS line ahead of its components" % path)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if place:
                    status, x, y, orient = place.groups()
                    macros[unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
                else:
                    macros[unescape(name)] = (master, "UNPLACED", None, None, None)
            statement = ""
    if not ended:
        raise ValueError("%s has no whole COMPONENTS section" % path)
    return macros


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                inputs[macro] = 0
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and macro and "clk" not in pin:
                inputs[macro] += 1
    return sizes, inputs


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s  %-34s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1


def core_box(layout):
    if not layout.rows:
        return None
    left = min(row[0] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    right = max(row[0] + row[2] for row in layout.rows)
    top = max(row[1] for row in layout.rows) + 0.27
    return left, bottom, right, top


def check_outline(checker, layout, settings, sizes):
    left, bottom, right, top = layout.die
    width, height = right - left, top - bottom
    target = float(settings.get("CORE_ASPECT_RATIO", "nan"))
    aspect = height / width
    checker.check("aspect ratio", abs(aspect - target) <= 0.05 and height > width,
                  "die %.2f x %.2f um, height / width %.3f (target %.2f, long edges west and east)" % (width, height, aspect, target))
    core = core_box(layout)
    if core is None:
        checker.check("utilization", False, "no rows in %s" % layout.path)
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for master, location in layout.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    target = float(settings.get("CORE_UTILIZATION", "nan")) / 100.0
    share = used / core_area
    checker.check("utilization at the floorplan", not unknown and abs(share - target) <= 0.03,
                  "%.1f%% of %.0f um2 (target %.0f%% within 3 points)%s" % (
                      100 * share, core_area, 100 * target, ", unknown cells %s" % sorted(unknown)[:5] if unknown else ""))


def macro_boxes(layout, sizes, master_name):
    found = []
    for name, (master, location) in sorted(layout.components.items()):
        if master != master_name or location is None:
            continue
        x, y, orient = location
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, orient, x, y, x + width, y + height))
    return found


def check_macros(checker, layout, settings, sizes, inputs):
    left, bottom, right, top = layout.die
    centre_x = (left + right) / 2
    banks = macro_boxes(layout, sizes, TAIL_BANK)
    rams = macro_boxes(layout, sizes, PREFETCH_RAM)
    checker.check("macro count", len(banks) == 8 and len(rams) == 2,
                  "%d tail banks, %d prefetch macros" % (len(banks), len(rams)))

    # The LEF pins lie on the west edge, so N faces west and FN faces east
    away = []
    for name, orient, x0, y0, x1, y1 in banks:
        wanted = "FN" if (x0 + x1) / 2 < centre_x else "N"
        if orient != wanted:
            away.append("%s %s" % (name, orient))
    west = sum(1 for box in banks if (box[2] + box[4]) / 2 < centre_x)
    checker.check("tail banks face the centre", banks and not away and west == 4,
                  "%d west in FN, %d east in N%s" % (west, len(banks) - west, ", facing away: %s" % away if away else ""))
    ram_ok = len(rams) == 2 and rams[0][1] != rams[1][1] and all(box[3] < bottom + (top - bottom) / 3 for box in rams)
    if ram_ok:
        west_ram, east_ram = sorted(rams, key=lambda box: box[2])
        ram_ok = west_ram[1] == "FN" and east_ram[1] == "N"
    checker.check("prefetch macros face each other", ram_ok,
                  "; ".join("%s %s at (%.2f, %.2f)" % (box[0], box[1], box[2], box[3]) for box in rams))

    # Pins lie 0.108 um plus whole pitches above the origin, so an origin on the
    # 0.048 um grid puts them on M4 tracks; x stays on the site grid of the core
    core = core_box(layout)
    off_track = [box[0] for box in banks + rams
                 if round(box[3] * 1000) % round(M4_TRACK_PITCH * 1000)
                 or (core and round((box[2] - core[0]) * 1000) % 54)]
    checker.check("macros on grid and track", bool(banks) and not off_track, "off: %s" % off_track if off_track else "all ten")

    # Keep-outs: rows stop at the hard halo, and a soft band on the pin side fits five hold buffers an input
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    crowded = []
    for name, orient, x0, y0, x1, y1 in banks + rams:
        for row_x, row_y, row_width in layout.rows:
            if row_y + 0.27 > y0 - halo_y + 1e-6 and row_y < y1 + halo_y - 1e-6 and row_x < x1 + halo_x - 1e-6 and row_x + row_width > x0 - halo_x + 1e-6:
                crowded.append(name)
                break
    checker.check("rows keep the macro halo", bool(banks) and not crowded,
                  "halo %.2f x %.2f um%s" % (halo_x, halo_y, ", rows inside at %s" % crowded if crowded else ""))
    buffer_width = sizes[HOLD_BUFFER][0]
    narrow = []
    widths = []
    for name, orient, x0, y0, x1, y1 in banks + rams:
        master = TAIL_BANK if (name, orient, x0, y0, x1, y1) in banks else PREFETCH_RAM
        needed = 5 * inputs[master] * buffer_width * 0.27 / (y1 - y0)
        pin_x = x1 if orient == "FN" else x0
        band = 0.0
        for kind, layer, soft, (bx0, by0, bx1, by1) in layout.blockages:
            if kind == "placement" and soft and by0 <= y0 + 1e-6 and by1 >= y1 - 1e-6 and (abs(bx0 - pin_x) < 1e-6 or abs(bx1 - pin_x) < 1e-6):
                band = max(band, bx1 - bx0 - halo_x)
        widths.append(band)
        if band < needed:
            narrow.append("%s %.2f < %.2f" % (name, band, needed))
    checker.check("pin-side bands for hold buffers", bool(widths) and not narrow,
                  "bands %.2f to %.2f um%s" % (min(widths or [0]), max(widths or [0]), ", too narrow: %s" % narrow if narrow else ""))


def check_macros_like(checker, path, macros, base_path, base):
    if not base:
        checker.check("macros as in the base", False, "no SRAM macros in %s" % base_path)
        return
    counts = ", ".join("%d %s" % (sum(1 for macro in macros.values() if macro[0] == master), master)
                       for master in (TAIL_BANK, PREFETCH_RAM))
    missing = sorted(set(base) - set(macros))
    extra = sorted(set(macros) - set(base))
    detail = "%d in %s (%s), %d in %s" % (len(macros), path, counts, len(base), base_path)
    if missing:
        detail += ", missing %s" % ", ".join(missing[:3])
    if extra:
        detail += ", not in the base %s" % ", ".join(extra[:3])
    checker.check("macro names as in the base", macros and not missing and not extra, detail)

    # Compare the macros that both layouts hold
    common = sorted(set(base) & set(macros))
    if not common:
        for name in ("macro places as in the base", "macro orientations as in the base", "macros FIXED as in the base"):
            checker.check(name, False, "no macro of the base in %s" % path)
        return
    moved = []
    turned = []
    loose = []
    for name in common:
        master, status, x, y, orient = macros[name]
        base_master, base_status, base_x, base_y, base_orient = base[name]
        if master != base_master:
            moved.append("%s is %s, %s in the base" % (name, master, base_master))
        elif x is None or base_x is None:
            moved.append("%s %s, %s in the base" % (name, status, base_status))
        elif abs(x - base_x) > 1e-6 or abs(y - base_y) > 1e-6:
            moved.append("%s at (%.3f, %.3f), (%.3f, %.3f) in the base" % (name, x, y, base_x, base_y))
        if orient != base_orient:
            turned.append("%s %s, %s in the base" % (name, orient, base_orient))
        if base_status == "FIXED" and status != "FIXED":
            loose.append("%s %s" % (name, status))
    fixed = sum(1 for name in common if base[name][1] == "FIXED")
    checker.check("macro places as in the base", not moved,
                  "moved: %s" % "; ".join(moved[:3]) if moved else "%d at the same (x, y)" % len(common))
    checker.check("macro orientations as in the base", not turned,
                  "turned: %s" % "; ".join(turned[:3]) if turned else "%d in the same orientation" % len(common))
    checker.check("macros FIXED as in the base", not loose,
                  "not FIXED: %s" % "; ".join(loose[:3]) if loose else "%d FIXED in the base, all FIXED here" % fixed)


def pin_side(layout, pin):
    layer, x, y, use = pin
    left, bottom, right, top = layout.die
    near = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))
    return near[1]


def check_pins(checker, layout):
    wanted = [("arr_", "west"), ("bw_", "east"), ("lw_", "south"), ("fr_", "south"), ("clk_", "north"),
              ("rst_", "north"), ("scan_", "north"), ("test_mode", "north")]
    unplaced = [name for name, pin in layout.pins.items() if pin is None]
    checker.check("every port placed", not unplaced and layout.pins, "%d ports%s" % (
        len(layout.pins), ", unplaced %s" % unplaced[:5] if unplaced else ""))
    for prefix, side in wanted:
        names = [name for name, pin in layout.pins.items() if name.startswith(prefix) and pin and pin[3] == "SIGNAL"]
        wrong = [name for name in names if pin_side(layout, layout.pins[name]) != side]
        checker.check("%s* on the %s edge" % (prefix, side), names and not wrong,
                      "%d ports%s" % (len(names), ", elsewhere: %s" % wrong[:4] if wrong else ""))
    left, bottom, right, top = layout.die
    clocks = [layout.pins.get(name) for name in ("clk_core", "clk_dq")]
    middle = all(clock and abs(clock[1] - (left + right) / 2) < 0.1 * (right - left) for clock in clocks)
    checker.check("clocks at the middle of the north edge", middle,
                  ", ".join("%.2f" % clock[1] for clock in clocks if clock))

    # Lane 0 and bank 0 at the north ends
    lanes = [layout.pins.get("arr_valid[%d]" % lane) for lane in range(8)]
    banks = [layout.pins.get("bw_valid[%d]" % bank) for bank in range(16)]
    lanes_ok = all(lanes) and all(lanes[i][2] > lanes[i + 1][2] for i in range(7))
    banks_ok = all(banks) and all(banks[i][2] > banks[i + 1][2] for i in range(15))
    checker.check("arrival lanes in order", lanes_ok, "lane 0 at y %.2f, lane 7 at y %.2f" % (lanes[0][2], lanes[7][2]) if all(lanes) else "missing")
    checker.check("bank writes in bank order", banks_ok, "bank 0 at y %.2f, bank 15 at y %.2f" % (banks[0][2], banks[15][2]) if all(banks) else "missing")


def check_layers(checker, layout, settings):
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    checker.check("signal routing layers", lowest == "M2" and highest == "M7",
                  "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s (M1 in the cells)" % (lowest, highest))
    high_pins = [name for name, pin in layout.pins.items() if pin and pin[3] == "SIGNAL" and int(pin[0][1:]) > 7]
    checker.check("signal pins at or below M7", layout.pins and not high_pins, "%d above M7" % len(high_pins))
    supply = [pin[0] for name, pin in layout.pins.items() if pin and pin[3] in ("POWER", "GROUND")]
    checker.check("supply pins on M9", supply and set(supply) == {"M9"}, "layers %s" % sorted(set(supply)))

    # M7 reservation: stripes of equal pitch over the whole height, a third of the width
    left, bottom, right, top = layout.die
    stripes = sorted(box for kind, layer, soft, box in layout.blockages if kind == "routing" and layer == "M7")
    share = sum(box[2] - box[0] for box in stripes) / (right - left)
    full = all(box[1] <= bottom + 1e-6 and box[3] >= top - 1e-6 for box in stripes)
    pitches = {round(b[0] - a[0], 3) for a, b in zip(stripes, stripes[1:])}
    checker.check("M7 reservation", len(stripes) > 10 and full and len(pitches) == 1 and abs(share - M7_SHARE) < 0.03,
                  "%d stripes, %.1f%% of the width, pitches %s, full height %s" % (
                      len(stripes), 100 * share, sorted(pitches)[:3], full))
    clashes = [strap for strap in layout.m7_straps
               if any(strap[0] < box[2] - 1e-6 and strap[1] > box[0] + 1e-6 for box in stripes)]
    checker.check("M7 supply straps clear of it", layout.m7_straps and not clashes,
                  "%d straps, %d on reserved tracks" % (len(layout.m7_straps), len(clashes)))


def check_scan(checker, layout, chains_path):
    scan = {name for name, (master, location) in layout.components.items() if master.startswith("SDFH")}
    plain = {name for name, (master, location) in layout.components.items() if master.startswith("DFF")}
    driver = {}
    readers = defaultdict(list)
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y", "L", "H"):
                driver[net] = (inst, pin)
            readers[(inst, pin)] = net
    open_si = [name for name in scan if (name, "SI") not in readers]
    checker.check("scan flops stitched", scan and not open_si,
                  "%d scan flops, %d plain flops, %d with an open SI" % (len(scan), len(plain), len(open_si)))
    non_first = [name for name in plain if "first_stage" not in name]
    checker.check("only first stages stay plain", not non_first,
                  "%d plain flops%s" % (len(plain), ", not first stages: %s" % non_first[:3] if non_first else ""))

    if not os.path.exists(chains_path):
        checker.check("chain report", False, "%s is missing" % chains_path)
        return
    chains = defaultdict(list)
    for line in open(chains_path):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        chain, position, instance, clock, inversions = line.rstrip("\n").split("\t")
        chains[int(chain)].append((int(position), unescape(instance), clock))
    lengths = {chain: len(members) for chain, members in chains.items()}
    core = [lengths.get(chain, 0) for chain in range(15)]
    clocks = {chain: {member[2] for member in members} for chain, members in chains.items()}
    checker.check("sixteen chains, one clock each", sorted(chains) == list(range(16))
                  and all(clocks[chain] == {"clk_core"} for chain in range(15)) and clocks.get(15) == {"clk_dq"},
                  "chains %s" % sorted(chains))
    checker.check("core chains balanced", min(core) > 0 and max(core) - min(core) <= 1,
                  "clk_core chains of %d to %d flops, clk_dq chain of %d" % (min(core), max(core), lengths.get(15, 0)))
    listed = {member[1] for members in chains.values() for member in members}
    checker.check("every scan flop on a chain", listed == scan,
                  "%d listed, %d scan flops" % (len(listed), len(scan)))

    # Follow each chain back through the nets, from each SI to the QN or scan_in
    # before it. Repair may have put buffers or inverter pairs on the way, so
    # the walk passes single-input cells and counts their inversions.
    port_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    def source(net):
        inversions = 0
        for step in range(32):
            if net == port_net.get(scan_in_name):
                return "PIN", inversions
            found = driver.get(net)
            if not found:
                return None, inversions
            inst, pin = found
            master = layout.components.get(inst, ("", None))[0]
            if pin == "QN":
                return inst, inversions
            if not re.match(r"(BUF|INV|HB)", master) or (inst, "A") not in readers:
                return None, inversions
            inversions += master.startswith("INV")
            net = readers[(inst, "A")]
        return None, inversions

    broken = []
    for chain, members in sorted(chains.items()):
        members.sort()
        scan_in_name = "scan_in[%d]" % chain
        previous = "PIN"
        for position, instance, clock in members:
            found, inversions = source(readers.get((instance, "SI")))
            if found != previous or inversions % 2:
                broken.append("chain %d at %s" % (chain, instance))
                break
            previous = instance
        else:
            found, inversions = source(port_net.get("scan_out[%d]" % chain))
            if found != previous or inversions % 2 != len(members) % 2:
                broken.append("chain %d at scan_out" % chain)
    checker.check("chains follow the report", not broken, "broken: %s" % broken[:3] if broken else "all sixteen from scan_in to scan_out")


def check_layout(args):
    checker = Checker()
    try:
        print("check: reading the macros of %s" % args.macros_like, flush=True)
        base = read_macros(args.macros_like)
        print("check: reading the macros of %s" % args.layout, flush=True)
        macros = read_macros(args.layout)
    except (OSError, ValueError) as error:
        checker.check("inputs", False, str(error))
        return 1

    print("check: macros of %s" % args.layout, flush=True)
    check_macros_like(checker, args.layout, macros, args.macros_like, base)
    print("check: not run in this call, as --layout gives no floorplan, placed DEF or chain report: "
          "outline, macro rules, pins, layers and scan", flush=True)
    print("check: %d failed" % checker.failures, flush=True)
    return 1 if checker.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", help="floorplan DEF (default build/flow/floorplan.def)")
    parser.add_argument("--placed", help="placed DEF (default build/flow/placed.def)")
    parser.add_argument("--chains", help="scan chain report (default build/flow/scan_chains_placed.tsv)")
    parser.add_argument("--settings", action="append", help="settings files, later ones winning (default flow/config.mk)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--macros-like", help="DEF of the base revision, whose SRAM macro places the layout must keep")
    parser.add_argument("--layout", help="final DEF to check for the macros alone, with --macros-like")
    args = parser.parse_args()

    if args.layout:
        given = [flag for flag, value in (("--floorplan", args.floorplan), ("--placed", args.placed),
                                          ("--chains", args.chains), ("--settings", args.settings)) if value]
        if given:
            parser.error("--layout checks the macros alone and takes no %s" % ", ".join(given))
        if not args.macros_like:
            parser.error("--layout needs --macros-like")
        return check_layout(args)
    args.floorplan = args.floorplan or "build/flow/floorplan.def"
    args.placed = args.placed or "build/flow/placed.def"
    args.chains = args.chains or "build/flow/scan_chains_placed.tsv"

    checker = Checker()
    try:
        settings = read_settings(args.settings or ["flow/config.mk"])
        lefs = [os.path.join(args.platform, "lef", name) for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            TAIL_BANK + ".lef", PREFETCH_RAM + ".lef")]
        sizes, inputs = read_lef_sizes(lefs)
        print("check: reading %s" % args.floorplan, flush=True)
        floorplan = Def(args.floorplan)
        print("check: reading %s" % args.placed, flush=True)
        placed = Def(args.placed)
        if args.macros_like:
            print("check: reading the macros of %s" % args.macros_like, flush=True)
            base = read_macros(args.macros_like)
            floorplan_macros = read_macros(args.floorplan)
            placed_macros = read_macros(args.placed)
    except (OSError, ValueError, KeyError) as error:
        checker.check("inputs", False, str(error))
        return 1

    print("check: floorplan", flush=True)
    check_outline(checker, floorplan, settings, sizes)
    check_macros(checker, floorplan, settings, sizes, inputs)
    if args.macros_like:
        check_macros_like(checker, args.floorplan, floorplan_macros, args.macros_like, base)
    print("check: placed design", flush=True)
    check_macros(checker, placed, settings, sizes, inputs)
    if args.macros_like:
        check_macros_like(checker, args.placed, placed_macros, args.macros_like, base)
    check_pins(checker, placed)
    check_layers(checker, placed, settings)
    check_scan(checker, placed, args.chains)
    print("check: %d failed" % checker.failures, flush=True)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
