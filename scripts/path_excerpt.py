#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : worst paths of a sign-off timing report
# ============================================================================
"""Write the worst paths of an OpenSTA path report as a short excerpt.

    path_excerpt.py REPORT COUNT OUT [--title TEXT]

The excerpt lists the COUNT worst paths by slack, then gives the worst one in
full. A report without a path, or a path without its slack line, fails.
"""

import argparse
import re
import sys


def read_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise ValueError("path without start, end, group or slack:\n" + block[:400])
        body = block[: slack.end()]
        paths.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1).strip(), body))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("count", type=int)
    parser.add_argument("out")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    paths = read_paths(text)
    if not paths:
        sys.exit(f"path_excerpt: no path in {args.report}")
    paths.sort(key=lambda path: path[0])
    worst = paths[: args.count]

    lines = []
    if args.title:
        lines += [args.title, ""]
    lines.append(f"{len(worst)} worst of {len(paths)} paths in {args.report}")
    lines.append("")
    lines.append(f"{'Slack (ns)':>10}  {'Group':<14} Startpoint -> Endpoint")
    for slack, start, end, group, _ in worst:
        lines.append(f"{slack:>10.4f}  {group:<14} {start} -> {end}")
    lines += ["", "Worst path:", "", worst[0][4].rstrip(), ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
