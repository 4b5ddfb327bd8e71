#!/usr/bin/env python3
"""Hold a scan shift trace of the netlist to the chain record of the scan stitch."""

import argparse
import json
import os
import sys

CHAINS = 8
MIN_COMPARED = 64
MARGIN = 256                    # shift cycles beyond the longest chain


def read_record(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0].isdigit() and words[3] in ("even", "odd"):
            chains[int(words[0])] = {"clock": words[1], "length": int(words[2]), "inverting": words[3] == "odd"}
    return chains


def read_trace(path):
    inputs = ["" for _ in range(CHAINS)]
    outputs = ["" for _ in range(CHAINS)]
    for number, line in enumerate(open(path)):
        words = line.split()
        if len(words) != 3 or words[0] != str(number) or len(words[1]) != CHAINS or len(words[2]) != CHAINS:
            sys.exit(f"FAIL {path} line {number + 1} is not a shift cycle: {line.strip()}")
        scan_in, scan_out = words[1:]
        # The simulator prints bit 7 first.
        for chain in range(CHAINS):
            inputs[chain] += scan_in[CHAINS - 1 - chain]
            outputs[chain] += scan_out[CHAINS - 1 - chain]
    return inputs, outputs


def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def shifts_through(inputs, outputs, length, inverting):
    """True if every output from cycle `length` on is the input of `length` cycles before, inverted or not."""
    expected = inputs[:len(inputs) - length]
    if inverting:
        expected = complement(expected)
    return outputs[length:] == expected


def measure(inputs, outputs):
    """The scan input, length and inversion that an output follows, if any."""
    for length in range(1, len(outputs) - MIN_COMPARED):
        for source, bits in enumerate(inputs):
            for inverting in (False, True):
                if shifts_through(bits, outputs, length, inverting):
                    return source, length, inverting
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the chain record of the scan stitch")
    parser.add_argument("--trace", help="the shift trace that the testbench wrote")
    parser.add_argument("--results", help="a JSON file for the measured chains")
    parser.add_argument("--cycles", action="store_true", help="print the number of shift cycles that the record needs")
    args = parser.parse_args()

    if not os.path.isfile(args.chains):
        sys.exit(f"FAIL cannot read {args.chains}")
    record = read_record(args.chains)
    if not record:
        sys.exit(f"FAIL {args.chains} lists no chains")
    if args.cycles:
        print(max(entry["length"] for entry in record.values()) + MARGIN)
        return
    if not args.trace or not os.path.isfile(args.trace):
        sys.exit(f"FAIL cannot read the trace {args.trace}")
    inputs, outputs = read_trace(args.trace)
    cycles = len(inputs[0])
    failures = []
    results = {}

    if sorted(record) != list(range(CHAINS)):
        failures.append(f"the record lists chains {sorted(record)}, the block has 0 to {CHAINS - 1}")
    for chain, entry in sorted(record.items()):
        if chain >= CHAINS:
            continue
        length = entry["length"]
        parity = "odd" if entry["inverting"] else "even"
        if cycles < length + MIN_COMPARED:
            failures.append(f"chain {chain} of {length} flops needs {length + MIN_COMPARED} shift cycles, the trace has {cycles}")
            continue
        if shifts_through(inputs[chain], outputs[chain], length, entry["inverting"]):
            print(f"chain {chain} on {entry['clock']}: {length} flops, {parity} inversion, as recorded")
            results[chain] = {"source": chain, "length": length, "inversion": parity}
            continue
        found = measure(inputs, outputs[chain])
        if found is None:
            tail = outputs[chain][length:]
            unknown = tail.count("x") + tail.count("z")
            failures.append(f"chain {chain} does not shift: scan_out[{chain}] follows no scan input"
                            f" ({unknown} of {len(tail)} values unknown after cycle {length}), the record says {length} flops")
            results[chain] = {"source": None, "length": None, "inversion": None}
        else:
            source, measured, inverting = found
            failures.append(f"chain {chain}: scan_out[{chain}] follows scan_in[{source}] through {measured} flops with"
                            f" {'odd' if inverting else 'even'} inversion, the record says scan_in[{chain}] through"
                            f" {length} flops with {parity} inversion")
            results[chain] = {"source": source, "length": measured, "inversion": "odd" if inverting else "even"}

    if args.results:
        with open(args.results, "w") as out:
            json.dump({"cycles": cycles, "chains": results, "failures": failures}, out, indent=2)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print(f"all {len(record)} chains shift as recorded in {args.chains}, over {cycles} cycles")


if __name__ == "__main__":
    main()
