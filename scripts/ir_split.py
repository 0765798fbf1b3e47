#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

DROP = re.compile(r"^([0-9.]+) %")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# static drop of each supply net, in percent of the supply, from a sign-off report
def drops(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Failure(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = DROP.match(item.get("text", ""))
        if not value:
            raise Failure(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text', '')[:80]}'")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise Failure(f"{path}: the ir check gives no drop of any net")
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".def") and os.path.isfile(name) and sha256(name) != digest:
            raise Failure(f"{path} was made from another {name} than the one now built")
    return report.get("top", "?"), found


def main():
    parser = argparse.ArgumentParser(description="Holds the static IR drop of the top and the engine to their shares of the limit.")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--engine", required=True, help="sign-off folder of the engine")
    parser.add_argument("--top-limit", type=float, default=2.5, help="percent")
    parser.add_argument("--engine-limit", type=float, default=0.5, help="percent")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent")
    arguments = parser.parse_args()

    try:
        top_name, top = drops(arguments.top)
        engine_name, engine = drops(arguments.engine)
        if top_name == engine_name:
            raise Failure(f"both reports are of {top_name}")
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    print(f"{'net':6} {top_name + ' %':>12} {engine_name + ' %':>14} {'sum %':>8}")
    for net in sorted(set(top) | set(engine)):
        if net not in top or net not in engine:
            failures.append(f"{net} has a drop at one level only")
            continue
        total = top[net] + engine[net]
        print(f"{net:6} {top[net]:12.3f} {engine[net]:14.3f} {total:8.3f}")
        if top[net] > arguments.top_limit:
            failures.append(f"{net} drops {top[net]:.3f}% in {top_name}, over {arguments.top_limit:g}%")
        if engine[net] > arguments.engine_limit:
            failures.append(f"{net} drops {engine[net]:.3f}% in {engine_name}, over {arguments.engine_limit:g}%")
        if total > arguments.total_limit:
            failures.append(f"{net} drops {total:.3f}% in both levels together, over {arguments.total_limit:g}%")
    print(f"limits: {top_name} {arguments.top_limit:g}%, {engine_name} {arguments.engine_limit:g}%, "
          f"together {arguments.total_limit:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("IR split passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
