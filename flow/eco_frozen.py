#!/usr/bin/env python3
"""Hold the [frozen] exceptions of an eco's configuration to the cells that the eco removed."""

import argparse
import re
import sys
from pathlib import Path

ADDED = ["clkbuf_eco_*"]
SCAN_FLOPS = ("sg13g2_sdfrbp",)


def exceptions(changes):
    flops, removed = [], []
    for line in Path(changes).read_text().splitlines():
        fields = line.split()
        name = fields[1].replace("\\", "")
        if fields[0] == "added" and fields[2].startswith(SCAN_FLOPS):
            flops.append(name)
        if fields[0] == "removed" and not fields[2].startswith("sg13g2_fill"):
            removed.append(name)
    return ADDED + sorted(flops) + sorted(removed)


def render(names):
    lines = ["except = ["]
    lines += [f'    "{name}",' for name in names]
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changes", required=True, help="changes.txt of the eco stage")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", metavar="CONFIG")
    mode.add_argument("--write", metavar="CONFIG")
    args = parser.parse_args()

    config = Path(args.check or args.write)
    text = config.read_text()
    pattern = re.compile(r"^except = \[.*?^\]", re.S | re.M)
    if not pattern.search(text):
        sys.exit(f"eco: {config} has no except list")
    wanted = render(exceptions(args.changes))
    if args.write:
        config.write_text(pattern.sub(lambda match: wanted, text))
        return
    if pattern.search(text).group(0) != wanted:
        sys.exit(f"eco: the except list of {config} differs from the cells this eco removed (make eco-frozen)")
    print(f"eco: {config} excepts the new flops and leaf buffers and the {len(exceptions(args.changes))} cells")


if __name__ == "__main__":
    main()
