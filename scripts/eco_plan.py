#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import pathlib
import random
import re
import sys

# LIBRARY VIEWS
def read_lef(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    state_cells = set()
    for path in paths:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                state_cells.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "USE" and words[1] == "CLOCK" and master and pin:
                state_cells.add(master)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, state_cells


def read_functions(paths):
    """Boolean function of every output pin of the combinational cells."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """Python source over bit vectors for a Liberty function of !, *, + and parentheses."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        parts = [product()]
        while peek() == "+":
            take()
            parts.append(product())
        return "(" + " | ".join(parts) + ")"

    def product():
        parts = [factor()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            parts.append(factor())
        return "(" + " & ".join(parts) + ")"

    def factor():
        token = take()
        if token == "!":
            return f"(ONES ^ {factor()})"
        if token == "(":
            inner = sum_term()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "ONES"
        return f"pins['{token}']"

    source = sum_term()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text}")
    return source


def function_of(master):
    """A cell's kind, without drive strength or threshold voltage."""
    return re.sub(r"x\d+(p\d+)?(f|DC)?_ASAP7_75t_(R|L|SL)$", "", master)


# NETLIST READING
IDENTIFIER = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def connection_bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    bits = []
    for match in IDENTIFIER.finditer(text):
        escaped, plain, constant = match.groups()
        if constant:
            width, value = constant.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            bits.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width))))
        else:
            bits.append(escaped if escaped else plain)
    return bits


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        buses = set()
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                sys.exit(f"eco_plan: {path} has an assign statement, which the plan does not read")
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            if statement.startswith(("input", "output")):
                kind, rest = statement.split(None, 1)
                bits = RANGE.search(rest)
                for name in (rest[bits.end():] if bits else rest).split(","):
                    name = name.strip()
                    if bits:
                        high, low = int(bits.group(1)), int(bits.group(2))
                        buses.add(name)
                        members = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        members = [name]
                    (self.inputs if kind == "input" else self.outputs).extend(members)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco_plan: cannot read the statement '{statement[:80]}'")
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            if master not in directions:
                sys.exit(f"eco_plan: no LEF view of {master} ({name})")
            pins = {}
            for pin, expression in PIN.findall(body):
                bits = connection_bits(expression)
                if any(bit in buses for bit in bits):
                    sys.exit(f"eco_plan: {name}/{pin} takes a whole bus, which the plan does not read")
                if len(bits) == 1 and f"{pin}[0]" not in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)

        # Drivers
        self.driver = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_plan: {master} has no pin {pin} ({cell})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_plan: net {net} has two drivers in {path}")
                    self.driver[net] = (cell, pin)


# FUNCTIONAL SIGNATURES
# Synthesis draws the gates of the whole block anew after a small change of the text,
# so the cones of unchanged registers match by function only, not by structure. Both
# netlists are simulated on the same random words at their leaves (register and macro
# outputs, clock gate outputs, ports), and every register, macro and clock gate input
# and output port is compared bit for bit. Blocks of the words are drawn with a bias
# towards 0 or 1, so that wide compares and decodes also see their rare values; in the
# last blocks each leaf draws a bias of its own. A difference that no word shows goes
# unseen here, and is left to the equivalence check of the routed netlist.
BIASES = (1, 2, 3, 5, 8, -1, -2, -3, -5, -8, None, None, None)


def biased_word(generator, bits, bias):
    word = generator.getrandbits(bits)
    for _ in range(abs(bias) - 1):
        word = word & generator.getrandbits(bits) if bias > 0 else word | generator.getrandbits(bits)
    return word


def leaf_words(names, width, seed):
    generator = random.Random(seed)
    block = width // len(BIASES)
    words = {}
    for name in sorted(names):
        word = 0
        for index, bias in enumerate(BIASES):
            if bias is None:
                bias = generator.choice((1, 2, 3, 4, -1, -2, -3, -4))
            word |= biased_word(generator, block, bias) << (index * block)
        words[name] = word
    return words


class Simulation:
    def __init__(self, netlist, directions, state_cells, functions, leaves, ones):
        self.netlist = netlist
        self.directions = directions
        self.state_cells = state_cells
        self.leaves = leaves
        self.ones = ones
        self.values = {}
        self.compiled = {}
        self.functions = functions

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            reference = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
            text = self.functions.get(reference, {}).get(pin)
            if text is None:
                sys.exit(f"eco_plan: no function for {master}/{pin}")
            self.compiled[key] = eval(f"lambda pins, ONES: {compile_function(text)}")
        return self.compiled[key]

    def leaf_value(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.ones
        if net not in self.netlist.driver:
            sys.exit(f"eco_plan: net {net} has no driver in {self.netlist.path}")
        cell, pin = self.netlist.driver[net]
        if cell == "port":
            return self.leaves[f"port {pin}"]
        if self.netlist.cells[cell][0] in self.state_cells:
            return self.leaves[f"{cell}/{pin}"]
        return None

    def value(self, net):
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_value(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {name: input_net for name, input_net in pins.items() if self.directions[master][name] != "OUTPUT"}
            pending = [input_net for input_net in inputs.values() if input_net not in self.values]
            if pending:
                if current in open_nets:
                    sys.exit(f"eco_plan: combinational loop through {cell}")
                open_nets.add(current)
                stack.extend(pending)
                continue
            open_nets.discard(current)
            function = self.gate(master, pin)
            self.values[current] = function({name: self.values[input_net] for name, input_net in inputs.items()}, self.ones)
            stack.pop()
        return self.values[net]

    def endpoint(self, cell):
        master, pins = self.netlist.cells[cell]
        return {pin: self.value(net) for pin, net in sorted(pins.items()) if self.directions[master][pin] != "OUTPUT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--out", required=True, help="folder of the plan")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--words", type=int, default=13 * 1024, help="random input words a leaf")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--most-changed", type=int, default=400,
                        help="refuse a plan in which more registers differ than this")
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    lefs = sorted(glob.glob(str(platform / "lef" / "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(str(platform / "lef" / "fakeram*.lef")))
    directions, state_cells = read_lef(lefs)
    libraries = sorted(glob.glob(str(platform / "lib" / "NLDM" / "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    functions = read_functions(libraries)

    base = Netlist(args.base_netlist, directions)
    new = Netlist(args.netlist, directions)
    print(f"base netlist: {len(base.cells)} cells, new netlist: {len(new.cells)} cells")

    # COMPARISON
    def state_of(netlist):
        return {cell for cell, (master, _) in netlist.cells.items() if master in state_cells}

    base_state = state_of(base)
    new_state = state_of(new)
    leaf_names = {f"port {name}" for name in set(base.inputs) | set(new.inputs)}
    for netlist, cells in ((base, base_state), (new, new_state)):
        for cell in cells:
            master, pins = netlist.cells[cell]
            leaf_names.update(f"{cell}/{pin}" for pin in pins if directions[master][pin] == "OUTPUT")
    width = args.words - args.words % len(BIASES)
    ones = (1 << width) - 1
    leaves = leaf_words(leaf_names, width, args.seed)
    base_simulation = Simulation(base, directions, state_cells, functions, leaves, ones)
    new_simulation = Simulation(new, directions, state_cells, functions, leaves, ones)

    added = sorted(new_state - base_state)
    removed = sorted(base_state - new_state)
    changed = sorted(cell for cell in base_state & new_state
                     if function_of(base.cells[cell][0]) != function_of(new.cells[cell][0])
                     or base_simulation.endpoint(cell) != new_simulation.endpoint(cell))
    ports_changed = sorted(port for port in set(base.outputs) | set(new.outputs)
                           if port not in base.outputs or port not in new.outputs
                           or base_simulation.value(port) != new_simulation.value(port))
    for kind, names in (("new", added), ("removed", removed), ("changed", changed)):
        groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
        print(f"{kind} registers: {len(names)}")
        for group, count in sorted(groups.items()):
            print(f"  {count:4d} {group}")
    if ports_changed:
        sys.exit(f"eco_plan: output ports changed: {' '.join(ports_changed[:20])}")
    if len(added) + len(removed) + len(changed) > args.most_changed:
        sys.exit(f"eco_plan: {len(added) + len(removed) + len(changed)} registers differ, more than "
                 f"{args.most_changed}; the two netlists do not pair as they should")
    for cell in added + changed:
        master = new.cells[cell][0]
        if master.startswith(("fakeram", "ICG")) or "CLK" not in new.cells[cell][1] or "D" not in new.cells[cell][1]:
            sys.exit(f"eco_plan: {cell} ({master}) is not a plain flop, which the layout step cannot add or rebuild")
    for cell in changed:
        if base_simulation.endpoint(cell)["CLK"] != new_simulation.endpoint(cell)["CLK"]:
            sys.exit(f"eco_plan: {cell} takes another clock, which the layout step cannot follow")

    # NEW CONES
    # Every gate between the inputs of the new and changed registers and the leaves is
    # copied; gates that several cones share are copied once.
    def boundary(net):
        if net.startswith("1'b"):
            return ("constant", net[-1])
        cell, pin = new.driver[net]
        if cell == "port":
            return ("port", pin)
        master = new.cells[cell][0]
        if master not in state_cells or cell in added:
            return None
        if master.startswith("fakeram"):
            return ("macro", cell, pin)
        if master.startswith("ICG"):
            return ("clock_gate", cell, pin)
        return ("register", cell, pin)

    gates = {}
    points = {}
    pending = [net for cell in added + changed for pin, net in new.cells[cell][1].items()
               if directions[new.cells[cell][0]][pin] != "OUTPUT" and pin != "CLK"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new.driver and not net.startswith("1'b"):
            sys.exit(f"eco_plan: net {net} of a new cone has no driver")
        point = boundary(net)
        if point is not None:
            points[net] = point
            continue
        cell, pin = new.driver[net]
        if cell in added:
            continue
        master, pins = new.cells[cell]
        gates[cell] = master
        pending.extend(input_net for input_pin, input_net in pins.items() if directions[master][input_pin] != "OUTPUT")

    # NEW CLOCKS
    # A new flop is clocked from the root tree or from a clock gate, found through buffers.
    clocks = {}
    for cell in added:
        net = new.cells[cell][1]["CLK"]
        while True:
            driver, pin = new.driver.get(net, ("port", net))
            if driver == "port":
                sys.exit(f"eco_plan: {cell} is clocked straight from the port {pin}")
            master, pins = new.cells[driver]
            if master.startswith("BUF"):
                net = pins["A"]
                continue
            clocks[cell] = ("gated" if master.startswith("ICG") else "root", driver)
            break

    # PLAN
    # One record a line, fields split by tabs. Nets keep their names of the new netlist;
    # the layout step names the nets that it makes.
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan_path = out / "eco_plan.tsv"
    with open(plan_path, "w") as plan:
        for cell in removed:
            plan.write(f"remove\t{cell}\t{base.cells[cell][0]}\n")
        for cell in changed:
            plan.write(f"rebuild\t{cell}\t{new.cells[cell][0]}\n")
        for cell in added:
            plan.write(f"flop\t{cell}\t{new.cells[cell][0]}\t{clocks[cell][0]}\t{clocks[cell][1]}\n")
        for cell in sorted(gates):
            plan.write(f"gate\t{cell}\t{gates[cell]}\n")
        for net in sorted(points):
            plan.write("boundary\t" + "\t".join((net,) + points[net]) + "\n")
        for cell in added + changed + sorted(gates):
            for pin, net in sorted(new.cells[cell][1].items()):
                if pin == "CLK" or (cell in changed and pin != "D"):
                    continue
                plan.write(f"pin\t{cell}\t{pin}\t{net}\n")

    gate_kinds = collections.Counter(function_of(master) for master in gates.values())
    point_kinds = collections.Counter(point[0] for point in points.values())
    clock_kinds = collections.Counter(kind for kind, _ in clocks.values())
    print(f"gates to add: {len(gates)} ({', '.join(f'{count} {name}' for name, count in gate_kinds.most_common())})")
    print(f"boundary points: {len(points)} ({', '.join(f'{count} {kind}' for kind, count in sorted(point_kinds.items()))})")
    print(f"new flop clocks: {', '.join(f'{count} {kind}' for kind, count in sorted(clock_kinds.items()))}")
    print(f"plan written to {plan_path}")


if __name__ == "__main__":
    main()
