#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
KIT_SUFFIX = "_ASAP7_75t_R"

# Registers of the kit's models switch 20 ps after their clock. The netlist runs without
# delays, and a flop whose clock passes more buffers could otherwise take its
# neighbour's new value at the same edge.
REGISTER_DELAY_NS = "0.02"

SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_\d+_")
SPARE_FLOPS_PER_GROUP = 1
TIE_LOW = "TIELOx1"
TIE_HIGH = "TIEHIx1"
TRACE_BUFFER = re.compile(r"^BUF")
TRACE_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk"}
SHIFT_PINS = {"SI", "SE"}
ASYNC_PINS = {"RESETN", "SETN"}


class CheckError(Exception):
    pass


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# CELL LIBRARY
def write_cells(kit, output):
    sources = sorted(Path(kit).glob("asap7sc7p5t_*.v"))
    if not sources:
        raise CheckError(f"no cell models asap7sc7p5t_*.v in {kit}")
    text = "".join(source.read_text() for source in sources)
    if KIT_SUFFIX not in text:
        raise CheckError(f"the cell models in {kit} name no {KIT_SUFFIX} cell")

    delayed, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({REGISTER_DELAY_NS}) (\2, \3);",
                             text, flags=re.M)
    if count == 0:
        raise CheckError("no register output found in the cell models")
    parts = [delayed]
    for threshold in THRESHOLDS[1:]:
        parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", delayed))
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(parts))
    print(f"cells: {len(sources)} model files, {count} register outputs delayed, thresholds {' '.join(THRESHOLDS)}")


# PORT DIRECTIONS
def port_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", module.group(2)):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for name in re.split(r"[,\s]+", names):
                    if name and name not in ("logic", "wire", "reg", "signed") and re.match(r"^\w+$", name):
                        pins[name] = declaration.group(1)
            directions[module.group(1)] = pins
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:#]")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        token = self.next()
        if token != value:
            raise CheckError(f"netlist: expected '{value}', found '{token}' at token {self.position}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def range_(self):
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def parse(self):
        modules = self.tokens.count("module")
        if modules != 1:
            raise CheckError(f"netlist: expected one module, found {modules}")
        self.expect("module")
        self.top = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.next()
                    self.widths[name] = bounds
                    if token != "wire":
                        self.ports[name] = token
                    separator = self.next()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise CheckError(f"netlist: unexpected '{separator}' in a declaration of {name}")
                continue
            self.instance(token)

    def instance(self, cell):
        name = self.next()
        if name == "#":
            raise CheckError(f"netlist: parameters on an instance of {cell} are not handled")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[unescape(name[1:]) if name.startswith("\\") else name] = (cell, pins)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"netlist: unexpected '{separator}' in a concatenation")
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0].lower()]))[2:]
            return [f"'{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        bounds = self.widths.get(token)
        if bounds:
            high, low = bounds
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    def port_bits(self, name):
        bounds = self.widths.get(name)
        if not bounds:
            return [name]
        high, low = bounds
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def reference(net):
    # A hierarchical reference to a top-level net of the netlist.
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.kit_kinds = {base_name(cell) for cell in directions if cell.endswith(KIT_SUFFIX)}
        self.driver = {}
        self.loads = defaultdict(list)
        missing = set()
        for name, (cell, pins) in netlist.cells.items():
            model = directions.get(cell)
            if model is None:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                direction = model.get(pin)
                if direction is None:
                    raise CheckError(f"netlist: {cell} has no pin {pin} in its model (instance {name})")
                for bit in bits:
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError(f"netlist: net {bit} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        if missing:
            raise CheckError(f"no simulation model for {', '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("", port)
                else:
                    self.loads[bit].append(("", port))

    def cell(self, name):
        return self.netlist.cells[name][0]

    def pin(self, name, pin):
        bits = self.netlist.cells[name][1].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{name}: pin {pin} is not connected to one net")
        return bits[0]

    def trace_back(self, net):
        # Follows buffers and inverters back to the first other driver.
        inversions = 0
        while True:
            source = self.driver.get(net)
            if source is None:
                return None, None, inversions
            name, pin = source
            if name == "":
                return "port", net, inversions
            kind = base_name(self.cell(name))
            if not (TRACE_BUFFER.match(kind) or TRACE_INVERTER.match(kind)):
                return name, pin, inversions
            if TRACE_INVERTER.match(kind):
                inversions += 1
            net = self.pin(name, "A")

    def outputs(self, name):
        cell, pins = self.netlist.cells[name]
        model = self.directions[cell]
        return [bit for pin, bits in pins.items() if model.get(pin) == "output" for bit in bits]


# SCAN CHAINS
def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        raise CheckError(f"{path}: the first line is not the header chain, clock, position, instance")
    chains = defaultdict(dict)
    clocks = defaultdict(set)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), unescape(fields[3])
        if position in chains[chain]:
            raise CheckError(f"{path}:{number}: chain {chain} has position {position} twice")
        chains[chain][position] = instance
        clocks[chain].add(clock)
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"{path}: the positions of chain {chain} are not 0 to {len(positions) - 1}")
        if len(clocks[chain]) != 1:
            raise CheckError(f"{path}: chain {chain} has the clocks {' '.join(sorted(clocks[chain]))}")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered, {chain: clocks[chain].pop() for chain in clocks}


def check_chains(design, chains, spare_groups, used=()):
    netlist = design.netlist
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError("the netlist has no scan_in or scan_out port")
    ports = len(netlist.port_bits("scan_in"))
    if len(netlist.port_bits("scan_out")) != ports:
        raise CheckError("scan_in and scan_out differ in width")
    problems = []
    for chain in range(ports):
        if chain not in chains or not chains[chain]:
            problems.append(f"chain {chain}: scan_in[{chain}] exists but the chain report has no such chain")
    for chain in sorted(chains):
        if chain >= ports:
            problems.append(f"chain {chain}: the chain report names it but the netlist has no scan_in[{chain}]")

    on_chain = Counter()
    for members in chains.values():
        on_chain.update(members)
    for name, count in on_chain.items():
        if count > 1:
            problems.append(f"{name} stands {count} times in the chain report")
    spares = []
    for name, (cell, _) in netlist.cells.items():
        if not SCAN_FLOP.match(base_name(cell)):
            continue
        if SPARE.match(name):
            spares.append(name)
        elif name not in on_chain:
            problems.append(f"{name} is a scan flop on no chain")

    # Spare flops stay off the chains, with D, SI and SE on a low tie cell. One that a
    # metal change uses is a functional flop off the chains: only its D is free.
    for name in sorted(set(used) - set(spares)):
        problems.append(f"{name} is named as a spare flop in use but is no spare scan flop of the netlist")
    for name in sorted(spares):
        if name in on_chain:
            problems.append(f"spare flop {name} is on a chain")
        for pin in ("SI", "SE") if name in used else ("D", "SI", "SE"):
            source, _, inversions = design.trace_back(design.pin(name, pin))
            if source in (None, "port") or base_name(design.cell(source)) != TIE_LOW or inversions % 2:
                problems.append(f"spare flop {name}: {pin} is not tied low")
        if name in used:
            source, _, _ = design.trace_back(design.pin(name, "D"))
            if source is None or (source != "port" and base_name(design.cell(source)) in (TIE_LOW, TIE_HIGH)):
                problems.append(f"spare flop {name} is named in use but its D is tied")
    if len(spares) != spare_groups * SPARE_FLOPS_PER_GROUP:
        problems.append(f"{len(spares)} spare flops, expected {spare_groups * SPARE_FLOPS_PER_GROUP} "
                        f"for {spare_groups} spare groups")

    elements = []
    summary = []
    for chain in range(ports):
        members = chains.get(chain, [])
        for position, name in enumerate(members):
            if name not in netlist.cells:
                problems.append(f"chain {chain} position {position}: {name} is not in the netlist")
                continue
            if not SCAN_FLOP.match(base_name(design.cell(name))):
                problems.append(f"chain {chain} position {position}: {name} is a {design.cell(name)}, not a scan flop")
                continue
            source, pin, inversions = design.trace_back(design.pin(name, "SI"))
            if position == 0:
                wanted, wanted_pin = "port", f"scan_in[{chain}]"
            else:
                wanted, wanted_pin = members[position - 1], "QN"
            if (source, pin) != (wanted, wanted_pin):
                found = f"{pin} of {source}" if source else "nothing"
                problems.append(f"chain {chain} position {position}: SI of {name} comes from {found}, "
                                f"not from {wanted_pin}" + ("" if wanted == "port" else f" of {wanted}"))
            enable, enable_pin, enable_inversions = design.trace_back(design.pin(name, "SE"))
            if (enable, enable_pin) != ("port", "scan_en") or enable_inversions % 2:
                problems.append(f"chain {chain} position {position}: SE of {name} does not follow scan_en")
            elements.append((chain, position, name, inversions % 2))
        if members:
            source, pin, inversions = design.trace_back(f"scan_out[{chain}]")
            if (source, pin) != (members[-1], "QN"):
                problems.append(f"chain {chain}: scan_out[{chain}] is not driven from QN of {members[-1]}")
            links = sum(element[3] for element in elements if element[0] == chain)
            summary.append((chain, len(members), (len(members) + links + inversions) % 2, inversions % 2))
    return elements, summary, sorted(spares), problems


# SHIFT-MODE FALSE PATHS
def read_false_paths(path):
    paths = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip().startswith("set_false_path"):
            continue
        match = re.fullmatch(r"\s*set_false_path -hold -from \[get_cells (\S+)\] -to \[get_cells (\S+)\]\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed false path '{line.strip()}'")
        paths.append((number, match.group(1), match.group(2)))
    if not paths:
        raise CheckError(f"{path}: no set_false_path line")
    return paths


def cells_matching(design, pattern):
    return sorted(name for name in design.netlist.cells if fnmatch.fnmatchcase(name, pattern))


def reach(design, start, chain_members):
    # Every pin that the output of a flop that does not shift can reach in shift mode.
    sinks = set()
    forbidden = []
    seen = set()
    frontier = list(design.outputs(start))
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "":
                if pin.startswith("scan_out"):
                    forbidden.append(f"port {pin}")
                else:
                    sinks.add(("output port", pin))
                continue
            kind = base_name(design.cell(name))
            if name in chain_members:
                if pin == "D":
                    sinks.add(("D of a chain flop", name))
                else:
                    forbidden.append(f"{pin} of chain flop {name}")
            elif CLOCK_GATE.match(kind):
                enable, enable_pin, inversions = design.trace_back(design.pin(name, "SE"))
                if pin == "ENA" and (enable, enable_pin) == ("port", "scan_en") and inversions % 2 == 0:
                    sinks.add(("enable of a clock gate held open by scan_en", name))
                else:
                    forbidden.append(f"{pin} of clock gate {name}")
            elif pin in CLOCK_PINS | SHIFT_PINS | ASYNC_PINS:
                forbidden.append(f"{pin} of {name}")
            elif SEQUENTIAL.match(kind) or kind not in design.kit_kinds:
                sinks.add(("flop or macro off the chains", name))
                frontier.extend(design.outputs(name))
            else:
                frontier.extend(design.outputs(name))
    return sinks, forbidden


def check_false_paths(design, sdc, false_paths, chain_members):
    problems = []
    chain_ends = []
    plain_ends = []
    report = []
    for number, launch, capture in false_paths:
        launches = cells_matching(design, launch)
        captures = cells_matching(design, capture)
        if not launches:
            problems.append(f"{sdc}:{number}: -from {launch} matches no cell")
        if not captures:
            problems.append(f"{sdc}:{number}: -to {capture} matches no cell")
        on_chain = [name for name in captures if name in chain_members]
        off_chain = [name for name in captures if name not in chain_members]
        chain_ends.extend(on_chain)
        reached = set()
        for name in off_chain:
            sinks, forbidden = reach(design, name, chain_members)
            reached |= sinks
            for sink in forbidden:
                problems.append(f"{sdc}:{number}: {name} is off the chains but reaches {sink}")
            plain_ends.append(name)
        kinds = Counter(kind for kind, _ in reached)
        loads = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "no load"
        report.append(f"line {number}: {capture}: {len(on_chain)} chain flops, {len(off_chain)} flops off the chains"
                      + (f" whose outputs reach {loads}" if off_chain else ""))
    return sorted(set(chain_ends)), sorted(set(plain_ends)), report, problems


# TESTBENCH TABLES
def sv_string(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_instance(name):
    return f"dut.\\{name} "


def packed(bits):
    # A packed constant whose bit i is bits[i].
    value = sum(1 << index for index, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}"


def write_tables(path, design, elements, summary, chain_ends, plain_ends):
    first = {}
    for number, (chain, position, _, _) in enumerate(elements):
        if position == 0:
            first[chain] = number
        elif elements[number - 1][:2] != (chain, position - 1):
            raise CheckError(f"chain {chain} position {position}: the tables need each chain in stitch order")
    ends = set(chain_ends)
    lines = [
        f"localparam int CHAINS = {len(summary)};",
        f"localparam int ELEMENTS = {len(elements)};",
        f"localparam int LONGEST = {max(length for _, length, _, _ in summary)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _, _ in summary) + "};",
        "localparam bit CHAIN_PARITY [CHAINS] = '{" + ", ".join(str(parity) for _, _, parity, _ in summary) + "};",
        "localparam int CHAIN_FIRST [CHAINS] = '{" + ", ".join(str(first[chain]) for chain, _, _, _ in summary) + "};",
        f"localparam bit [ELEMENTS-1:0] LINK_INVERT = {packed([element[3] for element in elements])};",
        f"localparam bit [ELEMENTS-1:0] FALSE_PATH_END = {packed([element[2] in ends for element in elements])};",
        "localparam int ELEMENT_CHAIN [ELEMENTS] = '{" + ", ".join(str(element[0]) for element in elements) + "};",
        "localparam int ELEMENT_POSITION [ELEMENTS] = '{" + ", ".join(str(element[1]) for element in elements) + "};",
        "localparam string ELEMENT_NAME [ELEMENTS] = '{" + ", ".join(sv_string(element[2]) for element in elements)
        + "};",
        f"localparam int FALSE_PATH_CHAIN_ENDS = {len(chain_ends)};",
        f"localparam int FALSE_PATH_PLAIN_ENDS = {len(plain_ends)};",
    ]

    # The pins are read in a task at each sample. A continuous assignment into one wide
    # vector is evaluated again on every flop change and made the run several times slower.
    lines += ["", "task automatic sample_flops(output logic [ELEMENTS-1:0] qn, output logic [ELEMENTS-1:0] d);"]
    for number, (_, _, name, _) in enumerate(elements):
        lines.append(f"  qn[{number}] = {sv_instance(name)}.QN;")
        lines.append(f"  d[{number}] = {sv_instance(name)}.D;")
    lines += ["endtask"]

    forced = [f"{sv_instance(name)}.delayed_D" for name in chain_ends]
    forced += [reference(net) for name in plain_ends for net in design.outputs(name)]
    lines += ["", "task automatic force_false_path_ends();"]
    lines += [f"  force {target} = 1'bx;" for target in forced]
    lines += ["endtask", "", "task automatic release_false_path_ends();"]
    lines += [f"  release {target};" for target in forced]
    lines += ["endtask"]
    Path(path).write_text("\n".join(lines) + "\n")


def prepare(args):
    design = Design(Netlist(args.netlist), port_directions([args.cells, *args.models]))
    chains, clocks = read_chains(args.chains)
    used = [line.split("\t")[0] for line in Path(args.used_flops).read_text().splitlines()[1:]] if args.used_flops else []
    elements, summary, spares, problems = check_chains(design, chains, args.spare_groups, used)

    members = {element[2] for element in elements}
    false_paths = read_false_paths(args.sdc)
    chain_ends, plain_ends, report, false_path_problems = check_false_paths(design, args.sdc, false_paths, members)
    problems.extend(false_path_problems)

    for chain, length, parity, output_inversion in summary:
        inverters = sum(element[3] for element in elements if element[0] == chain)
        print(f"chain {chain}: {clocks.get(chain, '?')}, {length} flops, {inverters} inverting links, "
              f"scan_out {'inverted' if output_inversion else 'direct'}, scan_out = scan_in "
              f"{'inverted' if parity else 'direct'} after {length} shifts")
    print(f"spare flops: {len(spares)}, counted apart from the chains, {len(used)} of them in use: {' '.join(used) or 'none'}")
    for line in report:
        print(f"false path {line}")
    if problems:
        for problem in problems[:40]:
            print(f"FAIL {problem}")
        if len(problems) > 40:
            print(f"FAIL and {len(problems) - 40} more")
        raise CheckError(f"{len(problems)} problems in the chains or the shift-mode false paths")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_tables(args.out, design, elements, summary, chain_ends, plain_ends)
    print(f"wrote {args.out}: {len(elements)} chain flops, {len(chain_ends)} false-path ends on chains, "
          f"{len(plain_ends)} off the chains")


def judge(args):
    path = Path(args.log)
    if not path.is_file():
        raise CheckError(f"no simulation log {path}")
    lines = path.read_text().splitlines()
    if not any(line.strip() == args.pass_line for line in lines):
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{path} has no line '{args.pass_line}'; its last lines:\n{tail}")
    print(args.pass_line)


def main():
    parser = argparse.ArgumentParser(description="Scan chain tables and checks for the shift simulation.")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write the kit's cell models for a netlist simulation")
    cells.add_argument("--kit", required=True, help="folder of the kit's cell models")
    cells.add_argument("--out", required=True)

    tables = commands.add_parser("prepare", help="check the chains and false paths, write the testbench tables")
    tables.add_argument("--netlist", required=True)
    tables.add_argument("--chains", required=True, help="chain report of the stitch")
    tables.add_argument("--sdc", required=True, help="shift-mode constraints")
    tables.add_argument("--cells", required=True, help="cell models written by the cells command")
    tables.add_argument("--models", nargs="+", required=True, help="macro models")
    tables.add_argument("--out", required=True, help="SystemVerilog include to write")
    tables.add_argument("--spare-groups", type=int, required=True, help="spare groups of the layout, one flop each")
    tables.add_argument("--used-flops", help="table of the spare flops that a metal change uses")

    verdict = commands.add_parser("judge", help="fail unless a simulation log holds its pass line")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--pass-line", required=True)

    args = parser.parse_args()
    try:
        if args.command == "cells":
            write_cells(args.kit, args.out)
        elif args.command == "prepare":
            for path in (args.netlist, args.chains, args.sdc, args.cells, *args.models):
                if not Path(path).is_file():
                    raise CheckError(f"missing input {path}")
            prepare(args)
        else:
            judge(args)
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
