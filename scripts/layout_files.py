import glob
import os
import re


class Failure(Exception):
    pass


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms/asap7")
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        raise Failure(f"no LEF under {platform}/lef")
    return files


# class and size of each macro, which come ahead of its pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        definitions = False
        try:
            with open(path) as lines:
                for line in lines:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                        definitions = words[0] != "END"
                    elif definitions:
                        continue
                    elif words[0] == "MACRO":
                        macro = words[1]
                        masters[macro] = {"class": None, "size": None}
                    elif macro is None:
                        continue
                    elif words[0] in ("PIN", "OBS", "END"):
                        macro = None
                    elif words[0] == "CLASS":
                        masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE":
                        masters[macro]["size"] = (float(words[1]), float(words[3]))
        except (OSError, IndexError, ValueError) as error:
            raise Failure(f"cannot read {path}: {error}")
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise Failure(f"LEF macro {name} has no CLASS or SIZE ahead of its pins")
    return masters


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.outline = None
        self.components = []
        self.read()

    def read(self):
        section = None
        statement = ""
        try:
            with open(self.path) as lines:
                for line in lines:
                    if section is None:
                        words = line.split()
                        if not words:
                            continue
                        if words[0] == "UNITS":
                            self.dbu = int(words[3])
                        elif words[0] == "DIEAREA":
                            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                            self.outline = [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
                        elif words[0] == "COMPONENTS":
                            section = "COMPONENTS"
                        continue
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line
                    if ";" not in line:
                        continue
                    self.component(statement)
                    statement = ""
        except OSError as error:
            raise Failure(f"cannot read {self.path}: {error}")
        if self.dbu is None or self.outline is None:
            raise Failure(f"{self.path}: no UNITS or DIEAREA")
        if section is None:
            raise Failure(f"{self.path}: no COMPONENTS")
        if len(self.outline) == 2:
            (x1, y1), (x2, y2) = self.outline
            self.outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.outline = [(x / self.dbu, y / self.dbu) for x, y in self.outline]

    def component(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Failure(f"{self.path}: cannot read the component '{statement.strip()[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
        self.components.append((match.group(1), match.group(2), location))


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def box(size, location):
    width, height = size
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)
