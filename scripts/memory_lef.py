#!/usr/bin/env python3
# =============================================================================
# memory_lef.py   Memory abstract with gate areas on Metal2
# =============================================================================

import argparse
import re
from pathlib import Path

# Some inputs of the kit's memories give their gate area on Metal3 only, so
# the router's antenna check leaves the Metal2 wire into such a pin out,
# while sign-off's check charges it against the gate. The layout reads a copy
# in which each such pin gives the same area on Metal2 as well.
GATE = re.compile(r"^(\s*)ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+Metal3\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="the kit's LEF of the memory")
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    text = options.source.read_text()
    pins = re.split(r"(?m)^(?=\s*PIN\s)", text)
    added = 0
    for index, pin in enumerate(pins):
        if not re.match(r"\s*PIN\s", pin) or re.search(r"ANTENNAGATEAREA\s+\S+\s+LAYER\s+Metal2\s*;", pin):
            continue
        lines = []
        for line in pin.splitlines(keepends=True):
            lines.append(line)
            match = GATE.match(line)
            if match:
                lines.append(f"{match.group(1)}ANTENNAGATEAREA {match.group(2)} LAYER Metal2 ;\n")
                added += 1
        pins[index] = "".join(lines)
    if added == 0:
        raise SystemExit(f"memory_lef: no pin of {options.source} gives its gate area on Metal3 alone")
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("".join(pins))
    print(f"memory_lef: {added} gate areas added on Metal2 in {options.output}")


if __name__ == "__main__":
    main()
