#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py    Manifest of the hand-off folder
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

LEVELS = {"pge_bank": "partition", "pge_top": "top", "flat": "both"}

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

MODES = ("func", "shift")

ITEMS = (
    (".gds", "GDS"),
    (".lef", "LEF"),
    (".lib", "Liberty"),
    (".v", "Netlist"),
    (".spef", "SPEF"),
    (".budgets.sdc", "Port budgets"),
    (".sdc", "SDC"),
    (".pins", "Pin order"),
    (".log", "Log"),
)

OWN_FILES = ("MANIFEST", "MANIFEST.json")


def describe(path):
    parts = path.split("/")
    name = parts[-1]
    words = name.replace(".", "_").split("_")

    level = LEVELS.get(parts[0], "-")
    if parts[0] == "flat":
        item = "Flat timing"
    elif len(parts) > 2 and parts[1] == "budgets":
        item = "Port budgets"
    else:
        item = next((label for suffix, label in ITEMS if name.endswith(suffix)), "Other")

    corner = next((CORNERS[word] for word in words if word in CORNERS), "-")
    # One extraction serves every corner where the flow extracts once
    if corner == "-" and name.endswith(".spef"):
        corner = "all"
    mode = next((word for word in words if word in MODES), "-")
    return item, level, corner, mode


def checksum(path, cache):
    status = os.stat(path)
    key = (status.st_dev, status.st_ino)
    if key not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 23), b""):
                digest.update(block)
        cache[key] = digest.hexdigest()
    return cache[key]


def git(repo, *arguments):
    result = subprocess.run(["git", "-C", repo, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def walk(folder):
    found = []
    for root, folders, files in os.walk(folder):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path not in OWN_FILES:
                found.append(path)
    # Partition, top, then the flat database
    rank = list(LEVELS)
    return sorted(found, key=lambda path: (rank.index(path.split("/")[0])
                                          if path.split("/")[0] in rank else len(rank), path))


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST and MANIFEST.json of a hand-off folder")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--repo", default=".", help="checkout the set was built from")
    parser.add_argument("--expect", nargs="*", default=[], help="files the folder must hold")
    arguments = parser.parse_args()

    folder = arguments.dir
    if not os.path.isdir(folder):
        sys.exit(f"handoff_manifest: no folder {folder}")

    try:
        commit = git(arguments.repo, "rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git(arguments.repo, "status", "--porcelain",
                                            "--untracked-files=no").splitlines()]
    except (OSError, RuntimeError) as error:
        sys.exit(f"handoff_manifest: {error}")

    # Every problem is named before the script stops
    paths = walk(folder)
    found = set(paths)
    problems = [f"missing: {path}" for path in arguments.expect if path not in found]
    if not paths:
        problems.append(f"no files in {folder}")
    problems += [f"empty: {path}" for path in paths if os.path.getsize(os.path.join(folder, path)) == 0]
    if problems:
        print("\n".join(f"handoff_manifest: {problem}" for problem in problems), file=sys.stderr)
        sys.exit(1)

    cache = {}
    entries = []
    for path in paths:
        item, level, corner, mode = describe(path)
        full = os.path.join(folder, path)
        entries.append({
            "path": path, "item": item, "level": level, "corner": corner, "mode": mode,
            "bytes": os.path.getsize(full), "sha256": checksum(full, cache),
        })

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    total = sum(entry["bytes"] for entry in entries)
    state = ["clean"] if not changed else [f"modified in {len(changed)} paths"] + changed

    # Plain table
    columns = ("path", "item", "level", "corner", "mode", "bytes", "sha256")
    widths = {column: max(len(column), *(len(str(entry[column])) for entry in entries))
              for column in columns}
    lines = [
        "# MANIFEST    Hand-off set of pge_top and its partition pge_bank",
        "",
        f"Commit      {commit}",
        f"Work tree   {state[0]}",
        *(f"            {path}" for path in state[1:]),
        f"Written     {written}",
        f"Files       {len(entries)}, {total:,} bytes",
        "",
    ]
    row = "  ".join(f"{{{column}:{'>' if column == 'bytes' else '<'}{widths[column]}}}" for column in columns)
    lines.append(row.format(**{column: column for column in columns}).rstrip())
    lines.extend(row.format(**entry).rstrip() for entry in entries)

    with open(os.path.join(folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(os.path.join(folder, "MANIFEST.json"), "w") as stream:
        json.dump({"commit": commit, "clean": not changed, "changed": changed, "written": written,
                   "files": entries}, stream, indent=1)
        stream.write("\n")

    print(f"handoff_manifest: {len(entries)} files, {total:,} bytes, commit {commit[:7]}, "
          f"work tree {'clean' if not changed else 'modified'}")


if __name__ == "__main__":
    main()
