#!/usr/bin/env python3
"""Check that each hand-off timing view carries the delays of its own corner.

A timing view written in a session that holds several corners can take another
corner's clock latency: the fast view then shows the slow clock-to-output, which
hides hold misses at the top. The views are written one corner a session
(flow/views.tcl), and this check reads the two Liberty views back and fails unless

- both hold the same pins and the same timing arcs (pin, related pin, type, sense);
- every delay arc (clock-to-output and the clock tree's insertion) and every clock
  check that grows with delay (minimum period, minimum pulse width) is present in
  both and, at the first entry of its table (no input slew, the smallest load), the
  fast view's value is at most RATIO_LIMIT of the slow view's.

The kit's cells take 0.55 to 0.6 times as long at FF as at SS. On the routed layout
of release 1.1 the views read 0.50 to 0.60 on the delay arcs and 0.46 to 0.67 on
the clock checks. A fast view written in a session with both corners loaded read 1.0
on the minimum period of every clock (core_clk 681.8 ps where its own corner gives
457.4), so a limit of 0.75 separates the two. Setup and hold arcs are compared for
presence only: they can be negative or near zero, so a ratio says nothing there.

Anything the parser does not recognise fails the check.
"""
import argparse
import re
import sys

RATIO_LIMIT = 0.75
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
RATIO_TYPES = {"rising_edge": DELAY_TABLES, "falling_edge": DELAY_TABLES,
               "combinational": DELAY_TABLES, "max_clock_tree_path": DELAY_TABLES,
               "min_clock_tree_path": DELAY_TABLES, "minimum_period": CHECK_TABLES,
               "min_pulse_width": CHECK_TABLES}
KNOWN_TYPES = set(RATIO_TYPES) | {"setup_rising", "hold_rising", "setup_falling",
                                  "hold_falling", "recovery_rising", "removal_rising"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(tokens_, pos=0):
    """Return a list of (name, args, body) groups and (name, value) attributes."""
    items = []
    while pos < len(tokens_):
        tok = tokens_[pos]
        if tok == "}":
            return items, pos + 1
        if tok == ";":
            pos += 1
            continue
        name = tok
        nxt = tokens_[pos + 1]
        if nxt == ":":
            end = tokens_.index(";", pos + 2)
            items.append((name, " ".join(tokens_[pos + 2:end])))
            pos = end + 1
        elif nxt == "(":
            end = tokens_.index(")", pos + 2)
            args = [a.strip('"') for a in tokens_[pos + 2:end] if a != ","]
            pos = end + 1
            if pos < len(tokens_) and tokens_[pos] == "{":
                body, pos = parse(tokens_, pos + 1)
                items.append((name, args, body))
            else:
                items.append((name, args))
        else:
            raise ValueError(f"unparsed token {name!r} before {nxt!r}")
    return items, pos


def attrs(body):
    return {i[0]: i[1] for i in body if len(i) == 2 and isinstance(i[1], str)}


def groups(body, name):
    return [i for i in body if len(i) == 3 and i[0] == name]


def first_value(table):
    for item in table[2]:
        if item[0] == "values":
            return float(item[1][0].split(",")[0])
    raise ValueError(f"table {table[0]} has no values")


def arcs(path):
    with open(path) as handle:
        items, _ = parse(tokens(handle.read()))
    libraries = groups(items, "library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    cells = groups(libraries[0][2], "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    for group in cells[0][2]:
        if len(group) != 3:
            continue
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(groups(group[2], "pin"))
    found = {}
    for pin in pins:
        for timing in groups(pin[2], "timing"):
            a = attrs(timing[2])
            kind = a.get("timing_type")
            if kind not in KNOWN_TYPES:
                raise ValueError(f"{path}: pin {pin[1][0]}: timing type {kind!r} not known")
            key = (pin[1][0], a.get("related_pin", "").strip('"'), kind,
                   a.get("timing_sense", ""), a.get("sdf_cond", ""))
            tables = {t[0]: t for t in timing[2] if len(t) == 3}
            if key in found:
                raise ValueError(f"{path}: arc {key} appears twice")
            found[key] = tables
    if not found:
        raise ValueError(f"{path}: no timing arcs")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()
    try:
        slow = arcs(args.slow)
        fast = arcs(args.fast)
    except (OSError, ValueError) as error:
        print(f"view corners: cannot read the views: {error}")
        return 1
    failures = []
    for key in sorted(set(slow) ^ set(fast)):
        failures.append(f"arc {key} is in one view only")
    checked = 0
    worst = (0.0, None)
    for key in sorted(set(slow) & set(fast)):
        if key[2] not in RATIO_TYPES:
            continue
        for table in RATIO_TYPES[key[2]]:
            if (table in slow[key]) != (table in fast[key]):
                failures.append(f"arc {key} {table} is in one view only")
                continue
            if table not in slow[key]:
                continue
            s = first_value(slow[key][table])
            f = first_value(fast[key][table])
            if s <= 0:
                failures.append(f"arc {key} {table}: slow value {s} is not positive")
                continue
            ratio = f / s
            checked += 1
            if ratio > worst[0]:
                worst = (ratio, key, table, f, s)
            if ratio > RATIO_LIMIT:
                failures.append(f"arc {key[1]} -> {key[0]} ({key[2]}) {table}: "
                                f"fast {f} ps, slow {s} ps, ratio {ratio:.3f} > {RATIO_LIMIT}")
    for kind in ("rising_edge", "max_clock_tree_path", "minimum_period"):
        if not any(key[2] == kind for key in slow):
            failures.append(f"no {kind} arc in the views")
    if checked == 0:
        failures.append("no arc was compared")
    for line in failures[:40]:
        print("view corners:", line)
    if len(failures) > 40:
        print(f"view corners: and {len(failures) - 40} more")
    if worst[1] is not None:
        ratio, key, table, f, s = worst
        print(f"view_corners_arcs {checked} worst_ratio {ratio:.3f} "
              f"({key[1]} -> {key[0]}, {key[2]} {table}: fast {f} ps, slow {s} ps)")
    if failures:
        print(f"view corners failed: {len(failures)} problems")
        return 1
    print("view corners passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
