#!/usr/bin/env python3
# =============================================================================
# supply_currents.py   Supply current of idle and workload at each corner
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

CORNERS = [("typ", "typical", 1.20), ("slow", "slow", 1.08), ("fast", "fast", 1.32)]


class CannotRun(Exception):
    pass


def total_watts(stem):
    path = Path(f"{stem}.json")
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        groups = json.loads(path.read_text())
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    if total <= 0:
        raise CannotRun(f"{path} gives no power")
    return total, macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", type=Path, required=True)
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    lines = ["Supply current", "",
             f"{'Corner':<10}{'Supply (V)':>11}{'Run':>10}{'Power (mW)':>12}{'Macros (mW)':>13}{'Current (mA)':>14}"]
    try:
        for key, name, volts in CORNERS:
            for run in (options.workload, options.idle):
                stem = options.power_dir / (f"{run}.power" if key == "typ" else f"{run}.{key}.power")
                total, macro = total_watts(stem)
                lines.append(f"{name:<10}{volts:>11.2f}{run:>10}{1e3 * total:>12.3f}{1e3 * macro:>13.3f}"
                             f"{1e3 * total / volts:>14.2f}")
    except CannotRun as error:
        summary = f"check supply-currents: fail{label}, cannot run, {error}"
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(summary + "\n")
        print(summary)
        return 1
    summary = f"check supply-currents: pass{label}, idle and workload at the typical, slow and fast corners"
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines + ["", summary]) + "\n")
    print("\n".join(lines + ["", summary]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
