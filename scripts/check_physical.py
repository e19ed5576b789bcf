#!/usr/bin/env python3
"""Hold the routed layout to the Gray-bus, clock tree, SLVT and outline targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SPARE, CheckError, core_box, read_def, read_sizes  # noqa: E402

CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
GRAY_BUSES = {
    "eb0_write": "write pointer of elastic buffer 0",
    "eb0_read": "read pointer of elastic buffer 0",
    "eb1_write": "write pointer of elastic buffer 1",
    "eb1_read": "read pointer of elastic buffer 1",
}
GRAY_WIDTH = 4
MODE_CLOCKS = {"func": ("core_clk", "rx0_clk", "rx1_clk"), "shift": ("scan_clk",)}
MACRO_CLOCK = "core_clk"
MACRO_COUNT = 14
SITE_UM = 0.054
SPARE_GROUP_CELLS = 11
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

GRAY_LINE = re.compile(r"GRAY_BIT (\w+) (\d+) (\w+) (\w+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (max_delay|none)")
SINK_LINE = re.compile(r"CLOCK_SINK (\w+) (macro|register) (-?[\d.]+) (-?[\d.]+) (\S+)")
MACRO_LINE = re.compile(r"CLOCK_MACRO (\S+)")
DONE_LINE = re.compile(r"(GRAY|CLOCK)_DONE (\w+) (\d+)")
ANNOTATION_LINE = re.compile(r"PARASITICS (unannotated_drivers|partial_drivers) (\d+)")


# TIMING SESSIONS
def input_state(paths):
    return {path: (os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths}


def session_name(mode, corner):
    return f"{mode} {CORNER_NAMES[corner]}"


def run_session(arguments, script, mode, sdc, corner):
    """Run one timing script in one mode at one corner and return its tagged lines."""
    name = session_name(mode, corner)
    stem = os.path.splitext(os.path.basename(script))[0]
    log = os.path.join(arguments.out, f"{stem}_{mode}_{corner}.log")
    environment = dict(os.environ, MODE=mode, CORNER=corner, NETLIST=arguments.netlist, SPEF=arguments.spef,
                       SDC=sdc, PLATFORM_DIR=arguments.platform)
    command = [arguments.sta, "-no_init", "-exit", "-threads", str(arguments.threads), script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        except FileNotFoundError:
            raise CheckError(f"timer '{arguments.sta}' not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: timer passed {arguments.timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if line.startswith("Error")][-3:]
        raise CheckError(f"{name}: timer exited with {result.returncode}: {' '.join(errors) or 'no message'} (see {log})")
    done = [DONE_LINE.fullmatch(line) for line in lines if DONE_LINE.fullmatch(line)]
    if len(done) != 1 or done[0].group(2) != corner:
        raise CheckError(f"{name}: report ended early, see {log}")
    tagged = [line for line in lines if re.match(r"(GRAY_|CLOCK_|PARASITICS )", line) and not DONE_LINE.fullmatch(line)]
    return tagged, log, int(done[0].group(3))


def run_sessions(arguments, script, modes):
    """Time every mode at every corner, each in a session of its own, two at a time."""
    inputs = [arguments.netlist, arguments.spef] + list(modes.values())
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    if not os.path.isdir(os.path.join(arguments.platform, "lib", "NLDM")):
        raise CheckError(f"no Liberty folder under {arguments.platform}")
    os.makedirs(arguments.out, exist_ok=True)
    before = input_state(inputs)
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        futures = {(mode, corner): pool.submit(run_session, arguments, script, mode, sdc, corner)
                   for mode, sdc in modes.items() for corner in CORNERS}
        results = {key: future.result() for key, future in futures.items()}
    if input_state(inputs) != before:
        raise CheckError("the netlist, SPEF or an SDC changed during the run")
    return results


def annotation_notes(name, lines):
    counts = {}
    for line in lines:
        match = ANNOTATION_LINE.fullmatch(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if set(counts) != {"unannotated_drivers", "partial_drivers"}:
        raise CheckError(f"{name}: no parasitic annotation summary")
    print(f"{name}: drivers without parasitics {counts['unannotated_drivers']}, "
          f"with partial parasitics {counts['partial_drivers']}")


# GRAY BUSES
def check_gray(arguments):
    if arguments.table and not arguments.layout_note:
        raise CheckError("--table needs --layout-note to name the layout that the table comes from")
    results = run_sessions(arguments, os.path.join(SCRIPTS, "gray_bus_table.tcl"), {"func": arguments.sdc})
    bits = {}
    for (mode, corner), (lines, log, count) in results.items():
        name = session_name(mode, corner)
        annotation_notes(name, lines)
        parsed = 0
        for line in lines:
            if line.startswith("PARASITICS"):
                continue
            match = GRAY_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{name}: cannot parse '{line}' in {log}")
            bus, bit, source, capture, launch, data, delay, launch_clock, capture_clock, bound = match.groups()
            if bus not in GRAY_BUSES:
                raise CheckError(f"{name}: unknown bus {bus}")
            key = (bus, int(bit))
            names = {"source": source, "capture": capture, "launch": launch, "data": data}
            entry = bits.setdefault(key, dict(names))
            if any(entry[field] != value for field, value in names.items()):
                raise CheckError(f"{bus} bit {bit}: registers differ between the corners")
            if corner in entry:
                raise CheckError(f"{name}: {bus} bit {bit} reported twice")
            delay, launch_clock, capture_clock = float(delay), float(launch_clock), float(capture_clock)
            entry[corner] = {"delay": delay, "launch_clock": launch_clock, "capture_clock": capture_clock,
                             "skew": launch_clock + delay - capture_clock, "bound": bound}
            parsed += 1
        if parsed != count or not parsed:
            raise CheckError(f"{name}: {parsed} bits parsed, the report counted {count}")

    failures = []
    summary = {}
    for bus in GRAY_BUSES:
        found = sorted(bit for name, bit in bits if name == bus)
        if found != list(range(GRAY_WIDTH)):
            raise CheckError(f"{bus}: bits {found} found, expected 0 to {GRAY_WIDTH - 1}")
        row = {}
        for corner in CORNERS:
            for bit in found:
                if corner not in bits[(bus, bit)]:
                    raise CheckError(f"{bus} bit {bit}: no delay at {CORNER_NAMES[corner]}")
            timed = [bits[(bus, bit)][corner] for bit in found]
            worst = max(entry["delay"] for entry in timed)
            spread = max(entry["skew"] for entry in timed) - min(entry["skew"] for entry in timed)
            row[corner] = (worst, spread)
            for bit, entry in zip(found, timed):
                if entry["bound"] != "max_delay":
                    failures.append(f"{bus} bit {bit} has no max-delay bound at {CORNER_NAMES[corner]}")
            if worst > arguments.max_delay_ps:
                failures.append(f"{bus} at {CORNER_NAMES[corner]}: {worst:.1f} ps from launch, "
                                f"limit {arguments.max_delay_ps:g}")
            if spread > arguments.max_spread_ps:
                failures.append(f"{bus} at {CORNER_NAMES[corner]}: {spread:.1f} ps of skew between bits, "
                                f"limit {arguments.max_spread_ps:g}")
        summary[bus] = row
        first = bits[(bus, 0)]
        verdict = "FAIL" if any(failure.startswith(bus + " ") for failure in failures) else "PASS"
        print(f"gray_bus {bus} {first['source']}->{first['capture']} "
              f"ss_worst_ps={row['slow'][0]:.1f} ss_spread_ps={row['slow'][1]:.1f} "
              f"ff_worst_ps={row['fast'][0]:.1f} ff_spread_ps={row['fast'][1]:.1f} "
              f"limit_ps={arguments.max_delay_ps:g}/{arguments.max_spread_ps:g} {verdict}")

    if arguments.table:
        write_gray_table(arguments, bits, summary, failures)
    return failures


def write_gray_table(arguments, bits, summary, failures):
    limits = f"{arguments.max_delay_ps:g} ps / {arguments.max_spread_ps:g} ps"
    lines = [
        ".. Generated by scripts/check_physical.py gray from the routed netlist, its SPEF and the",
        "   functional constraints. Edit the script, not this file.",
        "",
        "Gray-bus table",
        "==============",
        "",
        f"These figures were timed on the {arguments.layout_note}.",
        "",
        "Each Gray pointer of the two elastic buffers crosses into the other clock domain",
        "through its own synchronizer. The delay of a bit is the data path delay from the",
        "clock pin of its launching register to the D pin of the first synchronizer stage.",
        "Its skew term is the launch clock's arrival at the launching register, plus that",
        "delay, minus the capture clock's arrival at the first stage, which places the",
        "bit's change against the clock of the flop that samples it. The two clocks are",
        "asynchronous, so only the difference between the bits of one bus counts, and the",
        "spread of a bus is its largest skew term minus its smallest. Delays and clock",
        "arrivals are taken at the late arrival with the constraints' 5% derate, and the",
        "first stage's setup time is not counted. Each corner is timed in a session of",
        "its own with the routed parasitics. The specification's limits are",
        f"{arguments.max_delay_ps:g} ps of delay and {arguments.max_spread_ps:g} ps of spread.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bus",
        "     - Crossing",
        "     - Worst delay, SS (ps)",
        "     - Spread, SS (ps)",
        "     - Worst delay, FF (ps)",
        "     - Spread, FF (ps)",
        "     - Limits",
        "     - Result",
    ]
    for bus, description in GRAY_BUSES.items():
        first = bits[(bus, 0)]
        verdict = "fail" if any(failure.startswith(bus + " ") for failure in failures) else "pass"
        lines += [
            f"   * - {description}",
            f"     - {first['source']} to {first['capture']}",
            f"     - {summary[bus]['slow'][0]:.1f}",
            f"     - {summary[bus]['slow'][1]:.1f}",
            f"     - {summary[bus]['fast'][0]:.1f}",
            f"     - {summary[bus]['fast'][1]:.1f}",
            f"     - {limits}",
            f"     - {verdict}",
        ]
    ordered = sorted(bits.items(), key=lambda item: (list(GRAY_BUSES).index(item[0][0]), item[0][1]))
    for corner in CORNERS:
        title = f"Each bit at {CORNER_NAMES[corner]}"
        lines += [
            "",
            title,
            "-" * len(title),
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Launching register",
            "     - First synchronizer stage",
            "     - Delay (ps)",
            "     - Launch clock arrival (ps)",
            "     - Capture clock arrival (ps)",
            "     - Skew term (ps)",
        ]
        for (bus, bit), entry in ordered:
            timed = entry[corner]
            lines += [
                f"   * - ``{entry['launch'].replace(chr(92), '')}``",
                f"     - ``{entry['data'].replace(chr(92), '')}``",
                f"     - {timed['delay']:.1f}",
                f"     - {timed['launch_clock']:.1f}",
                f"     - {timed['capture_clock']:.1f}",
                f"     - {timed['skew']:.1f}",
            ]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.table}")


# CLOCK TREES
# Insertion delay is a domain's latest late arrival at a register or macro clock pin,
# and skew is that minus its earliest late arrival, both for the rising edge.
def tree_figures(sinks):
    latest = max(sinks)
    earliest = min(sinks)
    return {"sinks": len(sinks), "macros": sum(1 for sink in sinks if sink[2] == "macro"),
            "insertion": latest[0], "earliest": earliest[0], "skew": latest[0] - earliest[0],
            "latest_pin": latest[3], "earliest_pin": earliest[3]}


def clock_limits(arguments, clock):
    return arguments.max_insertion_ps, arguments.max_skew_ps


def check_clocks(arguments):
    results = run_sessions(arguments, os.path.join(SCRIPTS, "clock_tree_report.tcl"),
                           {"func": arguments.sdc, "shift": arguments.shift_sdc})
    failures = []
    sinks = {}
    macro_pins = {}
    for (mode, corner), (lines, log, count) in results.items():
        name = session_name(mode, corner)
        annotation_notes(name, lines)
        found = {}
        macros = []
        for line in lines:
            if line.startswith("PARASITICS"):
                continue
            match = SINK_LINE.fullmatch(line)
            if match:
                clock, kind, late, early, pin = match.groups()
                found.setdefault(clock, []).append((float(late), float(early), kind, pin))
                continue
            match = MACRO_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{name}: cannot parse '{line}' in {log}")
            macros.append(match.group(1))
        if sum(len(pins) for pins in found.values()) != count:
            raise CheckError(f"{name}: {sum(len(pins) for pins in found.values())} sinks parsed, "
                             f"the report counted {count}")
        for clock in MODE_CLOCKS[mode]:
            if clock not in found:
                failures.append(f"{name}: the constraints create no {clock}, or it reaches no register")
        for clock in found:
            if clock not in MODE_CLOCKS[mode]:
                failures.append(f"{name}: unexpected clock {clock}")
        sinks[(mode, corner)] = found
        macro_pins[(mode, corner)] = macros

    # TABLE PER DOMAIN AND CORNER
    print("Insertion is the latest late arrival of the rising edge at a register or macro clock pin,")
    print("and skew is the latest minus the earliest late arrival over the domain's pins.")
    print()
    header = f"{'Domain':<10} {'Mode':<6} {'Corner':<6} {'Sinks':>6} {'Macros':>6} {'Insertion (ps)':>14} " \
             f"{'Earliest (ps)':>13} {'Skew (ps)':>9}  {'Limits (ps)':<12} Result"
    print(header)
    print("-" * len(header))
    figures = {}
    details = []
    for mode, clocks in MODE_CLOCKS.items():
        for clock in clocks:
            for corner in CORNERS:
                found = sinks[(mode, corner)].get(clock)
                if not found:
                    continue
                row = tree_figures(found)
                figures[(clock, corner)] = row
                limits = clock_limits(arguments, clock)
                label = f"{limits[0]:g} / {limits[1]:g}"
                verdict = "pass" if row["insertion"] <= limits[0] and row["skew"] <= limits[1] else "fail"
                if row["insertion"] > limits[0]:
                    failures.append(f"{clock} at {CORNER_NAMES[corner]}: insertion {row['insertion']:.1f} ps "
                                    f"at {row['latest_pin']}, limit {limits[0]:g}")
                if row["skew"] > limits[1]:
                    failures.append(f"{clock} at {CORNER_NAMES[corner]}: skew {row['skew']:.1f} ps, "
                                    f"limit {limits[1]:g}")
                print(f"{clock:<10} {mode:<6} {CORNER_NAMES[corner]:<6} {row['sinks']:>6} {row['macros']:>6} "
                      f"{row['insertion']:>14.1f} {row['earliest']:>13.1f} {row['skew']:>9.1f}  {label:<12} {verdict}")
                details.append(f"{clock} {mode} {CORNER_NAMES[corner]}: latest {row['latest_pin']}, "
                               f"earliest {row['earliest_pin']}")
                macro_arrivals = [sink[0] for sink in found if sink[2] == "macro"]
                if macro_arrivals:
                    details.append(f"{clock} {mode} {CORNER_NAMES[corner]}: {len(macro_arrivals)} macro clock pins "
                                   f"from {min(macro_arrivals):.1f} to {max(macro_arrivals):.1f} ps")
    print()
    for line in details:
        print(line)

    # MACRO CLOCK PINS
    for corner in CORNERS:
        name = session_name("func", corner)
        expected = macro_pins[("func", corner)]
        clocked = {sink[3] for sink in sinks[("func", corner)].get(MACRO_CLOCK, []) if sink[2] == "macro"}
        if len(expected) != arguments.macros:
            failures.append(f"{name}: {len(expected)} macros in the netlist, expected {arguments.macros}")
        missing = sorted(set(expected) - clocked)
        if missing:
            failures.append(f"{name}: macro clock pins not among {MACRO_CLOCK}'s sinks: {', '.join(missing)}")
        for clock, found in sinks[("func", corner)].items():
            stray = [sink[3] for sink in found if sink[2] == "macro" and clock != MACRO_CLOCK]
            if stray:
                failures.append(f"{name}: macro clock pins on {clock}: {', '.join(stray)}")

    # SCAN CLOCK BY TREE
    # scan_clk enters each functional tree at its root mux, so its sinks are split by the
    # functional domain that the same corner gave them.
    print()
    print("scan_clk in shift mode, by the functional tree that it reaches:")
    for corner in CORNERS:
        scan = sinks[("shift", corner)].get("scan_clk", [])
        tree_of = {sink[3]: clock for clock, found in sinks[("func", corner)].items() for sink in found}
        trees = {}
        for sink in scan:
            trees.setdefault(tree_of.get(sink[3], "no functional clock"), []).append(sink)
        for tree in list(MODE_CLOCKS["func"]) + ["no functional clock"]:
            if tree not in trees:
                continue
            row = tree_figures(trees[tree])
            print(f"  {CORNER_NAMES[corner]} through {tree}: {row['sinks']} sinks, insertion {row['insertion']:.1f} ps, "
                  f"earliest {row['earliest']:.1f} ps, skew {row['skew']:.1f} ps")

    # WORST PER DOMAIN
    print()
    print("| Domain | Mode | Worst insertion (ps) | Corner | Worst skew (ps) | Corner | Limits (ps) |")
    print("|---|---|---|---|---|---|---|")
    for mode, clocks in MODE_CLOCKS.items():
        for clock in clocks:
            timed = [(corner, figures[(clock, corner)]) for corner in CORNERS if (clock, corner) in figures]
            if not timed:
                continue
            insertion = max(timed, key=lambda item: item[1]["insertion"])
            skew = max(timed, key=lambda item: item[1]["skew"])
            limits = clock_limits(arguments, clock)
            label = f"{limits[0]:g} insertion, {limits[1]:g} skew"
            print(f"| {clock} | {mode} | {insertion[1]['insertion']:.1f} | {CORNER_NAMES[insertion[0]]} | "
                  f"{skew[1]['skew']:.1f} | {CORNER_NAMES[skew[0]]} | {label} |")
    return failures


# SLVT SHARE
def read_layout(path):
    """Read a DEF that was written whole, which a truncated copy is not."""
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 200))
        tail = handle.read().decode(errors="replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        raise CheckError(f"{path} does not end with END DESIGN")
    return read_def(path)


def cell_kind(master, sizes):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    if master.startswith("fakeram"):
        return "macro", None
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
    if not match:
        raise CheckError(f"cannot tell the threshold of {master}")
    physical = master.startswith(("TAPCELL", "FILLER", "DECAP"))
    return ("physical" if physical else "logic"), match.group(1)


def check_slvt(arguments):
    sizes = read_sizes(arguments.lef)
    design = read_layout(arguments.layout)
    counts = {"logic": 0, "physical": 0}
    slvt = {"logic": 0, "physical": 0}
    for component in design["components"]:
        kind, threshold = cell_kind(component["master"], sizes)
        if kind == "macro":
            continue
        counts[kind] += 1
        slvt[kind] += threshold == "SL"
    if not counts["logic"]:
        raise CheckError(f"{arguments.layout}: no standard cells")
    share = 100.0 * slvt["logic"] / counts["logic"]
    share_all = 100.0 * (slvt["logic"] + slvt["physical"]) / (counts["logic"] + counts["physical"])
    print(f"slvt_share_pct={share:.2f} ({slvt['logic']} of {counts['logic']} logic cells)")
    print(f"slvt_share_with_physical_pct={share_all:.2f} ({slvt['logic'] + slvt['physical']} of "
          f"{counts['logic'] + counts['physical']} cells with taps, fill and decap)")
    if share > arguments.max_share_pct:
        return [f"SLVT is {share:.2f}% of logic cells, limit {arguments.max_share_pct:g}%"]
    return []


# UTILIZATION AND OUTLINE
def check_outline(arguments):
    sizes = read_sizes(arguments.lef)
    design = read_layout(arguments.layout)
    west, south, east, north = core_box(design)
    width, height = east - west, north - south
    # Spares are counted apart from the logic cells, and in the utilization like any cell.
    areas = {"logic": 0.0, "spare": 0.0, "tap": 0.0, "macro": 0.0}
    counts = {"logic": 0, "spare": 0}
    spare_groups = set()
    for component in design["components"]:
        master = component["master"]
        kind, _ = cell_kind(master, sizes)
        if component["x"] is None:
            raise CheckError(f"{component['name']} is not placed")
        if kind == "physical":
            if not master.startswith("TAPCELL"):
                continue
            kind = "tap"
        spare = SPARE.match(component["name"])
        if spare:
            if kind != "logic":
                raise CheckError(f"spare {component['name']} is a {master}")
            kind = "spare"
            spare_groups.add(spare.group(0))
        if kind in counts:
            counts[kind] += 1
        areas[kind] += sizes[master][0] * sizes[master][1]
    if not areas["macro"] or not areas["logic"]:
        raise CheckError(f"{arguments.layout}: no macros or no standard cells")

    utilization = 100.0 * sum(areas.values()) / (width * height)
    without_taps = 100.0 * (areas["logic"] + areas["spare"] + areas["macro"]) / (width * height)
    die_west, die_south, die_east, die_north = design["die"]
    die_area = (die_east - die_west) * (die_north - die_south)
    die_limit = die_goal(arguments.limits)
    floor, ceiling = arguments.utilization_min, arguments.utilization_max
    print(f"core {width:.2f} x {height:.2f} um, {width * height:.0f} um2, aspect {width / height:.4f}")
    print(f"die {die_east - die_west:.2f} x {die_north - die_south:.2f} um, {die_area:.0f} um2, limit {die_limit:g} um2")
    print(f"logic cells {counts['logic']}, {areas['logic']:.0f} um2")
    print(f"spare cells {counts['spare']} in {len(spare_groups)} groups, {areas['spare']:.0f} um2")
    print(f"taps {areas['tap']:.0f} um2, macros {areas['macro']:.0f} um2")
    print(f"utilization_pct={utilization:.2f} (without taps {without_taps:.2f}), allowed {floor:g} to {ceiling:g}")

    failures = []
    if len(spare_groups) != arguments.spare_groups or counts["spare"] != arguments.spare_groups * SPARE_GROUP_CELLS:
        failures.append(f"{counts['spare']} spare cells in {len(spare_groups)} groups, the flow places "
                        f"{arguments.spare_groups} groups of {SPARE_GROUP_CELLS}")
    if not floor <= utilization <= ceiling:
        failures.append(f"utilization {utilization:.2f}% is outside {floor:g} to {ceiling:g}%")
    # Rows hold 10 sites of width for each row of height, so 2:1 holds to one site.
    if abs(width - arguments.aspect * height) > SITE_UM + 1e-6:
        failures.append(f"core width {width:.3f} um is more than one site from {arguments.aspect:g} x {height:.3f} um")
    if die_area > die_limit:
        failures.append(f"die {die_area:.0f} um2 is over the goal of {die_limit:g} um2")
    return failures


def die_goal(path):
    """The die area goal of the specification's limits, in the file or in those it includes."""
    goals = []
    seen = set()
    pending = [path]
    while pending:
        current = pending.pop()
        if current in seen:
            raise CheckError(f"{current} is included twice")
        seen.add(current)
        try:
            with open(current, "rb") as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read the limits {current}: {error}")
        goals += [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
        included = limits.get("include", [])
        # Included files are named from the repository's root, where the checks run.
        pending += [included] if isinstance(included, str) else included
    if len(goals) != 1 or not isinstance(goals[0].get("max"), (int, float)):
        raise CheckError(f"{path}: expected one die_area_um2 goal with a max, found {len(goals)}")
    return float(goals[0]["max"])


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="check", required=True)

    timing = argparse.ArgumentParser(add_help=False)
    timing.add_argument("--netlist", required=True, help="routed netlist")
    timing.add_argument("--spef", required=True, help="extracted parasitics of the routed layout")
    timing.add_argument("--sdc", default="constraints/func.sdc")
    timing.add_argument("--platform", required=True, help="ASAP7 platform folder with lib/NLDM")
    timing.add_argument("--out", required=True, help="folder for the timer's logs")
    timing.add_argument("--sta", default="sta", help="static timing analyzer")
    timing.add_argument("--threads", type=int, default=1, help="threads of each timer session")
    timing.add_argument("--timeout", type=int, default=900, help="seconds for each timer session")

    layout = argparse.ArgumentParser(add_help=False)
    layout.add_argument("--def", dest="layout", required=True, help="routed DEF")
    layout.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell and macro sizes")

    gray = commands.add_parser("gray", parents=[timing], help="Gray-bus delay and spread")
    gray.add_argument("--max-delay-ps", type=float, default=500.0)
    gray.add_argument("--max-spread-ps", type=float, default=150.0)
    gray.add_argument("--table", help="reStructuredText table to write")
    gray.add_argument("--layout-note", help="the layout that the table comes from, as in 'layout of commit 1186c4d'")

    clocks = commands.add_parser("clocks", parents=[timing], help="insertion delay and skew per domain")
    clocks.add_argument("--max-skew-ps", type=float, default=60.0)
    clocks.add_argument("--max-insertion-ps", type=float, default=380.0)
    clocks.add_argument("--macros", type=int, default=MACRO_COUNT, help=f"macro clock pins expected among {MACRO_CLOCK}'s sinks")
    clocks.add_argument("--shift-sdc", default="constraints/shift.sdc")

    slvt = commands.add_parser("slvt", parents=[layout], help="SLVT share of the standard cells")
    slvt.add_argument("--max-share-pct", type=float, default=28.0)

    outline = commands.add_parser("outline", parents=[layout], help="utilization and aspect ratio of the core")
    outline.add_argument("--utilization-min", type=float, default=61.0, help="routed utilization, percent")
    outline.add_argument("--utilization-max", type=float, default=62.0)
    outline.add_argument("--aspect", type=float, default=2.0, help="core width over height")
    outline.add_argument("--limits", required=True, help="configuration or limits with the die area goal, included files followed")
    outline.add_argument("--spare-groups", type=int, required=True, help="spare groups that the flow places")

    arguments = parser.parse_args()
    check = {"gray": check_gray, "clocks": check_clocks, "slvt": check_slvt, "outline": check_outline}[arguments.check]
    title = f"{arguments.check.upper()} CHECK"
    try:
        failures = check(arguments)
    except (OSError, CheckError, ValueError) as error:
        print(f"{title} ERROR: {error}")
        return 2
    for failure in failures:
        print(f"FAIL: {failure}")
    print(title, "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
