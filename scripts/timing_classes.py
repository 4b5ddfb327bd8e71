#!/usr/bin/env python3
"""Sorts failing setup endpoints into the classes of the timing plan."""
import argparse
import csv
import re
import statistics
import sys

# CLASSES
# The first rule whose startpoint and endpoint patterns both match decides. Macro clock pins start the main-TLB
# read, and the M2 register starts the refill and replay loop.
RULES = [
    ("M1 macro read, tag compare, parity, way select", r"u_mtlb\..*u_sram|^u_mtlb\.m1_", r"^u_mtlb\.m2_"),
    ("M2 into replay queues and micro-TLB refill", r"^u_mtlb\.m2_", r"^u_port\d\.|^u_utlb\."),
    ("range end and maintenance", r"^u_maint\.|^mt_", r""),
    ("P0 micro-TLB compare and select", r"^u_port\d\.p0_|^u_utlb\.|^lk\d_", r"^u_port\d\."),
    ("micro-TLB upkeep: use bits, invalidation, errors", r"^u_port\d\.|^u_utlb\.|^lk\d_", r"^u_utlb\."),
    ("MS set address into the macros", r"", r"u_mtlb\..*u_sram|^u_mtlb\.m1_"),
    ("P1 crossing to the east edge", r"^u_port\d\.p1_", r"^u_port\d\.rs_|^rs\d_"),
    ("walker and walk cache", r"^u_walk_unit\.|^wk_", r""),
    ("registers and diagnostic read", r"", r"^u_regs\.|^u_reg_port\.|^rg_"),
]
OTHER = "other"


def classify(start, end):
    for name, start_pattern, end_pattern in RULES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return OTHER


def bus(name):
    """A register or port name without its bit index, cell suffix and pin."""
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="tab-separated list written by flow/endpoints.tcl")
    parser.add_argument("--examples", type=int, default=3, help="worst buses shown for each class")
    args = parser.parse_args()

    with open(args.endpoints) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and set(rows[0]) != {"slack_ps", "startpoint", "endpoint", "depth", "buffers"}:
        sys.exit(f"FAIL {args.endpoints}: unexpected columns {sorted(rows[0])}")

    classes = {}
    for row in rows:
        name = classify(row["startpoint"], row["endpoint"])
        classes.setdefault(name, []).append(row)

    order = [rule[0] for rule in RULES] + [OTHER]
    print(f"{len(rows)} endpoints in {args.endpoints}, {sum(float(row['slack_ps']) < 0 for row in rows)} of them failing")
    print(f"{'class':48} {'count':>6} {'worst ps':>9} {'TNS ps':>10} {'depth max':>10} {'depth median':>13} {'buffers median':>15}")
    for name in order:
        members = classes.get(name, [])
        if not members:
            print(f"{name:48} {0:>6} {'':>9} {'':>10} {'':>10} {'':>13} {'':>15}")
            continue
        slacks = [float(row["slack_ps"]) for row in members]
        depths = [int(row["depth"]) for row in members]
        buffers = [int(row["buffers"]) for row in members]
        print(f"{name:48} {len(members):>6} {min(slacks):>9.1f} {sum(slacks):>10.1f} {max(depths):>10} "
              f"{statistics.median(depths):>13} {statistics.median(buffers):>15}")
    for name in order:
        members = sorted(classes.get(name, []), key=lambda row: float(row["slack_ps"]))
        if not members:
            continue
        print(f"\n{name}")
        seen = {}
        for row in members:
            key = (bus(row["startpoint"]), bus(row["endpoint"]))
            if key not in seen:
                seen[key] = (row, 0)
            seen[key] = (seen[key][0], seen[key][1] + 1)
        for (start, end), (row, count) in list(seen.items())[:args.examples]:
            print(f"  {float(row['slack_ps']):8.1f} ps  depth {row['depth']:>2}  {count:4} endpoints  {start} -> {end}")


if __name__ == "__main__":
    main()
