#!/usr/bin/env python3
"""Nets and layers that a metal change redrew, from the base and the changed DEF."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STATEMENT = re.compile(r"\s(?=(?:ROUTED|NEW|FIXED)\s)")
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(.*)", re.S)
VIA = re.compile(r"\b(VIA\d\d)\w*")


def fail(message):
    sys.exit(f"metal_report: {message}")


def sections(path):
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    for line in re.findall(r"^\s*-\s+.*?;", components.group(1), re.M | re.S):
        fields = line.split()
        cells[fields[1].replace("\\", "")] = " ".join(fields[2:])
    wires = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
        wires[match.group(1).replace("\\", "")] = match.group(2)
    return cells, wires


def shapes(text):
    """Each wire, via or patch of a net's routing, with the layers that it covers."""
    found = Counter()
    routing = text.split("+ USE", 1)[-1]
    for part in STATEMENT.split(routing):
        match = SEGMENT.match(part.strip())
        if not match:
            continue
        layer, body = match.group(1), " ".join(match.group(2).split()).rstrip(" ;")
        via = VIA.search(body)
        layers = {layer}
        if via:
            low, high = int(via.group(1)[3]), int(via.group(1)[4])
            layers = {f"V{low}", f"M{low}", f"M{high}"}
        found[(tuple(sorted(layers)), body)] += 1
    return found


def length(text, units):
    """Routed wire length of a net in um, from its segments' end points."""
    total = 0
    routing = text.split("+ USE", 1)[-1]
    for part in STATEMENT.split(routing):
        match = SEGMENT.match(part.strip())
        if not match:
            continue
        body = re.sub(r"RECT\s*\([^)]*\)", "", match.group(2))
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", body):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / units


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the release that was changed")
    parser.add_argument("--changed", required=True, help="DEF of the metal change")
    parser.add_argument("--out", required=True, help="table of the nets redrawn")
    args = parser.parse_args()

    base_cells, base_wires = sections(args.base)
    cells, wires = sections(args.changed)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.changed).read_text()[:5000]).group(1))
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    changed = sorted(name for name in cells if name in base_cells and cells[name] != base_cells[name])
    print(f"instances: {len(cells)}, added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}")

    rows = ["net\tkind\tpins_before\tpins_after\tlength_before_um\tlength_after_um\tlayers_removed\tlayers_added"]
    masks = Counter()
    kinds = Counter()
    for name in sorted(set(wires) | set(base_wires)):
        before = base_wires.get(name)
        after = wires.get(name)
        if before == after:
            continue
        kind = "new" if before is None else "gone" if after is None else "changed"
        old = shapes(before or "")
        new = shapes(after or "")
        gone = Counter(layer for (layers, _), count in (old - new).items() for layer in layers for _ in range(count))
        drawn = Counter(layer for (layers, _), count in (new - old).items() for layer in layers for _ in range(count))
        if kind == "changed" and not gone and not drawn and pins(before) == pins(after):
            continue
        kinds[kind] += 1
        masks.update(set(gone) | set(drawn))
        rows.append("\t".join([name, kind, str(len(pins(before or ""))), str(len(pins(after or ""))),
                               f"{length(before or '', units):.1f}", f"{length(after or '', units):.1f}",
                               " ".join(f"{layer}:{count}" for layer, count in sorted(gone.items())) or "-",
                               " ".join(f"{layer}:{count}" for layer, count in sorted(drawn.items())) or "-"]))
    Path(args.out).write_text("\n".join(rows) + "\n")
    order = sorted(masks, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    print(f"nets redrawn: {sum(kinds.values())} ({kinds['new']} new, {kinds['changed']} changed, {kinds['gone']} gone)")
    print(f"layers with a change: {' '.join(order)}")
    for layer in order:
        if layer in {f"M{index}" for index in range(5, 10)} | {f"V{index}" for index in range(4, 9)}:
            nets = [row.split("\t")[0] for row in rows[1:] if re.search(rf"\b{layer}:", row)]
            print(f"held layer {layer} changed on: {' '.join(nets)}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
