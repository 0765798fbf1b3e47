#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROW_PAIR_UM = 0.54
MACRO_ORIENTS = {"N", "FN"}
REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB)")
FIRST_STAGE = re.compile(r"first_stage")


class Lef:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.outputs = {}
        self.obs_m1 = {}

    def read(self, path):
        macro = pin = None
        in_obs = False
        layer = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.outputs[macro] = set()
                    self.obs_m1[macro] = []
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not in_obs:
                    self.kind[macro] = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "LAYER" and in_obs:
                    layer = words[1]
                elif words[0] == "RECT" and in_obs and layer == "M1":
                    self.obs_m1[macro].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END":
                    if len(words) > 1 and words[1] == pin:
                        pin = None
                    elif len(words) > 1 and words[1] == macro:
                        macro = None
                        in_obs = False
                    elif in_obs and len(words) == 1 and pin is None:
                        in_obs = False


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        area = re.search(r"DIEAREA\s+([^;]*);", text)
        if not units or not area:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        numbers = [int(value) for value in re.findall(r"-?\d+", area.group(1))]
        self.outline = [(numbers[i] / self.dbu, numbers[i + 1] / self.dbu) for i in range(0, len(numbers), 2)]
        if len(self.outline) == 2:
            (x1, y1), (x2, y2) = self.outline
            self.outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * max(step_x, 1)) / self.dbu, y / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        section = self.section(text, "PINS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match or "+ SPECIAL" in statement:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not layer or not place:
                self.pins[match.group(1)] = None
                continue
            corners = [transform(int(layer.group(2)), int(layer.group(3)), place.group(4)),
                       transform(int(layer.group(4)), int(layer.group(5)), place.group(4))]
            x, y = int(place.group(2)), int(place.group(3))
            box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
            self.pins[match.group(1)] = (layer.group(1), tuple(value / self.dbu for value in box))
        self.nets = {}
        self.wire_layers = set()
        section = self.section(text, "NETS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            head = statement.split("+")[0]
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                self.wire_layers.add(layer)
        self.scanchains = "SCANCHAINS" in text

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def area(outline):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))) / 2


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


class Checker:
    def __init__(self, lef):
        self.lef = lef
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def box(self, design, name):
        master, location = design.components[name]
        if master not in self.lef.size:
            raise KeyError(f"no LEF for {master}")
        width, height = self.lef.size[master]
        if location is None:
            return None
        x, y, orient = location
        if orient in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return (x, y, x + width, y + height)

    def l_shape(self, design, label):
        outline = design.outline
        xs = [x for x, _ in outline]
        ys = [y for _, y in outline]
        if len(outline) != 6:
            self.fail(f"{label}: the outline has {len(outline)} corners, an L has 6")
            return None
        inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
        if len(inner) != 1:
            self.fail(f"{label}: the outline has no single inner corner")
            return None
        return max(xs), max(ys), inner[0][0], inner[0][1]

    def utilization(self, design, target, tolerance):
        used = 0.0
        for name in design.components:
            master = design.components[name][0]
            if master not in self.lef.size:
                self.fail(f"utilization: no LEF size for {master}")
                return
            width, height = self.lef.size[master]
            used += width * height
        percent = 100.0 * used / area(design.outline)
        self.notes.append(f"engine utilization over the L {percent:.1f}%")
        if abs(percent - target) > tolerance:
            self.fail(f"utilization: {percent:.1f}% over the L, target {target}% +-{tolerance}")

    def keep_out(self, design, halo, label, blocks):
        if halo is None or halo[0] <= 0 or halo[1] <= 0:
            self.fail(f"keep-out: the {label} flow sets no halo around its macros")
            return
        for name, box in blocks:
            grown = grow(box, halo[0] - 0.001, halo[1] - 0.001)
            for row in design.rows:
                if overlaps(grown, (row[0], row[1], row[2], row[1] + 0.27)):
                    self.fail(f"keep-out: a row at y {row[1]:.3f} runs within {halo[0]} x {halo[1]} um of {name}")
                    break
            for other, (master, location) in design.components.items():
                if other == name or location is None or self.lef.kind.get(master) != "CORE":
                    continue
                if overlaps(grown, self.box(design, other)):
                    self.fail(f"keep-out: {other} stands within the halo of {name}")
                    break

    def engine_pins(self, design, shape):
        width, height, notch_x, notch_y = shape
        reach = 0.5
        for name, pin in design.pins.items():
            if pin is None:
                self.fail(f"pins: {name} is not placed")
                continue
            layer, (x1, y1, x2, y2) = pin
            port = re.sub(r"\[\d+\]$", "", name)
            if port.startswith("desc"):
                side = "the notch's vertical edge"
                good = x2 <= notch_x + 0.001 and x2 >= notch_x - reach and y1 >= notch_y - 0.001
            elif port.startswith(("cmd_", "evt_")):
                side = "the notch's horizontal edge"
                good = y2 <= notch_y + 0.001 and y2 >= notch_y - reach and x1 >= notch_x - 0.001
            elif port.startswith(("ring_", "scan_")) or port == "clk_ring":
                side = "the west edge"
                good = x1 <= reach
            elif port == "clk_core":
                side = "a notch edge"
                good = (abs(x2 - notch_x) <= reach and y1 >= notch_y) or (abs(y2 - notch_y) <= reach and x1 >= notch_x)
            else:
                continue
            if not good:
                self.fail(f"pins: {name} at ({x1:.3f}, {y1:.3f}) is not on {side}")

    def top_pins(self, design):
        xs = [x for x, _ in design.outline]
        ys = [y for _, y in design.outline]
        reach = 0.5
        edges = {"west": lambda b: b[0] <= min(xs) + reach, "east": lambda b: b[2] >= max(xs) - reach,
                 "north": lambda b: b[3] >= max(ys) - reach}
        for name, pin in design.pins.items():
            if pin is None:
                self.fail(f"top pins: {name} is not placed")
                continue
            if name.startswith("desc"):
                side = "west"
            elif name.startswith("cmd"):
                side = "east"
            else:
                side = "north"
            if not edges[side](pin[1]):
                self.fail(f"top pins: {name} is not on the {side} edge")

    def macro_orientation(self, design):
        for name, (master, location) in design.components.items():
            if self.lef.kind.get(master) == "BLOCK" and location and location[2] not in MACRO_ORIENTS:
                self.fail(f"orientation: macro {name} stands {location[2]}, only N (R0) and FN (MY) are allowed")

    def rows_in_pairs(self, shape, dbu):
        width, height, notch_x, notch_y = shape
        pair = round(ROW_PAIR_UM * dbu)
        for label, value in (("engine height", height), ("notch height", height - notch_y)):
            if round(value * dbu) % pair:
                self.fail(f"row pairs: the {label} {value:.3f} um is not a whole number of {ROW_PAIR_UM} um row pairs")

    def channels(self, design, limit):
        engines = [(name, self.box(design, name)) for name, (master, _) in design.components.items()
                   if master == "rxe_engine"]
        if not engines:
            self.fail("channels: the top has no rxe_engine")
            return
        widest = 0.0
        for name, box in engines:
            right = [other[0] - box[2] for _, other in engines if other[0] >= box[2] - 0.001 and other[1] < box[3] and box[1] < other[3]]
            above = [other[1] - box[3] for _, other in engines if other[1] >= box[3] - 0.001 and other[0] < box[2] and box[0] < other[2]]
            for gap in ([min(right)] if right else []) + ([min(above)] if above else []):
                widest = max(widest, gap)
                if gap > limit:
                    self.fail(f"channels: {gap:.3f} um beside {name}, over {limit} um")
            for other_name, other in engines:
                if other_name != name and overlaps(box, other):
                    self.fail(f"channels: {name} overlaps {other_name}")
        self.notes.append(f"widest channel between engines {widest:.3f} um")

    def routing_layers(self, flow_dir, limit, label, design):
        found = []
        for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
            with open(path) as handle:
                for match in re.finditer(r"set_routing_layers\s+(.*)", handle.read()):
                    found += [int(top) for top in re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", match.group(1))]
        if not found:
            self.fail(f"layers: no set_routing_layers in {flow_dir}")
        elif max(found) > limit:
            self.fail(f"layers: the {label} flow routes up to M{max(found)}, over M{limit}")
        used = [layer_number(layer) for layer in design.wire_layers] + \
               [layer_number(pin[0]) for pin in design.pins.values() if pin]
        used = [number for number in used if number is not None]
        if used and max(used) > limit:
            self.fail(f"layers: the {label} DEF has signal wires or pins on M{max(used)}, over M{limit}")

    def scan_chains(self, design, label):
        driver = {}
        net_of = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                net_of[(owner, pin)] = net
                if owner == "PIN":
                    if pin.startswith("scan_in") or pin.startswith("clk"):
                        driver[net] = ("PIN", pin)
                elif owner in design.components and pin in self.lef.outputs.get(design.components[owner][0], ()):
                    driver[net] = (owner, pin)

        def source(owner, pin, through):
            for _ in range(200):
                net = net_of.get((owner, pin))
                if net is None or net not in driver:
                    return None
                owner, pin = driver[net]
                if owner == "PIN":
                    return owner, pin
                master = design.components[owner][0]
                if REPEATERS.match(master) or (through and master.startswith(through)):
                    pin = "CLK" if master.startswith("ICG") else "A"
                    continue
                return owner, pin
            return None

        flops = [name for name, (master, _) in design.components.items() if master.startswith("SDF")]
        engines = [name for name, (master, _) in design.components.items() if master == "rxe_engine"]
        if not flops:
            self.fail(f"scan: the {label} DEF has no scan flops")
            return
        domain = {}
        for flop in flops:
            clock = source(flop, "CLK", "ICG")
            if clock is None or clock[0] != "PIN":
                self.fail(f"scan: the clock of {flop} does not trace to a port")
                return
            domain[flop] = clock[1]
        successor = {}
        for flop in flops:
            before = source(flop, "SI", "")
            if before is None:
                self.fail(f"scan: {flop} has no scan input, the {label} chains are not stitched")
                return
            successor[before] = (flop, "SI")
        for engine in engines:
            for chain in range(8):
                before = source(engine, f"scan_in[{chain}]", "")
                if before is not None:
                    successor[before] = (engine, f"scan_in[{chain}]")
        outputs = {}
        for name in design.pins:
            match = re.fullmatch(r"scan_out\[(\d+)\]", name)
            if match:
                outputs[int(match.group(1))] = source("PIN", name, "")
        seen = set()
        for name in sorted(design.pins):
            match = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if not match:
                continue
            chain = int(match.group(1))
            step = ("PIN", name)
            domains = set()
            count = 0
            last = step
            while step in successor:
                owner, pin = successor[step]
                visit = owner if owner in domain else (owner, pin)
                if visit in seen:
                    self.fail(f"scan: chain {chain} loops at {owner}")
                    break
                seen.add(visit)
                if owner in domain:
                    domains.add(domain[owner])
                    step = (owner, "QN")
                else:
                    index = int(re.search(r"\d+", pin).group())
                    if index != chain:
                        self.fail(f"scan: chain {chain} enters {owner} on chain {index}")
                    if FIRST_STAGE.search(last[0]):
                        self.fail(f"scan: chain {chain} leaves the synchronizer stage {last[0]} for {owner}")
                    step = (owner, f"scan_out[{index}]")
                count += 1
                last = step
            if FIRST_STAGE.search(last[0]):
                self.fail(f"scan: chain {chain} ends on the synchronizer stage {last[0]}")
            if len(domains) > 1:
                self.fail(f"scan: chain {chain} mixes the clocks {', '.join(sorted(domains))}")
            end = outputs.get(chain)
            if end is None or end != last:
                self.fail(f"scan: chain {chain} does not end at scan_out[{chain}]")
            self.notes.append(f"{label} chain {chain}: {count} elements on {', '.join(sorted(domains)) or 'no flop'}")
        missing = [flop for flop in flops if flop not in seen]
        if missing:
            self.fail(f"scan: {len(missing)} {label} scan flops lie on no chain from a scan_in port, first {missing[0]}")


def flow_halo(flow_dir, script, pattern):
    path = os.path.join(flow_dir, script)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        match = re.search(pattern, handle.read())
    if not match:
        return None
    values = [float(value) for value in match.groups()]
    return (values[0], values[-1])


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed engine, and the top when given, to the floorplan and scan targets.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""what each check reads:
  utilization  engine DEF components and outline, LEF sizes of their masters
  keep-out     DEF rows and cells against each macro grown by the halo that
               flow/engine/4_taps.tcl and flow/top/1_floorplan.tcl set; at the
               top the L comes from the engine LEF's M1 obstruction
  pins         engine DEF pins against its L outline, top DEF pins against the die
  orientation  engine DEF components of CLASS BLOCK masters
  channels     top DEF rxe_engine places and the engine LEF size
  layers       set_routing_layers in flow/engine and flow/top, DEF wires and pins
  row pairs    engine DEF outline
  scan         DEF nets from scan_in[n] through SI and QN (and repeaters) to
               scan_out[n], clock pins traced to their port; no chain ends on,
               or enters an engine from, a synchronizer's first stage""")
    parser.add_argument("engine_def", help="placed DEF of rxe_engine")
    parser.add_argument("--top", help="placed DEF of rxe_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the platform's, such as the engine's view")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--utilization", type=float, default=47.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--channel", type=float, default=12.0)
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lef_files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + arguments.lef
    if len(lef_files) == len(arguments.lef):
        print(f"FAIL: no platform LEF under {platform}")
        return 1
    lef = Lef()
    checker = Checker(lef)
    try:
        for path in lef_files:
            lef.read(path)
        engine = Def(arguments.engine_def)
        top = Def(arguments.top) if arguments.top else None
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    try:
        shape = checker.l_shape(engine, "engine")
        if shape:
            checker.rows_in_pairs(shape, engine.dbu)
            checker.engine_pins(engine, shape)
        checker.utilization(engine, arguments.utilization, arguments.tolerance)
        macros = [(name, checker.box(engine, name)) for name, (master, location) in engine.components.items()
                  if lef.kind.get(master) == "BLOCK" and location]
        halo = flow_halo(os.path.join(arguments.flow, "engine"), "4_taps.tcl",
                         r"-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)")
        checker.keep_out(engine, halo, "engine", macros)
        checker.macro_orientation(engine)
        checker.routing_layers(os.path.join(arguments.flow, "engine"), 6, "engine", engine)
        checker.scan_chains(engine, "engine")
        if top:
            checker.top_pins(top)
            checker.channels(top, arguments.channel)
            blocks = []
            for name, (master, location) in top.components.items():
                if master != "rxe_engine" or not location:
                    continue
                x, y, orient = location
                width, height = lef.size[master]
                for x1, y1, x2, y2 in lef.obs_m1.get(master, []):
                    if orient in {"FN", "S"}:
                        x1, x2 = width - x2, width - x1
                    if orient in {"FS", "S"}:
                        y1, y2 = height - y2, height - y1
                    blocks.append((name, (x + x1, y + y1, x + x2, y + y2)))
            if not blocks:
                checker.fail("keep-out: the engine's LEF gives no M1 obstruction for its L")
            top_halo = flow_halo(os.path.join(arguments.flow, "top"), "1_floorplan.tcl",
                                 r"set halo \[expr \{round\(([\d.]+) \* \$dbu\)\}\]")
            checker.keep_out(top, top_halo, "top", blocks)
            checker.routing_layers(os.path.join(arguments.flow, "top"), 7, "top", top)
            checker.scan_chains(top, "top")
    except (KeyError, ValueError) as error:
        checker.fail(f"could not run: {error}")

    for note in checker.notes:
        print(note)
    for failure in checker.failures:
        print(f"FAIL: {failure}")
    if checker.failures:
        print(f"{len(checker.failures)} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
