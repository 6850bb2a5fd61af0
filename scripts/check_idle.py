#!/usr/bin/env python3
# =============================================================================
# check_idle.py   Idle against workload standard-cell power
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


class CannotRun(Exception):
    pass


def bench_passed(log_path):
    if not log_path.is_file():
        raise CannotRun(f"simulation log {log_path} is missing")
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CannotRun(f"the testbench did not pass on the netlist, see {log_path}")


def read_run(stem):
    """Groups in watts and the facts of the power session."""
    json_path, facts_path = Path(f"{stem}.json"), Path(f"{stem}.txt")
    for path in (json_path, facts_path):
        if not path.is_file():
            raise CannotRun(f"power result {path} is missing, see {stem}.log")
    try:
        groups = json.loads(json_path.read_text())
        watts = {group: float(groups[group]["total"]) for group in GROUPS}
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{json_path} cannot be read: {error}")
    facts = {}
    for number, line in enumerate(facts_path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in ("mode", "window", "parasitics", "pins", "annotated") or not value:
            raise CannotRun(f"{facts_path}:{number}: unparsed line: {line}")
        facts[key] = value
    if set(facts) != {"mode", "window", "parasitics", "pins", "annotated"}:
        raise CannotRun(f"{facts_path} is incomplete")
    watts["Standard cells"] = watts["Total"] - watts["Macro"] - watts["Pad"]
    facts["share"] = int(facts["annotated"]) / max(1, int(facts["pins"]))
    return watts, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="stem of the idle run's power results")
    parser.add_argument("--workload", required=True, help="stem of the workload run's power results")
    parser.add_argument("--idle-log", type=Path, required=True)
    parser.add_argument("--workload-log", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--annotated", type=float, default=0.95, help="least share of pins with dumped activity")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""

    try:
        bench_passed(options.idle_log)
        bench_passed(options.workload_log)
        idle, idle_facts = read_run(options.idle)
        workload, workload_facts = read_run(options.workload)
        for name, facts in (("idle", idle_facts), ("workload", workload_facts)):
            if facts["share"] < options.annotated:
                raise CannotRun(f"the {name} dump gives the activity of {100 * facts['share']:.1f}% of the pins, "
                                f"under {100 * options.annotated:.0f}%")
        if workload["Standard cells"] <= 0:
            raise CannotRun("the workload's standard-cell power is not positive")
    except CannotRun as reason:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(f"Idle power\ncannot run: {reason}\n")
        print(f"check idle: fail{label}, {reason}")
        return 1

    ratio = idle["Standard cells"] / workload["Standard cells"]
    estimate = "placement estimate" in (idle_facts["parasitics"], workload_facts["parasitics"])
    lines = [f"Mode {workload_facts['mode']}, typical corner, parasitics: {workload_facts['parasitics']}",
             f"Workload window: {workload_facts['window']}. Idle window: {idle_facts['window']}.",
             f"Dumped activity on {100 * workload_facts['share']:.1f}% (workload) and "
             f"{100 * idle_facts['share']:.1f}% (idle) of {workload_facts['pins']} pins",
             "",
             f"{'Group (mW)':<16} {'Workload':>10} {'Idle':>10}"]
    for group in GROUPS[:-1] + ["Total", "Standard cells"]:
        lines.append(f"{group:<16} {1e3 * workload[group]:>10.3f} {1e3 * idle[group]:>10.3f}")
    lines += ["", f"Idle over workload, standard cells: {ratio:.3f} (limit {options.limit:g})"]
    if estimate:
        lines.append("The parasitics are a placement estimate, so the figures are estimates.")
    print("\n".join(lines))

    figure = (f"idle/workload {ratio:.3f} ({1e3 * idle['Standard cells']:.3f} mW of "
              f"{1e3 * workload['Standard cells']:.3f} mW){', estimate' if estimate else ''}")
    verdict = "pass" if ratio <= options.limit else "fail"
    summary = f"check idle: {verdict}{label}, {figure}, limit {options.limit:g}"
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("Idle power\n\n" + "\n".join(lines + ["", summary]) + "\n")
    print(summary)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
