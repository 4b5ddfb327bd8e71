#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: remove_ports.py PORT[,PORT..] IN.v OUT.v")
    ports = sys.argv[1].split(",")
    text = open(sys.argv[2]).read()
    for port in ports:
        name = re.escape(port)
        text, header = re.subn(r"(\bmodule\s+\w+\s*\()([^;]*?)\)\s*;",
                               lambda m: m.group(1) + re.sub(r"\s*,?\s*\b" + name + r"\b(?!\s*\[)", "", m.group(2), count=1) + ");",
                               text, count=1, flags=re.S)
        text, declared = re.subn(r"\b(output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;",
                                 r"wire\2" + port + ";", text, count=1)
        if not header or not declared:
            raise SystemExit(f"port {port} not found in {sys.argv[2]}")
    text = re.sub(r"\(\s*,", "(", text, count=1)
    open(sys.argv[3], "w").write(text)


if __name__ == "__main__":
    main()
