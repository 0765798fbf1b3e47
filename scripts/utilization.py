#!/usr/bin/env python3
import argparse
import sys

from layout_files import Def, Failure, platform_lefs, polygon_area, read_lefs


def main():
    parser = argparse.ArgumentParser(description="Utilization of the engine's L: cells, taps and macros over the L's area.")
    parser.add_argument("def_file", metavar="DEF", help="the engine's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the platform's")
    parser.add_argument("--target", type=float, default=47.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="points either side of the target")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(platform_lefs() + arguments.lef)
        design = Def(arguments.def_file)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = 0
    for name, master, location in design.components:
        if master not in masters:
            print(f"FAIL: no LEF for {master} ({name})")
            return 1
        if location is None:
            unplaced += 1
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind == "CORE SPACER":
            group = "fill"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind.startswith("BLOCK"):
            group = "macros"
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            print(f"FAIL: {master} ({name}) is of class {kind}, which the L does not hold")
            return 1
        areas[group] += width * height
        counts[group] += 1
    if unplaced:
        print(f"FAIL: {unplaced} components of {arguments.def_file} are not placed")
        return 1
    if len(design.outline) != 6:
        print(f"FAIL: the outline of {arguments.def_file} has {len(design.outline)} corners, an L has 6")
        return 1

    outline = polygon_area(design.outline)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    percent = 100.0 * used / outline
    print(f"engine L {outline:.1f} um2 ({arguments.def_file})")
    for group in ("cells", "taps", "macros", "fill"):
        print(f"  {group:7} {counts[group]:8d} {areas[group]:10.1f} um2")
    print(f"utilization over the L {percent:.2f}% (cells, taps and macros), target {arguments.target}% "
          f"within {arguments.tolerance} points")
    print(f"standard cells over the L less its macros {100.0 * areas['cells'] / (outline - areas['macros']):.2f}%")
    if abs(percent - arguments.target) > arguments.tolerance:
        print(f"FAIL: utilization {percent:.2f}% lies outside {arguments.target - arguments.tolerance:g} to "
              f"{arguments.target + arguments.tolerance:g}%")
        return 1
    print("utilization passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
