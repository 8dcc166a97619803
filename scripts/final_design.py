#!/usr/bin/env python3
# ============================================================================
# final_design.py : design file of the final revision
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="design.json of the base revision")
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("bench", help="patched testbench file")
    parser.add_argument("output")
    parser.add_argument("--new", nargs="*", default=[], help="modules that the patch adds")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of the final bench")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    # Same order as the base, the package first, then the patch's modules
    files = [os.path.join(args.rtl, os.path.basename(name)) for name in design["files"]]
    files += [os.path.join(args.rtl, os.path.basename(name)) for name in args.new]
    missing = [name for name in files + [args.bench] if not os.path.isfile(name)]
    if missing:
        sys.exit("final_design: missing " + " ".join(missing))
    design["files"] = files

    design["bench"]["files"] = [args.bench]
    design["bench"]["plusargs"] = args.runs

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"final_design: {args.output} with {len(files)} files and {len(args.runs)} bench runs")


if __name__ == "__main__":
    main()
