#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equivalence: {message}")


def port_names(text, direction):
    names = set()
    for match in re.finditer(rf"^\s*{direction}\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M):
        names.add(match.group(1))
    return names


# NETLIST COPY
# The chains drive the scan outputs, which the RTL ties low, so they become plain wires.
def strip_outputs(netlist, ports, top):
    text = Path(netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top} in {netlist}")
    port_list = header.group(1)
    for port in ports:
        port_list, count = re.subn(rf"\s*,\s*{port}\b|\b{port}\s*,\s*", "", port_list, count=1)
        if count != 1:
            fail(f"{port} is not in the port list of {top} in {netlist}")
    text = text[:header.start(1)] + port_list + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            fail(f"expected one output declaration of {port} in {netlist}, found {count}")
    return text


# Spare flops have no twin in the RTL. They leave the copy by name, and their count must
# be exact.
SPARE_FLOP = re.compile(r"^\s*SDFH\w*\s+(spare_\d+_flop\d+)\s*\(.*?\);[ \t]*\n", re.M | re.S)
SPARE_FLOPS_PER_GROUP = 1


def remove_spare_flops(text, groups, used):
    found = SPARE_FLOP.findall(text)
    expected = groups * SPARE_FLOPS_PER_GROUP
    if len(found) != expected:
        fail(f"{len(found)} spare flops in the netlist, expected {expected} for {groups} spare groups")
    if len(set(found)) != len(found):
        fail("a spare flop is named twice in the netlist")
    for name in used:
        if name not in found:
            fail(f"used spare flop {name} is not a spare flop of the netlist")
    removed = [name for name in found if name not in used]
    text = SPARE_FLOP.sub(lambda match: match.group(0) if match.group(1) in used else "", text)
    return text, removed


# A spare flop that a metal change put to use takes the name of its RTL register, as
# synthesis of the changed RTL writes it, so that the checker pairs the two.
def used_flops(listing, synth):
    used = {}
    if not listing:
        return used
    names = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", Path(synth).read_text(), re.M)
    for line in Path(listing).read_text().splitlines()[1:]:
        spare, register = line.split("\t")
        matches = [name for name in names if name.lstrip("\\").split("$")[0] == register]
        if len(matches) != 1:
            fail(f"register {register} of {spare}: {len(matches)} flops of that name in {synth}")
        used[spare] = matches[0]
    return used


def rename(text, used):
    for spare, name in used.items():
        text, count = re.subn(rf"^(\s*SDFH\w*\s+){spare}(\s*\()", lambda m: f"{m.group(1)}{name} {m.group(2)}", text, flags=re.M)
        if count != 1:
            fail(f"cannot rename {spare} in the netlist copy")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write(args):
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = dict(item.split("=", 1) for item in args.constant)

    folder = Path(args.folder)
    inputs = folder / "in"
    reference = inputs / "reference.v"
    if not reference.is_file():
        fail(f"no reference at {reference}")
    if not (inputs / "stages" / "hints.lec").is_file():
        fail(f"no synthesis stages in {inputs / 'stages'}")
    for library in args.libs:
        if not Path(library).is_file():
            fail(f"no library {library}")

    # PORT CHECKS
    reference_text = reference.read_text()
    reference_inputs = port_names(reference_text, "input")
    for name in clocks + list(constants):
        if name not in reference_inputs:
            fail(f"{name} is not an input of the reference")
    for port in args.remove_port:
        if port in port_names(reference_text, "output"):
            fail(f"{port} is still an output of the reference")

    used = used_flops(args.used_flops, args.synth)
    netlist, spares = remove_spare_flops(strip_outputs(args.netlist, args.remove_port, top), args.spare_groups, used)
    (inputs / "netlist.v").write_text(rename(netlist, used))
    (folder / "spare_flops.txt").write_text("".join(f"{name}\n" for name in spares))
    print(f"equivalence: {len(spares)} spare flops left out of the netlist copy")
    for spare, name in used.items():
        print(f"equivalence: used spare flop {spare} compared as {name}")

    # JOB FILE
    # Paths stay relative, since the checker runs in the real folder with its inputs below it.
    libraries = [os.path.realpath(library) for library in args.libs]
    constant_map = ", ".join(f"{name}: {value}" for name, value in constants.items())
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        # The functional clocks are asynchronous to each other, which the rule refuses.
        "control_rule: off",
        f"constants: {{{constant_map}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


# VERDICT
# Only exit 0 with a report that says so is a proof. Exit 2 (no answer) fails too.
def verdict(args):
    folder = Path(args.folder)
    status_file = folder / "eqcheck.status"
    if not status_file.is_file():
        fail(f"the checker left no exit status in {folder}")
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        fail(f"unreadable exit status in {status_file}")
    output = folder / "eqcheck.out"
    tail = output.read_text().splitlines()[-15:] if output.is_file() else []

    report_file = folder / "report.json"
    try:
        report = json.loads(report_file.read_text()) if report_file.is_file() else None
    except json.JSONDecodeError:
        fail(f"unreadable report {report_file}")
    if status in (124, 137):
        problem = f"the checker did not end within its budget of {args.wall} s and was stopped"
    elif report is None:
        problem = f"the checker exited {status} and wrote no report"
    elif status != 0 or report.get("exit_code") != 0:
        problem = f"the checker exited {status}, verdict {report.get('verdict')}: {report.get('why')}"
    elif report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
        problem = f"the report gives {report.get('verdict')} and end {report.get('end')} with exit 0"
    else:
        problem = None

    if problem is None:
        comparison = report.get("comparison", {})
        compared = comparison.get("compare_points_compared", 0)
        if compared == 0 or compared != comparison.get("compare_points_comparable"):
            problem = f"{compared} of {comparison.get('compare_points_comparable')} compare points were compared"

    # With free registers, a register that reaches no compare point is never looked at,
    # so the spare flops would pass unseen, and so would any other stray register. The
    # spares leave the copy by name, and the register counts must then be equal.
    spares_file = folder / "spare_flops.txt"
    spares = spares_file.read_text().split() if spares_file.is_file() else None
    stores = report.get("counted", {}).get("stores") if report else None
    if problem is None:
        if spares is None:
            problem = f"no list of the spare flops in {folder}"
        elif not isinstance(stores, list) or len(stores) != 2:
            problem = "the report gives no register count for each design"
        elif stores[0] != stores[1]:
            problem = f"the reference has {stores[0]} registers and the netlist {stores[1]}, " \
                      f"after {len(spares)} spare flops left it"

    if problem:
        print("\n".join(tail))
        fail(problem)

    resources = report.get("resources", {})
    print(f"equivalence: proved, {report['comparison']['compare_points_compared']} compare points, "
          f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb')} MB")
    print(f"equivalence: {stores[0]} registers in each design, {len(spares)} spare flops left out of the netlist")
    for assumption in report.get("assumes", []):
        print(f"equivalence: assumes {assumption}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("write", help="netlist copy and job file")
    job.add_argument("--design", required=True, help="design.json")
    job.add_argument("--netlist", required=True)
    job.add_argument("--folder", required=True, help="working folder of the checker")
    job.add_argument("--libs", nargs="+", required=True)
    job.add_argument("--remove-port", nargs="+", default=[])
    job.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    job.add_argument("--spare-groups", type=int, required=True, help="spare groups of the layout, one flop each")
    job.add_argument("--used-flops", help="table of spare flops in use and their RTL registers")
    job.add_argument("--synth", help="synthesized netlist, for the names of those registers")
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--wall", type=int, required=True, help="seconds")
    job.add_argument("--memory", type=int, required=True, help="GB")

    result = commands.add_parser("verdict", help="judge the checker's exit status and report")
    result.add_argument("--folder", required=True)
    result.add_argument("--wall", type=int, required=True)

    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        verdict(args)


if __name__ == "__main__":
    main()
