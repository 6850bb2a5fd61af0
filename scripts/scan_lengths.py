#!/usr/bin/env python3
# =============================================================================
# scan_lengths.py   Chain lengths from the stitching report as plusargs
# =============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--failure-report", type=Path, required=True)
    parser.add_argument("report", type=Path)
    options = parser.parse_args()

    def fail(reason):
        options.failure_report.parent.mkdir(parents=True, exist_ok=True)
        options.failure_report.write_text(f"Scan shift\ncannot run: {reason}\n")
        print(f"check scan: fail, {reason}", file=sys.stderr)
        return 1

    if not options.report.is_file():
        return fail(f"chain report {options.report} is missing")
    lines = [line for line in options.report.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:2] != ["chain", "length"]:
        return fail(f"{options.report}:1: expected a header starting 'chain length'")
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            chain, length = int(words[0]), int(words[1])
        except (IndexError, ValueError):
            return fail(f"{options.report}:{number}: unparsed line: {line}")
        if chain in lengths or not 0 <= chain < options.chains or length < 1:
            return fail(f"{options.report}:{number}: chain {chain} of length {length} is out of place")
        lengths[chain] = length
    if len(lengths) != options.chains:
        return fail(f"{options.report} lists {len(lengths)} chains, not {options.chains}")
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
