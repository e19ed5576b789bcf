#!/usr/bin/env python3
"""Fail on what the routed flow must not leave behind, unless signoff/pending lists it."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def count_line(text, name, failures):
    found = re.findall(rf"^{name} (-?[0-9.]+)$", text, re.M)
    if not found:
        failures.append(f"no '{name}' line in the final stage log")
        return None
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="final stage log")
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports")
    parser.add_argument("--stage-logs", nargs="+", required=True, help="every stage log, for constraint warnings")
    parser.add_argument("--macros", type=int, required=True, help="macro count of the design")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = Path(args.log).read_text()
    allowed = pending_keys(args.pending)
    failures = []

    def judge(key, bad, message):
        print(f"{key} {message}")
        if bad and key not in allowed:
            failures.append(f"{key}: {message}, and signoff/pending has no row {key}")

    # SLACK
    for kind, key in (("max", "flow_setup_slack"), ("min", "flow_hold_slack")):
        slack = count_line(text, f"worst slack {kind}", failures)
        if slack is not None:
            judge(key, slack < 0, f"{slack} ps")

    # ROUTER DRC
    markers = 0
    for report in args.drc:
        markers += len(re.findall(r"^\s*violation type", Path(report).read_text(), re.M | re.I))
    judge("flow_router_drc", markers > 0, f"{markers} markers")

    # WIRES AND SUPPLIES
    for key in ("flow_unrouted_nets", "flow_open_supply_pins", "flow_illegal_macros"):
        value = count_line(text, key, failures)
        if value is not None:
            judge(key, value > 0, f"{int(value)}")
    macros = count_line(text, "flow_macros", failures)
    if macros is not None:
        judge("flow_macros", int(macros) != args.macros, f"{int(macros)} of {args.macros}")
    for supply in SUPPLIES:
        connected = re.search(rf"All shapes on net {supply} are connected", text)
        judge(f"flow_grid_{supply.lower()}", not connected, "connected" if connected else "not shown connected")

    # CONSTRAINTS
    for mode in MODES:
        block = re.search(rf"^constraint check {mode} begin$(.*?)^constraint check {mode} end$", text, re.M | re.S)
        if not block:
            failures.append(f"no constraint check of mode {mode} in the final stage log")
            continue
        warnings = [line for line in block.group(1).splitlines() if line.strip().startswith(("Warning", "[WARNING"))]
        judge(f"flow_unconstrained_{mode}", bool(warnings), "; ".join(warnings) if warnings else "none")
    unmatched = []
    for log in args.stage_logs:
        for line in Path(log).read_text().splitlines():
            if re.search(r"\[WARNING STA-\d+\].*(not found|does nothing)", line):
                unmatched.append(f"{Path(log).name}: {line.strip()}")
    judge("flow_unmatched_constraints", bool(unmatched), f"{len(unmatched)} warnings")
    for line in unmatched[:20]:
        print(f"  {line}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
