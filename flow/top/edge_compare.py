"""A revision's engine wires near its edges against the base's.

A revision's top is the base's routed top, whose router kept its spacing
from the base engine's wires near the edges (engine_edge_shapes.py) and from
the obstructions of its view of the engine. A wire that the revision adds
there is safe only where the view obstructed it already, and far enough
inside that obstruction that no wire of the top comes near: this fails when
an added shape comes within MARGIN of a place that the view leaves open, or
reaches outside the engine's outline, where the base's top was routed beside
the base engine's shapes alone.

usage: edge_compare.py BASE_EDGES REVISION_EDGES VIEW.lef OUTLINE.def MARGIN
"""
import re
import sys

import klayout.db as db

from engine_edge_shapes import outline_of

DBU = 0.001


def box(x1, y1, x2, y2):
    return db.Box(round(float(x1) / DBU), round(float(y1) / DBU), round(float(x2) / DBU), round(float(y2) / DBU))


def read_edges(path):
    shapes = set()
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"M[1-6]|V[1-5]", fields[0]):
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        shapes.add((fields[0], *(f"{float(v):.3f}" for v in fields[1:])))
    return shapes


def read_outline(path):
    units, points = outline_of(path)
    return db.Region(db.Polygon([db.Point(round(x / units / DBU), round(y / units / DBU)) for x, y in points]))


def read_obstructions(path):
    text = open(path).read()
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"{path}: no OBS block")
    regions = {}
    layer = None
    for line in block.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            regions.setdefault(layer, db.Region())
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if found and layer:
            regions[layer].insert(box(*found.groups()))
        elif line.strip():
            sys.exit(f"{path}: cannot read '{line.strip()}' in OBS")
    return regions


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    base = read_edges(sys.argv[1])
    revision = read_edges(sys.argv[2])
    outline = read_outline(sys.argv[4])
    obstructions = read_obstructions(sys.argv[3])
    margin = round(float(sys.argv[5]) / DBU)
    added = sorted(revision - base)
    failures = 0
    for layer, *corners in added:
        shape = db.Region(box(*corners))
        outside = shape - outline
        if outside.is_empty() and layer not in obstructions:
            sys.exit(f"{sys.argv[3]}: no obstruction on {layer}")
        if not outside.is_empty():
            verdict = "outside the outline"
        elif not (shape.sized(margin) & (outline - obstructions[layer])).is_empty():
            verdict = "near an opening"
        else:
            verdict = "under the obstruction"
        if verdict != "under the obstruction":
            failures += 1
        print(f"added {layer} {' '.join(corners)}: {verdict}")
    print(f"{len(added)} shapes added, {len(base - revision)} removed, {failures} outside the outline or within {sys.argv[5]} um of an opening")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
