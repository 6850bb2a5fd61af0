#!/usr/bin/env python3
# =============================================================================
# corner_spef.py   Corner parasitics from the nominal extraction
# =============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("nominal", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    # The factor goes into the header's unit, which scales every capacitance
    # of the file and leaves the rest as extracted.
    options.output.parent.mkdir(parents=True, exist_ok=True)
    scaled = False
    with open(options.nominal) as source, open(options.output, "w") as target:
        for line in source:
            if not scaled and line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3:
                    print(f"corner_spef: unparsed unit line: {line.strip()}", file=sys.stderr)
                    return 1
                line = f"*C_UNIT {float(words[1]) * options.capacitance:g} {words[2]}\n"
                scaled = True
            elif line.startswith("*NAME_MAP") and not scaled:
                break
            target.write(line)
            if scaled:
                target.writelines(source)
                break
    if not scaled:
        options.output.unlink()
        print(f"corner_spef: {options.nominal} has no *C_UNIT ahead of its names", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
