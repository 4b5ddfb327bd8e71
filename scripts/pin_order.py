#!/usr/bin/env python3
"""Write the signal pins of a DEF edge by edge, in order, with layer and position."""

import argparse
import sys

from def_floorplan import DefError, is_supply, read_floorplan

HEADER = ("edge", "order", "pin", "direction", "layer", "x_um", "y_um")


def pin_order(floorplan):
    """The rows of the pin-order file, as the strings that it holds."""
    units = floorplan["units"]
    x0, y0, x1, y1 = floorplan["die"]

    # EDGES
    # A pin belongs to the die edge nearest its centre. West and east run from south to north, north and south from
    # west to east.
    edges = {"west": [], "north": [], "east": [], "south": []}
    for pin in floorplan["pins"].values():
        if is_supply(pin):
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0]["location"] is None:
            raise DefError(f"pin {pin['name']} is not placed as one port")
        port = pin["ports"][0]
        x, y = port["location"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        layers = sorted({layer for _, layer, _ in port["shapes"]})
        edges[edge].append((along, pin["name"], pin["direction"], "/".join(layers), x, y))

    rows = []
    for edge, pins in edges.items():
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(pins)):
            rows.append((edge, str(order), name, direction, layer, f"{x / units:.3f}", f"{y / units:.3f}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout")
    parser.add_argument("-o", "--output", required=True, help="the pin-order file")
    args = parser.parse_args()
    try:
        rows = pin_order(read_floorplan(args.def_file, []))
    except (OSError, DefError) as error:
        sys.exit(f"FAIL cannot read {args.def_file}: {error}")

    with open(args.output, "w") as out:
        for row in [HEADER] + rows:
            out.write("\t".join(row) + "\n")
    counts = ", ".join(f"{sum(row[0] == edge for row in rows)} {edge}" for edge in ("west", "north", "east", "south"))
    print(f"{args.output}: {counts}")


if __name__ == "__main__":
    main()
