#!/usr/bin/env python3
# =============================================================================
# make_em_case.py   Grid current files with one overload or bad line
# =============================================================================

import argparse
import shutil
from pathlib import Path

# One ampere is far over the limit of any grid wire or via of the kit.
OVERLOAD_A = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["overload", "unparsed"], required=True)
    parser.add_argument("--row", type=int, default=2, help="line of the first net's file to change")
    parser.add_argument("currents", type=Path, help="folder with NET.current.csv files")
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    files = sorted(options.currents.glob("*.current.csv"))
    if not files:
        raise SystemExit(f"no current files in {options.currents}")
    options.output.mkdir(parents=True, exist_ok=True)
    for path in files:
        shutil.copyfile(path, options.output / path.name)

    target = options.output / files[0].name
    lines = target.read_text().splitlines()
    if not 2 <= options.row <= len(lines):
        raise SystemExit(f"{target} has no line {options.row}")
    fields = lines[options.row - 1].split(",")
    if options.case == "overload":
        fields[-1] = f"{OVERLOAD_A:.3e}"
        lines[options.row - 1] = ",".join(fields)
    else:
        lines[options.row - 1] = ",".join(fields[:3]) + ",?"
    target.write_text("\n".join(lines) + "\n")
    print(f"{target}: line {options.row} is now {lines[options.row - 1]}")


if __name__ == "__main__":
    main()
