#!/usr/bin/env python3
# =============================================================================
# finish_liberty.py   Own title line on a written timing model
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# A committed view must come out the same from every build, so it may not
# name a folder of the machine that wrote it.
MACHINE_PATH = re.compile(r"""(^|[\s"'(])/(opt|var|work|home|tmp|usr|root)/""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("model", type=Path)
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    lines = options.model.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.lstrip().startswith("library")), None)
    if start is None:
        print(f"finish_liberty: {options.model} holds no library", file=sys.stderr)
        return 1
    header = [line for line in lines[:start] if line.strip()]
    if any(not (line.strip().startswith("/*") and line.strip().endswith("*/")) for line in header):
        print(f"finish_liberty: {options.model} has other text than comments ahead of its library", file=sys.stderr)
        return 1
    body = lines[start:]
    for number, line in enumerate(body, start + 1):
        if MACHINE_PATH.search(line):
            print(f"finish_liberty: {options.model}:{number} names a folder: {line.strip()}", file=sys.stderr)
            return 1

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join([f"/* {options.title} */"] + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
