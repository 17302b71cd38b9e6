#!/usr/bin/env python3
# ==============================================================================
# vt_share.py    SLVT share of the standard cells of a level
# ==============================================================================
#
# A database is read with OpenROAD's Python, which the script starts itself
# when run from a plain interpreter. A netlist is read as text.

import argparse
import os
import re
import sys
from collections import Counter

BOUND_PCT = 35.0
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
STATEMENT = re.compile(r"^(module|input|output|inout|wire|assign)\b|^[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

# Each reader returns (master, kind) with kind one of cell, physical, macro
def read_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path}: no block")
    instances = []
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP"):
            kind = "physical"
        else:
            kind = "cell"
        instances.append((master.getName(), kind))
    return instances


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(endmodule\s*)?", "", statement)
        if statement and not STATEMENT.match(statement):
            raise ValueError(f"{path}: statement not read: {statement[:60]}")
    instances = []
    for master, _, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if not pins.strip() or master.startswith(PHYSICAL_NAMES):
            instances.append((master, "physical"))
        elif SUFFIX.search(master):
            instances.append((master, "cell"))
        else:
            instances.append((master, "macro"))
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances


# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("--bound", type=float, default=BOUND_PCT, help="largest SLVT share in %%")
    options = parser.parse_args()

    if not os.path.isfile(options.design):
        print(f"ERROR {options.design} is missing")
        return 1
    if options.design.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)]
            try:
                os.execvp(command[0], command + sys.argv[1:])
            except OSError as error:
                print(f"ERROR cannot start OpenROAD: {error}")
                return 1
        reader = read_database
    elif options.design.endswith(".v"):
        reader = read_netlist
    else:
        print(f"ERROR {options.design} is neither a database nor a netlist")
        return 1

    try:
        instances = reader(options.design)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    kinds = Counter(kind for _, kind in instances)
    thresholds = Counter()
    unknown = Counter()
    for master, kind in instances:
        if kind != "cell":
            continue
        match = SUFFIX.search(master)
        if match:
            thresholds[THRESHOLDS[match.group(1)]] += 1
        else:
            unknown[master] += 1

    cells = kinds["cell"]
    print(f"design                   {options.design}")
    print(f"standard cells           {cells}")
    for name in THRESHOLDS.values():
        share = 100.0 * thresholds[name] / cells if cells else 0.0
        print(f"  {name:<22} {thresholds[name]:>7}  {share:5.1f}%")
    print(f"left out                 {kinds['physical']} tap, fill and decap cells, "
          f"{kinds['macro']} macros")
    if unknown:
        for master, count in sorted(unknown.items()):
            print(f"ERROR {count} cells of {master} have no threshold suffix")
        return 1
    if not cells:
        print("ERROR no standard cells")
        return 1

    share = 100.0 * thresholds["SLVT"] / cells
    passed = share <= options.bound
    print(f"SLVT share               {share:.2f}% ({thresholds['SLVT']} of {cells} cells, "
          f"bound {options.bound:g}%)")
    print(f"VT SHARE {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
