#!/usr/bin/env python3
"""Compare the outline, the pins and the macros of two DEFs, and fail on any difference."""

import argparse
import sys

from def_floorplan import DefError, core_area, read_floorplan


def describe_pin(pin):
    ports = []
    for port in pin["ports"]:
        shapes = ", ".join(f"{layer} {' '.join(map(str, shape))}" for _, layer, shape in port["shapes"])
        ports.append(f"{port['status']} {port['location']} {port['orientation']} [{shapes}]")
    return f"{pin['direction']} {'; '.join(ports)}"


def compare(base, final):
    differences = []
    if base["units"] != final["units"]:
        differences.append(f"units: {base['units']} against {final['units']}")
        return differences

    # OUTLINE
    if base["die"] != final["die"]:
        differences.append(f"die: {base['die']} against {final['die']}")
    base_core, final_core = core_area(base["rows"]), core_area(final["rows"])
    if base_core != final_core:
        differences.append(f"core (rows' extent): {base_core} against {final_core}")

    # PINS
    for name in sorted(set(base["pins"]) | set(final["pins"])):
        if name not in final["pins"]:
            differences.append(f"pin {name}: missing from the second DEF")
            continue
        if name not in base["pins"]:
            differences.append(f"pin {name}: not in the first DEF")
            continue
        first, second = base["pins"][name], final["pins"][name]
        if (first["direction"], first["ports"]) != (second["direction"], second["ports"]):
            differences.append(f"pin {name}: {describe_pin(first)} against {describe_pin(second)}")

    # MACROS
    for name in sorted(set(base["macros"]) | set(final["macros"])):
        if name not in final["macros"]:
            differences.append(f"macro {name}: missing from the second DEF")
            continue
        if name not in base["macros"]:
            differences.append(f"macro {name}: not in the first DEF")
            continue
        fields = ("master", "location", "orientation", "status")
        first = tuple(base["macros"][name][field] for field in fields)
        second = tuple(final["macros"][name][field] for field in fields)
        if first != second:
            differences.append(f"macro {name}: {' '.join(map(str, first))} against {' '.join(map(str, second))}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the DEF whose floorplan is frozen")
    parser.add_argument("final", help="the DEF that must keep it")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros, * allowed")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.final):
        try:
            layouts.append(read_floorplan(path, args.macros))
        except (OSError, DefError) as error:
            print(f"FAIL cannot read {path}: {error}")
            sys.exit(2)
    base, final = layouts
    if not base["macros"]:
        print(f"FAIL {args.base} has no macro of {' '.join(args.macros)}")
        sys.exit(2)

    differences = compare(base, final)
    for difference in differences:
        print(f"DIFFERENT {difference}")
    die = " x ".join(f"{(high - low) / base['units']:.3f}" for low, high in zip(base["die"][:2], base["die"][2:]))
    summary = f"die {die} um, {len(base['pins'])} pins, {len(base['macros'])} macros"
    if differences:
        print(f"FAIL {len(differences)} differences between {args.base} and {args.final} ({summary} in the first)")
        sys.exit(1)
    print(f"PASS {args.final} keeps the outline, every pin and every macro of {args.base} ({summary})")


if __name__ == "__main__":
    main()
