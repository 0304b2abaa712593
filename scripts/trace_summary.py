#!/usr/bin/env python3
# ============================================================================
# trace_summary.py
# Summary of the traced workload runs
# ============================================================================
"""Usage: trace_summary.py TRACE_DIR SEED ...

Prints the workload figure of each seed with the mean, and for the first
seed the four slices' mean reorder slot hold time and its parts, column bus
load, batches and their ends, idle column cycles by class and read port load.
A run without its FIGURE or TRACE lines fails.
"""

import re
import statistics
import sys

HOLD = re.compile(r"hold ([\d.]+) = ACT to first beat ([\d.]+) \+ beats ([\d.]+) "
                  r"\+ after last beat ([\d.]+) \(as drain head ([\d.]+)\)")
BUS = re.compile(r"column bus busy ([\d.]+)%, (\d+) switches, read batches (\d+) of ([\d.]+) cells, "
                 r"write batches (\d+) of ([\d.]+) cells")
ENDS = re.compile(r"none left (\d+), limit (\d+), rule (\d+); write batch ends: none left (\d+), "
                  r"limit (\d+), rule (\d+)")
IDLE = re.compile(r"after writes (\d+), after reads (\d+), old direction finishing (\d+), inside a batch (\d+)")
PORTS = re.compile(r"ports: busy ([\d.]+)% and ([\d.]+)%")
FIGURE = re.compile(r"FIGURE slice_cycles_per_cell ([\d.]+)")


def means(pattern, text, name):
    rows = [[float(value) for value in match] for match in pattern.findall(text)]
    if len(rows) != 4:
        sys.exit(f"trace_summary: {name}: {len(rows)} slices traced, expected 4")
    return [sum(row[i] for row in rows) / 4 for i in range(len(rows[0]))]


def main():
    folder, seeds = sys.argv[1], sys.argv[2:]
    figures = []
    for seed in seeds:
        text = open(f"{folder}/workload_{seed}.log").read()
        match = FIGURE.search(text)
        if not match:
            sys.exit(f"trace_summary: seed {seed}: no FIGURE line")
        figures.append(float(match.group(1)))
    print("seeds " + " ".join(seeds) + ": " + " ".join(f"{f:.2f}" for f in figures)
          + f", mean {statistics.mean(figures):.2f}")
    text = open(f"{folder}/workload_{seeds[0]}.log").read()
    hold = means(HOLD, text, "slot hold")
    bus = means(BUS, text, "column bus")
    ends = means(ENDS, text, "batch ends")
    idle = means(IDLE, text, "idle cycles")
    ports = PORTS.search(text)
    if not ports:
        sys.exit("trace_summary: no port line")
    print(f"seed {seeds[0]}, mean of four slices:")
    print(f"  slot hold {hold[0]:.0f} cycles: ACT to first beat {hold[1]:.0f}, beats {hold[2]:.0f}, "
          f"after last beat {hold[3]:.0f} (as drain head {hold[4]:.0f})")
    print(f"  column bus busy {bus[0]:.1f}%, {bus[1]:.0f} switches, read batches {bus[2]:.0f} of "
          f"{bus[3]:.2f} cells, write batches {bus[4]:.0f} of {bus[5]:.2f} cells")
    print(f"  read batch ends: none left {ends[0]:.0f}, limit {ends[1]:.0f}, rule {ends[2]:.0f}; "
          f"write batch ends: none left {ends[3]:.0f}, limit {ends[4]:.0f}, rule {ends[5]:.0f}")
    print(f"  idle column cycles: after writes {idle[0]:.0f}, after reads {idle[1]:.0f}, "
          f"old direction finishing {idle[2]:.0f}, inside a batch {idle[3]:.0f}")
    print(f"  read ports busy {ports.group(1)}% and {ports.group(2)}%")


if __name__ == "__main__":
    main()
