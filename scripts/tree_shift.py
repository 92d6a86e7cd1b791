#!/usr/bin/env python3
"""Slack shift from the tree stage to global routing"""

import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"tree_shift: {path} line {number} unparsed: {line.strip()}")
            try:
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"tree_shift: {path} line {number} has no slack: {line.strip()}")
    if not slacks:
        sys.exit(f"tree_shift: {path} is empty")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


folder = sys.argv[1]
placement = read_slacks(f"{folder}/placement.txt")
routed = read_slacks(f"{folder}/global_route.txt")
missing = set(placement) ^ set(routed)
if missing:
    sys.exit(f"tree_shift: {len(missing)} pins in only one file, for example {sorted(missing)[0]}")

# Shift in ps, positive where global routing lost slack, over the pins near each limit
near = 50.0
for index, name in ((0, "setup"), (1, "hold")):
    shifts = [(placement[pin][index] - routed[pin][index])
              for pin in placement if placement[pin][index] < near]
    if not shifts:
        sys.exit(f"tree_shift: no {name} pin within {near} ps")
    print(f"tree_shift: {name}, {len(shifts)} pins within {near:.0f} ps at the tree stage, "
          f"shift median {percentile(shifts, 0.5):.1f} ps, 90% {percentile(shifts, 0.9):.1f} ps, "
          f"99% {percentile(shifts, 0.99):.1f} ps, worst {max(shifts):.1f} ps")
    below = sum(1 for pin in placement if routed[pin][index] < 0)
    print(f"tree_shift: {name}, {below} pins below zero after global routing, "
          f"worst {min(routed[pin][index] for pin in routed):.1f} ps")
