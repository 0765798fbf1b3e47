#!/usr/bin/env python3
import argparse
import os
import re
import sys

from sta_runs import Failure, check_inputs, kit_liberty, pairs, run_sessions, session_env

RESULT = re.compile(r"^(\S+) (\S+) (setup|hold|setup_across|hold_across) wns (\S+) tns (\S+) failing (\S+) from (\S*) to (\S*)$")


def main():
    parser = argparse.ArgumentParser(description="Times the top flat, with every block instance's own netlist and parasitics.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's final netlist, then the blocks'")
    parser.add_argument("--spef", required=True, help="the top's parasitics")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=SPEF", help="a block and its parasitics")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC", help="a mode and its constraints")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    try:
        blocks = pairs(arguments.block)
        modes = pairs(arguments.mode)
        check_inputs(arguments.netlist + [arguments.spef] + [path for _, path in blocks] + [path for _, path in modes])
        os.makedirs(arguments.work, exist_ok=True)
        sessions = {}
        for corner in arguments.corners.split(","):
            liberty = kit_liberty(corner, os.path.join(arguments.work, corner))
            for mode, sdc in modes:
                stem = os.path.join(os.path.abspath(arguments.work), f"{mode}_{corner}")
                env = session_env(arguments.top, arguments.netlist, arguments.spef, blocks, [sdc], mode, corner,
                                  liberty, stem + ".rpt")
                sessions[(mode, corner)] = (env, stem + ".log")
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    outcome = run_sessions(script, sessions, arguments.jobs, arguments.timeout)
    failures = []
    print(f"flat timing of {arguments.top}" + "".join(f", {block} from {path}" for block, path in blocks))
    print(f"{'mode':6} {'corner':6} {'check':12} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}  worst path")
    for key in sessions:
        results, error = outcome[key]
        if error:
            failures.append(f"{key[0]} at {key[1]}: {error}")
            continue
        seen = set()
        for line in results:
            match = RESULT.match(line)
            if not match:
                failures.append(f"{key[0]} at {key[1]}: cannot read '{line}'")
                continue
            mode, corner, check, worst, total, failing, start, end = match.groups()
            seen.add(check)
            print(f"{mode:6} {corner:6} {check.replace('_', ' '):12} {float(worst):9.1f} {total:>11} {failing:>8}  {start} -> {end}")
            if float(worst) < 0:
                count = f", {failing} endpoints" if failing != "-" else ""
                failures.append(f"{mode} {check.replace('_', ' ')} at {corner}: {float(worst):.1f} ps{count}, "
                                f"worst {start} -> {end}")
        expected = {"setup", "hold"} | ({"setup_across", "hold_across"} if blocks else set())
        if seen != expected:
            failures.append(f"{key[0]} at {key[1]}: the session reported {', '.join(sorted(seen)) or 'nothing'}")
    print(f"paths in {os.path.abspath(arguments.work)}/MODE_CORNER.rpt")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("flat timing passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
