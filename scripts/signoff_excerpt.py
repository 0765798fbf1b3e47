#!/usr/bin/env python3
"""Print an excerpt of sign-off reports for the run records.

For each report.json named on the command line, prints the verdict line and
the items of the chosen checks (default: slack, ir, power, equiv, rtl,
frozen, goals), one line each, as "NAME CHECK:ITEM STATUS TEXT". A check
that a report does not hold is printed as "absent", so that an excerpt
says what it left out; a report that cannot be read stops the script with
an error.

    python3 scripts/signoff_excerpt.py build/signoff/rxe_top_eco1/report.json ...
    python3 scripts/signoff_excerpt.py --checks slack,equiv REPORT...
"""
import argparse
import json
import os
import sys

DEFAULT_CHECKS = "slack,ir,power,equiv,rtl,frozen,goals"


def excerpt(path, checks):
    with open(path) as handle:
        report = json.load(handle)
    name = report["name"]
    lines = [f"{name} verdict {report['verdict']}"]
    for check in checks:
        entry = report["checks"].get(check)
        if entry is None:
            lines.append(f"{name} {check} absent from the report")
            continue
        items = entry.get("items") or []
        if not items:
            reason = entry.get("text") or entry.get("reason") or ""
            lines.append(f"{name} {check} {entry['status']} {reason}".rstrip())
        for item in items:
            lines.append(f"{name} {check}:{item['name']} {item['status']} {item['text']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--checks", default=DEFAULT_CHECKS)
    args = parser.parse_args()
    checks = [c for c in args.checks.split(",") if c]
    out = []
    for path in args.reports:
        if not os.path.isfile(path):
            sys.exit(f"signoff_excerpt: no report {path}")
        try:
            out.extend(excerpt(path, checks))
        except (KeyError, ValueError, TypeError) as error:
            sys.exit(f"signoff_excerpt: {path} cannot be read: {error!r}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
