#!/usr/bin/env python3
"""Plan a metal-only change: the patch module's logic on spare cells of the routed layout.

extract: the patch module with its register cut open, wrapped for the polarity of the
         layout's nets (the kit's flops give only QN), for synthesis onto the spare types.
assign:  each mapped gate to a free spare cell near its pins, and the edits of the nets.
"""
import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d*)$")
KINDS = {"nand": "NAND2x1", "nor": "NOR2x1", "inv": "INVx2", "buf": "BUFx2", "ao": "AO22x1", "flop": "SDFHx1"}
BUFFER = re.compile(r"^(BUF|HB|INV)")


def fail(message):
    sys.exit(f"metal_plan: {message}")


# MAP
def read_map(path):
    """Ports of the patch module and the layout registers behind them."""
    entries = json.loads(Path(path).read_text())
    for key in ("module", "parameters", "inputs", "takes_over", "registers"):
        if key not in entries:
            fail(f"{path} has no '{key}'")
    return entries


def true_output(port, index, width):
    """The patch output of a takeover bit in the register's true polarity."""
    return f"{port}_p_{index}" if width > 1 else f"{port}_p"


def bits(port, register, width):
    if width == 1:
        return [(port, register)]
    return [(f"{port}[{index}]", f"{register}[{index}]") for index in range(width)]


# EXTRACT
def choose_sources(entries, base, loads, upper):
    """The layout net and its polarity for each input bit of the patch module.

    A register gives its QN net. Where that net has wires above the low layers, an
    inverter that it drives gives the true value on a net that lies low, if there is one.
    """
    sources = {}
    for port, register in entries["inputs"].items():
        for port_bit, register_bit in bits(port, register, entries["widths"][port]):
            flop = register_cell(base, register_bit)
            net = base[flop][1]["QN"]
            choice = {"net": net, "inverted": True, "driver": flop}
            if net in upper:
                for name, pin in sorted(functional_loads(net, base, loads)):
                    master, pins = base[name]
                    if master.startswith("INV") and pins.get("Y") and pins["Y"] not in upper:
                        choice = {"net": pins["Y"], "inverted": False, "driver": name}
                        break
            sources[port_bit] = choice
    return sources


def extract(args):
    entries = read_map(args.map)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    base = read_netlist(args.netlist)
    _, loads = loads_and_drivers(base)
    upper = upper_nets(args.defs, entries["held_from"])
    sources = choose_sources(entries, base, loads, upper)
    (out / "sources.json").write_text(json.dumps(sources, indent=2) + "\n")
    takeovers = {}
    for port, source in entries["takes_over"].items():
        register = entries["inputs"][source]
        for port_bit, register_bit in bits(port, register, entries["widths"][port]):
            takeovers[port_bit] = plan_takeover(register_cell(base, register_bit), base, loads)
    (out / "takeovers.json").write_text(json.dumps(takeovers, indent=2) + "\n")
    (out / "upper_nets.txt").write_text("".join(f"{net}\n" for net in sorted(upper)))
    core = out / "patch_core.v"
    parameters = " ".join(f"-G {name}={value}" for name, value in entries["parameters"].items())
    script = (f"read_slang {args.source} --top {entries['module']} {parameters}; proc; flatten; opt_clean; "
              f"expose -evert-dff; opt; opt_clean; write_verilog -noattr {core}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if result.returncode != 0:
        fail(f"yosys stopped:\n{result.stdout}{result.stderr}")
    text = core.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {core}")
    declared = dict((name, (kind, width)) for kind, width, name in
                    [(m.group(1), m.group(2), m.group(3).strip()) for m in
                     re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;", text, re.M)])

    def width_of(name):
        if name not in declared:
            fail(f"the patch module has no port {name}")
        spec = declared[name][1]
        if not spec:
            return 1
        high, low = re.match(r"\[(\d+):(\d+)\]", spec).groups()
        return int(high) - int(low) + 1

    # Every register of the module becomes a spare flop: D leaves, QN comes back.
    registers = entries["registers"]
    for name in registers:
        for suffix in ("d", "q"):
            if f"\\{name}.{suffix}" not in declared:
                fail(f"register {name} of the map is not a register of {entries['module']}")
    cut = {name for name in declared if re.match(r"\\\S+\.[cdq]$", name)}
    for name in cut:
        if name.rsplit(".", 1)[0].lstrip("\\") not in registers:
            fail(f"register {name} of {entries['module']} is not in the map")

    ports = []
    connections = []
    assigns = []
    for port, register in entries["inputs"].items():
        width = width_of(port)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  input {vector}{port}_in;")
        terms = []
        for index, (port_bit, _) in enumerate(bits(port, register, width)):
            name = f"{port}_in[{index}]" if width > 1 else f"{port}_in"
            terms.append(("~" if sources[port_bit]["inverted"] else "") + name)
        connections.append(f".{port}({{{', '.join(reversed(terms))}}})")
    for port in entries["takes_over"]:
        width = width_of(port)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  output {vector}{port}_n;")
        ports.append(f"  wire {vector}{port}_t;")
        connections.append(f".{port}({port}_t)")
        assigns.append(f"  assign {port}_n = ~{port}_t;")
        for index in range(width):
            port_bit = f"{port}[{index}]" if width > 1 else port
            if takeovers[port_bit]["p"]:
                name = true_output(port, index, width)
                ports.append(f"  output {name};")
                assigns.append(f"  assign {name} = {port}_t" + (f"[{index}];" if width > 1 else ";"))
    for name in registers:
        ports.append(f"  input {name}_qn;")
        ports.append(f"  output {name}_d;")
        connections.append(f".\\{name}.d ({name}_d)")
        connections.append(f".\\{name}.q (~{name}_qn)")
        connections.append(f".\\{name}.c ()")
    others = {name for name in declared if declared[name][0] == "input"} - set(entries["inputs"]) - cut
    for name in sorted(others):
        if name != "clk":
            fail(f"input {name} of the patch module is not in the map")
        connections.append(".clk(1'b0)")
    names = [line.split()[-1].rstrip(";") for line in ports if not line.strip().startswith("wire")]
    wrapper = ["module patch_logic(" + ", ".join(names) + ");", *ports,
               f"  {entries['module']} core(" + ", ".join(connections) + ");", *assigns, "endmodule", ""]
    (out / "patch_logic.v").write_text("\n".join(wrapper))
    print(f"metal_plan: patch logic of {entries['module']} in {out / 'patch_logic.v'}, {len(registers)} register(s) cut open")


# NETLISTS AND PLACES
def read_netlist(path):
    cells = {}
    text = Path(path).read_text()
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
    return cells


def read_places(path):
    """Centre of every component, in um, and the DEF's units."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units, master)
    return places


def upper_nets(path, lowest):
    """Nets of a DEF with a wire or via on a routing layer from `lowest` up."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    level = int(lowest.lstrip("M"))
    layers = "|".join(f"M{index}" for index in range(level, 10))
    vias = "|".join(f"VIA{index - 1}{index}" for index in range(level, 10))
    upper = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if re.search(rf"(ROUTED|NEW|FIXED)\s+({layers})\s|\b({vias})\b", match.group(2)):
            upper.add(match.group(1).replace("\\", ""))
    return upper


def loads_and_drivers(cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def scan_only(net, cells, loads, seen=None):
    """True if every path from the net ends on scan inputs, through buffers or inverters."""
    seen = seen or set()
    if net in seen:
        return True
    seen.add(net)
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if pin == "SI":
            continue
        if BUFFER.match(master):
            output = cells[name][1].get("Y")
            if output and scan_only(output, cells, loads, seen):
                continue
        return False
    return True


def functional_loads(net, cells, loads):
    """Loads of a register output that are not its scan hop."""
    moved = []
    for name, pin in loads.get(net, []):
        if pin == "SI":
            continue
        master = cells[name][0]
        if BUFFER.match(master) and scan_only(cells[name][1].get("Y", ""), cells, loads):
            continue
        moved.append((name, pin))
    return moved


def register_cell(cells, register):
    """The flop of an RTL register bit, by the name that synthesis keeps."""
    pattern = re.compile(re.escape(register) + r"(\$\S*)?$")
    found = [name for name, (master, _) in cells.items() if master.startswith("SDFH") and pattern.match(name)]
    if len(found) != 1:
        fail(f"register {register}: {len(found)} flops in the netlist")
    return found[0]


SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHL|DLL|ICG|fakeram)")


def endpoints(net, cells, loads):
    """Register and macro pins that a net reaches through combinational cells."""
    ends = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                ends.add((name, pin))
            else:
                stack.extend(pins[output] for output in OUTPUTS if pins.get(output))
    return ends


def plan_takeover(flop, cells, loads):
    """The loads of a register's output that its readers own, by the polarity they need.

    The register's own hold (the path back to its D) keeps the old value. A load that
    serves both is followed through buffers and inverters to the readers behind it.
    """
    own = (flop, "D")
    moves = {"n": [], "p": []}

    def visit(net, polarity, first):
        found = functional_loads(net, cells, loads) if first else [(n, p) for n, p in loads.get(net, []) if p != "SI"]
        for name, pin in sorted(found):
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                ends = {(name, pin)}
            else:
                ends = set().union(*(endpoints(pins[o], cells, loads) for o in OUTPUTS if pins.get(o)))
            if own not in ends:
                moves[polarity].append([name, pin, net])
            elif ends == {own}:
                continue
            elif master.startswith("INV"):
                visit(pins["Y"], "p" if polarity == "n" else "n", False)
            elif master.startswith(("BUF", "HB")):
                visit(pins["Y"], polarity, False)
            else:
                fail(f"{name} ({master}) serves both the hold of {flop} and its readers")

    visit(cells[flop][1]["QN"], "n", True)
    if not moves["n"] and not moves["p"]:
        fail(f"{flop} has no reader to take over")
    return moves


def clock_is_ungated(net, cells, drivers):
    """Trace a clock pin's net to the core root mux; a clock gate on the way fails."""
    path = []
    for _ in range(64):
        driver = drivers.get(net)
        if not driver:
            return False, path + [f"{net} has no driver"]
        name, pin = driver
        master = cells[name][0]
        path.append(f"{name} ({master})")
        if name == "u_core_clk_mux.u_mux":
            return True, path
        if master.startswith("ICG"):
            return False, path
        if not BUFFER.match(master):
            return False, path
        net = cells[name][1]["A"]
    return False, path


# ASSIGN
def assign(args):
    entries = read_map(args.map)
    base = read_netlist(args.netlist)
    drivers, loads = loads_and_drivers(base)
    places = read_places(args.defs)
    mapped = read_netlist(args.mapped)
    used_before = set()

    # Free spares by type, with their places
    free = {}
    groups = {}
    for line in Path(args.spares).read_text().splitlines()[1:]:
        group, name, master = line.split("\t")
        match = SPARE.match(name)
        if not match or name not in base:
            fail(f"spare {name} of {args.spares} is not in the netlist")
        kind = match.group(2)
        if kind in ("tiehi", "tielo"):
            continue
        if base[name][0] != master:
            fail(f"spare {name} is {base[name][0]}, the table says {master}")
        ties = {f"spare_{match.group(1)}_hi", f"spare_{match.group(1)}_lo"}
        if any(net not in ties for pin, net in base[name][1].items() if pin not in OUTPUTS and pin != "CLK"):
            used_before.add(name)
            continue
        free.setdefault(KINDS[kind], []).append(name)
        groups[name] = match.group(1)
    if used_before:
        fail(f"spares already in use in the base layout: {sorted(used_before)}")

    # Nets of the layout behind the module's ports
    net_of = {}
    takeover = {}
    fixed = {}
    sources = json.loads((Path(args.out) / "sources.json").read_text())
    for port, register in entries["inputs"].items():
        width = entries["widths"][port]
        for port_bit, register_bit in bits(port, register, width):
            source = sources[port_bit]
            net_of[port_bit.replace(port, port + "_in", 1)] = source["net"]
            fixed.setdefault(source["net"], []).append(places[source["driver"]][:2])
    takeovers = json.loads((Path(args.out) / "takeovers.json").read_text())
    for port, source in entries["takes_over"].items():
        width = entries["widths"][port]
        register = entries["inputs"][source]
        for index, (port_bit, _) in enumerate(bits(port, register, width)):
            outputs = {"n": port_bit.replace(port, port + "_n", 1), "p": true_output(port, index, width)}
            for polarity, moved in takeovers[port_bit].items():
                if not moved:
                    continue
                new = "revision_" + re.sub(r"\W+", "_", outputs[polarity] if polarity == "p" else outputs["n"]).strip("_")
                net_of[outputs[polarity]] = new
                takeover[new] = [tuple(load) for load in moved]
                fixed.setdefault(new, []).extend(places[name][:2] for name, _, _ in moved)

    # Gates of the mapped patch
    gates = {}
    for name, (master, pins) in mapped.items():
        base_master = re.sub(r"_ASAP7_75t_[RLS]+$", "", master)
        if base_master not in KINDS.values():
            fail(f"mapped gate {name} is {master}, not a spare type")
        gates[name] = (base_master, pins)
    internal = {}

    def layout_net(net):
        net = net.strip()
        if net in net_of:
            return net_of[net]
        if net.startswith("1'b"):
            fail(f"a mapped gate takes the constant {net}")
        if net not in internal:
            internal[net] = "revision_net_" + str(len(internal))
        return internal[net]

    for register in entries["registers"]:
        net_of[f"{register}_d"] = f"revision_{register}_d"
        net_of[f"{register}_qn"] = f"revision_{register}_qn"

    connections = {name: {pin: layout_net(net) for pin, net in pins.items()} for name, (_, pins) in gates.items()}
    for register in entries["registers"]:
        connections[f"register:{register}"] = {"D": f"revision_{register}_d", "QN": f"revision_{register}_qn"}
        gates[f"register:{register}"] = ("SDFHx1", {})

    # A patch net that feeds other patch gates and also takes over loads gives those
    # loads a driver of their own, so that the gates behind it see a light load: an
    # inverter from the other polarity's net where the patch has it, else a buffer.
    driven = {net for pins in connections.values() for pin, net in pins.items() if pin in ("Y", "QN")}
    for net in sorted(takeover):
        inside = [gate for gate, pins in connections.items()
                  if any(value == net and pin not in ("Y", "QN") for pin, value in pins.items())]
        if not inside:
            continue
        separate = f"{net}_loads"
        partner = net[:-2] + {"_p": "_n", "_n": "_p"}.get(net[-2:], "")
        if partner != net[:-2] and partner in driven:
            gates[f"driver:{net}"] = ("INVx2", {})
            connections[f"driver:{net}"] = {"A": partner, "Y": separate}
        else:
            gates[f"driver:{net}"] = ("BUFx2", {})
            connections[f"driver:{net}"] = {"A": net, "Y": separate}
        takeover[separate] = takeover.pop(net)
        fixed[separate] = fixed.pop(net)
        print(f"metal_plan: {net} drives {len(inside)} patch gates; its {len(takeover[separate])} loads get a "
              f"{gates[f'driver:{net}'][0]} of their own")

    # CRITICAL CONES
    # A takeover with little slack gives its weight to every patch net in its fan-in,
    # so that those gates sit close together.
    def driver_of(net):
        return next((g for g, pins in connections.items() if pins.get("Y") == net or pins.get("QN") == net), None)

    weight = {}
    for port, factor in entries.get("weights", {}).items():
        width = entries["widths"][port]
        keys = [f"{port}_n", true_output(port, 0, 1)] if width == 1 else \
            [key for index in range(width) for key in (f"{port}_n[{index}]", true_output(port, index, width))]
        stack = [net_of[key] for key in keys if key in net_of]
        while stack:
            net = stack.pop()
            if weight.get(net, 1) >= factor:
                continue
            weight[net] = factor
            gate = driver_of(net)
            if gate and not gate.startswith("register:"):
                stack.extend(net for pin, net in connections[gate].items() if pin != "Y")
    critical = {net for net, factor in weight.items() if factor > 1}

    # A branch on a net that has wires above the low layers is kept short, so that the
    # router taps it where it is routed low.
    upper = set((Path(args.out) / "upper_nets.txt").read_text().split())
    tapped = {net for net in net_of.values() if not net.startswith("revision_")}

    for net in tapped:
        weight[net] = max(weight.get(net, 1), entries.get("upper_tap_weight", 1) if net in upper else entries.get("tap_weight", 1))

    # FANOUT
    # A spare flop is a x1 cell: it drives the gates of the critical cones, and a spare
    # buffer takes the rest of its loads.
    most = entries.get("register_fanout", 3)
    for register in entries["registers"]:
        net = f"revision_{register}_qn"
        sinks = [(gate, pin) for gate, pins in sorted(connections.items()) for pin, value in pins.items()
                 if value == net and pin not in ("QN", "Y")]
        if len(sinks) <= most:
            continue
        keep = [(gate, pin) for gate, pin in sinks
                if connections[gate].get("Y") in critical]
        if len(keep) > most:
            fail(f"{register} drives {len(keep)} critical gates, more than {most}")
        buffered = f"{net}_buffered"
        gates[f"buffer:{register}"] = ("BUFx2", {})
        connections[f"buffer:{register}"] = {"A": net, "Y": buffered}
        for gate, pin in sinks:
            if (gate, pin) not in keep:
                connections[gate][pin] = buffered
        print(f"metal_plan: {register} drives {len(keep)} gates, a spare buffer {len(sinks) - len(keep)}")
    weight[f"revision_{entries['registers'][0]}_qn"] = max(weight.get(f"revision_{entries['registers'][0]}_qn", 1), max(entries.get("weights", {}).values(), default=1))

    # Spare flops on ungated core leaves only
    flops = []
    for name in free.get("SDFHx1", []):
        ok, path = clock_is_ungated(base[name][1]["CLK"], base, drivers)
        if ok:
            flops.append(name)
    free["SDFHx1"] = flops

    def position(spare):
        x, y, _ = places[spare]
        return x, y

    gates_of = {}
    for gate, pins in connections.items():
        for net in set(pins.values()):
            gates_of.setdefault(net, []).append(gate)

    def net_cost(net, placed):
        points = list(fixed.get(net, []))
        points += [position(placed[gate]) for gate in gates_of.get(net, []) if gate in placed]
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return weight.get(net, 1) * ((max(xs) - min(xs)) + (max(ys) - min(ys)))

    def nets_of(*names):
        return {net for name in names if name for net in connections[name].values()}

    # Greedy start: each step places the gate most strongly tied to pins that are fixed
    # or placed already, at its cheapest free spare. Then moves and swaps until none gains.
    placed = {}
    taken = set()

    def pull(gate):
        anchored = 0
        for net in set(connections[gate].values()):
            if fixed.get(net) or any(other in placed for other in gates_of.get(net, []) if other != gate):
                anchored += weight.get(net, 1)
        return anchored

    while len(placed) < len(gates):
        gate = max(sorted(set(gates) - set(placed)), key=pull)
        kind = gates[gate][0]
        best = None
        for spare in sorted(free.get(kind, [])):
            if spare in taken:
                continue
            placed[gate] = spare
            cost = sum(net_cost(net, placed) for net in nets_of(gate))
            if best is None or cost < best[0]:
                best = (cost, spare)
            del placed[gate]
        if best is None:
            fail(f"no free spare of type {kind} for {gate}")
        placed[gate] = best[1]
        taken.add(best[1])
    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for gate in sorted(placed):
            kind = gates[gate][0]
            for spare in sorted(free.get(kind, [])):
                if spare == placed[gate]:
                    continue
                other = next((g for g, s in placed.items() if s == spare), None)
                touched = nets_of(gate, other)
                before = sum(net_cost(net, placed) for net in touched)
                trial = dict(placed)
                trial[gate] = spare
                if other:
                    trial[other] = placed[gate]
                if sum(net_cost(net, trial) for net in touched) < before - 1e-6:
                    placed = trial
                    improved = True
    cost = sum(net_cost(net, placed) for net in set(gates_of) | set(fixed))

    # EDITS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["kind\tinstance\tpin\tnet\tfrom"]
    new_nets = sorted({net for pins in connections.values() for net in pins.values() if net.startswith("revision_")})
    for net in new_nets:
        lines.append(f"net\t-\t-\t{net}\t-")
    for gate in sorted(placed):
        spare = placed[gate]
        for pin, net in sorted(connections[gate].items()):
            lines.append(f"pin\t{spare}\t{pin}\t{net}\t{base[spare][1].get(pin, '-') or '-'}")
    for new, moved in sorted(takeover.items()):
        for name, pin, old in sorted(moved):
            lines.append(f"load\t{name}\t{pin}\t{new}\t{old}")
    (out / "edits.tsv").write_text("\n".join(lines) + "\n")

    # Nets around the edits that lie low, which the router may move to make way
    edited = set(placed.values()) | {name for moved in takeover.values() for name, _, _ in moved}
    centres = [places[name][:2] for name in edited]
    reach = entries.get("nearby_um", 10)
    nearby = set()
    for name, (master, pins) in base.items():
        if name not in places:
            continue
        x, y = places[name][:2]
        if any(abs(x - cx) <= reach and abs(y - cy) <= reach for cx, cy in centres):
            nearby.update(net for net in pins.values() if net)
    touched_nets = {net for pins in connections.values() for net in pins.values()} | {old for moved in takeover.values() for _, _, old in moved}
    touched_nets |= {base[spare][1][pin] for gate, spare in placed.items() for pin in connections[gate] if base[spare][1].get(pin)}
    nearby = sorted(net for net in nearby - upper - touched_nets if net in drivers or net in loads)
    (out / "nearby_nets.txt").write_text("".join(f"{net}\n" for net in nearby))
    print(f"metal_plan: {len(upper)} nets with wires from {entries['held_from']} up; edited among them: "
          f"{' '.join(sorted((tapped | {old for moved in takeover.values() for _, _, old in moved}) & upper)) or 'none'}")

    table = ["gate\tmapped\tspare\tgroup\tx_um\ty_um"]
    for gate in sorted(placed):
        x, y = position(placed[gate])
        table.append(f"{gate}\t{gates[gate][0]}\t{placed[gate]}\t{groups[placed[gate]]}\t{x:.2f}\t{y:.2f}")
    (out / "spares_used.tsv").write_text("\n".join(table) + "\n")

    wires = ["net\tpins\testimate_um"]
    for net in sorted({n for pins in connections.values() for n in pins.values()} | set(fixed)):
        count = len(fixed.get(net, [])) + sum(1 for pins in connections.values() for n in pins.values() if n == net)
        points = list(fixed.get(net, [])) + [position(placed[gate]) for gate in gates_of.get(net, []) if gate in placed]
        length = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)) if len(points) > 1 else 0.0
        wires.append(f"{net}\t{count}\t{length:.1f}")
    (out / "wires.tsv").write_text("\n".join(wires) + "\n")
    flop_checks = []
    for register in entries["registers"]:
        spare = placed[f"register:{register}"]
        ok, path = clock_is_ungated(base[spare][1]["CLK"], base, drivers)
        flop_checks.append(f"{register} on {spare}: clock {'ungated' if ok else 'GATED'}: " + " <- ".join(path))
        if not ok:
            fail(flop_checks[-1])
    (out / "flops.txt").write_text("\n".join(flop_checks) + "\n")
    (out / "used_flops.tsv").write_text("spare\tregister\n" + "".join(
        f"{placed[f'register:{register}']}\t{entries['instance']}.{register}\n" for register in entries["registers"]))
    print(f"metal_plan: {len(placed)} spares used in {len(set(groups[s] for s in placed.values()))} groups, "
          f"{len(new_nets)} new nets, {sum(len(moved) for moved in takeover.values())} loads moved, "
          f"estimated wire {cost:.1f} um after {rounds} rounds")
    for line in flop_checks:
        print(f"metal_plan: {line}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("extract")
    step.add_argument("--map", required=True)
    step.add_argument("--source", required=True, help="the patch module's file in the patched copy")
    step.add_argument("--netlist", required=True, help="the base layout's netlist")
    step.add_argument("--defs", required=True, help="the base layout's DEF")
    step.add_argument("--out", required=True)
    step = commands.add_parser("assign")
    step.add_argument("--map", required=True)
    step.add_argument("--mapped", required=True, help="the patch logic on spare types")
    step.add_argument("--netlist", required=True, help="the base layout's netlist")
    step.add_argument("--defs", required=True, help="the base layout's DEF")
    step.add_argument("--spares", required=True, help="the base layout's spare table")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"extract": extract, "assign": assign}[args.command](args)


if __name__ == "__main__":
    main()
