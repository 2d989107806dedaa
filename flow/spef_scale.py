"""Write a copy of a SPEF file with every capacitance multiplied by a factor."""

import argparse
import sys


def scale(source, target, factor):
    section = None
    for line in source:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            target.write(f"*D_NET {name} {float(total) * factor:.6g}\n")
            continue
        if line.startswith("*"):
            section = line.split()[0]
            target.write(line)
            continue
        if section == "*CAP" and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                raise SystemExit(f"spef_scale: unread line in *CAP: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            target.write(" ".join(fields) + "\n")
            continue
        target.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()
    with open(options.spef) as source, open(options.output, "w") as target:
        first = source.readline()
        if not first.startswith("*SPEF"):
            raise SystemExit(f"spef_scale: {options.spef} is no SPEF file")
        target.write(first)
        scale(source, target, options.factor)


if __name__ == "__main__":
    sys.exit(main())
