#!/usr/bin/env python3
"""Hold the LEF abstract's pins, and the pin-order file, to the routed DEF."""

import argparse
import sys
from collections import Counter

from def_floorplan import DefError, is_supply, read_floorplan
from pin_order import HEADER, pin_order


def read_lef(path, units):
    """Returns the name, size and pins of the one macro in a LEF, with shapes in DEF units."""
    with open(path) as source:
        lines = [line.split("#")[0].replace(";", " ; ").split() for line in source]
    tokens = [token for words in lines for token in words]
    macro = None
    pin = None
    layer = None
    index = 0

    def to_units(value):
        return round(float(value) * units)

    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            if macro is not None:
                raise DefError("more than one MACRO")
            macro = {"name": tokens[index + 1], "size": None, "origin": (0, 0), "pins": {}}
            index += 2
        elif macro is None or token == ";":
            index += 1
        elif token == "SIZE":
            macro["size"] = (to_units(tokens[index + 1]), to_units(tokens[index + 3]))
            index += 4
        elif token == "ORIGIN":
            macro["origin"] = (to_units(tokens[index + 1]), to_units(tokens[index + 2]))
            index += 3
        elif token == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
            index += 2
        elif token in ("DIRECTION", "USE") and pin is not None:
            pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == "LAYER" and pin is not None:
            layer = tokens[index + 1]
            index += 2
        elif token == "RECT" and pin is not None:
            if tokens[index + 1] == "MASK":
                index += 2
            box = tuple(to_units(value) for value in tokens[index + 1:index + 5])
            pin["shapes"].append((layer, box))
            index += 5
        elif token in ("POLYGON", "VIA") and pin is not None:
            raise DefError(f"pin {list(macro['pins'])[-1]}: {token} shapes are not compared")
        elif token == "END" and pin is not None and index + 1 < len(tokens) and tokens[index + 1] in macro["pins"]:
            pin = None
            index += 2
        elif token == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            index += 1
    if macro is None or macro["size"] is None:
        raise DefError("no MACRO with a SIZE")
    return macro


def def_shapes(pin, origin):
    """A DEF pin's rectangles, placed and taken relative to the die's lower left corner."""
    shapes = []
    for port in pin["ports"]:
        if port["location"] is None or port["orientation"] != "N":
            raise DefError(f"pin {pin['name']} is not placed facing N, which is all that is compared")
        x, y = port["location"]
        for keyword, layer, points in port["shapes"]:
            if keyword != "LAYER":
                raise DefError(f"pin {pin['name']}: {keyword} shapes are not compared")
            (ax, ay), (bx, by) = points
            shapes.append((layer, (min(ax, bx) + x - origin[0], min(ay, by) + y - origin[1],
                                   max(ax, bx) + x - origin[0], max(ay, by) + y - origin[1])))
    return sorted(shapes)


def describe(shapes, units):
    """The first rectangles of a pin, in microns."""
    text = ", ".join(f"{layer} {' '.join(f'{value / units:.3f}' for value in box)}" for layer, box in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def lef_side(shapes, size):
    """The die edges that a pin's rectangles touch."""
    width, height = size
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        sides.update(side for side, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                                ("north", y1 == height)) if touches)
    return sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--pins", required=True, help="the pin-order file")
    args = parser.parse_args()

    try:
        floorplan = read_floorplan(args.def_file, [])
        expected = pin_order(floorplan)
        lef = read_lef(args.lef, floorplan["units"])
        with open(args.pins) as source:
            listed = [tuple(line.rstrip("\n").split("\t")) for line in source if line.strip()]
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        sys.exit(2)
    failures = []
    units = floorplan["units"]

    # OUTLINE
    x0, y0, x1, y1 = floorplan["die"]
    if lef["name"] != floorplan["design"]:
        failures.append(f"the LEF's macro is {lef['name']}, the DEF's design {floorplan['design']}")
    if lef["size"] != (x1 - x0, y1 - y0) or lef["origin"] != (0, 0):
        failures.append(f"the LEF's size {lef['size']} at origin {lef['origin']} is not the die {floorplan['die']}")

    # LEF PINS
    # Every pin, the supply straps too, must have the DEF's direction, use and rectangles.
    sides = {row[2]: row[0] for row in expected}
    for name in sorted(set(floorplan["pins"]) | set(lef["pins"])):
        if name not in lef["pins"]:
            failures.append(f"pin {name}: missing from the LEF")
            continue
        if name not in floorplan["pins"]:
            failures.append(f"pin {name}: in the LEF but not in the DEF")
            continue
        pin, abstract = floorplan["pins"][name], lef["pins"][name]
        use = pin["use"] or "SIGNAL"
        if (pin["direction"], use) != (abstract["direction"], abstract["use"]):
            failures.append(f"pin {name}: {abstract['direction']} {abstract['use']} in the LEF, "
                            f"{pin['direction']} {use} in the DEF")
        try:
            shapes = def_shapes(pin, (x0, y0))
        except DefError as error:
            failures.append(str(error))
            continue
        if sorted(abstract["shapes"]) != shapes:
            failures.append(f"pin {name}: {describe(sorted(abstract['shapes']), units)} in the LEF, "
                            f"{describe(shapes, units)} in the DEF")
        if not is_supply(pin):
            side = lef_side(abstract["shapes"], lef["size"])
            if side != {sides[name]}:
                failures.append(f"pin {name}: on the {'/'.join(sorted(side)) or 'no'} edge in the LEF, "
                                f"on the {sides[name]} edge in the DEF")

    # PIN-ORDER FILE
    if not listed or listed[0] != HEADER:
        failures.append(f"{args.pins} does not begin with the header {' '.join(HEADER)}")
    listed_pins = {row[2]: row for row in listed[1:] if len(row) == len(HEADER)}
    if len(listed_pins) != len(listed) - 1:
        failures.append(f"{args.pins} has {len(listed) - 1 - len(listed_pins)} malformed or repeated rows")
    for row in expected:
        if row[2] not in listed_pins:
            failures.append(f"pin-order file: {row[2]} is missing")
        elif listed_pins[row[2]] != row:
            failures.append(f"pin-order file: {' '.join(listed_pins[row[2]])} against the DEF's {' '.join(row)}")
    for name in sorted(set(listed_pins) - {row[2] for row in expected}):
        failures.append(f"pin-order file: {name} is not a signal pin of the DEF")
    if [row[2] for row in listed[1:]] != [row[2] for row in expected] and not failures:
        failures.append("pin-order file: the rows are not in the DEF's order")

    for failure in failures:
        print(f"FAIL {failure}")
    signals = [name for name, pin in floorplan["pins"].items() if not is_supply(pin)]
    supplies = sorted(set(floorplan["pins"]) - set(signals))
    edges = Counter(sides[name] for name in signals)
    layers = Counter(row[4] for row in expected)
    supply_layers = sorted({layer for name in supplies for port in floorplan["pins"][name]["ports"]
                            for _, layer, _ in port["shapes"]})
    summary = (f"{len(signals)} signal pins ({', '.join(f'{edges[edge]} {edge}' for edge in ('west', 'north', 'east', 'south'))}; "
               f"{', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}) and "
               f"{len(supplies)} supply pins{' on ' + '/'.join(supply_layers) if supply_layers else ''}")
    if failures:
        print(f"FAIL {len(failures)} differences between the views and {args.def_file} ({summary} in the DEF)")
        sys.exit(1)
    print(f"PASS {args.lef} and {args.pins} agree with {args.def_file}: {summary}")


if __name__ == "__main__":
    main()
