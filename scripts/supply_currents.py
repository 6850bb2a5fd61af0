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


def signoff_power_mw(path):
    """Sign-off's workload power at the typical corner, from its report."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} gives no power_mw: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", type=Path, required=True)
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--signoff-report", type=Path, required=True,
                        help="sign-off's report.json, whose power_mw the typical workload must equal")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest relative difference from it")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    lines = ["Supply current", "",
             f"{'Corner':<10}{'Supply (V)':>11}{'Run':>18}{'Power (mW)':>12}{'Macros (mW)':>13}{'Current (mA)':>14}"]
    try:
        for key, name, volts in CORNERS:
            for run in (options.workload, options.idle):
                stem = options.power_dir / f"{run}.{key}.power"
                total, macro = total_watts(stem)
                if run == options.workload and key == "typ":
                    typical_mw = 1e3 * total
                lines.append(f"{name:<10}{volts:>11.2f}{run:>18}{1e3 * total:>12.3f}{1e3 * macro:>13.3f}"
                             f"{1e3 * total / volts:>14.2f}")
        reference_mw = signoff_power_mw(options.signoff_report)
    except CannotRun as error:
        summary = f"check supply-currents: fail{label}, cannot run, {error}"
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(summary + "\n")
        print(summary)
        return 1

    difference = abs(typical_mw - reference_mw) / reference_mw
    lines += ["", f"Workload at the typical corner {typical_mw:.3f} mW, sign-off's {reference_mw:.3f} mW "
                  f"({100 * difference:.2f}% apart, at most {100 * options.tolerance:.2f}%)"]
    if difference > options.tolerance:
        summary = (f"check supply-currents: fail{label}, the typical workload of {typical_mw:.3f} mW is "
                   f"{100 * difference:.2f}% from sign-off's {reference_mw:.3f} mW")
        status = 1
    else:
        summary = (f"check supply-currents: pass{label}, idle and sign-off's workload at the typical, slow and "
                   f"fast corners, the typical workload within {100 * difference:.2f}% of sign-off's")
        status = 0
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(lines + ["", summary]) + "\n")
    print("\n".join(lines + ["", summary]))
    return status


if __name__ == "__main__":
    sys.exit(main())
