"""The engine's wires near its edges, for the top's view of the engine.

The top's view leaves a strip along each edge that carries pins open on the
pins' layers, so that the top's wires reach the pins. The engine's own wires
in that strip are not in its abstract, so the top's router would not keep
its spacing from them. This writes every shape of the engine's GDS on M4,
M5 and M6 that lies within DEPTH of the L's outline and touches no signal
pin, clipped to that band, as 'LAYER x1 y1 x2 y2' lines in microns in the
engine's own coordinates. The view turns them into obstructions.

It also writes the part outside the L of every shape of the engine's GDS on
M1 to M6 and on the vias between them: the power rails on the south and
north edges are half outside it, and the via stacks on them reach out to
23 nm from it. The view's obstructions on M1 to M3 end at the L's
outline, so without these the top's router would keep its spacing from the
outline and not from the engine's metal, and could end a top wire within
the corner-to-corner distance of a stack's M3 pad (20 nm, ASAP7 design rule
manual, section 3.12, M3.S.6). These parts are rounded outward to the
view's 1 nm grid.

Around the inner end of each pin, within PIN_CLEARANCE of it, the engine's
wires are left out. In the abstract a pin ends there, while in the layout
the engine's wire goes on from it, so an obstruction there stands inside
the end-of-line keep-out of the pin's end, and the sign-off's routing check
counts each such pair (160 of them, all at inner ends of the notch's pins,
run H). Beside a pin, between the edge and its inner end, the engine's wires
stay obstructed: there a top wire can come end to end with one.

usage: engine_edge_shapes.py ENGINE.gds OUTLINE.def DEPTH OUT
"""
import re
import sys

import klayout.db as db

LAYERS = {"M4": 40, "M5": 50, "M6": 60}
OUTSIDE_LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35,
                  "M4": 40, "V4": 45, "M5": 50, "V5": 55, "M6": 60}
DRAWING = 0
PIN = 251
PIN_CLEARANCE = 0.05


def outline_of(def_file):
    text = open(def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+([^;]*);", text)
    if not units or not area:
        sys.exit(f"{def_file}: no UNITS or DIEAREA line")
    numbers = [int(n) for n in re.findall(r"-?\d+", area.group(1))]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) != 6:
        sys.exit(f"{def_file}: the outline has {len(points)} corners, an L has 6")
    return int(units.group(1)), points


def inner_ends(pins, points, dbu):
    """Boxes of PIN_CLEARANCE around the end of each pin that lies deeper in the L."""
    corners = [(x * dbu, y * dbu) for x, y in points]
    edges = list(zip(corners, corners[1:] + corners[:1]))

    def depth(x, y):
        best = None
        for (x1, y1), (x2, y2) in edges:
            if x1 == x2:
                along = min(max(y, min(y1, y2)), max(y1, y2))
                distance = ((x - x1) ** 2 + (y - along) ** 2) ** 0.5
            else:
                along = min(max(x, min(x1, x2)), max(x1, x2))
                distance = ((x - along) ** 2 + (y - y1) ** 2) ** 0.5
            best = distance if best is None else min(best, distance)
        return best

    clearance = round(PIN_CLEARANCE / dbu)
    zones = db.Region()
    for pin in pins.each():
        box = pin.bbox()
        if box.width() >= box.height():
            middle = (box.bottom + box.top) / 2 * dbu
            end = max((box.left, box.right), key=lambda x: depth(x * dbu, middle))
            zones.insert(db.Box(end - clearance, box.bottom - clearance, end + clearance, box.top + clearance))
        else:
            middle = (box.left + box.right) / 2 * dbu
            end = max((box.bottom, box.top), key=lambda y: depth(middle, y * dbu))
            zones.insert(db.Box(box.left - clearance, end - clearance, box.right + clearance, end + clearance))
    return zones


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, def_file, depth, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    units, points = outline_of(def_file)
    outline_points = [(round(x / units / dbu), round(y / units / dbu)) for x, y in points]
    outline = db.Region(db.Polygon([db.Point(x, y) for x, y in outline_points]))
    band = outline - outline.sized(-round(depth / dbu))
    def drawing_layer(name, number):
        drawing = layout.find_layer(number, DRAWING)
        if drawing is None:
            sys.exit(f"{gds}: no {name} drawing layer ({number}/{DRAWING})")
        return drawing

    def rectangles(region, name, where):
        """The region as boxes, which must be rectangles."""
        for polygon in region.merged().each():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                if piece.num_points() != 4 or piece.area() != box.area():
                    sys.exit(f"{gds}: a {name} shape {where} at {box} is not rectangular")
                yield box

    def line(name, left, bottom, right, top_edge):
        return f"{name} {left * dbu:.3f} {bottom * dbu:.3f} {right * dbu:.3f} {top_edge * dbu:.3f}"

    lines = []
    for name, number in LAYERS.items():
        metal = db.Region(top.begin_shapes_rec(drawing_layer(name, number))).merged()
        pin_layer = layout.find_layer(number, PIN)
        pins = db.Region(top.begin_shapes_rec(pin_layer)) if pin_layer is not None else db.Region()
        # a pin's own net continues inward from the pin: the top's wire to
        # the pin may touch it, so it is left out
        free = metal.not_interacting(pins)
        near_pins = inner_ends(pins, outline_points, dbu)
        for box in rectangles((free & band) - near_pins, name, "near the edge"):
            lines.append(line(name, box.left, box.bottom, box.right, box.top))
    inside = len(lines)
    grid = round(0.001 / dbu)
    for name, number in OUTSIDE_LAYERS.items():
        beyond = db.Region(top.begin_shapes_rec(drawing_layer(name, number))) - outline
        for box in rectangles(beyond, name, "outside the outline"):
            lines.append(line(name, (box.left // grid) * grid, (box.bottom // grid) * grid,
                              -((-box.right) // grid) * grid, -((-box.top) // grid) * grid))
    with open(out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"{inside} engine shapes within {depth} um of the edge, on no pin and over {PIN_CLEARANCE} um "
          f"from a pin's inner end, and {len(lines) - inside} outside the outline, written to {out}")


if __name__ == "__main__":
    main()
