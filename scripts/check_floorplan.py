#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets, and the
block's abstract LEF to the port order of the interface document."""

import argparse
import math
import re
import sys

UTILIZATION_MIN_PCT = 61.0
UTILIZATION_MAX_PCT = 62.0
PLACED_MIN_PCT = 58.0
ASPECT = 2.0
ROW_UM = 0.27
CHANNEL_UM = 14.0
MACRO_ROW_UM = 84.0
CHAINS = 8
CORE_CHAINS = 6
SPARE = re.compile(r"spare_\d+_")
SPARE_FLOPS_PER_GROUP = 1
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
PIN_LAYER = "M5"

# West to east along the south edge.
PORT_ORDER = [
    "rx0_clk", "rx0_rst_n", "rx0_data", "rx0_ctrl", "rx0_uncorr",
    "rx1_clk", "rx1_rst_n", "rx1_data", "rx1_ctrl", "rx1_uncorr",
    "core_clk", "core_rst_n", "out_valid", "out_ready", "out_data", "out_start", "out_end",
    "out_bytes", "out_error", "out_llid",
    "cfg_in_valid", "cfg_in_ready", "cfg_in_data", "cfg_out_valid", "cfg_out_ready", "cfg_out_data",
    "scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out",
]

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_256x34": (8.93, 42.0),
    "fakeram7_64x28": (14.63, 6.0),
}

# Orientations that turn each macro's pins and clock pin towards its channel and the core.
MACRO_ORIENTATIONS = {
    "fakeram_256x128": {"S", "FS"},
    "fakeram_256x64": {"S"},
    "fakeram7_256x34": {"FS"},
    "fakeram7_64x28": {"N"},
}


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def read_config(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+)\s*[?:]?=\s*(.*)", line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path}: no rows")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(nx) * int(sx) / scale, int(ny) * max(int(sy), 1) / scale)
                      for x, y, nx, ny, sx, sy in rows]

    components = section(text, "COMPONENTS", path)
    design["components"] = []
    for entry in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip() and not entry.strip().startswith("END"):
                raise CheckError(f"{path}: unparsed component '{entry.strip()[:60]}'")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"].append({
            "name": name, "master": master,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = section(text, "PINS", path)
    design["pins"] = []
    for entry in pins.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip() and not entry.strip().startswith("END"):
                raise CheckError(f"{path}: unparsed pin '{entry.strip()[:60]}'")
            continue
        name, _, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"].append({
            "name": name, "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })
    return design


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def core_box(design):
    west = min(row[0] for row in design["rows"])
    south = min(row[1] for row in design["rows"])
    east = max(row[0] + row[2] for row in design["rows"])
    north = max(row[1] + ROW_UM for row in design["rows"])
    return west, south, east, north


def check_outline(design, settings, sizes, failures):
    target = float(settings.get("CORE_UTILIZATION", "nan"))
    if not UTILIZATION_MIN_PCT <= target <= UTILIZATION_MAX_PCT:
        failures.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not within {UTILIZATION_MIN_PCT} to {UTILIZATION_MAX_PCT}")
    west, south, east, north = core_box(design)
    width, height = east - west, north - south
    if abs(width / height - ASPECT) > 0.01:
        failures.append(f"core is {width:.2f} x {height:.2f} um, not {ASPECT}:1")

    # The core is sized for the routed utilization; the trees and hold repair come after
    # placement, so the placed layout stands a few points lower.
    areas = {"macros": 0.0, "taps": 0.0, "fill": 0.0, "cells": 0.0}
    counts = {"macros": 0, "taps": 0, "fill": 0, "cells": 0}
    for component in design["components"]:
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        cell_width, cell_height = sizes[component["master"]]
        master = component["master"]
        kind = "macros" if master in MACRO_SIZES else "taps" if master.startswith("TAPCELL") \
            else "fill" if master.startswith(("FILLER", "DECAP")) else "cells"
        areas[kind] += cell_width * cell_height
        counts[kind] += 1
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / (width * height)
    if not PLACED_MIN_PCT <= utilization <= UTILIZATION_MAX_PCT:
        failures.append(f"placed utilization {utilization:.1f}% is not within {PLACED_MIN_PCT} to {UTILIZATION_MAX_PCT}%")
    spares = sum(1 for component in design["components"] if SPARE.match(component["name"]))
    print(f"placed cells {counts['cells']}, {spares} of them spares (taps {counts['taps']}, fill {counts['fill']}, "
          f"macros {counts['macros']})")
    print(f"core {width:.2f} x {height:.2f} um, cells {areas['cells']:.0f} um2, taps {areas['taps']:.0f} um2, "
          f"macros {areas['macros']:.0f} um2, utilization {utilization:.1f}%")
    return west, south, east, north


def check_macros(design, core, halo, failures):
    west, south, east, north = core
    macros = [component for component in design["components"] if component["master"] in MACRO_SIZES]
    counts = {}
    for macro in macros:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    expected = {"fakeram_256x128": 8, "fakeram_256x64": 2, "fakeram7_256x34": 2, "fakeram7_64x28": 2}
    if counts != expected:
        failures.append(f"macros {counts}, expected {expected}")

    boxes = []
    for macro in macros:
        width, height = MACRO_SIZES[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append((macro["name"], box))
        if macro["orient"] not in MACRO_ORIENTATIONS[macro["master"]]:
            failures.append(f"{macro['name']} is {macro['orient']}, expected one of {sorted(MACRO_ORIENTATIONS[macro['master']])}")
        if box[0] < west - 1e-3 or box[1] < south - 1e-3 or box[2] > east + 1e-3 or box[3] > north + 1e-3:
            failures.append(f"{macro['name']} leaves the core")
        if macro["master"] != "fakeram7_64x28" and box[3] < north - MACRO_ROW_UM - ROW_UM:
            failures.append(f"{macro['name']} is not in the north row")
        if macro["master"] == "fakeram_256x64" and box[0] - west >= ROW_UM:
            failures.append(f"{macro['name']} is not on the west edge")

    # Banks face each other in pairs, so their orientations alternate from the west.
    banks = sorted((macro for macro in macros if macro["master"] == "fakeram_256x128"), key=lambda macro: macro["x"])
    if [macro["orient"] for macro in banks] != ["S", "FS"] * (len(banks) // 2):
        failures.append(f"bank orientations {[macro['orient'] for macro in banks]} do not form facing pairs")

    # Each side of a macro meets a core edge or another macro, leaves a gap that the
    # keep-outs close to rows, or leaves a channel wide enough for rows with taps.
    for name, box in boxes:
        for side in range(4):
            gap = side_gap(box, side, core, [other for other_name, other in boxes if other_name != name])
            if 2 * halo + ROW_UM <= gap < CHANNEL_UM - 1e-3:
                failures.append(f"{name} leaves a {gap:.2f} um sliver on its {('west', 'south', 'east', 'north')[side]} side")

    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] - 1e-3 and other_box[0] < box[2] - 1e-3 and box[1] < other_box[3] - 1e-3 and other_box[1] < box[3] - 1e-3:
                failures.append(f"{name} overlaps {other}")

    # Keep-outs: no standard cell inside a macro's halo.
    cells = [component for component in design["components"]
             if component["master"] not in MACRO_SIZES and component["x"] is not None]
    intruders = 0
    for name, box in boxes:
        for cell in cells:
            if box[0] - halo + 1e-3 < cell["x"] < box[2] + halo - 1e-3 and box[1] - halo + 1e-3 < cell["y"] < box[3] + halo - 1e-3:
                intruders += 1
    if intruders:
        failures.append(f"{intruders} cells stand inside the {halo} um keep-out of a macro")
    print(f"macros: {len(macros)} placed")


def side_gap(box, side, core, others):
    """Distance from one side of a box to the core edge or the nearest box facing it."""
    west, south, east, north = core
    limit = (box[0] - west, box[1] - south, east - box[2], north - box[3])[side]
    for other in others:
        if side in (0, 2) and not (other[1] < box[3] - 1e-3 and box[1] < other[3] - 1e-3):
            continue
        if side in (1, 3) and not (other[0] < box[2] - 1e-3 and box[0] < other[2] - 1e-3):
            continue
        gap = (box[0] - other[2], box[1] - other[3], other[0] - box[2], other[1] - box[3])[side]
        if gap > -1e-3:
            limit = min(limit, gap)
    return limit


def check_pins(design, core, failures):
    die_south = design["die"][1]
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    expected = []
    names = {pin["name"] for pin in signal_pins}
    for base in PORT_ORDER:
        bits = [name for name in names if re.fullmatch(rf"{base}(\[\d+\])?", name)]
        if not bits:
            failures.append(f"no port {base}")
        expected += sorted(bits, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
    extra = names - set(expected)
    if extra:
        failures.append(f"ports outside the order: {sorted(extra)[:5]}")
    for pin in signal_pins:
        if pin["x"] is None or abs(pin["y"] - die_south) > 0.5:
            failures.append(f"pin {pin['name']} is not on the south edge")
        if pin["layer"] and int(pin["layer"].lstrip("M")) > int(SIGNAL_TOP_LAYER.lstrip("M")):
            failures.append(f"pin {pin['name']} is on {pin['layer']}")
    placed = sorted((pin for pin in signal_pins if pin["x"] is not None), key=lambda pin: pin["x"])
    order = [pin["name"] for pin in placed]
    if order != expected:
        first = next(index for index, (got, want) in enumerate(zip(order, expected)) if got != want) if len(order) == len(expected) else 0
        failures.append(f"south pins out of order from position {first}: {order[first:first + 3]} where {expected[first:first + 3]} belong")
    supply = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    if not supply or any(pin["layer"] != SUPPLY_LAYERS[1] for pin in supply):
        failures.append(f"supply pins must be on {SUPPLY_LAYERS[1]}")
    print(f"pins: {len(placed)} signal pins on the south edge, {len(supply)} supply pins")


def check_layers(settings_text, failures):
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", settings_text)
    if not layers or layers.group(2) != SIGNAL_TOP_LAYER:
        failures.append(f"signal routing must stop at {SIGNAL_TOP_LAYER}")
    clock = re.search(r"-clock\s+(M\d)-(M\d)", settings_text)
    if clock and clock.group(2) != SIGNAL_TOP_LAYER:
        failures.append(f"clock routing must stop at {SIGNAL_TOP_LAYER}")
    for layer in SUPPLY_LAYERS:
        if not re.search(rf"add_pdn_stripe .*-layer {layer}\b", settings_text):
            failures.append(f"no power mesh on {layer}")
    if not re.search(r"define_pdn_grid .*-pins M9", settings_text):
        failures.append("supply pins are not on M9")


def check_chains(design, path, settings, failures):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append((fields[1], fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    clocks = [sorted({clock for clock, _ in chains.get(chain, [])}) for chain in range(CHAINS)]
    expected = [["core_clk"]] * CORE_CHAINS + [["rx0_clk"], ["rx1_clk"]]
    if clocks != expected:
        failures.append(f"chain clocks {clocks}, expected {expected}")
    scan_flops = {component["name"].replace("\\", "") for component in design["components"] if component["master"].startswith("SDFH")}
    stitched = [name.replace("\\", "") for chain in chains.values() for _, name in chain]
    if len(stitched) != len(set(stitched)):
        failures.append("a flop is on two chains")

    # Spare flops stay off the chains and are counted apart.
    if not settings.get("SPARE_GROUPS", "").isdigit():
        raise CheckError("the flow settings give no SPARE_GROUPS")
    spares = {name for name in scan_flops if SPARE.match(name)}
    scan_flops -= spares
    expected_spares = int(settings["SPARE_GROUPS"]) * SPARE_FLOPS_PER_GROUP
    if len(spares) != expected_spares:
        failures.append(f"{len(spares)} spare flops, expected {expected_spares}")
    chained_spares = sorted(spares & set(stitched))
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops on a chain: {chained_spares[:3]}")
    if set(stitched) - spares != scan_flops:
        failures.append(f"{len(scan_flops - set(stitched))} scan flops off the chains, "
                        f"{len(set(stitched) - spares - scan_flops)} chain entries not scan flops")
    synchronizers = [name for name in stitched if re.search(r"_sync\.(stage|chain)\[", name)]
    if synchronizers:
        failures.append(f"synchronizer flops on a chain: {synchronizers[:3]}")
    lengths = [len(chains.get(chain, [])) for chain in range(CHAINS)]
    print(f"chains: lengths {lengths}, {len(scan_flops)} scan flops; spare flops {len(spares)}, counted apart")


def read_abstract(path):
    """Outline and pins of a block's abstract LEF, in micrometres from its origin."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE for {name}")
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise CheckError(f"{path}: {name} has an origin away from its lower left corner")
    abstract = {"name": name, "size": (float(size.group(1)), float(size.group(2))), "pins": []}

    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin = {"name": pin_name, "direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("PORT", "END"):
                continue
            if words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = map(float, words[1:])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise CheckError(f"{path}: cannot parse '{line.strip()}' in pin {pin_name}")
        if not pin["shapes"]:
            raise CheckError(f"{path}: pin {pin_name} has no shapes")
        abstract["pins"].append(pin)
    if not abstract["pins"]:
        raise CheckError(f"{path}: no pins")
    return abstract


def pin_place(pin, size):
    """Layers, centre of the bounding box and the edge that a pin touches."""
    west = min(shape[1] for shape in pin["shapes"])
    south = min(shape[2] for shape in pin["shapes"])
    east = max(shape[3] for shape in pin["shapes"])
    north = max(shape[4] for shape in pin["shapes"])
    width, height = size
    touches = [side for side, gap in (("south", south), ("north", height - north), ("west", west), ("east", width - east))
               if gap < 1e-3]
    side = touches[0] if len(touches) == 1 else "inside" if not touches else "corner"
    layers = sorted({shape[0] for shape in pin["shapes"]})
    return layers, (west + east) / 2, (south + north) / 2, side


def read_interface(path):
    """Signal ports of the interface document, west to east, with their directions."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"-{3,}", lines[index + 1])]
    start = next((index for index in headings if lines[index].strip() == "Ports"), None)
    if start is None:
        raise CheckError(f"{path}: no section Ports")
    end = next((index for index in headings if index > start), len(lines))
    section = lines[start + 2:end]

    order = re.search(r"Bus bits run from (bit 0|the highest bit) at the west", " ".join(section))
    if not order:
        raise CheckError(f"{path}: the section Ports does not give the bit order of buses")
    ascending = order.group(1) == "bit 0"

    ports = []
    groups = []
    values = [("", "")]
    index = 0
    while index < len(section):
        line = section[index]
        if index + 1 < len(section) and line.strip() and re.fullmatch(r"~{3,}", section[index + 1]):
            placeholder = re.search(r"\((\w) = ([\d, ]+)\)", line)
            values = [(placeholder.group(1), value.strip()) for value in placeholder.group(2).split(",")] \
                if placeholder else [("", "")]
            index += 2
            continue
        if re.fullmatch(r"=+( +=+)+", line):
            columns = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
            closing = next((row for row in range(index + 3, len(section)) if section[row] == line), None)
            if closing is None or section[index + 2] != line:
                raise CheckError(f"{path}: cannot parse the table at '{section[index + 1].strip()}'")
            header = [section[index + 1][begin:finish].strip() for begin, finish in columns[:-1]]
            if header[:3] != ["Port", "Dir", "Width"]:
                raise CheckError(f"{path}: port table with columns {header}")
            rows = []
            for row in section[index + 3:closing]:
                fields = [row[begin:finish].strip() for begin, finish in columns[:3]]
                if not re.fullmatch(r"[A-Za-z_]\w*", fields[0]) or fields[1] not in ("in", "out") \
                        or not fields[2].isdigit():
                    raise CheckError(f"{path}: cannot parse the port row '{row.strip()}'")
                rows.append(fields)
            groups.append((values, rows))
            index = closing + 1
            continue
        index += 1

    for values, rows in groups:
        for letter, value in values:
            for name, direction, width in rows:
                base = name.replace(letter, value) if letter else name
                bits = list(range(int(width)))
                if not ascending:
                    bits.reverse()
                names = [base] if int(width) == 1 else [f"{base}[{bit}]" for bit in bits]
                ports += [(name, "INPUT" if direction == "in" else "OUTPUT") for name in names]
    if not ports:
        raise CheckError(f"{path}: no ports in the section Ports")
    return ports, ascending


def check_abstract(abstract, ports, failures):
    signal_pins = [pin for pin in abstract["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in abstract["pins"] if pin["use"] in ("POWER", "GROUND")]
    expected = [name for name, _ in ports]
    directions = dict(ports)
    names = {pin["name"] for pin in signal_pins}
    if len(expected) != len(set(expected)):
        failures.append("the interface document names a port twice")
    missing, extra = sorted(set(expected) - names), sorted(names - set(expected))
    if missing:
        failures.append(f"{len(missing)} ports of the interface document have no pin: {missing[:5]}")
    if extra:
        failures.append(f"{len(extra)} pins are not in the interface document: {extra[:5]}")

    placed = []
    for pin in signal_pins:
        layers, x, y, side = pin_place(pin, abstract["size"])
        if layers != [PIN_LAYER]:
            failures.append(f"pin {pin['name']} is on {', '.join(layers)}, not {PIN_LAYER}")
        if side != "south":
            failures.append(f"pin {pin['name']} is on the {side} side, not the south edge")
        if pin["name"] in directions and pin["direction"] != directions[pin["name"]]:
            failures.append(f"pin {pin['name']} is {pin['direction']}, the interface document has {directions[pin['name']]}")
        placed.append((x, pin["name"]))
    placed.sort()
    order = [name for _, name in placed]
    wanted = [name for name in expected if name in names]
    if [name for name in order if name in set(expected)] != wanted:
        kept = [name for name in order if name in set(expected)]
        first = next(index for index, (got, want) in enumerate(zip(kept, wanted)) if got != want)
        failures.append(f"pins out of the interface document's order from position {first} west to east: "
                        f"{kept[first:first + 3]} where {wanted[first:first + 3]} belong")
    shared = [name for (x, name), (next_x, _) in zip(placed, placed[1:]) if next_x - x < 1e-3]
    if shared:
        failures.append(f"pins share a position: {shared[:3]}")

    uses = {pin["use"] for pin in supply_pins}
    if uses != {"POWER", "GROUND"}:
        failures.append(f"supply pins of use {sorted(uses)}, expected POWER and GROUND")
    for pin in supply_pins:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYERS[1]]:
            failures.append(f"supply pin {pin['name']} is on {', '.join(layers)}, not {SUPPLY_LAYERS[1]}")
    width, height = abstract["size"]
    west, east = (placed[0][0], placed[-1][0]) if placed else (0, 0)
    layers = sorted({shape[0] for pin in signal_pins for shape in pin["shapes"]})
    print(f"abstract: {abstract['name']} {width:.3f} x {height:.3f} um, {len(signal_pins)} signal pins "
          f"on {', '.join(layers)} from x = {west:.3f} to {east:.3f} um, supply pins "
          + ", ".join(f"{pin['name']} ({len(pin['shapes'])} shapes)" for pin in supply_pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="placed DEF")
    parser.add_argument("--config", help="flow settings (make variables)")
    parser.add_argument("--chains", help="scan chain list of the placement stage")
    parser.add_argument("--lef", nargs="+", help="LEF files with the cell and macro sizes")
    parser.add_argument("--scripts", nargs="+", default=["flow/floorplan.tcl", "flow/power.tcl"],
                        help="flow scripts that set routing layers and the grid")
    parser.add_argument("--lef-abstract", help="abstract LEF of the block, held to the interface document")
    parser.add_argument("--interface", help="interface document with the port order")
    arguments = parser.parse_args()
    placed = (arguments.layout, arguments.config, arguments.chains, arguments.lef)
    if not arguments.layout and not arguments.lef_abstract:
        parser.error("give --def or --lef-abstract")
    if arguments.layout and not all(placed):
        parser.error("--def needs --config, --chains and --lef")
    if arguments.lef_abstract and not arguments.interface:
        parser.error("--lef-abstract needs --interface")

    failures = []
    try:
        if arguments.layout:
            settings = read_config(arguments.config)
            design = read_def(arguments.layout)
            sizes = read_sizes(arguments.lef)
            scripts = ""
            for script in arguments.scripts:
                with open(script) as handle:
                    scripts += handle.read()
            core = check_outline(design, settings, sizes, failures)
            check_macros(design, core, float(settings.get("MACRO_HALO", "nan")), failures)
            check_pins(design, core, failures)
            check_layers(scripts, failures)
            check_chains(design, arguments.chains, settings, failures)
        if arguments.lef_abstract:
            ports, _ = read_interface(arguments.interface)
            check_abstract(read_abstract(arguments.lef_abstract), ports, failures)
    except (OSError, CheckError, ValueError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FLOORPLAN CHECK", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
