#!/usr/bin/env python3
# =============================================================================
# check_simulation.py   Verdict of a check's netlist simulation
# =============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--require", type=Path, action="append", default=[])
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    def finish(verdict, text, lines):
        summary = f"check {options.name}: {verdict}{label}, {text}"
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text("\n".join([f"Simulation log {options.log}", ""] + lines + ["", summary]) + "\n")
        print(summary)
        return 0 if verdict == "pass" else 1

    missing = [path for path in options.require if not path.is_file()]
    if missing:
        return finish("fail", f"{', '.join(map(str, missing))} missing", [])
    if not options.log.is_file():
        return finish("fail", f"simulation log {options.log} is missing", [])

    log = options.log.read_text(errors="replace").splitlines()
    found = [line[len("CHECK "):] for line in log if line.startswith("CHECK ")]
    verdicts = [line for line in found if line.startswith("verdict ")]
    errors = [line for line in log if line.startswith("ERROR")]
    if len(verdicts) != 1:
        tail = [line for line in log if line.strip()][-5:]
        return finish("fail", f"the simulation ended without one verdict (exit {options.status}), "
                              f"see {options.log}", found + [""] + tail)
    verdict, _, text = verdicts[0][len("verdict "):].partition(": ")
    details = [line for line in found if not line.startswith("verdict ")]
    print("\n".join(details))
    if verdict == "pass" and options.status == 0 and not errors:
        return finish("pass", text, details)
    if verdict == "pass":
        text = f"{text}, but the simulator exited with {options.status}" + (f": {errors[0]}" if errors else "")
    return finish("fail", text, details + errors[:5])


if __name__ == "__main__":
    sys.exit(main())
