#!/usr/bin/env python3
import argparse
import sys

from layout_files import Def, Failure, box, read_lefs

# facing edges must share more than this to form a channel
OVERLAP_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description="Widths of the channels between the engines placed in the top.")
    parser.add_argument("def_file", metavar="DEF", help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the engine's LEF")
    parser.add_argument("--block", default="rxe_engine")
    parser.add_argument("--limit", type=float, default=12.0, help="um")
    arguments = parser.parse_args()

    try:
        masters = read_lefs([arguments.lef])
        if arguments.block not in masters:
            raise Failure(f"{arguments.lef} has no macro {arguments.block}")
        design = Def(arguments.def_file)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    size = masters[arguments.block]["size"]
    engines = []
    failures = []
    for name, master, location in design.components:
        if master != arguments.block:
            continue
        if location is None:
            failures.append(f"{name} is not placed")
            continue
        engines.append((name.replace("\\", ""), box(size, location)))
    if len(engines) < 2:
        print(f"FAIL: {arguments.def_file} holds {len(engines)} placed {arguments.block}")
        return 1
    print(f"{len(engines)} {arguments.block} of {size[0]:.2f} x {size[1]:.2f} um in {arguments.def_file}")

    # nearest neighbour to the east and to the north of each engine
    widths = []
    for name, (x1, y1, x2, y2) in engines:
        for other, (u1, v1, u2, v2) in engines:
            if other == name:
                continue
            if min(x2, u2) - max(x1, u1) > 0.001 and min(y2, v2) - max(y1, v1) > 0.001:
                if name < other:
                    failures.append(f"{name} overlaps {other}")
        east = [(u1 - x2, other) for other, (u1, v1, u2, v2) in engines
                if u1 >= x2 - 0.001 and min(y2, v2) - max(y1, v1) > OVERLAP_UM]
        north = [(v1 - y2, other) for other, (u1, v1, u2, v2) in engines
                 if v1 >= y2 - 0.001 and min(x2, u2) - max(x1, u1) > OVERLAP_UM]
        for direction, found in (("east", east), ("north", north)):
            if not found:
                continue
            gap, other = min(found)
            widths.append(gap)
            print(f"  {name} to {other} ({direction}): {gap:.3f} um")
            if gap > arguments.limit + 0.0005:
                failures.append(f"the channel from {name} to {other} is {gap:.3f} um, over {arguments.limit:g} um")
    if not widths:
        failures.append("no two engines face each other")
    else:
        print(f"channels between engines: {min(widths):.3f} to {max(widths):.3f} um, limit {arguments.limit:g} um")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("channel widths passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
