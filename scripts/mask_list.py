#!/usr/bin/env python3
"""List the GDS layers that differ between two releases, and fail unless all of them are metal layers."""
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from gds_layers import LayerDigests, label, layer_names, metal_numbers


def layer_table(path):
    """Digest of every layer of one GDS, or the reason why it could not be read."""
    try:
        gds = LayerDigests(path)
    except (OSError, RuntimeError, ValueError) as error:
        return str(error).splitlines()[0]
    return {layer: gds.digest(layer) for layer in gds.layers}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the base release")
    parser.add_argument("after", help="GDS of the metal-only change")
    arguments = parser.parse_args()

    paths = (arguments.before, arguments.after)
    for path in paths:
        if not Path(path).is_file():
            print(f"mask list: FAIL, no GDS at {path}")
            return 1

    # one process for each file
    with ProcessPoolExecutor(2) as pool:
        tables = list(pool.map(layer_table, paths))
    for path, table in zip(paths, tables):
        if isinstance(table, str):
            print(f"mask list: FAIL, cannot read {path}: {table}")
            return 1

    names = layer_names()
    metals = metal_numbers(names)
    layers = sorted(set(tables[0]) | set(tables[1]))
    changed, base = [], []
    for layer in layers:
        before, after = (table.get(layer) for table in tables)
        if before == after:
            continue
        counts = " against ".join("none" if result is None else f"{result[1]} shapes" for result in (before, after))
        kind = "metal" if layer[0] in metals else "base layer"
        print(f"mask list: {label(layer, names)} differs ({kind}, {counts})")
        changed.append(layer)
        if layer[0] not in metals:
            base.append(layer)

    print(f"mask list: {len(changed)} of {len(layers)} layers differ")
    if base:
        print(f"mask list: FAIL, base layers differ: {', '.join(label(layer, names) for layer in base)}")
        return 1
    if not changed:
        print("mask list: FAIL, no layer differs, so the change reached no mask")
        return 1
    print("mask list: pass, only Metal1 to Metal5 and Via1 to Via4 differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
