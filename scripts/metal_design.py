#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", action="store_true", help="print the RTL files and stop")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    design = json.loads((source / "design_fast.json").read_text())

    def moved(path):
        if not (source / path).exists():
            sys.exit(f"metal_design: {path} is not in the patched copy")
        return str(source / path)

    # Sources, bench and model come from the copy; the specification and the flow's
    # settings are the project's own.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={source}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    if args.files:
        print(" ".join(design["files"]))
        return
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
