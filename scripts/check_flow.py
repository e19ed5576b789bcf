#!/usr/bin/env python3
"""Fail on what the routed flow must not leave behind, unless signoff/pending lists it."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")

# DESIGNED TREES
# The test-control trees are built by the placement stage and the clock trees by the
# tree stage, and no later repair may put a cell on them. Each tree is traced from its
# port through the buffers and inverters that the flow added, and through the root
# clock muxes and clock gates of the RTL; other RTL cells end it. Every cell on it that
# is not in the synthesized netlist must carry a name that the tree's builder gives,
# or be a spare.
TREE_PORTS = {
    "scan_en": "test", "scan_mode": "test",
    "core_clk": "clock", "rx0_clk": "clock", "rx1_clk": "clock", "scan_clk": "clock",
}
DESIGNED = {
    "test": re.compile(r"^((scan_en_gates|scan_en|scan_mode)_tree_\d+_\d+|scan_en_flop_root|(scan_en|scan_mode)_port_buffer"
                       r"|(scan_en_gates|scan_en_flop|scan_mode)_repeater_\d+)$"),
    "clock": re.compile(r"^(clkbuf_\S+|clkload\d+|scan_clk_trunk_\d+|scan_clk_rx_line|scan_clk_rx[01]_delay_\d+)$"),
}
# The masters that the test-control tree builder uses; another is a resized cell.
TEST_MASTERS = {"BUFx4f_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R"}
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SPARE = re.compile(r"^spare_\d+_")
ROOT_MUX = re.compile(r"^u_(core|rx0|rx1)_clk_mux\.u_mux$")
CLOCK_GATE = re.compile(r"^ICG")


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


def read_connections(path):
    """Masters of the components and the pins of each net, from a DEF."""
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not components or not nets or not pins:
        raise ValueError(f"{path}: no COMPONENTS, PINS or NETS section")
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    port_net = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", pins.group(1), re.M))
    net_pins = {}
    pin_net = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets.group(1), re.M):
        name = match.group(1)
        connections = [(inst.replace("\\", ""), pin)
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        net_pins[name] = connections
        for inst, pin in connections:
            pin_net[(inst, pin)] = name
    if not masters or not net_pins:
        raise ValueError(f"{path}: no components or nets read")
    return masters, port_net, net_pins, pin_net


def read_instances(path):
    """Instance names of a gate-level netlist."""
    names = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\($", line)
        if match and match.group(1) != "module":
            names.add(match.group(2))
    if not names:
        raise ValueError(f"{path}: no cell instances read")
    return names


def trace_trees(path, netlist, used=frozenset()):
    """Cells on each designed tree, and those that its builder did not make."""
    masters, port_net, net_pins, pin_net = read_connections(path)
    synthesized = read_instances(netlist)
    designed = {"test": set(), "clock": set()}
    strangers = []
    for port, kind in TREE_PORTS.items():
        if port not in port_net:
            raise ValueError(f"{path}: no port {port}")
        pending = [port_net[port]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in net_pins.get(net, []):
                if inst == "PIN":
                    continue
                master = masters.get(inst)
                if master is None:
                    raise ValueError(f"{path}: net {net} names an unknown component {inst}")
                output = None
                if inst in synthesized:
                    if kind == "clock" and ROOT_MUX.match(inst) and pin in ("A1", "B1"):
                        output = "Y"
                    elif kind == "clock" and CLOCK_GATE.match(master) and pin == "CLK":
                        output = "GCLK"
                elif DESIGNED[kind].match(inst) and BUFFER.match(master):
                    designed[kind].add(inst)
                    output = "Y"
                    if kind == "test" and master not in TEST_MASTERS:
                        strangers.append((port, inst, f"{master}, resized"))
                elif not SPARE.match(inst) or (inst in used and pin != "CLK"):
                    strangers.append((port, inst, master))
                    if BUFFER.match(master) and pin == "A":
                        output = "Y"
                if output and (inst, output) in pin_net:
                    pending.append(pin_net[(inst, output)])
    return {kind: len(cells) for kind, cells in designed.items()}, sorted(set(strangers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="final stage log")
    parser.add_argument("--drc", nargs="+", required=True, help="router DRC reports")
    parser.add_argument("--stage-logs", nargs="+", required=True, help="every stage log, for constraint warnings")
    parser.add_argument("--macros", type=int, required=True, help="macro count of the design")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, for the designed trees")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, whose cells are the RTL's")
    parser.add_argument("--used", help="table of the spares that a metal change uses (column 3), which are logic now")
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

    # DESIGNED TREES
    try:
        used = set()
        if args.used:
            used = {line.split("\t")[2] for line in Path(args.used).read_text().splitlines()[1:]}
        designed, strangers = trace_trees(args.layout, args.netlist, used)
    except (OSError, ValueError) as error:
        failures.append(f"cannot trace the designed trees: {error}")
    else:
        if not designed["test"] or not designed["clock"]:
            failures.append(f"the trees hold {designed['test']} test-control and {designed['clock']} clock buffers")
        judge("flow_tree_repair_cells", bool(strangers),
              f"{len(strangers)} cells on the designed trees that their builders did not make "
              f"({designed['test']} test-control and {designed['clock']} clock tree buffers)")
        for port, inst, master in strangers[:20]:
            print(f"  {port}: {inst} ({master})")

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
