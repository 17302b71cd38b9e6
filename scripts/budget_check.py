#!/usr/bin/env python3
# ==============================================================================
# budget_check.py    Committed bank budgets against measured figures
# ==============================================================================

import argparse
import re
import sys

BUDGET = re.compile(
    r"^(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+"
    r"\[get_ports\s+(?:\{([^{}\[\]]*(?:\[\*\][^{}\[\]]*)*)\}|([^\s{}\[\]]+))\]\s*$")

COLUMNS = ["group", "command", "side", "measured_ps", "slot", "corner", "ports"]

KINDS = {"set_input_delay": "input", "set_output_delay": "output"}


def read_committed(path, problems):
    budgets = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return budgets

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = BUDGET.match(text)
        if not match:
            problems.append(f"{path}:{number}: not a budget line: {text}")
            continue
        command, side, value, listed, single = match.groups()
        key = (command, side, " ".join((listed or single).split()))
        if key in budgets:
            problems.append(f"{path}:{number}: second budget for {KINDS[command]} {side} {key[2]}")
            continue
        budgets[key] = float(value)

    if not budgets and not problems:
        problems.append(f"{path} holds no budget")
    return budgets


def read_measured(path, problems):
    figures = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return figures

    if not lines or lines[0].split("\t") != COLUMNS:
        problems.append(f"{path}:1: header is not {' '.join(COLUMNS)}")
        return figures

    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            problems.append(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, fields))
        try:
            value = float(row["measured_ps"])
        except ValueError:
            value = None
        if row["command"] not in KINDS or row["side"] not in ("max", "min") or value is None:
            problems.append(f"{path}:{number}: not a measured figure: {line}")
            continue
        key = (row["command"], row["side"], " ".join(row["ports"].split()))
        if key in figures:
            problems.append(f"{path}:{number}: second figure for {KINDS[key[0]]} {key[1]} {key[2]}")
            continue
        figures[key] = (row["group"], value, row["slot"], row["corner"])

    if not figures and not problems:
        problems.append(f"{path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Check committed bank budgets against measured figures")
    parser.add_argument("--committed", required=True, help="committed budgets SDC")
    parser.add_argument("--measured", required=True, help="figures written by budgets.tcl")
    parser.add_argument("--top", default="-", help="placed top the figures were measured on")
    parser.add_argument("--out", required=True, help="check table")
    arguments = parser.parse_args()

    problems = []
    budgets = read_committed(arguments.committed, problems)
    figures = read_measured(arguments.measured, problems)

    # Committed order first, then figures that no committed line matches
    rows = []
    for key in list(budgets) + [key for key in figures if key not in budgets]:
        command, side, ports = key
        committed = budgets.get(key)
        group, measured, slot, corner = figures.get(key, ("-", None, "-", "-"))
        if committed is None:
            problems.append(f"no committed budget for {KINDS[command]} {side} {ports}")
            margin, result = None, "FAIL"
        elif measured is None:
            problems.append(f"no measured figure for {KINDS[command]} {side} {ports}")
            margin, result = None, "FAIL"
        else:
            margin = committed - measured if side == "max" else measured - committed
            result = "PASS" if margin >= 0 else "FAIL"
        rows.append([group, ports, f"{KINDS[command]} {side}",
                     "-" if committed is None else f"{committed:g}",
                     "-" if measured is None else f"{measured:.1f}",
                     "-" if margin is None else f"{margin:.1f}",
                     result, slot, corner])

    # Table
    header = ["group", "port pattern", "kind", "committed", "measured", "margin left", "result",
              "worst slot", "corner"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    right = {3, 4, 5}

    def line(row):
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    failed = sum(row[6] == "FAIL" for row in rows)
    verdict = "FAIL" if failed or problems else "PASS"
    text = [
        "Committed port budgets of pge_bank against the measured figures",
        "",
        f"Committed   {arguments.committed}",
        f"Measured    {arguments.measured}",
        f"Placed top  {arguments.top}",
        "",
        "Figures are in ps and carry no margin. A maximum passes when the measured",
        "figure does not exceed the committed one, and a minimum passes when the",
        "measured figure is not below the committed one.",
        "",
        line(header),
        *(line(row) for row in rows),
        "",
        *(f"Problem: {problem}" for problem in problems),
        *([""] if problems else []),
        f"Result {verdict}: {len(rows) - failed} of {len(rows)} budgets pass, {len(problems)} problems",
    ]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
