#!/usr/bin/env python3
"""Write the kit's RVT cell models under the RVT, LVT and SLVT names that the netlists use."""

import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b[^\n]*\n", re.S | re.M)


def own_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's folder of Verilog cell models")
    parser.add_argument("--own", nargs="*", default=[], help="the project's own models, which replace kit cells of the same name")
    parser.add_argument("--flavors", nargs="+", default=["L", "SL", "R"])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"FAIL the kit's cell models are incomplete in {args.kit}")
    replaced = own_modules(args.own)

    # The UDPs are guarded by `ifdef in the kit's files, so each flavor's copy can carry them again.
    def keep(match):
        return "" if match.group(1) in replaced else match.group(0)

    count = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for flavor in args.flavors:
            for path in sources:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", open(path).read())
                text = MODULE.sub(keep, text)
                count += len(MODULE.findall(text))
                out.write(f"\n// {os.path.basename(path)} as {flavor}\n")
                out.write(text)
    print(f"{count} cell models written to {args.output}, {len(replaced)} taken from the project's own models")


if __name__ == "__main__":
    main()
