#!/usr/bin/env python3
"""Drawn cases for rules/short_edges.drc.

Writes a GDS with one case for each rule of the deck on each of M1, M2 and
M3: a pair of shapes just inside the rule's distance (the bad case) and the
same pair at the distance itself (the good case), each in a box of its own.
It runs the deck on it, and fails unless every bad case has a marker of its
own rule, no good case has one, and no marker falls anywhere else. The
distances are those of the ASAP7 design rule manual, section 3.12.

usage: cases.py WORK_DIR [DECK]
"""
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rules", "short_edges.drc")
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
CELL = 2000  # nm between cases


def vertical(x, y1, y2, width=18):
    return db.Box(x, y1, x + width, y2)


def horizontal(y, x1, x2, width=18):
    return db.Box(x1, y, x2, y + width)


def case_shapes(rule, gap):
    """Two shapes whose gap under the rule is GAP nm, near the origin."""
    if rule == "S.1":
        # side to side, both edges 400 nm
        return [vertical(0, 0, 400), vertical(18 + gap, 0, 400)]
    if rule == "S.2":
        # a wire's 18 nm end facing another wire's 400 nm side
        return [vertical(100, 0, 300), horizontal(300 + gap, 0, 400)]
    if rule == "S.2 pad":
        # a 90 by 34 nm pad's 34 nm edge facing a wire's 400 nm side, as a
        # via pad of the power grid beside a signal wire
        return [db.Box(0, 100, 90, 134), vertical(90 + gap, 0, 400)]
    if rule == "S.3":
        # two 30 nm wide wires end to end
        return [horizontal(0, 0, 300, 30), horizontal(0, 300 + gap, 600, 30)]
    if rule == "S.4":
        # two 18 nm wide wires end to end
        return [vertical(0, 0, 300), vertical(0, 300 + gap, 600)]
    if rule == "S.5":
        # a 30 nm wide wire's end facing an 18 nm wide wire's end
        return [horizontal(0, 0, 300, 30), horizontal(6, 300 + gap, 600)]
    if rule == "S.6":
        # corners 12 nm apart across and 16 nm along, so GAP in all
        across = 12 * gap // 20
        along = 16 * gap // 20
        return [vertical(0, 0, 300), vertical(18 + across, 300 + along, 600)]
    raise ValueError(rule)


# each case: the rule it breaks, the gap when bad and when good (in nm); the
# corners are 9 by 12 nm apart when bad (15 nm) and 12 by 16 nm when good
CASES = [
    ("S.1", "S.1", 17, 18),
    ("S.2", "S.2", 24, 25),
    ("S.2 pad", "S.2", 21, 25),
    ("S.3", "S.3", 26, 27),
    ("S.4", "S.4", 30, 31),
    ("S.5", "S.5", 30, 31),
    ("S.6", "S.6", 15, 20),
]


def write_cases(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("cases")
    scale = db.ICplxTrans(round(0.001 / layout.dbu))
    boxes = []
    for row, (layer_name, number) in enumerate(LAYERS.items()):
        layer = layout.layer(number, 0)
        for column, (shape_rule, rule, bad, good) in enumerate(CASES):
            for kind, gap in (("bad", bad), ("good", good)):
                x = (2 * column + (kind == "good")) * CELL
                y = row * CELL
                move = db.Trans(x, y)
                for shape in case_shapes(shape_rule, gap):
                    top.shapes(layer).insert(db.Box(shape).transformed(move).transformed(scale))
                area = db.Box(x - CELL // 4, y - CELL // 4, x + 3 * CELL // 4, y + 3 * CELL // 4)
                boxes.append((f"{layer_name}.{rule}", f"{layer_name} {shape_rule} {kind} at {gap} nm", kind,
                              area.transformed(scale)))
    layout.write(path)
    return layout.dbu, boxes


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    work = os.path.abspath(sys.argv[1])
    deck = sys.argv[2] if len(sys.argv) == 3 else DECK
    os.makedirs(work, exist_ok=True)
    gds = os.path.join(work, "cases.gds")
    report = os.path.join(work, "cases.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    dbu, boxes = write_cases(gds)
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=cases",
                             "-rd", f"report={report}"], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(report):
        print(result.stdout[-2000:], result.stderr[-2000:])
        print(f"FAIL: KLayout exited with {result.returncode}" + ("" if os.path.isfile(report) else " and wrote no report"))
        return 1
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = []
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                edge_pair = db.DEdgePair.from_s(value.string().split(":", 1)[1].strip())
                markers.append((category.name(), edge_pair.bbox()))
    hits = {label: [] for _, label, _, _ in boxes}
    failures = []
    for name, box in markers:
        inside = [label for _, label, _, area in boxes if area.to_dtype(dbu).contains(box.center())]
        if not inside:
            failures.append(f"a {name} marker at {box} lies in no case")
        for label in inside:
            hits[label].append(name)
    for rule, label, kind, _ in boxes:
        found = hits[label]
        if kind == "bad" and rule not in found:
            failures.append(f"{label}: no {rule} marker (found: {', '.join(found) or 'none'})")
        if kind == "bad" and set(found) - {rule}:
            failures.append(f"{label}: markers of other rules: {', '.join(sorted(set(found) - {rule}))}")
        if kind == "good" and found:
            failures.append(f"{label}: markers {', '.join(found)}")
        print(f"{label:30} {', '.join(sorted(set(found))) or '-'}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: {len(boxes)} cases, {len(markers)} markers, each on its own case's rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
