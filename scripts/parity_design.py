#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import pathlib
import sys


def relocate(path, copy):
    if path.split("/")[0] in ("rtl", "tb", "models"):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the frozen design.json")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--plusargs", nargs="*", default=None, help="the patched bench's runs")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    copy = os.path.normpath(args.copy)

    # point every source at the copy
    design["files"] = [relocate(path, copy) for path in design["files"]]
    design["inc"] = [relocate(path, copy) for path in design["inc"]]
    design["model"] = relocate(design["model"], copy)
    bench = design["bench"]
    bench["files"] = [relocate(path, copy) for path in bench["files"]]
    bench["inc"] = [relocate(path, copy) for path in bench["inc"]]
    bench["data"] = [relocate(path, copy) for path in bench["data"]]

    # Add RTL files that the patch created. New bench files are left to the
    # sign-off configuration, since one may serve an extra bench only.
    for path in sorted(pathlib.Path(copy, "rtl").glob("*.sv")):
        if str(path) not in design["files"]:
            print(f"parity_design: {path} is new, added to the design", file=sys.stderr)
            design["files"].append(str(path))
    for path in sorted(pathlib.Path(copy, "tb").glob("*.sv")):
        if str(path) not in bench["files"]:
            print(f"parity_design: {path} is new and not in the bench", file=sys.stderr)
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"parity_design: {path} is missing")

    if args.plusargs is not None:
        if not args.plusargs:
            sys.exit("parity_design: the bench run list is empty")
        bench["plusargs"] = args.plusargs

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"parity_design: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs", file=sys.stderr)


main()
