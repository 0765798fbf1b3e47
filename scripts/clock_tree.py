#!/usr/bin/env python3
import argparse
import os
import re
import sys

from sta_runs import Failure, check_inputs, kit_liberty, pairs, run_sessions, session_env

RESULT = re.compile(r"^(\S+) (\S+) (\S+) count (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$")
GROUPS = {"own_registers": "registers", "own_memories": "SRAMs", "block_registers": "block registers",
          "block_memories": "block SRAMs", "all": "all sinks"}


def main():
    parser = argparse.ArgumentParser(description="Reports clock insertion delay and skew at every register and SRAM.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's final netlist, then its blocks'")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=SPEF")
    parser.add_argument("--sdc", required=True, help="the functional mode's constraints")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--clocks", default="clk_core,clk_ring", help="clocks that must reach registers")
    parser.add_argument("--max-skew", type=float, help="limit in ps over the level's own registers and SRAMs")
    parser.add_argument("--max-insertion", type=float, help="limit in ps on the latest sink of a clock")
    parser.add_argument("--max-mean-offset", type=float,
                        help="limit in ps between the mean arrivals at the blocks' registers and the level's own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    try:
        blocks = pairs(arguments.block)
        check_inputs(arguments.netlist + [arguments.spef, arguments.sdc] + [path for _, path in blocks])
        os.makedirs(arguments.work, exist_ok=True)
        sessions = {}
        for corner in arguments.corners.split(","):
            liberty = kit_liberty(corner, os.path.join(arguments.work, corner))
            stem = os.path.join(os.path.abspath(arguments.work), f"clocks_{corner}")
            env = session_env(arguments.top, arguments.netlist, arguments.spef, blocks, [arguments.sdc], "func", corner,
                              liberty, stem + ".rpt")
            sessions[corner] = (env, stem + ".log")
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    outcome = run_sessions(script, sessions, arguments.jobs, arguments.timeout)
    failures = []
    print(f"clock arrival at the clock pins of {arguments.top}, late, in ps")
    print(f"{'corner':6} {'clock':9} {'sinks':16} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
    for corner in sessions:
        results, error = outcome[corner]
        if error:
            failures.append(f"{corner}: {error}")
            continue
        clocks = set()
        means = {}
        order = list(GROUPS)
        results.sort(key=lambda line: (line.split()[1], order.index(line.split()[2]) if line.split()[2] in order else len(order)))
        for line in results:
            match = RESULT.match(line)
            if not match:
                failures.append(f"{corner}: cannot read '{line}'")
                continue
            _, clock, group, count, low, mean, high, skew = match.groups()
            clocks.add(clock)
            print(f"{corner:6} {clock:9} {GROUPS.get(group, group):16} {int(count):6d} {float(low):7.1f} "
                  f"{float(mean):7.1f} {float(high):7.1f} {float(skew):6.1f}")
            means[(clock, group)] = float(mean)
            own = group in ("own_registers", "own_memories")
            if own and arguments.max_skew is not None and float(skew) > arguments.max_skew:
                failures.append(f"{clock} at {corner}: skew of the {GROUPS[group]} {float(skew):.1f} ps, "
                                f"over {arguments.max_skew} ps")
            if group != "all":
                continue
            if arguments.max_insertion is not None and float(high) > arguments.max_insertion:
                failures.append(f"{clock} at {corner}: insertion {float(high):.1f} ps, over {arguments.max_insertion} ps")
        for clock in arguments.clocks.split(","):
            if arguments.max_mean_offset is not None:
                if (clock, "own_registers") not in means or (clock, "block_registers") not in means:
                    failures.append(f"{corner}: {clock} lacks the level's or the blocks' registers for the mean offset")
                else:
                    offset = means[(clock, "block_registers")] - means[(clock, "own_registers")]
                    print(f"{corner:6} {clock:9} blocks' registers against own: {offset:+.1f} ps")
                    if abs(offset) > arguments.max_mean_offset:
                        failures.append(f"{clock} at {corner}: blocks' registers {offset:+.1f} ps off the level's own, "
                                        f"over {arguments.max_mean_offset} ps")
            if clock not in clocks:
                failures.append(f"{corner}: {clock} reaches no register")
    if arguments.max_skew is None or arguments.max_insertion is None:
        failures.append("no skew or insertion limit given")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("clock tree report complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
