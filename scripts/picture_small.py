#!/usr/bin/env python3
"""Small floorplan picture of the routed block"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef", "fakeregfile_128x64.lef"]
MACROS = {"fakeregfile_32x46": 8, "fakeregfile_128x64": 2}
EDGE_NAMES = {
    "west": "west: arr_* arrival lanes",
    "east": "east: bw_* bank writes",
    "south": "south: lw_* link writes, fr_* refill",
    "north": "north: clocks, resets, scan",
}
SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]
FAINT_COLORS = [0xd8dde6, 0xcfd8e3, 0xd6e2d0, 0xe6dccd, 0xd3d9ea, 0xe3d3df, 0xd9e4e4]
PIN_COLORS = {"arr": 0xc0392b, "bw": 0x8e44ad, "lw": 0x1e8449, "fr": 0xd68910, "other": 0x2c3e50}
BAND_UM = 2.5
MARGIN_UM = 16.0
TEXT_UM = 5.5


def macro_label(master, name):
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    if master == "fakeregfile_32x46" and bank:
        return "tail bank %s" % bank.group(1)
    half = re.search(r"u_ram_(even|odd)", name)
    if master == "fakeregfile_128x64" and half:
        return "prefetch %d" % {"even": 0, "odd": 1}[half.group(1)]
    raise SystemExit("picture: no function known for %s (%s)" % (name, master))


def macro_sizes(platform):
    sizes = {}
    for master in MACROS:
        with open(os.path.join(platform, master + ".lef")) as stream:
            match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
        if not match:
            raise SystemExit("picture: no SIZE in the LEF of %s" % master)
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def macro_boxes(path, sizes):
    """Each macro's name, master and box from the DEF's components"""
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeregfile_\w+)\s+\+\s+(?:FIXED|PLACED)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                macros.append((name, master, db.DBox(left, bottom, left + width, bottom + height)))
    return macros


def pin_spans(path):
    """Extent of each interface's pins along its edge, from the DEF's pins"""
    spans = {}
    name = None
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            if line.startswith("END PINS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET", line)
            if match:
                name = match.group(1)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed and name and name not in ("VDD", "VSS"):
                interface = name.split("_")[0]
                interface = interface if interface in PIN_COLORS else "other"
                spans.setdefault(interface, []).append((int(placed.group(1)) / units, int(placed.group(2)) / units))
                name = None
    return spans


def style(view, layers, **settings):
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_name in layers or properties.source.split("@")[0].split(" ")[0] in layers:
            for key, value in settings.items():
                setattr(properties, key, value)
            view.set_layer_properties(iterator, properties)
        iterator.next()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=440, help="width in pixels")
    args = parser.parse_args()

    # Read the layout with the platform's LEF files
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(platform, name) for name in LEF_FILES]
    options.lefdef_config.read_lef_with_def = False
    # Hide empty cells, which the viewer would otherwise draw as black frames
    # over the margins
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("ghost-cells-visible", "false"),
                       ("text-font", "3"), ("apply-text-trans", "true"), ("default-text-size", "%g" % TEXT_UM)]:
        view.set_config(key, value)
    view.load_layout(args.def_path, options, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    die = top.dbbox()
    print("picture: read %s, die %.3f x %.3f um" % (args.def_path, die.width(), die.height()), flush=True)

    # Outline and name the macros
    outline = layout.layer(db.LayerInfo(200, 0, "macros"))
    labels = layout.layer(db.LayerInfo(201, 0, "labels"))
    found = {master: 0 for master in MACROS}
    for name, master, box in macro_boxes(args.def_path, macro_sizes(platform)):
        label = macro_label(master, name)
        found[master] += 1
        top.shapes(outline).insert(box)
        west = box.center().x < die.center().x
        anchor = db.DPoint(box.left - 1.0, box.center().y) if west else db.DPoint(box.right + 1.0, box.center().y)
        text = db.DText(label, db.DTrans(anchor.x, anchor.y))
        text.size = TEXT_UM
        text.halign = db.HAlign.HAlignRight if west else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(text)
    if found != MACROS:
        raise SystemExit("picture: found %s macros, not %s" % (found, MACROS))

    # Mark each interface's stretch of its edge, and name the edges
    for interface, points in pin_spans(args.def_path).items():
        layer = layout.layer(db.LayerInfo(210 + list(PIN_COLORS).index(interface), 0, "pins " + interface))
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        if max(xs) - min(xs) < max(ys) - min(ys):
            x = die.left - BAND_UM if min(xs) < die.center().x else die.right
            band = db.DBox(x, min(ys), x + BAND_UM, max(ys))
        else:
            y = die.bottom - BAND_UM if min(ys) < die.center().y else die.top
            band = db.DBox(min(xs), y, max(xs), y + BAND_UM)
        top.shapes(layer).insert(band)
    for edge, label in EDGE_NAMES.items():
        if edge in ("north", "south"):
            y = die.top + BAND_UM + 1.0 if edge == "north" else die.bottom - BAND_UM - 1.0
            trans = db.DTrans(die.center().x, y)
            valign = db.VAlign.VAlignBottom if edge == "north" else db.VAlign.VAlignTop
        else:
            x = die.left - BAND_UM - 1.0 if edge == "west" else die.right + BAND_UM + 1.0
            trans = db.DTrans(db.DTrans.R90, x, die.center().y)
            valign = db.VAlign.VAlignBottom if edge == "west" else db.VAlign.VAlignTop
        text = db.DText(label, trans)
        text.size = TEXT_UM
        text.halign = db.HAlign.HAlignCenter
        text.valign = valign
        top.shapes(labels).insert(text)

    # Draw the wires faint, the pins and macros strong, and leave out the
    # M7 reservation, the supply layers, vias and labels
    view.add_missing_layers()
    hidden = ["M7.BLK", "M8", "M9", "M9.PIN", "M9.LABEL", "M4.LABEL", "M5.LABEL", "M4.PIN", "M5.PIN",
              "PLACEMENT_BLK"] + ["V%d" % index for index in range(1, 9)]
    style(view, hidden, visible=False)
    for layer, color in zip(SIGNAL_LAYERS, FAINT_COLORS):
        style(view, [layer], fill_color=color, frame_color=color, dither_pattern=0, width=0)
    for interface, color in PIN_COLORS.items():
        style(view, ["pins " + interface], fill_color=color, frame_color=color, dither_pattern=0, width=1)
    style(view, ["OUTLINE"], frame_color=0x404040, fill_color=0xffffff, dither_pattern=1, width=1)
    style(view, ["macros"], frame_color=0x1f4e9e, fill_color=0x7fa7e0, dither_pattern=0, width=2)
    style(view, ["labels"], frame_color=0x000000, fill_color=0x000000, text_color=0x000000)

    # Write the picture
    area = db.DBox(die.left - MARGIN_UM, die.bottom - MARGIN_UM, die.right + MARGIN_UM, die.top + MARGIN_UM)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(os.path.abspath(args.image), args.width, height, 0, 0, 0, area, False)
    print("picture: wrote %s, %d x %d pixels, %d macros named" % (args.image, args.width, height, sum(found.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
