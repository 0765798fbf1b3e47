#!/usr/bin/env python3
"""Spacing at the short edges of M1 to M3 over the whole of a GDS.

Runs rules/short_edges.drc in KLayout on the whole layout, reads the marker
database it writes, and prints the count and the first place of each rule
on each layer. It fails on any marker, and also when KLayout fails or runs
out of time, when the database is missing or unreadable, or when a rule's
category is missing from it.

usage: short_edges.py GDS --top CELL --work DIR [--timeout S] [--threads N]
"""
import argparse
import os
import subprocess
import sys

import klayout.rdb as rdb

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rules", "short_edges.drc")
LAYERS = ("M1", "M2", "M3")
RULES = ("S.1", "S.2", "S.3", "S.4", "S.5", "S.6")


def read_markers(path):
    """(cell, place) of each marker, by category name. The deck runs
    hierarchically, so a marker inside a cell placed many times is listed
    once, in that cell's own coordinates."""
    database = rdb.ReportDatabase("")
    database.load(path)
    found = {}
    for category in database.each_category():
        places = []
        for item in database.each_item_per_category(category.rdb_id()):
            cell = database.cell_by_id(item.cell_id()).name()
            for value in item.each_value():
                places.append((cell, value.string()))
        found[category.name()] = places
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the layout's top cell")
    parser.add_argument("--work", required=True, help="folder for the marker database and the log")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"FAIL: no layout {arguments.gds}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.join(arguments.work, "short_edges.lyrdb")
    log = os.path.join(arguments.work, "short_edges.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"top_cell={arguments.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={arguments.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        print("FAIL: klayout is not installed")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL: KLayout ran out of its {arguments.timeout} s; see {log}")
        return 1
    if result.returncode != 0:
        print(f"FAIL: KLayout exited with {result.returncode}; see {log}")
        return 1
    if not os.path.isfile(report):
        print(f"FAIL: KLayout wrote no marker database {report}")
        return 1
    try:
        found = read_markers(report)
    except Exception as error:  # a database KLayout can't read is a failure, whatever the cause
        print(f"FAIL: cannot read {report}: {error}")
        return 1

    failures = []
    print(f"{arguments.gds} ({arguments.top}), whole layout, deck {os.path.relpath(DECK)}")
    print(f"{'rule':10} {'markers':>8}  by cell; first place (um, in that cell)")
    for layer in LAYERS:
        for rule in RULES:
            name = f"{layer}.{rule}"
            if name not in found:
                failures.append(f"{name}: no category in {report}")
                print(f"{name:10} {'-':>8}  missing")
                continue
            places = found[name]
            cells = {}
            for cell, _ in places:
                cells[cell] = cells.get(cell, 0) + 1
            where = ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items()))
            first = f"; {places[0][0]}: {places[0][1]}" if places else ""
            print(f"{name:10} {len(places):8d}  {where}{first}")
            if places:
                failures.append(f"{name}: {len(places)} markers")
    unknown = sorted(set(found) - {f"{layer}.{rule}" for layer in LAYERS for rule in RULES})
    if unknown:
        failures.append(f"categories this check does not know: {', '.join(unknown)}")
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print(f"PASS: no marker on {len(LAYERS) * len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
