#!/usr/bin/env python3
# =============================================================================
# eco_design.py   Design file of the patched source copy
# =============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as design_file:
    design = json.load(design_file)


def moved(path):
    return f"{arguments.prefix}/{path}"


# Paths of the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])

# Case folder of the testbench, as a string literal
bench["defines"] = dict(bench.get("defines") or {}, DEMOD_CASE_FOLDER=f'"{moved("tests/cases")}/"')

with open(arguments.out, "w") as out_file:
    json.dump(design, out_file, indent=2)
    out_file.write("\n")
