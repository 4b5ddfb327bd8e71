#!/usr/bin/env python3
"""Read the floorplan of a DEF (outline, rows, pins, macros and blockages) and write it out as a DEF of its own."""

import argparse
import fnmatch
import sys


class DefError(Exception):
    pass


def statements(lines, skipped):
    """Yields the tokens of each statement with the number of its first line. END lines stand alone, and sections
    named in skipped are passed over line by line."""
    tokens = []
    start = None
    skipping = None
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if words[0] == "END" and not tokens:
            yield number, words
            continue
        if words[0] in skipped and not tokens:
            skipping = words[0]
            continue
        for token in words:
            if start is None:
                start = number
            if token == ";":
                yield start, tokens
                tokens = []
                start = None
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(token)
    if tokens:
        raise DefError(f"line {start}: statement without a closing semicolon")
    if skipping:
        raise DefError(f"no END {skipping}")


def points(tokens, start):
    """Reads ( x y ) groups from tokens[start:], with * for a repeated value, and returns them and the next index."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"bad point {' '.join(tokens[index:index + 4])}")
        values = []
        for offset, token in enumerate(tokens[index + 1:index + 3]):
            if token == "*":
                if not found:
                    raise DefError("a point of * has nothing to repeat")
                values.append(found[-1][offset])
            else:
                values.append(int(token))
        found.append(tuple(values))
        index += 4
    return found, index


def read_pin(tokens):
    name = tokens[1]
    pin = {"name": name, "net": None, "direction": None, "use": None, "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {name}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "status": None, "location": None, "orientation": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "status": None, "location": None, "orientation": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            shape, index = points(tokens, index)
            if keyword == "LAYER" and len(shape) != 2 or keyword == "POLYGON" and len(shape) < 3 or keyword == "VIA" and len(shape) != 1:
                raise DefError(f"pin {name}: {keyword} {layer} has {len(shape)} points")
            port["shapes"].append((keyword, layer, tuple(shape)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"pin {name}: placed before any shape")
            location, index = points(tokens, index)
            if len(location) != 1:
                raise DefError(f"pin {name}: placement without one point")
            port["status"] = keyword
            port["location"] = location[0]
            port["orientation"] = tokens[index]
            index += 1
        else:
            raise DefError(f"pin {name}: cannot read + {keyword}")
    for port in pin["ports"]:
        port["shapes"].sort()
    pin["ports"].sort(key=lambda port: (port["location"] or (0, 0), port["shapes"]))
    return pin


def read_component(tokens):
    name, master = tokens[1], tokens[2]
    component = {"name": name, "master": master, "status": "UNPLACED", "location": None, "orientation": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"component {name}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            location, index = points(tokens, index)
            if len(location) != 1:
                raise DefError(f"component {name}: placement without one point")
            component.update(status=keyword, location=location[0], orientation=tokens[index])
            index += 1
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 1
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise DefError(f"component {name}: cannot read + {keyword}")
    return component


def read_floorplan(path, macro_masters):
    """Returns the DEF's units, die, rows, pins, macros (components of the given masters) and blockage statements."""
    floorplan = {"design": None, "units": None, "die": None, "rows": [], "pins": {}, "macros": {}, "blockages": []}
    section = None
    skipped = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "STYLES", "FILLS", "SCANCHAINS",
               "PROPERTYDEFINITIONS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "SLOTS")
    ended = False
    with open(path) as source:
        for number, tokens in statements(enumerate(source, 1), skipped):
            try:
                head = tokens[0]
                if head == "END":
                    if len(tokens) == 2 and tokens[1] == section:
                        section = None
                        continue
                    if tokens[1:] == ["DESIGN"]:
                        ended = True
                        break
                    raise DefError(f"unexpected END {' '.join(tokens[1:])}")
                if section == "PINS":
                    if head != "-":
                        raise DefError(f"unexpected {head} in PINS")
                    pin = read_pin(tokens)
                    floorplan["pins"][pin["name"]] = pin
                elif section == "COMPONENTS":
                    if head != "-":
                        raise DefError(f"unexpected {head} in COMPONENTS")
                    if any(fnmatch.fnmatchcase(tokens[2], pattern) for pattern in macro_masters):
                        component = read_component(tokens)
                        floorplan["macros"][component["name"]] = component
                elif section == "BLOCKAGES":
                    floorplan["blockages"].append(tokens)
                elif head in ("PINS", "COMPONENTS", "BLOCKAGES"):
                    section = head
                elif head == "DESIGN":
                    floorplan["design"] = tokens[1]
                elif head == "UNITS":
                    floorplan["units"] = int(tokens[3])
                elif head == "DIEAREA":
                    die, _ = points(tokens, 1)
                    if len(die) != 2:
                        raise DefError("only a rectangular DIEAREA is read")
                    floorplan["die"] = die[0] + die[1]
                elif head == "ROW":
                    if tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
                        raise DefError(f"row {tokens[1]} has no DO ... BY ... STEP")
                    floorplan["rows"].append({"name": tokens[1], "site": tokens[2], "x": int(tokens[3]), "y": int(tokens[4]),
                                              "orientation": tokens[5], "columns": int(tokens[7]), "lines": int(tokens[9]),
                                              "step": (int(tokens[11]), int(tokens[12]))})
                elif head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"):
                    continue
                else:
                    raise DefError(f"cannot read {head}")
            except (IndexError, ValueError) as error:
                raise DefError(f"line {number}: cannot read {' '.join(tokens[:8])} ({error})")
            except DefError as error:
                raise DefError(f"line {number}: {error}")
    if not ended:
        raise DefError("no END DESIGN")
    for key in ("design", "units", "die"):
        if floorplan[key] is None:
            raise DefError(f"no {key.upper()}")
    if not floorplan["rows"]:
        raise DefError("no ROW")
    return floorplan


def core_area(rows):
    """The rows' extent. Rows stand on one site height, taken as the least spacing between rows."""
    heights = sorted({row["y"] for row in rows})
    gaps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not gaps:
        raise DefError("one row line is too few to tell the row height")
    height = min(gaps)
    x0 = min(row["x"] for row in rows)
    x1 = max(row["x"] + row["columns"] * row["step"][0] for row in rows)
    return (x0, min(heights), x1, max(heights) + height)


def is_supply(pin):
    return pin["special"] or pin["use"] in ("POWER", "GROUND")


def format_points(shape):
    return " ".join(f"( {x} {y} )" for x, y in shape)


def write_floorplan(floorplan, path):
    """Writes die, rows, macros, signal pins and blockages. Supply pins are left to the power grid."""
    pins = [pin for name, pin in sorted(floorplan["pins"].items()) if not is_supply(pin)]
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {floorplan['design']} ;\nUNITS DISTANCE MICRONS {floorplan['units']} ;\n")
        x0, y0, x1, y1 = floorplan["die"]
        out.write(f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n")
        for row in floorplan["rows"]:
            out.write(f"ROW {row['name']} {row['site']} {row['x']} {row['y']} {row['orientation']} DO {row['columns']} BY "
                      f"{row['lines']} STEP {row['step'][0]} {row['step'][1]} ;\n")
        out.write(f"COMPONENTS {len(floorplan['macros'])} ;\n")
        for name, macro in sorted(floorplan["macros"].items()):
            if macro["location"] is None:
                raise DefError(f"macro {name} is not placed")
            x, y = macro["location"]
            out.write(f"    - {name} {macro['master']} + {macro['status']} ( {x} {y} ) {macro['orientation']} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for pin in pins:
            out.write(f"    - {pin['name']} + NET {pin['name']}")
            if pin["direction"]:
                out.write(f" + DIRECTION {pin['direction']}")
            if pin["use"]:
                out.write(f" + USE {pin['use']}")
            out.write("\n")
            for port in pin["ports"]:
                if port["location"] is None:
                    raise DefError(f"pin {pin['name']} is not placed")
                out.write("      + PORT\n")
                for keyword, layer, shape in port["shapes"]:
                    out.write(f"        + {keyword} {layer} {format_points(shape)}\n")
                x, y = port["location"]
                out.write(f"        + {port['status']} ( {x} {y} ) {port['orientation']}\n")
            out.write("      ;\n")
        out.write("END PINS\n")
        out.write(f"BLOCKAGES {len(floorplan['blockages'])} ;\n")
        for blockage in floorplan["blockages"]:
            out.write(f"    {' '.join(blockage)} ;\n")
        out.write("END BLOCKAGES\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout to take the floorplan from")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros, * allowed")
    parser.add_argument("-o", "--output", required=True, help="the floorplan DEF to write")
    args = parser.parse_args()
    try:
        floorplan = read_floorplan(args.def_file, args.macros)
        write_floorplan(floorplan, args.output)
    except (OSError, DefError) as error:
        sys.exit(f"FAIL {args.def_file}: {error}")
    core = [value / floorplan["units"] for value in core_area(floorplan["rows"])]
    die = [value / floorplan["units"] for value in floorplan["die"]]
    print(f"{args.output}: die {die}, core {core}, {len(floorplan['macros'])} macros, "
          f"{sum(not is_supply(pin) for pin in floorplan['pins'].values())} signal pins, {len(floorplan['blockages'])} blockages")


if __name__ == "__main__":
    main()
