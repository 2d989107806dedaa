#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="List a design's files from its design.json.")
parser.add_argument("key", nargs="?", default="files")
parser.add_argument("--design", default="design.json")
args = parser.parse_args()
design = json.load(open(args.design))
print(" ".join(design[args.key]))
