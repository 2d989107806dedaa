#!/usr/bin/env python3
"""Write a checksum of the given files and values, touching the file only when it changes.

An argument @LIST adds the files named in a simulator file list.
"""
import hashlib
import os
import sys
from pathlib import Path


def expand(items):
    for item in items:
        if item.startswith("@"):
            yield item[1:]
            for line in Path(item[1:]).read_text().splitlines():
                line = os.path.expandvars(line.split("//")[0].strip())
                if line and not line.startswith(("+", "-")):
                    yield line
        else:
            yield item


def main():
    target = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in expand(sys.argv[2:]):
        digest.update(item.encode() + b"\0")
        path = Path(item)
        if path.is_file():
            digest.update(path.read_bytes())
        elif "=" not in item:
            sys.exit(f"stamp: {item} is missing")
    text = digest.hexdigest() + "\n"
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
