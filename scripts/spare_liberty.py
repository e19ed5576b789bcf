#!/usr/bin/env python3
"""Write a copy of a Liberty file that keeps only the named cells."""
import argparse
import gzip
import re
import sys
from pathlib import Path


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text):
    """Start, end and name of each cell group at the library's top level."""
    found = []
    depth = 0
    index = 0
    cell = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 1 and char == "c":
            match = cell.match(text, index)
            if match:
                start = index
                index = match.end()
                inner = 1
                while inner:
                    if text[index] == "{":
                        inner += 1
                    elif text[index] == "}":
                        inner -= 1
                    index += 1
                found.append((start, index, match.group(1)))
                continue
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = read(args.lib)
    groups = cells(text)
    if not groups:
        sys.exit(f"spare_liberty: no cell groups in {args.lib}")
    kept = [group for group in groups if group[2] in args.cells]
    missing = set(args.cells) - {group[2] for group in kept}
    if missing:
        sys.exit(f"spare_liberty: {args.lib} has no cell {' '.join(sorted(missing))}")
    header = text[:groups[0][0]]
    body = "\n".join(text[start:end] for start, end, _ in kept)
    args.out.write_text(header + body + "\n}\n")
    print(f"spare_liberty: {len(kept)} of {len(groups)} cells of {args.lib.name} in {args.out}")


if __name__ == "__main__":
    main()
