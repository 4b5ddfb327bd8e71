#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

# UNITS
# The legend follows the data flow from west to east. Instance names are matched in the order of the patterns.
UNITS = {
    "lookup ports": 0x2f6db5,
    "replay queues": 0x86bce8,
    "micro-TLB": 0xf08c21,
    "main-TLB pipeline": 0xd62f2f,
    "walker and miss-address file": 0x2e8b3e,
    "walk cache": 0xa6d96a,
    "maintenance": 0x8a5cc2,
    "registers": 0xe377c2,
    "spare cells": 0x000000,
    "other": 0xb4b4b4,
}
PATTERNS = [
    ("u_port*.u_queue.*", "replay queues"),
    ("u_port*", "lookup ports"),
    ("u_utlb.*", "micro-TLB"),
    ("u_mtlb.*", "main-TLB pipeline"),
    ("u_walk_unit.u_walk_cache.*", "walk cache"),
    ("u_walk_unit.*", "walker and miss-address file"),
    ("u_maint.*", "maintenance"),
    ("u_regs.*", "registers"),
    ("u_reg_port.*", "registers"),
    ("spare_*", "spare cells"),
]
PORTS = [
    ("lk0_*", "port 0 lookup"),
    ("lk1_*", "port 1 lookup"),
    ("rs0_*", "port 0 result"),
    ("rs1_*", "port 1 result"),
    ("wk_*", "walk port"),
    ("mt_*", "maintenance port"),
    ("rg_*", "register port"),
]
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
MACRO_FILL = 0xe6e6e6
INK = 0x202020

# Nets wider than this are clocks, resets, scan enables or broadcast buses, and would spread one unit over the block.
MAX_PROPAGATION_PINS = 24

# Sizes in pixels of the finished picture. The stroke font advances about 0.85 of its size per character.
TEXT_PIXELS = 9
CHARACTER_WIDTH = 0.85
PIN_PIXELS = 3
MARGIN_PIXELS = 22
LEGEND_COLUMNS = 3
LEGEND_ROW_PIXELS = 15


def read_lef_masters(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    blocks.add(macro)
    return sizes, blocks


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def statements(text, name):
    for statement in section(text, name).split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            yield words


def location(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = []
    for words in statements(text, "COMPONENTS"):
        placement = location(words)
        if placement:
            components.append((words[1].replace("\\", ""), words[2], *placement))

    pins = []
    for words in statements(text, "PINS"):
        placement = location(words)
        if placement:
            pins.append((words[1].replace("\\", ""), placement[0], placement[1]))

    nets = []
    for words in statements(text, "NETS"):
        connected = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 1] != "PIN":
                connected.append(words[index + 1].replace("\\", ""))
            index += 4
        nets.append(connected)
    return units, db.Box(*die), components, pins, nets


def unit_of(name):
    for pattern, unit in PATTERNS:
        if fnmatch.fnmatchcase(name, pattern):
            return unit
    return None


# PROPAGATION
# Synthesis names most logic cells by number only. Every unnamed cell takes the unit that most of its neighbours
# hold, one ring of neighbours at a time outward from the named registers. Buffers added by the flow are passed
# through this way, though they are drawn as other cells.
def propagate(unit_of_cell, unnamed, nets):
    neighbours = collections.defaultdict(list)
    for connected in nets:
        if 2 <= len(connected) <= MAX_PROPAGATION_PINS:
            for name in connected:
                neighbours[name].extend(other for other in connected if other != name)

    pending = set(unnamed)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(unit_of_cell[other] for other in neighbours[name] if other in unit_of_cell)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of_cell.update(found)
        pending -= found.keys()


def macro_label(name):
    scopes = [scope.removeprefix("u_") for scope in name.split(".") if scope not in ("u_sram", "u_macro")]
    for index, scope in enumerate(scopes):
        generate = re.match(r"g_(\w+)\[(\d+)\]$", scope)
        if generate:
            parent = scopes[index - 1] if index else ""
            child = scopes[index + 1] if index + 1 < len(scopes) else generate.group(1)
            return f"{parent} {child} {generate.group(2)}".replace("_", " ").strip()
    return " ".join(scopes).replace("_", " ")


def wrap(label, characters):
    lines = []
    for word in label.split():
        if lines and len(lines[-1]) + 1 + len(word) <= characters:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return "\n".join(lines)


def cell_box(x, y, orient, size, units):
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_layer(view, number, colour, frame=None, hollow=False, line=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed DEF with the cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    sizes, blocks = read_lef_masters(arguments.lef)
    units, die, components, pins, nets = read_def(arguments.def_file)

    # CLASSIFY
    cells = []
    macros = []
    named = {}
    unnamed = []
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            raise SystemExit(f"{arguments.def_file}: no LEF gives the size of {master}")
        box = cell_box(x, y, orient, sizes[master], units)
        if master in blocks:
            macros.append((name, box))
            continue
        cells.append((name, box))
        unit = unit_of(name)
        if unit:
            named[name] = unit
        else:
            unnamed.append(name)
    if not named:
        raise SystemExit(f"{arguments.def_file}: no instance name matches a unit")
    unit_of_cell = dict(named)
    propagate(unit_of_cell, unnamed, nets)

    # VIEW
    # The die takes the full width less the margins, and every size below is set in pixels of the picture.
    pixel = die.width() / (arguments.width - 2 * MARGIN_PIXELS)
    text_size = round(TEXT_PIXELS * pixel)
    character = TEXT_PIXELS * CHARACTER_WIDTH * pixel

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("text-color", f"#{INK:06x}")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    layer_of_unit = {}
    for number, (unit, colour) in enumerate(UNITS.items(), start=1):
        layer_of_unit[unit] = layout.layer(number, 0)
        add_layer(view, number, colour)
    macro_layer = layout.layer(100, 0)
    add_layer(view, 100, MACRO_FILL, frame=INK)
    outline_layer = layout.layer(101, 0)
    add_layer(view, 101, INK, hollow=True)
    # A frame on the text layer would mark every text origin with a dot.
    ink_layer = layout.layer(102, 0)
    add_layer(view, 102, INK, line=0)

    def add_text(label, x, y, horizontal, vertical, rotation=db.Trans.R0):
        text = db.Text(label, db.Trans(rotation, db.Vector(round(x), round(y))))
        text.size = text_size
        text.halign = horizontal
        text.valign = vertical
        top.shapes(ink_layer).insert(text)

    # CELLS
    counts = collections.Counter()
    for name, box in cells:
        unit = named.get(name) or (unit_of_cell.get(name, "other") if SYNTHESIS_NAME.match(name) else "other")
        top.shapes(layer_of_unit[unit]).insert(box)
        counts[unit] += 1

    # MACROS
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        label = wrap(macro_label(name), int(box.width() / character) - 1)
        add_text(label, box.center().x, box.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # OUTLINE AND PINS
    top.shapes(outline_layer).insert(die)
    tick = round(PIN_PIXELS * pixel)
    sides = collections.defaultdict(list)
    for name, x, y in pins:
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        if side in ("west", "east"):
            edge = die.left if side == "west" else die.right
            top.shapes(ink_layer).insert(db.Box(edge - tick, y - tick // 4, edge + tick, y + tick // 4))
        else:
            edge = die.bottom if side == "south" else die.top
            top.shapes(ink_layer).insert(db.Box(x - tick // 4, edge - tick, x + tick // 4, edge + tick))
        for pattern, port in PORTS:
            if fnmatch.fnmatchcase(name, pattern):
                sides[(port, side)].append(x if side in ("north", "south") else y)

    # PORT CAPTIONS
    gap = tick + round(4 * pixel)
    for (port, side), positions in sides.items():
        middle = (min(positions) + max(positions)) / 2
        if side == "west":
            add_text(port, die.left - gap, middle, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom, db.Trans.R90)
        elif side == "east":
            add_text(port, die.right + gap, middle, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom, db.Trans.R270)
        elif side == "north":
            add_text(port, middle, die.top + gap, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
        else:
            add_text(port, middle, die.bottom - gap, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

    # LEGEND
    row = round(LEGEND_ROW_PIXELS * pixel)
    column_width = die.width() // LEGEND_COLUMNS
    legend_top = die.bottom - gap - text_size - row
    swatch = round(TEXT_PIXELS * pixel)
    for index, unit in enumerate(UNITS):
        x = die.left + (index % LEGEND_COLUMNS) * column_width
        y = legend_top - (index // LEGEND_COLUMNS) * row
        top.shapes(layer_of_unit[unit]).insert(db.Box(x, y - swatch, x + swatch, y))
        add_text(unit, x + 1.5 * swatch, y - swatch / 2, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    legend_bottom = legend_top - (len(UNITS) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS * row

    # PICTURE
    margin = round(MARGIN_PIXELS * pixel)
    target = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)

    print(f"{len(cells)} cells and {len(macros)} macros, {len(named)} cells named by unit")
    for unit in UNITS:
        print(f"  {unit:30s} {counts[unit]}")


if __name__ == "__main__":
    main()
