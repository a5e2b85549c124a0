#!/usr/bin/env python3
"""Writes the design description of the metal-only change: the project's design.json with the patched
sources in place of the frozen ones and the change's own bench run added.

    eco/design.py --design design.json --src build/eco/src --run "+test=NAME" --out build/eco/design.json
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True, help="folder that holds the patched copy of rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    missing = []

    def moved(path):
        target = os.path.join(args.src, path)
        if not os.path.isfile(target):
            missing.append(target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for run in args.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"design.py: the run {run} is in the bench already")
        design["bench"]["plusargs"].append(run)
    if missing:
        sys.exit("design.py: no patched copy of " + ", ".join(missing))
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
