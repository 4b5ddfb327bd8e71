#!/usr/bin/env python3
"""Fail when a flow log holds a message that a placement check must not miss."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_logs.py FAULTS LOG..")
    patterns = [line.rstrip("\n") for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
    found = 0
    for log in sys.argv[2:]:
        for number, line in enumerate(open(log, errors="replace"), 1):
            for pattern in patterns:
                if re.search(pattern, line):
                    print(f"{log}:{number}: {line.rstrip()}")
                    found += 1
    if found:
        raise SystemExit(f"{found} fault messages in the flow logs")
    print(f"no fault messages in {len(sys.argv) - 2} flow logs")


if __name__ == "__main__":
    main()
