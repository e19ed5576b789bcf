#!/usr/bin/env python3
"""Sort the failing endpoints of scripts/endpoint_slack.tcl by unit and path class."""
import argparse
import collections
import re
import sys

# PATH CLASSES
# Checked in order; the first whose start and end patterns both match names the path.
CLASSES = [
    ("output stream register to pins", r"u_output\.u_skid\.read_", r"^out_"),
    ("configuration outputs", r"u_registers\.", r"^cfg_out_|^cfg_in_ready"),
    ("out_ready input", r"^out_ready$", r"."),
    ("configuration inputs", r"^cfg_in_|^cfg_out_ready$", r"."),
    ("other input ports", r"^[a-z0-9_]+(\[\d+\])?$", r"."),
    ("SRAM read, deskew", r"u_deskew\d\..*u_macro", r"."),
    ("SRAM read, banks", r"u_store\..*u_macro", r"."),
    ("SRAM read, descriptors", r"u_descriptors\..*u_macro", r"."),
    ("to SRAM pins", r".", r"u_macro/"),
    ("context file read-modify-write", r"u_merger\.|u_context_file\.", r"u_merger\.|u_context_file\."),
    ("lookup match and encode", r"u_context_file\.match|u_parser\d\.check_", r"u_parser\d\."),
    ("register block counters", r"u_registers\.counter_q", r"u_registers\.counter_q"),
    ("register block", r"u_registers\.", r"u_registers\."),
    ("block manager", r"u_blocks\.|u_block", r"u_blocks\.|u_block"),
]


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)", name)
    return match.group(1) if match else "ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--top", type=int, default=3, help="worst endpoints listed per class")
    args = parser.parse_args()

    ends = []
    summary = None
    done = False
    for line in open(args.log):
        if line.startswith("END "):
            fields = line.split()
            if len(fields) != 5:
                sys.exit("triage: cannot read line: " + line.rstrip())
            ends.append((float(fields[1]), fields[2], fields[3]))
        elif line.startswith("SUMMARY "):
            summary = line.split()
        elif line.startswith("ENDPOINT_DONE"):
            done = True
    if not done or summary is None:
        sys.exit("triage: %s has no summary; the timing run did not finish" % args.log)
    print("%s %s: %s endpoints under the limit, WNS %s ps, TNS %s ps" % (summary[1], summary[2], summary[4], summary[6], summary[8]))

    by_class = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    for slack, start, end in ends:
        start_cell = start.split("/")[0]
        end_cell = end.split("/")[0]
        label = "other: %s to %s" % (unit_of(start_cell), unit_of(end_cell))
        for name, start_pattern, end_pattern in CLASSES:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                label = name
                break
        by_class[label].append((slack, start, end))
        by_unit[unit_of(end_cell)].append(slack)

    print()
    print("%-48s %7s %7s %9s %10s" % ("Path class", "Failing", "Listed", "WNS ps", "TNS ps"))
    for label, items in sorted(by_class.items(), key=lambda item: min(s for s, _, _ in item[1])):
        slacks = [s for s, _, _ in items]
        failing = sum(1 for s in slacks if s < 0)
        print("%-48s %7d %7d %9.1f %10.1f" % (label, failing, len(items), min(slacks), sum(s for s in slacks if s < 0)))
    print()
    print("%-24s %7s %7s %9s %10s" % ("Ending unit", "Failing", "Listed", "WNS ps", "TNS ps"))
    for unit, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        failing = sum(1 for s in slacks if s < 0)
        print("%-24s %7d %7d %9.1f %10.1f" % (unit, failing, len(slacks), min(slacks), sum(s for s in slacks if s < 0)))
    print()
    for label, items in sorted(by_class.items(), key=lambda item: min(s for s, _, _ in item[1])):
        print("worst of %s:" % label)
        for slack, start, end in sorted(items)[:args.top]:
            print("  %8.1f  %s -> %s" % (slack, start, end))


if __name__ == "__main__":
    main()
