#!/usr/bin/env python3
import argparse
import random
from collections import deque

CLOCK_MHZ = 850
ADMIT_SPACING = 4
BARRED_SPACING = 5
PORTS = 2


def throughput(engines, window, credits, loop, run, cycles, seed):
    rng = random.Random(seed)

    # the loop is split about evenly between the way to the engine buffer and the way
    # back, with one cycle between arrival and admission
    forward = (loop - 1) // 2
    back = loop - 1 - forward

    windows = [deque() for _ in range(PORTS)]
    run_engine = [0] * PORTS
    run_left = [0] * PORTS
    credit = [[credits] * engines for _ in range(PORTS)]
    buffers = [[deque() for _ in range(PORTS)] for _ in range(engines)]
    last_admit = [-ADMIT_SPACING] * engines
    last_port = [0] * engines
    returns = {}
    warmup = cycles // 10
    admitted = 0

    for t in range(cycles):
        # credits back
        for port, engine in returns.pop(t, ()):
            credit[port][engine] += 1

        # admission
        for engine in range(engines):
            gap = t - last_admit[engine]
            if gap < ADMIT_SPACING or gap == BARRED_SPACING:
                continue
            for turn in (1, 2):
                port = (last_port[engine] + turn) % PORTS
                buffer = buffers[engine][port]
                if buffer and buffer[0] < t:
                    buffer.popleft()
                    last_admit[engine] = t
                    last_port[engine] = port
                    returns.setdefault(t + back, []).append((port, engine))
                    if t >= warmup:
                        admitted += 1
                    break

        # dispatch oldest eligible entry
        for port in range(PORTS):
            seen = set()
            for index, engine in enumerate(windows[port]):
                if engine in seen:
                    continue
                if credit[port][engine] > 0:
                    credit[port][engine] -= 1
                    buffers[engine][port].append(t + forward)
                    assert len(buffers[engine][port]) <= credits
                    del windows[port][index]
                    break
                seen.add(engine)

        # saturated source, one descriptor a cycle
        for port in range(PORTS):
            if len(windows[port]) < window:
                if run_left[port] == 0:
                    run_engine[port] = rng.randrange(engines)
                    run_left[port] = run
                run_left[port] -= 1
                windows[port].append(run_engine[port])

    return admitted * CLOCK_MHZ / (cycles - warmup)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cases = []
    for loop in (10, 12, 14):
        for run in (1, 2, 3):
            cases.append((8, 8, 4, loop, run))
    for loop in (10, 14):
        for run in (1, 2, 3):
            cases.append((8, 4, 3, loop, run))
    for engines in (7, 6):
        for loop in (10, 14):
            for run in (1, 3):
                cases.append((engines, 8, 4, loop, run))
    for run in (1, 3):
        cases.append((6, 16, 8, 12, run))

    print("engines  window  credits  loop  run  Mseg/s  raw Mseg/s")
    for engines, window, credits, loop, run in cases:
        rate = throughput(engines, window, credits, loop, run, args.cycles, args.seed)
        raw = engines * CLOCK_MHZ / ADMIT_SPACING
        print(f"{engines:7d}  {window:6d}  {credits:7d}  {loop:4d}  {run:3d}  {rate:6.0f}  {raw:10.0f}")


if __name__ == "__main__":
    main()
