#!/usr/bin/env python3
# ==============================================================================
# scan_hop_slack.py    Unbuffered scan hop hold slack from Liberty
# ==============================================================================
"""Hold slack of one scan hop on a shared leaf net, from the cell library.

A hop is one SDFHx1's QN driving the next one's SI through a short wire,
both clocked from the same leaf net, so the common clock path cancels and
the slack is the launch flop's clock-to-output, derated early, less the
capture flop's SI hold requirement and the hold uncertainty.

usage: scan_hop_slack.py [--corner FF] [--derate 0.95] [--uncertainty 8]
                         [--clock-slew PS ...] [--data-load FF ...]
"""

import argparse
import bisect
import glob
import os
import re
import sys


# ------------------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------------------

def cell_text(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"scan_hop_slack: {cell} not found in {path}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def block(text, header, start=0):
    """Text of the brace group that follows header, and where it ends."""
    at = text.find(header, start)
    if at < 0:
        return None, -1
    depth = 0
    for index in range(text.index("{", at), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[at:index + 1], index + 1
    return None, -1


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def table(text, name):
    group, _ = block(text, name)
    if group is None:
        sys.exit(f"scan_hop_slack: table {name} missing")
    index_1 = numbers(re.search(r'index_1 \("([^"]*)"\)', group).group(1))
    index_2 = numbers(re.search(r'index_2 \("([^"]*)"\)', group).group(1))
    values = numbers(re.search(r"values \((.*?)\);", group, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        sys.exit(f"scan_hop_slack: table {name} has {len(values)} values")
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def timing_group(text, pin, timing_type):
    pin_group, _ = block(text, f"pin ({pin})")
    if pin_group is None:
        sys.exit(f"scan_hop_slack: pin {pin} missing")
    start = 0
    while True:
        group, start = block(pin_group, "timing ()", start)
        if group is None:
            sys.exit(f"scan_hop_slack: no {timing_type} arc on {pin}")
        if re.search(rf"timing_type : {timing_type};", group) and "when :" not in group:
            return group


def interpolate(tab, x, y):
    index_1, index_2, rows = tab

    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return upper - 1, upper

    i0, i1 = bracket(index_1, x)
    j0, j1 = bracket(index_2, y)
    tx = (x - index_1[i0]) / (index_1[i1] - index_1[i0])
    ty = (y - index_2[j0]) / (index_2[j1] - index_2[j0])
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * ty
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * ty
    return low + (high - low) * tx


# ------------------------------------------------------------------------------
# Hop slack
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--derate", type=float, default=0.95)
    parser.add_argument("--uncertainty", type=float, default=8.0)
    parser.add_argument("--clock-slew", type=float, nargs="+", default=[10, 20, 30, 40])
    parser.add_argument("--data-load", type=float, nargs="+", default=[1.0, 2.0, 4.0])
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("scan_hop_slack: FLOW_HOME is not set")
    pattern = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_{args.corner}_nldm_*.lib"
    paths = sorted(glob.glob(pattern))
    if len(paths) != 1:
        sys.exit(f"scan_hop_slack: {len(paths)} files match {pattern}")
    text = cell_text(paths[0], args.cell)

    # Clock-to-output: index_1 clock slew, index_2 load
    launch = timing_group(text, "QN", "rising_edge")
    delay = {"rise": table(launch, "cell_rise"), "fall": table(launch, "cell_fall")}
    slew = {"rise": table(launch, "rise_transition"), "fall": table(launch, "fall_transition")}

    # SI hold, the arc without a condition as STA reads it: index_1 data
    # slew, index_2 clock slew
    capture = timing_group(text, "SI", "hold_rising")
    hold = {"rise": table(capture, "rise_constraint"), "fall": table(capture, "fall_constraint")}

    print(f"{args.cell}, {os.path.basename(paths[0])}")
    print(f"clock-to-QN x {args.derate}, less SI hold and {args.uncertainty:g} ps uncertainty")
    print(f"{'clock slew':>10} {'load':>6} {'edge':>5} {'clk-QN':>7} {'QN slew':>8} "
          f"{'SI hold':>8} {'slack':>7}")
    worst = None
    for clock_slew in args.clock_slew:
        for load in args.data_load:
            for edge in ("rise", "fall"):
                clock_to_q = interpolate(delay[edge], clock_slew, load)
                data_slew = interpolate(slew[edge], clock_slew, load)
                requirement = interpolate(hold[edge], data_slew, clock_slew)
                slack = args.derate * clock_to_q - requirement - args.uncertainty
                worst = slack if worst is None else min(worst, slack)
                print(f"{clock_slew:10.0f} {load:6.1f} {edge:>5} {clock_to_q:7.1f} "
                      f"{data_slew:8.1f} {requirement:8.1f} {slack:7.1f}")
    print(f"worst hop slack {worst:.1f} ps")


if __name__ == "__main__":
    main()
