#!/usr/bin/env python3
# ==============================================================================
# scan_hops.py    Summary of scan hop hold slack by clock relation
# ==============================================================================
"""Summarise hops.csv files written by scan_hops.tcl.

usage: scan_hops.py NAME=FOLDER [NAME=FOLDER ...]
       scan_hops.py --paths FOLDER [LATER_FOLDER ...]

With --paths, the sample paths of FOLDER (sample_paths.txt, at FF) are
tabled with the buffers that each later database holds on the same hop.
The common clock path is read from the pessimism credit, which is the 10%
spread of the derates over it, and the derate charged on the rest is 5% of
each side's own clock path.
"""

import re

import csv
import statistics
import sys

MARGINS = (0.0, 8.0, 15.0, 25.0)


def load(folder):
    with open(f"{folder}/hops.csv") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"scan_hops: {folder}/hops.csv holds no hop")
    return rows


def relation(row):
    if row["same_leaf"] == "1":
        return "same leaf"
    if row["same_gate"] == "1":
        return "same gate"
    return "other gate"


def clock_paths(report):
    """(pin, time) lists of the launch and capture clock paths."""
    found = []
    for block in re.split(r"clock source latency", report)[1:3]:
        steps = []
        for line in block.splitlines()[1:]:
            match = re.match(r"^\s+-?[\d.]+\s+(-?[\d.]+) [v^] (\S+) \(", line)
            if not match:
                continue
            steps.append((match.group(2), float(match.group(1))))
            if match.group(2).endswith("/CLK"):
                break
        found.append(steps)
    return found if len(found) == 2 else (None, None)


def paths(folder, later):
    text = open(f"{folder}/sample_paths.txt").read()
    reports = text.split("Startpoint:")[1:]
    if not reports:
        sys.exit(f"scan_hops: no path in {folder}/sample_paths.txt")
    buffers = []
    for other in later:
        buffers.append({row["capture"].replace("\\", ""): row["buffers"] for row in load(other)})
    print(f"{'endpoint':<44} {'launch':>7} {'capture':>8} {'common':>7} {'derate':>7} "
          f"{'crpr':>6} {'slack':>7}" + "".join(f" {'buf ' + str(i + 1):>6}" for i in range(len(later))))
    for report in reports:
        endpoint = re.search(r"Endpoint: (\S+)", report).group(1)
        launch_path, capture_path = clock_paths(report)
        crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", report)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack", report, re.M)
        if not launch_path or not capture_path or not crpr or not slack:
            sys.exit(f"scan_hops: path to {endpoint} not parsed")
        shared = 0
        while (shared < min(len(launch_path), len(capture_path))
               and launch_path[shared][0] == capture_path[shared][0]):
            shared += 1
        launch, capture = launch_path[-1][1], capture_path[-1][1]
        common = launch_path[shared - 1][1] / 0.95 if shared else 0.0
        derate = 0.05 * (launch / 0.95 - common) + 0.05 * (capture / 1.05 - common)
        counts = "".join(f" {table.get(endpoint, '-'):>6}" for table in buffers)
        print(f"{endpoint:<44} {launch:>7.1f} {capture:>8.1f} {common:>7.1f} {derate:>7.1f} "
              f"{float(crpr.group(1)):>6.1f} {float(slack.group(1)):>7.1f}{counts}")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    if sys.argv[1] == "--paths":
        paths(sys.argv[2], sys.argv[3:])
        return
    header = f"{'run':<12} {'hops':<11} {'count':>6} {'worst':>7} {'median':>7}" + "".join(
        f" {'<' + format(m, 'g'):>5}" for m in MARGINS) + f" {'buffers':>8} {'skew':>6} {'um':>6}"
    print("hold slack in ps (worst of both corners), counts of hops below each margin,")
    print("buffers between the flops, median launch less capture arrival (ps, FF), median length")
    print(header)
    for argument in sys.argv[1:]:
        name, folder = argument.split("=", 1)
        rows = load(folder)
        for group in ("same leaf", "same gate", "other gate", "all"):
            members = [row for row in rows if group == "all" or relation(row) == group]
            if not members:
                continue
            slacks = [float(row["hold_slack"]) for row in members]
            skews = [float(row["launch_arrival"]) - float(row["capture_arrival"])
                     for row in members if row["launch_arrival"] and row["capture_arrival"]]
            lengths = [float(row["distance_um"]) for row in members]
            buffers = sum(int(row["buffers"]) for row in members)
            counts = "".join(f" {sum(1 for s in slacks if s < m):>5}" for m in MARGINS)
            print(f"{name:<12} {group:<11} {len(members):>6} {min(slacks):>7.1f} "
                  f"{statistics.median(slacks):>7.1f}{counts} {buffers:>8} "
                  f"{statistics.median(skews) if skews else 0:>6.1f} {statistics.median(lengths):>6.1f}")


if __name__ == "__main__":
    main()
