#!/usr/bin/env python3
import argparse
import sys

from layout_files import Def, Failure, platform_lefs, read_lefs

SLVT = "_SL"


def count(path, masters):
    design = Def(path)
    cells = 0
    slvt = 0
    blocks = {}
    for name, master, _ in design.components:
        if master not in masters:
            raise Failure(f"no LEF for {master} ({name}) in {path}")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cells += 1
        if SLVT in master:
            slvt += 1
    if not cells:
        raise Failure(f"{path} has no cells")
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level, taps, fill and macros aside.")
    parser.add_argument("levels", nargs="+", metavar="MODULE=DEF", help="each level's final DEF, blocks first")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the platform's")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the cells")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(platform_lefs() + arguments.lef)
        hardened = set(read_lefs(arguments.lef))
        counted = {}
        for entry in arguments.levels:
            module, _, path = entry.partition("=")
            if not path:
                raise Failure(f"'{entry}' is not MODULE=DEF")
            counted[module] = count(path, masters) + (path,)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    total_cells = 0
    total_slvt = 0
    for module, (cells, slvt, blocks, path) in counted.items():
        percent = 100.0 * slvt / cells
        print(f"{module}: {slvt} SLVT of {cells} cells, {percent:.1f}% ({path})")
        if percent > arguments.limit:
            failures.append(f"{module} has {percent:.1f}% SLVT cells, over {arguments.limit:g}%")
        total_cells += cells
        total_slvt += slvt
        for block, copies in blocks.items():
            if block in counted:
                total_cells += copies * counted[block][0]
                total_slvt += copies * counted[block][1]
                print(f"  with {copies} copies of {block}")
            elif block in hardened:
                failures.append(f"{module} holds {block}, whose DEF is not given")
    if len(counted) > 1:
        print(f"all levels with their copies: {total_slvt} SLVT of {total_cells} cells, {100.0 * total_slvt / total_cells:.1f}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("SLVT share passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
