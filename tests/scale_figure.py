#!/usr/bin/env python3
# =============================================================================
# scale_figure.py   Sign-off report with one figure scaled
# =============================================================================

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figure", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("report", type=Path, help="sign-off's report.json")
    parser.add_argument("output", type=Path)
    options = parser.parse_args()

    report = json.loads(options.report.read_text())
    figures = report.get("figures", {})
    if options.figure not in figures:
        raise SystemExit(f"{options.report} has no figure {options.figure}")
    figures[options.figure] = float(figures[options.figure]) * options.factor
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(json.dumps(report))


if __name__ == "__main__":
    main()
