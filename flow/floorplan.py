#!/usr/bin/env python3
"""Derive the outline and macro positions of dtlb and write them as make settings."""

import argparse
import math

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

MTLB_MACRO = (16.72, 84.0)     # fakeram_256x128, pins on the long edge
WALK_MACRO = (16.72, 21.6)     # fakeram7_128x64
MTLB_COUNT = 4
WALK_COUNT = 4
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048
WALK_PIN_OFFSET = 0.06        # center of the lowest signal pin above the origin, R0 and MY


def snap(value, step):
    return round(round(value / step) * step, 4)


def derive(cell_area, utilization, aspect, west_share, mtlb_channel, walk_channel, margin):
    macro_area = MTLB_COUNT * MTLB_MACRO[0] * MTLB_MACRO[1] + WALK_COUNT * WALK_MACRO[0] * WALK_MACRO[1]
    core_area = (cell_area + macro_area) / utilization
    height = snap(math.sqrt(core_area / aspect), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)

    core_x0 = margin
    core_y0 = margin
    core_x1 = round(core_x0 + width, 4)
    core_y1 = round(core_y0 + height, 4)

    # MAIN TLB ROW ON THE SOUTH EDGE
    # Pairs face each other across a channel, and the two pairs stand back to back.
    mtlb_x = snap(core_x0 + west_share * width, SITE_WIDTH)
    pair_width = 2 * MTLB_MACRO[0] + mtlb_channel
    mtlb = [
        (mtlb_x, core_y0, "R180"),
        (mtlb_x + MTLB_MACRO[0] + mtlb_channel, core_y0, "MX"),
        (mtlb_x + pair_width, core_y0, "R180"),
        (mtlb_x + pair_width + MTLB_MACRO[0] + mtlb_channel, core_y0, "MX"),
    ]
    mtlb_east = mtlb_x + 2 * pair_width

    # WALK CACHE ROW IN THE NORTH-EAST CORNER
    # Each way's tag macro faces its data macro across a channel.
    walk_pair = 2 * WALK_MACRO[0] + walk_channel
    walk_x = round(core_x1 - 2 * walk_pair, 4)
    # The row sits a few nanometers below the core edge, so that the M4 pins lie on M4 tracks and the router
    # finds access to them.
    walk_pin = core_y1 - WALK_MACRO[1] + WALK_PIN_OFFSET - M4_TRACK_OFFSET
    walk_y = round(math.floor(walk_pin / M4_TRACK_PITCH + 1e-6) * M4_TRACK_PITCH - WALK_PIN_OFFSET + M4_TRACK_OFFSET, 4)
    walk = []
    for way in range(2):
        x = walk_x + way * walk_pair
        walk.append(("tag", way, x, walk_y, "MY"))
        walk.append(("data", way, x + WALK_MACRO[0] + walk_channel, walk_y, "R0"))

    if mtlb_east > core_x1 - 10.0:
        raise SystemExit("main-TLB row does not fit the core width")
    if MTLB_MACRO[1] > walk_y - core_y0 - 10.0:
        raise SystemExit("no room between the main-TLB row and the walk cache")

    utilization_check = (cell_area + macro_area) / (width * height)
    return {
        "core": (core_x0, core_y0, core_x1, core_y1),
        "die": (0.0, 0.0, round(core_x1 + margin, 4), round(core_y1 + margin, 4)),
        "mtlb": mtlb,
        "mtlb_east": round(mtlb_east, 4),
        "walk": walk,
        "walk_x": walk_x,
        "utilization": utilization_check,
        "macro_area": macro_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area", type=float, default=6000.0, help="standard-cell area of the base netlist, um2")
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--aspect", type=float, default=1.6, help="width over height")
    parser.add_argument("--west-share", type=float, default=0.22, help="west strip as a share of the core width")
    parser.add_argument("--mtlb-channel", type=float, default=20.0, help="channel between facing main-TLB macros, um")
    parser.add_argument("--walk-channel", type=float, default=10.0, help="channel between tag and data macros, um")
    parser.add_argument("--halo", type=float, default=2.0, help="row keep-out around every macro, um")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core edge, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    plan = derive(args.cell_area, args.utilization, args.aspect, args.west_share,
                  args.mtlb_channel, args.walk_channel, args.margin)

    def box(values):
        return " ".join(f"{v:.4f}".rstrip("0").rstrip(".") for v in values)

    lines = [
        f"# Written by flow/floorplan.py --cell-area {args.cell_area:g} --utilization {args.utilization:g}"
        f" --aspect {args.aspect:g}; utilization {plan['utilization']:.3f} over a core of"
        f" {plan['core'][2] - plan['core'][0]:.3f} x {plan['core'][3] - plan['core'][1]:.3f} um",
        f"export DIE_AREA = {box(plan['die'])}",
        f"export CORE_AREA = {box(plan['core'])}",
        f"export PLAN_UTILIZATION = {args.utilization:g}",
        f"export PLAN_CELL_AREA = {args.cell_area:g}",
        f"export PLAN_HALO = {args.halo:g}",
        f"export PLAN_MTLB_CHANNEL = {args.mtlb_channel:g}",
        f"export PLAN_WALK_CHANNEL = {args.walk_channel:g}",
        f"export PLAN_MTLB_EAST = {plan['mtlb_east']:g}",
        f"export PLAN_WALK_WEST = {plan['walk_x']:g}",
    ]
    for way, (x, y, orient) in enumerate(plan["mtlb"]):
        lines.append(f"export PLAN_MTLB_WAY{way} = {x:g} {y:g} {orient}")
    for kind, way, x, y, orient in plan["walk"]:
        lines.append(f"export PLAN_WALK_{kind.upper()}{way} = {x:g} {y:g} {orient}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
