#!/usr/bin/env python3
"""Measure the layout targets that the sign-off command leaves to the project, and hold them to their bounds."""

import argparse
import glob
import json
import os
import re
import sys

# TARGETS
UTILIZATION_TOLERANCE = 0.01    # the outline rounds to whole sites and rows, which moves the figure far less
MAX_SLVT_SHARE = 0.32
ASPECT_RANGE = (1.5, 1.7)       # die width over height, long side east-west
PORT_SKEW_PERIOD_SHARE = 0.05   # a port register's arrival may lie this share of the period from the mean,
PORT_SKEW_PS = 30.0             # or this far, whichever is wider
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """The die box and the master of every component, read up to the end of the COMPONENTS section."""
    die = None
    dbu = None
    masters = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(n) for n in re.findall(r"-?\d+", line)][:4]
        elif words[0] == "COMPONENTS":
            inside = True
        elif inside and words[0] == "END":
            break
        elif inside and words[0] == "-":
            masters.append(words[2])
    if die is None or dbu is None or not masters:
        sys.exit(f"FAIL {path} has no die, units or components")
    return [value / dbu for value in die], masters


def read_netlist_masters(path):
    masters = []
    for line in open(path):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(", line)
        if match:
            masters.append(match.group(1))
    if not masters:
        sys.exit(f"FAIL {path} holds no cells")
    return masters


def area(masters, sizes, include_taps):
    total = 0.0
    for master in masters:
        if master not in sizes:
            sys.exit(f"FAIL no LEF size for {master}")
        if master.startswith(("FILLER", "DECAP")) or (master.startswith("TAPCELL") and not include_taps):
            continue
        total += sizes[master][0] * sizes[master][1]
    return total


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        corner, clock, register, kind, arrival, port = line.split()
        arrivals.setdefault((clock, corner), []).append((register, kind, float(arrival), port))
    if not arrivals:
        sys.exit(f"FAIL {path} holds no clock arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout")
    parser.add_argument("--settings", required=True, help="the floorplan settings that fixed the outline")
    parser.add_argument("--base-netlist", required=True, help="the synthesized netlist that the outline was sized from")
    parser.add_argument("--design", required=True, help="design.json, for the clock periods")
    parser.add_argument("--arrivals", help="clock arrivals at every register, once the layout has a clock tree")
    parser.add_argument("--results", required=True, help="the JSON file for the figures")
    args = parser.parse_args()

    inputs = [args.def_file, args.settings, args.base_netlist, args.design] + ([args.arrivals] if args.arrivals else [])
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"FAIL cannot read {path}")
    settings = read_settings(args.settings)
    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in json.load(open(args.design))["clocks"]}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                           + [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeram7_128x64.lef")])
    die, masters = read_components(args.def_file)
    figures = {}
    checks = []

    def hold(key, name, passed, text):
        checks.append({"key": key, "target": name, "passed": passed, "text": text})

    # OUTLINE
    frozen_die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    figures.update(die_width_um=round(width, 3), die_height_um=round(height, 3), aspect_ratio=round(aspect, 3))
    hold("dtlb-outline", "outline frozen", all(abs(a - b) < 1e-3 for a, b in zip(die, frozen_die)),
         f"die {width:.3f} x {height:.3f} um, the floorplan settings have {frozen_die[2] - frozen_die[0]:.3f} x {frozen_die[3] - frozen_die[1]:.3f}")
    hold("dtlb-aspect", "aspect ratio", width > height and ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
         f"{aspect:.3f}:1 with the long side {'east-west' if width > height else 'north-south'}, the target is {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]} east-west")

    # UTILIZATION
    # The layout's figure counts cells, taps and macros over the core, as the sign-off command does. The outline was
    # sized from the base netlist's cells and macros, which are held to the floorplan settings' target.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["PLAN_UTILIZATION"])
    layout_utilization = area(masters, sizes, include_taps=True) / core_area
    base_masters = read_netlist_masters(args.base_netlist)
    base_utilization = area(base_masters, sizes, include_taps=False) / core_area
    figures.update(core_area_um2=round(core_area, 1), utilization_pct=round(100 * layout_utilization, 2),
                   base_utilization_pct=round(100 * base_utilization, 2), plan_utilization_pct=round(100 * target, 2))
    hold("dtlb-utilization", "utilization", abs(base_utilization - target) <= UTILIZATION_TOLERANCE,
         f"{100 * base_utilization:.1f}% with the base netlist ({len(base_masters)} cells and macros), the floorplan settings'"
         f" target is {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point; the layout is at {100 * layout_utilization:.1f}%"
         f" with taps, repair and scan cells")

    # VT MIX
    cells = [master for master in masters if not master.startswith(("fakeram",) + PHYSICAL_ONLY)]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    lvt = sum(master.endswith("_ASAP7_75t_L") for master in cells)
    rvt = sum(master.endswith("_ASAP7_75t_R") for master in cells)
    share = slvt / len(cells)
    figures.update(standard_cells=len(cells), slvt_cells=slvt, slvt_share_pct=round(100 * share, 2),
                   lvt_cells=lvt, lvt_share_pct=round(100 * lvt / len(cells), 2),
                   rvt_cells=rvt, rvt_share_pct=round(100 * rvt / len(cells), 2))
    hold("dtlb-vt-flavours", "Vt flavours", slvt + lvt + rvt == len(cells),
         f"{len(cells) - slvt - lvt - rvt} of {len(cells)} cells are of no known flavour")
    hold("dtlb-slvt-share", "SLVT share", share <= MAX_SLVT_SHARE,
         f"{100 * share:.1f}% of {len(cells)} cells are SLVT, the limit is {100 * MAX_SLVT_SHARE:.0f}%"
         f" (LVT {100 * lvt / len(cells):.1f}%, RVT {100 * rvt / len(cells):.1f}%)")

    # CLOCK ARRIVALS AT PORT REGISTERS
    if args.arrivals:
        for (clock, corner), registers in sorted(read_arrivals(args.arrivals).items()):
            mean = sum(arrival for _, _, arrival, _ in registers) / len(registers)
            ports = [(arrival, register, port) for register, kind, arrival, port in registers if kind == "port"]
            if not ports:
                hold("dtlb-port-skew", f"port registers of {clock} at {corner}", False, "no port register was found")
                continue
            earliest, latest = min(ports)[0], max(ports)[0]
            worst = max(ports, key=lambda entry: abs(entry[0] - mean))
            bound = max(PORT_SKEW_PERIOD_SHARE * periods[clock], PORT_SKEW_PS)
            prefix = f"{clock}_{corner}"
            figures.update({f"{prefix}_insertion_ps": round(mean, 1), f"{prefix}_port_earliest_ps": round(earliest, 1),
                            f"{prefix}_port_latest_ps": round(latest, 1),
                            f"{prefix}_port_skew_ps": round(abs(worst[0] - mean), 1),
                            f"{prefix}_port_registers": len(ports)})
            hold("dtlb-port-skew", f"port registers of {clock} at {corner}", abs(worst[0] - mean) <= bound,
                 f"{len(ports)} port registers arrive at {earliest:.0f} to {latest:.0f} ps against a mean of {mean:.0f} ps over"
                 f" {len(registers)} registers; the farthest, {worst[1]} ({worst[2]}), is {worst[0] - mean:+.0f} ps off, the bound is {bound:.0f} ps")
    else:
        hold("dtlb-port-skew", "port registers", None, "not measured, the layout has no clock tree yet")

    # REPORT
    with open(args.results, "w") as out:
        json.dump({"layout": args.def_file, "base_netlist": args.base_netlist, "figures": figures, "checks": checks}, out, indent=2)
    for check in checks:
        verdict = {True: "PASS", False: "MISS", None: "N/A"}[check["passed"]]
        print(f"{verdict:4} {check['key']:18} {check['target']}: {check['text']}")
    misses = [check for check in checks if check["passed"] is False]
    if misses:
        sys.exit(f"{len(misses)} targets missed, figures in {args.results}")
    print(f"targets met by {args.def_file}, figures in {args.results}")


if __name__ == "__main__":
    main()
