#!/usr/bin/env python3
"""Hold the functional ECO's summary to its targets: no start cell moved, no router
violation or antenna fault, and no negative slack in either mode."""
import argparse
import re
import sys

REQUIRED = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted",
            "router_drc_violations", "antenna_faults", "func_setup_slow", "func_hold_fast",
            "shift_hold_fast"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--max-added", type=int, required=True)
    args = parser.parse_args()

    figures = {}
    with open(args.summary) as summary:
        for line in summary:
            key, _, value = line.rstrip("\n").partition("\t")
            figures[key] = value
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        sys.exit(f"eco check: {args.summary} lacks {', '.join(missing)}")

    def number(key):
        found = re.match(r"-?\d+(\.\d+)?$", figures[key])
        if not found:
            sys.exit(f"eco check: {key} reads '{figures[key]}', not a number")
        return float(figures[key])

    failures = []
    if number("cells_moved") != 0:
        failures.append(f"{figures['cells_moved']} start cells moved")
    if number("cells_added") > args.max_added:
        failures.append(f"{figures['cells_added']} cells added, at most {args.max_added}")
    for key in ("router_drc_violations", "antenna_faults"):
        if number(key) != 0:
            failures.append(f"{key} {figures[key]}")
    for key in ("func_setup_slow", "func_hold_fast", "shift_hold_fast"):
        if number(key) < 0:
            failures.append(f"{key} {figures[key]} ps")

    for key in REQUIRED:
        print(f"{key} {figures[key]}")
    for failure in failures:
        print(f"eco check: {failure}")
    if failures:
        sys.exit(1)
    print("ECO CHECK PASS")


if __name__ == "__main__":
    main()
