#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_json.py               Design files of the function-B copy
# ----------------------------------------------------------------------

# The sign-off configurations name their design from the project's root,
# and the bench runs there, so every path of a copied design file is
# rewritten to the copy's file where the copy holds one. The top's bench
# reads its case tables through GENK_CASE_FOLDER, and finds its included
# files in the copy ahead of the project's.

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="the copy, relative to the project's root")
parser.add_argument("designs", nargs="+")
args = parser.parse_args()

root = os.path.normpath(args.root)


def in_copy(path):
    copied = os.path.join(root, path)
    return copied if os.path.exists(copied) else path


def paths(value):
    if isinstance(value, list):
        return [in_copy(path) for path in value]
    if isinstance(value, str):
        return in_copy(value)
    return value


for name in args.designs:
    with open(name) as handle:
        design = json.load(handle)

    for key in ("files", "inc", "verilog", "spec", "model"):
        if key in design:
            design[key] = paths(design[key])
    if design.get("flow"):
        for key in ("config", "sdc"):
            design["flow"][key] = paths(design["flow"].get(key))

    bench = design["bench"]
    tables = os.path.join("tests", "cases")
    if tables in (bench.get("data") or []):
        bench["defines"] = list(bench.get("defines") or []) + [f'GENK_CASE_FOLDER="{os.path.join(root, tables)}/"']
    for key in ("files", "inc", "data"):
        bench[key] = paths(bench.get(key) or [])
    bench["inc"] = [root] + bench["inc"]

    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
