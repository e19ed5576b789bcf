#!/usr/bin/env python3
"""Hold the routed layout to the Gray-bus, clock tree, SLVT and outline targets."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, core_box, read_def, read_sizes  # noqa: E402

CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
GRAY_BUSES = {
    "eb0_write": "write pointer of elastic buffer 0",
    "eb0_read": "read pointer of elastic buffer 0",
    "eb1_write": "write pointer of elastic buffer 1",
    "eb1_read": "read pointer of elastic buffer 1",
}
GRAY_WIDTH = 4
DOMAINS = ("core_clk", "rx0_clk", "rx1_clk")
MACRO_COUNT = 14
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

GRAY_LINE = re.compile(r"GRAY_BIT (\w+) (\d+) (\w+) (\w+) (\S+) (\S+) (-?[\d.]+) (max_delay|none)")
SINK_LINE = re.compile(r"CLOCK_SINK (\w+) (macro|register) (-?[\d.]+) (-?[\d.]+) (full|partial) (\S+)")
ANNOTATION_LINE = re.compile(r"PARASITICS (unannotated_drivers|partial_drivers) (\d+)")


# TIMING SESSIONS
def input_state(paths):
    return {path: (os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths}


def run_corner(arguments, script, corner, done_tag):
    """Run one timing script at one corner and return its tagged lines."""
    log = os.path.join(arguments.out, f"{os.path.splitext(os.path.basename(script))[0]}_{corner}.log")
    environment = dict(os.environ, CORNER=corner, NETLIST=arguments.netlist, SPEF=arguments.spef,
                       SDC=arguments.sdc, PLATFORM_DIR=arguments.platform)
    command = [arguments.sta, "-no_init", "-exit", "-threads", str(arguments.threads), script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        except FileNotFoundError:
            raise CheckError(f"timer '{arguments.sta}' not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner}: timer passed {arguments.timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if line.startswith("Error")][-3:]
        raise CheckError(f"{corner}: timer exited with {result.returncode}: {' '.join(errors) or 'no message'} (see {log})")
    if not any(line.startswith(f"{done_tag} {corner} ") for line in lines):
        raise CheckError(f"{corner}: report ended early, see {log}")
    tagged = [line for line in lines if re.match(r"(GRAY_|CLOCK_|PARASITICS )", line)]
    return tagged, log


def run_corners(arguments, script, done_tag):
    inputs = [arguments.netlist, arguments.spef, arguments.sdc]
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    if not os.path.isdir(os.path.join(arguments.platform, "lib", "NLDM")):
        raise CheckError(f"no Liberty folder under {arguments.platform}")
    os.makedirs(arguments.out, exist_ok=True)
    before = input_state(inputs)
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        futures = {corner: pool.submit(run_corner, arguments, script, corner, done_tag) for corner in CORNERS}
        results = {corner: future.result() for corner, future in futures.items()}
    if input_state(inputs) != before:
        raise CheckError("the netlist, SPEF or SDC changed during the run")
    return results


def annotation_notes(corner, lines):
    counts = {}
    for line in lines:
        match = ANNOTATION_LINE.fullmatch(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if set(counts) != {"unannotated_drivers", "partial_drivers"}:
        raise CheckError(f"{corner}: no parasitic annotation summary")
    print(f"{corner}: drivers without parasitics {counts['unannotated_drivers']}, "
          f"with partial parasitics {counts['partial_drivers']}")


# GRAY BUSES
def check_gray(arguments):
    results = run_corners(arguments, os.path.join(SCRIPTS, "gray_bus_table.tcl"), "GRAY_DONE")
    bits = {}
    for corner, (lines, log) in results.items():
        annotation_notes(corner, lines)
        for line in lines:
            if line.startswith(("PARASITICS", "GRAY_DONE")):
                continue
            match = GRAY_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{corner}: cannot parse '{line}' in {log}")
            bus, bit, source, capture, launch, data, delay, bound = match.groups()
            if bus not in GRAY_BUSES:
                raise CheckError(f"{corner}: unknown bus {bus}")
            key = (bus, int(bit))
            bits.setdefault(key, {"source": source, "capture": capture, "launch": launch, "data": data})
            bits[key][corner] = float(delay)
            bits[key][f"{corner}_bound"] = bound

    failures = []
    summary = {}
    for bus in GRAY_BUSES:
        found = sorted(bit for name, bit in bits if name == bus)
        if found != list(range(GRAY_WIDTH)):
            raise CheckError(f"{bus}: bits {found} found, expected 0 to {GRAY_WIDTH - 1}")
        row = {}
        for corner in CORNERS:
            delays = []
            for bit in found:
                entry = bits[(bus, bit)]
                if corner not in entry:
                    raise CheckError(f"{bus} bit {bit}: no delay at the {corner} corner")
                if entry[f"{corner}_bound"] != "max_delay":
                    failures.append(f"{bus} bit {bit} has no max-delay bound at the {corner} corner")
                delays.append(entry[corner])
            row[corner] = (max(delays), max(delays) - min(delays))
            worst, spread = row[corner]
            if worst > arguments.max_delay_ps:
                failures.append(f"{bus} at {CORNER_NAMES[corner]}: {worst:.1f} ps from launch, limit {arguments.max_delay_ps:g}")
            if spread > arguments.max_spread_ps:
                failures.append(f"{bus} at {CORNER_NAMES[corner]}: {spread:.1f} ps between bits, limit {arguments.max_spread_ps:g}")
        summary[bus] = row
        first = bits[(bus, 0)]
        verdict = "PASS" if not any(failure.startswith(bus + " ") for failure in failures) else "FAIL"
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
        "Each Gray pointer of the two elastic buffers crosses into the other clock domain",
        "through its own synchronizer. The delay of a bit is the data path delay from the",
        "clock pin of its launching register to the D pin of the first synchronizer stage,",
        "at the late arrival with the constraints' 5% derate. The launch clock's latency is",
        "not counted and neither is the capturing register's setup time. The spread of a",
        "bus is the largest delay of its bits minus the smallest. It leaves out the",
        "difference in clock arrival between the first-stage registers, which sit in one",
        "domain's tree and are covered by its skew limit. Each corner is timed in",
        "a session of its own with the routed parasitics. The specification's limits are",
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
    lines += [
        "",
        "Delay of each bit",
        "-----------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Launching register",
        "     - First synchronizer stage",
        "     - SS (ps)",
        "     - FF (ps)",
    ]
    for (bus, bit), entry in sorted(bits.items(), key=lambda item: (list(GRAY_BUSES).index(item[0][0]), item[0][1])):
        lines += [
            f"   * - ``{entry['launch'].replace(chr(92), '')}``",
            f"     - ``{entry['data'].replace(chr(92), '')}``",
            f"     - {entry['slow']:.1f}",
            f"     - {entry['fast']:.1f}",
        ]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.table}")


# CLOCK TREES
def check_clocks(arguments):
    results = run_corners(arguments, os.path.join(SCRIPTS, "clock_tree_report.tcl"), "CLOCK_DONE")
    failures = []
    for corner in CORNERS:
        lines, log = results[corner]
        annotation_notes(corner, lines)
        sinks = {domain: [] for domain in DOMAINS}
        for line in lines:
            if line.startswith(("PARASITICS", "CLOCK_DONE")):
                continue
            match = SINK_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{corner}: cannot parse '{line}' in {log}")
            domain, kind, late, early, annotated, pin = match.groups()
            if domain not in sinks:
                raise CheckError(f"{corner}: unknown clock {domain}")
            sinks[domain].append((float(late), float(early), kind, annotated, pin))

        macro_total = 0
        for domain in DOMAINS:
            found = sinks[domain]
            if not found:
                raise CheckError(f"{corner}: {domain} has no sinks")
            latest = max(found)
            earliest = min(found)
            skew = latest[0] - earliest[0]
            macros = sum(1 for sink in found if sink[2] == "macro")
            partial = [sink[4] for sink in found if sink[3] == "partial"]
            macro_total += macros
            print(f"clock_tree {domain} {CORNER_NAMES[corner]} sinks={len(found)} macros={macros} "
                  f"insertion_ps={latest[0]:.1f} earliest_ps={earliest[0]:.1f} skew_ps={skew:.1f} "
                  f"latest={latest[4]} earliest={earliest[4]}")
            if macros:
                macro_arrivals = [sink[0] for sink in found if sink[2] == "macro"]
                print(f"clock_tree {domain} {CORNER_NAMES[corner]} macro_pins={macros} "
                      f"from_ps={min(macro_arrivals):.1f} to_ps={max(macro_arrivals):.1f}")
            if partial:
                print(f"note: {len(partial)} {domain} sinks on nets with partial parasitics, "
                      f"for example {partial[0]}")
            if latest[0] > arguments.max_insertion_ps:
                failures.append(f"{domain} at {CORNER_NAMES[corner]}: insertion {latest[0]:.1f} ps at {latest[4]}, "
                                f"limit {arguments.max_insertion_ps:g}")
            if skew > arguments.max_skew_ps:
                failures.append(f"{domain} at {CORNER_NAMES[corner]}: skew {skew:.1f} ps, limit {arguments.max_skew_ps:g}")
        if macro_total != arguments.macros:
            failures.append(f"{corner}: {macro_total} macro clock pins among the sinks, expected {arguments.macros}")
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
    areas = {"logic": 0.0, "tap": 0.0, "macro": 0.0}
    for component in design["components"]:
        master = component["master"]
        kind, _ = cell_kind(master, sizes)
        if component["x"] is None:
            raise CheckError(f"{component['name']} is not placed")
        if kind == "physical":
            if not master.startswith("TAPCELL"):
                continue
            kind = "tap"
        areas[kind] += sizes[master][0] * sizes[master][1]
    if not areas["macro"] or not areas["logic"]:
        raise CheckError(f"{arguments.layout}: no macros or no standard cells")

    utilization = 100.0 * sum(areas.values()) / (width * height)
    without_taps = 100.0 * (areas["logic"] + areas["macro"]) / (width * height)
    aspect = width / height
    floor = arguments.utilization_pct - arguments.utilization_tolerance
    ceiling = arguments.utilization_pct + arguments.utilization_tolerance
    print(f"core {width:.2f} x {height:.2f} um, {width * height:.0f} um2, aspect {aspect:.4f}")
    print(f"cells {areas['logic']:.0f} um2, taps {areas['tap']:.0f} um2, macros {areas['macro']:.0f} um2")
    print(f"utilization_pct={utilization:.2f} (without taps {without_taps:.2f}), allowed {floor:g} to {ceiling:g}")

    failures = []
    if not floor <= utilization <= ceiling:
        failures.append(f"utilization {utilization:.2f}% is outside {floor:g} to {ceiling:g}%")
    if abs(aspect / arguments.aspect - 1) * 100 > arguments.aspect_tolerance_pct:
        failures.append(f"aspect {aspect:.4f} is more than {arguments.aspect_tolerance_pct:g}% from {arguments.aspect:g}:1")
    return failures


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
    timing.add_argument("--threads", type=int, default=1, help="threads of each corner's session")
    timing.add_argument("--timeout", type=int, default=900, help="seconds for each corner")

    layout = argparse.ArgumentParser(add_help=False)
    layout.add_argument("--def", dest="layout", required=True, help="routed DEF")
    layout.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell and macro sizes")

    gray = commands.add_parser("gray", parents=[timing], help="Gray-bus delay and spread")
    gray.add_argument("--max-delay-ps", type=float, default=500.0)
    gray.add_argument("--max-spread-ps", type=float, default=150.0)
    gray.add_argument("--table", help="reStructuredText table to write")

    clocks = commands.add_parser("clocks", parents=[timing], help="insertion delay and skew per domain")
    clocks.add_argument("--max-skew-ps", type=float, default=60.0)
    clocks.add_argument("--max-insertion-ps", type=float, default=380.0)
    clocks.add_argument("--macros", type=int, default=MACRO_COUNT, help="macro clock pins expected among the sinks")

    slvt = commands.add_parser("slvt", parents=[layout], help="SLVT share of the standard cells")
    slvt.add_argument("--max-share-pct", type=float, default=28.0)

    outline = commands.add_parser("outline", parents=[layout], help="utilization and aspect ratio of the core")
    outline.add_argument("--utilization-pct", type=float, default=62.0)
    outline.add_argument("--utilization-tolerance", type=float, default=2.0, help="points either side")
    outline.add_argument("--aspect", type=float, default=2.0, help="width over height")
    outline.add_argument("--aspect-tolerance-pct", type=float, default=0.5)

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
