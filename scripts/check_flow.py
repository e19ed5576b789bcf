#!/usr/bin/env python3
"""Fail on negative slack or router DRC markers that signoff/pending does not list."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="final stage log")
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = Path(args.log).read_text()
    allowed = pending_keys(args.pending)
    failures = []

    # SLACK
    for kind, key in (("max", "flow_setup_slack"), ("min", "flow_hold_slack")):
        found = re.findall(rf"^worst slack {kind} (-?[0-9.]+)$", text, re.M)
        if not found:
            failures.append(f"no 'worst slack {kind}' line in {args.log}")
            continue
        slack = float(found[-1])
        print(f"{key} {slack} ps")
        if slack < 0 and key not in allowed:
            failures.append(f"{key} is {slack} ps and signoff/pending has no row {key}")

    # ROUTER DRC
    markers = 0
    for report in args.drc:
        markers += len(re.findall(r"^\s*violation type", Path(report).read_text(), re.M | re.I))
    print(f"flow_router_drc {markers}")
    if markers and "flow_router_drc" not in allowed:
        failures.append(f"{markers} router DRC markers and signoff/pending has no row flow_router_drc")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
