#!/usr/bin/env python3
"""Join the per-corner slack of the nets that a metal-only change touched into one table, with their wire lengths."""

import argparse
import csv
import sys


def read(path):
    with open(path) as table:
        return {row['net']: row for row in csv.DictReader(table, delimiter='\t')}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--nets', required=True, help='net, wire length and SS setup slack from the change')
    parser.add_argument('corners', nargs='+', help='CORNER=file with the setup and hold slack of each net')
    args = parser.parse_args()

    nets = read(args.nets)
    corners = []
    for entry in args.corners:
        name, path = entry.split('=', 1)
        corners.append((name, read(path)))
    header = ['net', 'wire (um)']
    for name, _ in corners:
        header += [f'setup {name}', f'hold {name}', f'hold {name} scan']
    print('\t'.join(header))
    worst = {}
    for net in sorted(nets):
        row = [net, nets[net]['wire_um']]
        for name, table in corners:
            if net not in table:
                sys.exit(f'{net} has no slack at {name}')
            for column in ('setup_ps', 'hold_ps', 'hold_scan_free_ps'):
                value = table[net][column]
                row.append(value)
                if value != 'INF':
                    key = (name, column)
                    worst[key] = min(worst.get(key, float('inf')), float(value))
        print('\t'.join(row))
    print('worst\t-\t' + '\t'.join(f'{worst.get((name, column), float("inf")):.2f}' for name, _ in corners
                                   for column in ('setup_ps', 'hold_ps', 'hold_scan_free_ps')))


if __name__ == '__main__':
    main()
