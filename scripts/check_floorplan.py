#!/usr/bin/env python3
"""Hold a placed dtlb DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# TARGETS
ORIENTATIONS = {("mtlb", 0): "S", ("mtlb", 1): "FS", ("mtlb", 2): "S", ("mtlb", 3): "FS",
                ("tag", 0): "FN", ("data", 0): "N", ("tag", 1): "FN", ("data", 1): "N"}
MAX_UTILIZATION = 0.65          # cells, taps and macros over the core, for routing at M2 to M7
MAX_SLVT_SHARE = 0.32
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CORE_CHAINS = range(0, 7)
REGISTER_CHAINS = [7]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SYNCHRONIZER = re.compile(r"^u_(core|reg)_reset_sync\.|\.u_(ack|req)_sync\.")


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


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "wires": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif stripped.startswith("ROW "):
            words = stripped.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step, y))
        elif re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = text.split()[1:3]
            design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\S+)", text)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)), int(place.group(2))) if place else None,
                                use.group(1) if use else "SIGNAL")
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
            design["wires"].add(layer)
    elif section == "BLOCKAGES":
        box = [int(n) for n in re.findall(r"-?\d+", text)]
        design["blockages"].append(("SOFT" in text, box[:4]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the floorplan settings that flow/floorplan.py wrote")
    parser.add_argument("--config", required=True, help="the flow's configuration")
    parser.add_argument("--chains", required=True, help="the chain record of the scan stitch")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so cells are held to the halos too")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.config, args.chains):
        if not os.path.isfile(path):
            sys.exit(f"FAIL cannot read {path}")
    settings = read_settings(args.settings)
    config = read_settings(args.config)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def um(value):
        return int(round(float(value) * dbu))

    # OUTLINE
    die = [um(v) for v in settings["DIE_AREA"].split()]
    core = [um(v) for v in settings["CORE_AREA"].split()]
    if design["die"] != die:
        failures.append(f"die {design['die']} differs from the settings' {die}")
    rows = design["rows"]
    row_box = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    if row_box[0] < core[0] or row_box[1] < core[1] or row_box[2] > core[2] or row_box[3] > core[3]:
        failures.append(f"rows {row_box} leave the core {core}")

    # MACROS
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
                           + [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeram7_128x64.lef")])
    halo = um(settings["PLAN_HALO"])
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("fakeram"):
            continue
        way = re.search(r"g_way\\?\[(\d+)\\?\]", name)
        kind = "mtlb" if master == "fakeram_256x128" else (re.search(r"\.u_(tag|data)\.", name) or [None, None])[1]
        if not way or not kind:
            failures.append(f"macro {name} has no way index or kind")
            continue
        key = (kind, int(way.group(1)))
        width, height = (um(v) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[key] = (name, [x, y, x + width, y + height])
        setting = settings["PLAN_MTLB_WAY%d" % key[1]] if kind == "mtlb" else settings["PLAN_WALK_%s%d" % (kind.upper(), key[1])]
        plan_x, plan_y, _ = setting.split()
        if orient != ORIENTATIONS[key]:
            failures.append(f"macro {name} is {orient}, the floorplan has {ORIENTATIONS[key]}")
        if (x, y) != (um(plan_x), um(plan_y)):
            failures.append(f"macro {name} at ({x}, {y}), the floorplan has ({um(plan_x)}, {um(plan_y)})")
    if sorted(macros) != sorted(ORIENTATIONS):
        failures.append(f"found macros {sorted(macros)}, the floorplan has {sorted(ORIENTATIONS)}")
    for (kind, way), (name, box) in macros.items():
        if kind == "mtlb" and box[1] != core[1]:
            failures.append(f"macro {name} is not flush with the south core edge")
        # The walk-cache row may sit less than one M4 track pitch below the edge, which puts its pins on tracks.
        if kind in ("tag", "data") and not 0 <= core[3] - box[3] < um(0.048):
            failures.append(f"macro {name} is not flush with the north core edge")

    # KEEP-OUTS
    halo_boxes = {name: [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for name, box in macros.values()}
    for row in rows:
        row_area = [row[0], row[1], row[2], row[1] + um(0.27)]
        for name, box in halo_boxes.items():
            if overlaps(row_area, box):
                failures.append(f"a row at y {row[1]} enters the halo of {name}")
    mouths = [box for soft, box in design["blockages"] if soft]
    if len(mouths) != 4:
        failures.append(f"{len(mouths)} soft blockages, the floorplan has one at each of the 4 channel mouths")
    if args.legal:
        for name, (master, x, y, orient) in design["components"].items():
            if master.startswith("fakeram") or master not in sizes or x is None:
                continue
            width, height = (um(v) for v in sizes[master])
            for macro, box in halo_boxes.items():
                if overlaps([x, y, x + width, y + height], box):
                    failures.append(f"cell {name} lies in the halo of {macro}")

    # UTILIZATION AND VT MIX
    area = 0
    cells = 0
    slvt = 0
    for name, (master, *_rest) in design["components"].items():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
        if master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += 1
            slvt += master.endswith("_SL")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = area / core_area
    if utilization > MAX_UTILIZATION:
        failures.append(f"utilization {utilization:.3f} exceeds {MAX_UTILIZATION}")
    if cells and slvt / cells > MAX_SLVT_SHARE:
        failures.append(f"SLVT share {slvt / cells:.3f} exceeds {MAX_SLVT_SHARE}")

    # PINS
    west = settings.get("PLAN_WALK_WEST")
    mtlb_east = settings.get("PLAN_MTLB_EAST")
    sides = [
        (r"lk[01]_", "west", None),
        (r"scan_in\[[0-6]\]", "west", None),
        (r"rs[01]_", "east", None),
        (r"scan_out\[[0-6]\]", "east", None),
        (r"(wk|mt)_", "north", lambda x, y: x < um(west)),
        (r"(clk|rst_n|scan_en|scan_mode)$", "north", lambda x, y: x < um(west)),
        (r"rg_", "south", lambda x, y: x > um(mtlb_east)),
        (r"(reg_clk|reg_rst_n|scan_in\[7\]|scan_out\[7\])$", "south", lambda x, y: x > um(mtlb_east)),
    ]
    for name, (layer, place, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        rule = next((rule for rule in sides if re.match(rule[0], name)), None)
        if rule is None:
            failures.append(f"pin {name} belongs to no interface")
        elif side != rule[1] or (rule[2] and not rule[2](x, y)):
            failures.append(f"pin {name} is on the {side} edge at ({x}, {y}), its interface belongs {rule[1]}")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {layer}")

    # ROUTING LAYERS
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if config.get(key) not in SIGNAL_LAYERS:
            failures.append(f"{key} is {config.get(key)}, signals stay on M1 to M7")
    for layer in design["wires"] - set(SIGNAL_LAYERS):
        failures.append(f"signal wiring on {layer}")

    # SCAN CHAINS
    failures += check_chains(design, args.chains)

    print(f"utilization {utilization:.3f} (cells, taps and macros over {core_area:.0f} um2), SLVT share {slvt / max(cells, 1):.3f} of {cells} cells")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print(f"floorplan and scan targets met by {args.def_file}")


def check_chains(design, chains_path):
    failures = []
    recorded = {}
    for line in open(chains_path):
        words = line.split()
        if words and words[0].isdigit():
            recorded[int(words[0])] = (words[1], int(words[2]))

    # Connectivity by pin, with buffers and inverters passed through
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                key = ("PIN", pin)
                if pin.startswith("scan_in") or pin in ("clk", "reg_clk"):
                    drivers[net] = key
                else:
                    loads.setdefault(net, []).append(key)
            elif pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    masters = {name: value[0] for name, value in design["components"].items()}

    def is_repeater(inst):
        return re.match(r"(BUF|INV|HB|CKINV)", masters.get(inst, ""))

    def clock_of(inst):
        pin = (inst, "CLK")
        for _ in range(64):
            net = net_of.get(pin)
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pin = (source[0], "CLK") if masters.get(source[0], "").startswith("ICG") else (source[0], "A")
        return None

    def next_scan_flops(net, inverted=0, seen=None):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append((("PIN", pin), inverted))
            elif pin == "SI":
                found.append(((inst, "SI"), inverted))
            elif is_repeater(inst) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out:
                    found += next_scan_flops(out, inverted + masters[inst].startswith(("INV", "CKINV")))
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    visited = set()
    for chain in list(CORE_CHAINS) + REGISTER_CHAINS:
        clock = "clk" if chain in CORE_CHAINS else "reg_clk"
        port = f"scan_in[{chain}]"
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        if net is None:
            failures.append(f"{port} drives nothing")
            continue
        length = 0
        last = None
        inversions = 0
        while True:
            steps = [step for step in next_scan_flops(net) if step[0][0] != "PIN" or step[0][1].startswith("scan_out")]
            if len(steps) != 1:
                failures.append(f"chain {chain} branches or breaks after {length} flops ({[s[0] for s in steps]})")
                break
            (inst, pin), inverted = steps[0]
            inversions += inverted
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {pin}")
                break
            if inst in visited:
                failures.append(f"chain {chain} enters {inst} a second time")
                break
            visited.add(inst)
            length += 1
            inversions += 1
            last = inst
            flop_clock = clock_of(inst)
            if flop_clock != clock:
                failures.append(f"chain {chain} of {clock} holds {inst} on {flop_clock}")
            net = net_of.get((inst, "QN"))
        if last and SYNCHRONIZER.search(last):
            failures.append(f"chain {chain} ends on the synchronizer flop {last}")
        if recorded.get(chain) != (clock, length):
            failures.append(f"chain {chain} has {length} flops on {clock}, the record says {recorded.get(chain)}")
        if chain in recorded and inversions % 2 != length % 2:
            failures.append(f"chain {chain} has {inversions} inversions for {length} flops, so its recorded parity is wrong")
    missing = scan_flops - visited
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return failures


if __name__ == "__main__":
    main()
