#!/usr/bin/env python3
"""Slack at the ports in two sign-off runs, compared path by path"""

import argparse
import os
import sys


def port_slacks(folder):
    """Slack of every timed path that starts or ends at a port, by mode and corner."""
    values = {}
    timing = os.path.join(folder, "timing")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit(f"port compare: {path} is missing")
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or len(fields) < 7:
                        continue
                    endpoint, startpoint = fields[5], fields[6]
                    if "/" in endpoint and "/" in startpoint:
                        continue
                    values[(mode, corner, fields[1], fields[2], endpoint, startpoint)] = float(fields[4])
    if not values:
        sys.exit(f"port compare: no port path in {folder}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off output folder of the earlier run")
    parser.add_argument("after", help="sign-off output folder of the later run")
    arguments = parser.parse_args()
    before = port_slacks(arguments.before)
    after = port_slacks(arguments.after)
    common = set(before) & set(after)
    only = len(set(before) ^ set(after))
    differences = sorted(((abs(after[key] - before[key]) * 1000, key) for key in common), reverse=True)
    largest = differences[0] if differences else (0.0, None)
    print(f"Port paths compared: {len(common)}, in one run only: {only}, "
          f"largest difference {largest[0]:.1f} ps at {largest[1]}")
    print("Largest differences (ps, 1.2 less 1.1 slack):")
    for difference, key in differences[:10]:
        print(f"  {after[key] * 1000 - before[key] * 1000:+.1f}: {' '.join(key)}")
    worst_after = min(after.values())
    print(f"Worst port path slack in the later run: {worst_after:.3f} ns")


if __name__ == "__main__":
    main()
